#!/usr/bin/env python3
"""Writes the stimulus and expected lock results of the sync_bank testbench into tests/cases."""

import argparse
import os
import random

import sync_model as model
from sync_model import Config, Stream, WinnerSelect, live_cycles, robust_window

GENERATOR = "model/make_cases.py"
SPREAD = [31457, 32331, 33205, 34078]
WORD32 = 0x1ACFFC1D
WORD16 = 0xD391
DEVIATION = 48
NOISE = 3.0
IDLE_NOISE = 6.0
GAIN = 2

# bench event flags, bits [15:8] of a sample word
ARM_AFTER = 0x100

# lock entry flags, bits [42:40]
FINAL = 1
FIRST = 2
EXACT = 4


def bin_plan(num_bins):
    """Offset spacing and base that keep every bin's signal inside eight bits."""
    spacing = min(24, 2 * (127 - DEVIATION - 8) // (num_bins - 1))
    return spacing, -(spacing * (num_bins - 1)) // 2


def standard_config(num_bins, length=32, word=WORD32, threshold=150, steps=SPREAD):
    spacing, base = bin_plan(num_bins)
    return Config(threshold=threshold, sync_word=word, sync_len=length, steps=steps,
                  slices=[(GAIN, base, spacing)] * 4)


def bin_offset(num_bins, bin_):
    spacing, base = bin_plan(num_bins)
    return base + (bin_ % num_bins) * spacing


def packet_bits(rng, word, length, preamble=8, payload=4):
    bits = [(i + 1) & 1 for i in range(preamble)]
    bits += model.word_bits(word, length)
    bits += [rng.randint(0, 1) for _ in range(payload)]
    return bits


def packet(rng, step, offset, word=WORD32, length=32, preamble=8, payload=4, deviation=DEVIATION, noise=NOISE):
    bits = packet_bits(rng, word, length, preamble, payload)
    return model.fsk(bits, step, offset, deviation, noise, rng, lead=rng.random())


def data_symbols(rng, count, step, offset):
    bits = [rng.randint(0, 1) for _ in range(count)]
    return model.fsk(bits, step, offset, DEVIATION, NOISE, rng, lead=rng.random())


def rect(bits, offset, magnitudes):
    """Noise-free symbols, one sample per entry of magnitudes, signed by the bit."""
    samples = []
    for bit in bits:
        for magnitude in magnitudes:
            samples.append(model.clamp(offset + (magnitude if bit else -magnitude), -128, 127))
    return samples


def idle(rng, count, offset=0):
    return model.idle(count, offset, IDLE_NOISE, rng)


class Case:
    """One set of case files for the bench's $readmemh.

    NAME.cfg holds 64-word blocks. Block 0 gives the segment count, sample count and lock count. Block s + 1
    describes segment s: words 0 to 10 are THRESHOLD, SYNC_WORD, SYNC_LEN, HYP_STEP0 to 3 and HYP_SLICE0 to 3 as
    written to the registers, words 11 to 14 the first sample, sample count, first lock entry and lock count, and
    words 16 and up the segment's own parameters. NAME.smp holds one sample a line, with bench flags in bits 15:8.
    NAME.lock holds one expected strobe a line: address (relative to the segment's first sample) in bits 12:0,
    phase 16:13, score 25:17, bin 28:26, hypothesis 30:29, window number 39:32 and the flags final, first and exact
    in 42:40. A window with exact entries must be seen strobe for strobe; otherwise its first strobe is one of the
    entries flagged first and its last is the one flagged final."""

    def __init__(self, name):
        self.name = name
        self.samples = []
        self.locks = []
        self.segments = []

    def segment(self, config, params=None):
        self.segments.append({"config": config, "start": len(self.samples), "lock": len(self.locks),
                              "params": dict(params or {})})
        return self.segments[-1]

    def add(self, samples, flags=0):
        for sample in samples:
            self.samples.append((sample & 0xFF) | flags)

    def flag(self, index, flags):
        """Sets flags on a sample, counted from the start of the current segment."""
        self.samples[self.segments[-1]["start"] + index] |= flags

    def expect(self, result, window, flags, base):
        """A lock entry, with its address relative to the first sample of the segment."""
        addr = (result.addr - base) % model.HISTORY
        entry = addr | result.phase << 13 | (result.score & 0x1FF) << 17 | result.bin << 26 | result.hyp << 29
        entry |= window << 32 | flags << 40
        self.locks.append(entry)

    def expect_exact(self, windows, base, first_window=0):
        for number, strobes in enumerate(windows):
            for position, strobe in enumerate(strobes):
                flags = EXACT | (FIRST if position == 0 else 0) | (FINAL if position == len(strobes) - 1 else 0)
                self.expect(strobe, first_window + number, flags, base)

    def expect_loose(self, firsts, final, window, base):
        for first in firsts:
            self.expect(first, window, FIRST | (FINAL if first.key() == final.key() else 0), base)
        if all(first.key() != final.key() for first in firsts):
            self.expect(final, window, FINAL, base)

    def close(self):
        segment = self.segments[-1]
        segment["samples"] = len(self.samples) - segment["start"]
        segment["locks"] = len(self.locks) - segment["lock"]

    def write(self, folder):
        header = "// %s.%s, generated by %s\n" % (self.name, "%s", GENERATOR)
        blocks = [0] * 64 * (len(self.segments) + 1)
        blocks[0] = len(self.segments)
        blocks[1] = len(self.samples)
        blocks[2] = len(self.locks)
        for number, segment in enumerate(self.segments):
            offset = 64 * (number + 1)
            registers = segment["config"].registers()
            blocks[offset:offset + len(registers)] = registers
            blocks[offset + 11] = segment["start"]
            blocks[offset + 12] = segment["samples"]
            blocks[offset + 13] = segment["lock"]
            blocks[offset + 14] = segment["locks"]
            for index, value in segment["params"].items():
                blocks[offset + 16 + index] = value
        files = {
            "cfg": ["%08x" % (value & 0xFFFFFFFF) for value in blocks],
            "smp": ["%04x" % value for value in self.samples],
            "lock": ["%011x" % value for value in self.locks] or ["0" * 11],
        }
        for kind, lines in files.items():
            path = os.path.join(folder, "%s.%s" % (self.name, kind))
            with open(path, "w") as handle:
                handle.write(header % kind)
                handle.write("\n".join(lines) + "\n")


def quiet(results, threshold, low, high):
    """True when no result from samples low to high reaches the threshold."""
    limit = model.signed(threshold, 9)
    return all(not (low <= result.index <= high and result.score >= limit) for result in results)


def live_search(results, threshold, arm_delay, arm_gap, stop=None, groups=None):
    """Windows of a live search, with an ARM arm_gap samples after each close taking effect arm_delay later.

    groups gives the results of each cycle in cycle order, when they do not arrive as at the demodulator's rate."""
    select = WinnerSelect(threshold)
    select.arm()
    windows = []
    arms = []
    pending = None
    current = []
    for group in live_cycles(results) if groups is None else groups:
        index = group[0].index
        if stop is not None and index >= stop:
            break
        if pending is not None and index >= pending + arm_delay:
            select.arm()
            pending = None
        was_armed = select.armed
        strobe = select.cycle(group)
        if strobe is not None:
            current.append(strobe)
        if was_armed and not select.armed:
            windows.append(current)
            current = []
            pending = index + arm_gap
            arms.append(pending)
    if current:
        windows.append(current)
    return windows, arms


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# island queue timing

def queue_departures(config, samples, cycles, hyps=None):
    """Cycle in which each resampled point leaves its island's queue, as {(hyp, index, order): cycle}.

    Sample i arrives in cycles[i], every hypothesis restarts on sample 0, and a queue sends one point a cycle."""
    leaves = {}
    for hyp in range(model.HYPOTHESES) if hyps is None else hyps:
        resampler = model.Resampler(config.steps[hyp])
        resampler.restart(samples[0])
        last = None
        for index in range(1, len(samples)):
            for order, _ in enumerate(resampler.feed(samples[index], index % model.HISTORY)):
                cycle = cycles[index] if last is None else max(cycles[index], last + 1)
                require(cycle - cycles[index] <= 2, "queue of hypothesis %d would overflow" % hyp)
                leaves[(hyp, index, order)] = cycle
                last = cycle
    return leaves


def timed_cycles(results, leaves):
    """Results grouped by the cycle in which they reach the winner select."""
    groups = {}
    for result in results:
        groups.setdefault(leaves[(result.hyp, result.index, result.order)], []).append(result)
    return [groups[cycle] for cycle in sorted(groups)]


def overflow_count(step, cycles):
    """Overflows of one hypothesis's queue over inputs arriving in the given cycles, from a restart, and the
    input of the first overflow.

    A queue holds two points beside the one it sends in the cycle, and an overflow drops the queue and makes
    the next input a restart, which gives no point."""
    resampler = model.Resampler(step)
    held = 0
    overflows = 0
    first = None
    restart = True
    previous = None
    for index, cycle in enumerate(cycles):
        if previous is not None:
            held = max(held - (cycle - previous - 1), 0)
        previous = cycle
        if restart:
            resampler.restart(0)
            restart = False
            made = 0
        else:
            made = len(resampler.feed(0, 0))
        if held + made > 3:
            overflows += 1
            if first is None:
                first = index
            held = 0
            restart = True
        else:
            held = max(held + made - 1, 0)
    return overflows, first


def burst_sequence(config, num_bins, rng, targets, make, accept, arm_gap, arm_delay, settle, timing=None,
                   attempts=64, lead=300):
    """Idle and then one burst per target, each burst giving at most one lock window, which accept approves.

    make(target, attempt) gives a burst's samples. accept(target, windows, results, groups) sees the windows
    of the burst alone, with the results of each cycle when timing is given. An ARM arm_gap samples after
    each close takes effect arm_delay later, and no result from just before it to settle samples after its
    effect reaches the threshold. timing(samples) gives each sample's cycle when the samples do not arrive
    at the demodulator's rate. Returns the stream, the windows and the ARM points."""
    stream = Stream(config, num_bins)
    stream.extend(idle(rng, lead))
    windows = []
    arms = []
    for target in targets:
        found = None
        for attempt in range(attempts):
            trial = stream.clone()
            start = len(trial.samples)
            trial.extend(make(target, attempt))
            new = [result for result in trial.results if result.index >= start]
            groups = None
            if timing is not None:
                groups = timed_cycles(new, queue_departures(config, trial.samples, timing(trial.samples)))
            found_windows, found_arms = live_search(new, config.threshold, arm_delay, arm_gap, groups=groups)
            if len(found_windows) > 1 or not accept(target, found_windows, new, groups):
                continue
            if found_windows:
                if not found_arms:
                    continue
                arm = found_arms[0]
                if not quiet(new, config.threshold, arm - 2, arm + arm_delay + settle):
                    continue
                if len(trial.samples) < arm + arm_delay + settle:
                    continue
            elif not quiet(new, config.threshold, start, len(trial.samples)):
                continue
            found = trial, found_windows, found_arms[:1]
            break
        require(found is not None, "no burst found for %r" % (target,))
        stream, burst_windows, burst_arms = found
        windows += burst_windows
        arms += burst_arms
    groups = None
    if timing is not None:
        groups = timed_cycles(stream.results, queue_departures(config, stream.samples, timing(stream.samples)))
    check, _ = live_search(stream.results, config.threshold, arm_delay, arm_gap, groups=groups)
    require([[strobe.key() for strobe in window] for window in check]
            == [[strobe.key() for strobe in window] for window in windows], "bursts do not add up")
    return stream, windows, arms


def burst_segment(case, config, *args, **kwargs):
    """A segment of bursts from burst_sequence, its arm flags and windows; params[0] is the window count."""
    segment = case.segment(config)
    stream, windows, arms = burst_sequence(config, *args, **kwargs)
    case.add(stream.samples)
    for index in arms:
        case.flag(index, ARM_AFTER)
    case.expect_exact(windows, 0)
    segment["params"][0] = len(windows)
    return segment


# live search over every hypothesis and bin

def case_live(num_bins, attempt=0):
    rng = random.Random(101 + 1000 * attempt)
    config = standard_config(num_bins)
    case = Case("live")
    segment = case.segment(config)
    stream = Stream(config, num_bins)
    stream.extend(idle(rng, 300))
    arm_gap = 24
    arm_delay = 10
    doubled = 0
    targets = [(hyp, bin_) for hyp in range(4) for bin_ in range(num_bins)]
    arm_indices = []
    for number, (hyp, bin_) in enumerate(targets):
        found = None
        for attempt in range(64):
            trial = stream.clone()
            trial.extend(idle(rng, 40 + attempt % 16))
            start = len(trial.samples)
            trial.extend(packet(rng, SPREAD[hyp], bin_offset(num_bins, bin_)))
            trial.extend(idle(rng, 60))
            new = [result for result in trial.results if result.index >= start]
            windows, arms = live_search(new, config.threshold, arm_delay, arm_gap)
            if len(windows) != 1:
                continue
            strobes = windows[0]
            final = strobes[-1]
            if (final.hyp, final.bin) != (hyp, bin_) or strobes[0].addr % 4 != number % 4:
                continue
            if not quiet(new, config.threshold, arms[0] - 2, arms[0] + arm_delay + 6):
                continue
            if len(trial.samples) < arms[0] + arm_delay + 8:
                continue
            found = trial, strobes, arms[0]
            break
        require(found is not None, "no burst found for hypothesis %d bin %d" % (hyp, bin_))
        stream, strobes, arm_index = found
        doubled += sum(1 for strobe in strobes if strobe.order == 1)
        case.expect_exact([strobes], 0, first_window=number)
        arm_indices.append(arm_index)
    case.add(stream.samples)
    for index in arm_indices:
        case.flag(index, ARM_AFTER)
    windows, _ = live_search(stream.results, config.threshold, arm_delay, arm_gap)
    require(len(windows) == len(targets), "live windows do not match the bursts")
    require(doubled > 0, "no strobe on a second resampled point")
    segment["params"][0] = len(targets)
    segment["params"][1] = doubled
    case.close()
    return case


# sustained workload: full replay at the fastest hypothesis

def case_workload(num_bins, attempt=0):
    rng = random.Random(202 + 1000 * attempt)
    spacing, base = bin_plan(num_bins)
    slices = [(GAIN if hyp == 2 else GAIN // 2, base + 4 * hyp, spacing) for hyp in range(4)]
    config = Config(threshold=150, sync_word=WORD32, sync_len=32, steps=[model.STEP_MIN] * 4, slices=slices)
    target_offset = base + 4 * 2 + 3 * spacing
    case = Case("workload")
    samples = data_symbols(rng, 700, model.STEP_MIN, target_offset)[:5200]
    samples += packet(rng, model.STEP_MIN, target_offset, preamble=16, payload=8)
    samples += data_symbols(rng, 500, model.STEP_MIN, target_offset)
    samples = samples[:8192 + 192]
    require(len(samples) == 8192 + 192, "workload history too short")
    segment = case.segment(config, {0: 8192})
    case.add(samples)
    start = len(samples) - 8192
    results = model.correlate(config, samples, start, len(samples), num_bins)
    # equal steps keep the four hypotheses in step, so the order is that of a live stream
    windows = model.window_outcome(config.threshold, results)
    require(len(windows) == 1, "workload window")
    final = windows[0][-1]
    require((final.hyp, final.bin) == (2, 3 % num_bins), "workload lock is not the planned one")
    case.expect_exact(windows, 0)
    case.close()
    return case


# replays: sniff and wake-up, fill 2,000, hand-over sweep, full history

def case_replay(num_bins, attempt=0):
    rng = random.Random(303 + 1000 * attempt)
    case = Case("replay")

    # sniff with search off, wake up, replay: word A in the history, word B across the hand-over
    config = standard_config(num_bins)
    history = 1500
    tail = 220
    samples = idle(rng, 500)
    samples += packet(rng, SPREAD[1], bin_offset(num_bins, 4))
    word_b = packet(rng, SPREAD[2], bin_offset(num_bins, 1), preamble=4)
    start_b = history + 100 - int(36 * 8 * SPREAD[2] / model.STEP_ONE)
    samples += idle(rng, start_b - len(samples))
    samples += word_b
    samples += idle(rng, history + tail - len(samples))
    segment = case.segment(config, {0: history, 1: tail})
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    first_a, final_a = robust_window(config.threshold, [r for r in results if r.index < history - 100])
    require(final_a is not None and (final_a.hyp, final_a.bin) == (1, 4 % num_bins), "word A lock")
    require(quiet(results, config.threshold, final_a.index + 9, history + 40), "quiet after word A")
    require(final_a.index < history - 400, "word A too late for the re-arm")
    late = [r for r in results if r.index > history + 40]
    first_b, final_b = robust_window(config.threshold, late)
    require(final_b is not None and (final_b.hyp, final_b.bin) == (2, 1 % num_bins), "word B lock")
    require(history + 90 <= final_b.index <= history + 110, "word B does not end near W + 100")
    case.expect_loose(first_a, final_a, 0, 0)
    case.expect_loose(first_b, final_b, 1, 0)
    case.close()

    # replay at fill 2,000 over stale words
    stale = []
    while len(stale) < 8192:
        stale += idle(rng, 60) + packet(rng, SPREAD[0], bin_offset(num_bins, 2))
    stale = stale[:8192]
    fresh = data_symbols(rng, 200, SPREAD[3], 0)[:1500]
    fresh += packet(rng, SPREAD[3], bin_offset(num_bins, 0))
    fresh += idle(rng, 2000 - len(fresh))
    require(len(fresh) == 2000, "fill 2,000 stream length")
    segment = case.segment(config, {0: len(stale), 1: len(fresh)})
    case.add(stale + fresh)
    buffer = model.History()
    buffer.enable_capture()
    for sample in stale:
        buffer.accept(sample)
    buffer.enable_capture(False)
    buffer.enable_capture()
    for sample in fresh:
        buffer.accept(sample)
    replayed = buffer.replay_addresses()
    require(replayed == [(len(stale) + i) % model.HISTORY for i in range(len(fresh))], "fill 2,000 replay range")
    stale_results = model.correlate(config, stale, 0, len(stale), num_bins)
    require(any(r.score >= config.threshold for r in stale_results), "stale history holds no word")
    results = model.correlate(config, stale + fresh, len(stale), len(stale) + len(fresh), num_bins)
    firsts, final = robust_window(config.threshold, results)
    require(final is not None and (final.hyp, final.bin) == (3, 0 % num_bins), "fill 2,000 lock")
    case.expect_loose(firsts, final, 0, 0)
    case.close()

    # hand-over sweep: history of 300, word completing 60 samples into the live tail
    history = 300
    samples = idle(rng, 12)
    samples += packet(rng, SPREAD[1], bin_offset(num_bins, 3), preamble=8)
    cut = len(samples) - 4 * 8 - 60
    samples = idle(rng, history - cut) + samples
    samples += idle(rng, history + 140 - len(samples))
    segment = case.segment(config, {0: history, 1: len(samples) - history})
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    require(quiet(results, config.threshold, 0, history - 1), "hand-over history locks by itself")
    firsts, final = robust_window(config.threshold, results)
    require(final is not None and (final.hyp, final.bin) == (1, 3 % num_bins), "hand-over lock")
    require(history + 30 <= final.index <= history + 90, "hand-over word does not straddle")
    case.expect_loose(firsts, final, 0, 0)
    case.close()

    # full history: the first replayed sample is the first tap of the lock
    spacing, base = bin_plan(num_bins)
    dead = (GAIN, 120, 0)
    config = Config(threshold=150, sync_word=WORD32, sync_len=32,
                    steps=[model.STEP_ONE, model.STEP_MIN, 33000, model.STEP_MAX],
                    slices=[(GAIN, base, spacing), dead, dead, dead])
    offset = bin_offset(num_bins, 2)
    column = 3
    samples = idle(rng, column, offset)
    samples += rect(model.word_bits(WORD32, 32), offset, [DEVIATION] * 8)
    samples += data_symbols(rng, 1200, model.STEP_ONE, offset)
    samples = samples[:8192 + column]
    require(len(samples) == 8192 + column, "full history length")
    segment = case.segment(config, {0: len(samples), 1: column})
    case.add(samples)
    for shift in range(8):
        stream = samples[column + shift:] + [-100] * 4
        results = model.correlate(config, stream, 0, len(stream), num_bins)
        windows = model.window_outcome(config.threshold, results)
        require(len(windows) >= 1 and len(windows[0]) == 1, "full history window at shift %d" % shift)
        strobe = windows[0][0]
        require(strobe.index == 249 and strobe.score == 6 * 32, "full history strobe at shift %d" % shift)
        strobe.addr = (strobe.addr + column + shift) % model.HISTORY
        case.expect(strobe, shift, EXACT | FIRST | FINAL, 0)
    case.close()

    # replay start with live samples at one per clock: the first replayed sample is the first tap of the lock
    history = rect(model.word_bits(WORD32, 32), offset, [DEVIATION] * 8) + idle(rng, 12, offset)
    live = idle(rng, 48, offset)
    require(len(history) % 4 == 0, "replay start history length")
    segment = case.segment(config, {0: len(history), 1: len(live)})
    case.add(history + live)
    stream = history + live
    results = model.correlate(config, stream, 0, len(stream), num_bins)
    windows = model.window_outcome(config.threshold, results)
    require(len(windows) == 1 and len(windows[0]) == 1, "replay start window")
    require(windows[0][0].index == 249 and windows[0][0].score == 6 * 32, "replay start strobe")
    case.expect_exact(windows, 0)
    case.close()

    # Hand-over with live samples nearly as fast as the step allows: a history of noise, noise while the
    # replay runs, and a word from REPLAY_DONE on. The bench sends the noise over and over until irq rises, so
    # the word's place in the stream is only known there. The model locks the word at 128 places spread over
    # the resampler phases, and the bench checks the final lock against the bin, hypotheses and address range
    # seen there.
    for steps, hyp, bin_ in (([model.STEP_MIN] * 4, 0, 5), ([31828, 31479, 31806, 31927], 1, 2)):
        config = standard_config(num_bins, length=16, word=WORD16, threshold=75, steps=steps)
        history = idle(rng, 640)
        noise = idle(rng, 2048)
        word = packet(rng, steps[hyp], bin_offset(num_bins, bin_), word=WORD16, length=16)
        word += idle(rng, 60)
        hyps = 0
        bins = set()
        places = set()
        for count in range(200, 584, 3):
            stream = history[:120] + noise[:count] + word
            results = model.correlate(config, stream, 0, len(stream), num_bins)
            windows = model.window_outcome(config.threshold, results)
            require(len(windows) == 1, "hand-over word window at input %d" % count)
            final = windows[0][-1]
            require(final.index >= 120 + count, "hand-over word locks on noise")
            hyps |= 1 << final.hyp
            bins.add(final.bin)
            places.add(final.index - 120 - count)
        require(bins == {bin_ % num_bins}, "hand-over word bin")
        noise_results = model.correlate(config, history + noise * 2, 0, len(history) + 2 * len(noise), num_bins)
        require(quiet(noise_results, config.threshold, 0, len(history) + 2 * len(noise)), "hand-over noise locks")
        case.segment(config, {0: len(history), 1: len(noise), 2: len(word), 3: min(places), 4: max(places),
                              5: hyps, 6: bin_ % num_bins})
        case.add(history + noise + word)
        case.close()
    return case


# rewind data

def case_rewind(num_bins, attempt=0):
    rng = random.Random(404 + 1000 * attempt)
    case = Case("rewind")
    case.segment(standard_config(num_bins))
    case.add([rng.randint(-128, 127) for _ in range(12288)])
    case.close()
    return case


# resets

def case_reset(num_bins, attempt=0):
    rng = random.Random(505 + 1000 * attempt)
    config = standard_config(num_bins)
    case = Case("reset")

    stale = []
    while len(stale) < 8300:
        stale += idle(rng, 50) + packet(rng, SPREAD[2], bin_offset(num_bins, 3))
    case.segment(config)
    case.add(stale[:8300])
    case.close()

    case.segment(config)
    case.add(idle(rng, 160))
    case.close()

    samples = idle(rng, 320) + packet(rng, SPREAD[0], bin_offset(num_bins, 5)) + idle(rng, 60)
    segment = case.segment(config)
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
    final = windows[0][-1] if len(windows) == 1 else None
    require(final is not None and (final.hyp, final.bin) == (0, 5 % num_bins), "post-reset lock")
    case.expect_exact(windows, 0)
    firsts, final = robust_window(config.threshold, results)
    require(final is not None and final.key() == windows[0][-1].key(), "post-reset replay lock")
    case.expect_loose(firsts, final, 1, 0)
    case.close()

    samples = idle(rng, 60) + packet(rng, SPREAD[1], bin_offset(num_bins, 1)) + idle(rng, 40)
    case.segment(config)
    case.add(samples)
    case.close()

    samples = idle(rng, 300) + packet(rng, SPREAD[3], bin_offset(num_bins, 2)) + idle(rng, 40)
    case.segment(config)
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    firsts, final = robust_window(config.threshold, results)
    require(final is not None and (final.hyp, final.bin) == (3, 2 % num_bins), "register reset replay lock")
    case.expect_loose(firsts, final, 0, 0)
    case.close()
    return case


# overflow and replay overrun at one sample per clock

def queue_runs(step, count):
    """Longest run of points between queue overflows at one input per cycle, for both drain orders."""
    longest = 0
    for drain_first in (True, False):
        resampler = model.Resampler(step)
        resampler.restart(0)
        queue = 0
        points = 0
        restart = False
        for _ in range(count):
            if restart:
                resampler.restart(0)
                restart = False
                queue = max(queue - 1, 0)
                continue
            made = len(resampler.feed(0, 0))
            if drain_first:
                queue = max(queue - 1, 0) + made
            else:
                queue = queue + made
            if queue > 2 + (0 if drain_first else 1):
                queue = 0
                points = 0
                restart = True
                continue
            if not drain_first:
                queue = max(queue - 1, 0)
            points += made
            longest = max(longest, points)
    return longest


def case_overrun(num_bins, attempt=0):
    rng = random.Random(606 + 1000 * attempt)
    case = Case("overrun")
    steps = [model.STEP_MIN, model.STEP_ONE, 33500, model.STEP_MAX]
    require(queue_runs(model.STEP_MIN, 5000) < 8 * 31 + 1, "hypothesis 0 could warm up between overflows")

    # live at one sample per clock
    config = standard_config(num_bins, steps=steps)
    samples = idle(rng, 300)
    samples += packet(rng, steps[0], bin_offset(num_bins, 2))
    samples += idle(rng, 100)
    samples += packet(rng, steps[3], bin_offset(num_bins, 4))
    samples += idle(rng, 60)
    case.segment(config)
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins, hyps=[1, 2, 3])
    windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
    final = windows[0][-1] if len(windows) == 1 else None
    require(final is not None and (final.hyp, final.bin) == (3, 4 % num_bins), "overflow case lock")
    case.expect_exact(windows, 0)
    everything = model.correlate(config, samples, 0, len(samples), num_bins)
    require(any(r.hyp == 0 and r.score >= config.threshold for r in everything),
            "hypothesis 0 word would not lock without the overflow")
    case.close()

    # replay overrun: full history, live input at one per clock, then a word for hypothesis 1
    spacing, base = bin_plan(num_bins)
    dead = (GAIN, 120, 0)
    config = Config(threshold=150, sync_word=WORD32, sync_len=32, steps=steps,
                    slices=[(GAIN, base, spacing), (GAIN, base, spacing), dead, dead])
    history = data_symbols(rng, 1100, steps[1], 0)[:8192]
    live = idle(rng, 700) + packet(rng, steps[1], bin_offset(num_bins, 1)) + idle(rng, 60)
    segment = case.segment(config, {0: len(history), 1: len(live)})
    case.add(history + live)
    keys = set()
    expected = None
    for restart in list(range(0, 650, 7)) + [-len(history)]:
        stream = history + live
        start = len(history) + restart
        results = model.correlate(config, stream, start, len(stream), num_bins, hyps=[1])
        windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
        require(len(windows) == 1, "overrun case window")
        keys.add(tuple(strobe.key() for strobe in windows[0]))
        expected = windows
    require(len(keys) == 1, "overrun case lock depends on the restart")
    case.expect_exact(expected, 0)
    case.close()

    # each hypothesis in turn with the smallest step: two cycles a sample, then one a clock, at which only
    # that hypothesis overflows, at the rate its queue gives, while each of the others locks on a word
    arm_gap = 16
    arm_delay = 60
    for fast in range(4):
        steps = [model.STEP_ONE, 33500, model.STEP_MAX]
        steps.insert(fast, model.STEP_MIN)
        config = standard_config(num_bins, steps=steps)
        others = [hyp for hyp in range(4) if hyp != fast]
        slow = idle(rng, 300)
        fast_part = idle(rng, 200)
        for hyp in others:
            fast_part += packet(rng, steps[hyp], bin_offset(num_bins, 2 * fast + hyp)) + idle(rng, 240)
        samples = slow + fast_part
        cycles = [2 * index for index in range(len(slow))]
        cycles += [2 * len(slow) + 1 + index for index in range(len(fast_part))]
        overflows, first_overflow = overflow_count(model.STEP_MIN, cycles)
        require(first_overflow > len(slow), "overflow at two cycles a sample")
        require(overflows < 128, "rotation overflow count")
        results = model.correlate(config, samples, 0, len(samples), num_bins, hyps=others)
        windows, arms = live_search(results, config.threshold, arm_delay, arm_gap)
        require([(window[-1].hyp, window[-1].bin) for window in windows]
                == [(hyp, (2 * fast + hyp) % num_bins) for hyp in others], "rotation locks, fast %d" % fast)
        require(all(quiet(results, config.threshold, arm - 2, arm + 2 * arm_delay) for arm in arms),
                "rotation re-arm points")
        require(len(samples) > arms[-1] + 2 * arm_delay, "rotation tail")
        before = model.correlate(config, samples[:first_overflow], 0, first_overflow, num_bins, hyps=[fast])
        require(quiet(before, config.threshold, 0, first_overflow), "hypothesis %d locks before it overflows" % fast)
        segment = case.segment(config, {0: len(slow), 1: overflows, 2: fast, 3: len(windows)})
        case.add(samples)
        for index in arms:
            case.flag(index, ARM_AFTER)
        case.expect_exact(windows, 0)
        case.close()
    return case


# window rules, ties, re-arm, sync length

def case_window(num_bins, attempt=0):
    rng = random.Random(707 + 1000 * attempt)
    case = Case("window")
    spacing, base = bin_plan(num_bins)
    dead = (GAIN, 120, 0)

    # ties: hypotheses 1 to 3 equal, bins 1 and up saturated, eight equal points
    saturated = (16, 44, -16)
    config = Config(threshold=200, sync_word=WORD32, sync_len=32,
                    steps=[model.STEP_MIN, model.STEP_ONE, model.STEP_ONE, model.STEP_ONE],
                    slices=[dead, saturated, saturated, saturated])
    burst = rect([1, 0] * 4 + model.word_bits(WORD32, 32) + [1, 1, 0, 1], 0, [DEVIATION] * 8)
    samples = idle(rng, 300) + burst + idle(rng, 80)
    second = len(samples)
    samples += burst + idle(rng, 80)
    segment = case.segment(config, {0: second})
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    windows, arms = live_search(results, config.threshold, 10, 30)
    require(len(windows) == 2 and all(len(window) == 1 for window in windows), "tie windows")
    strobe = windows[0][0]
    require((strobe.hyp, strobe.bin, strobe.score) == (1, 1, 224), "tie winner")
    ties = [r for r in results if r.index in range(strobe.index, strobe.index + 8) and r.score == 224]
    require(len({r.addr for r in ties}) == 8 and len({r.hyp for r in ties}) == 3, "tie set")
    require(arms[0] < second - 10, "tie re-arm point")
    case.flag(arms[0], ARM_AFTER)
    case.expect_exact(windows, 0)
    case.close()

    # a better lock one sample later, then a closed window that only ARM reopens
    config = Config(threshold=180, sync_word=WORD32, sync_len=32, steps=[model.STEP_ONE] * 4,
                    slices=[(16, 0, 0), (8, 0, 0), (8, 0, 0), (8, 0, 0)])
    burst = rect([1, 0] * 4 + model.word_bits(WORD32, 32) + [0, 1, 1, 0], 0, [5, 5, 5, 5, 5, 5, 6, 7])
    samples = idle(rng, 300) + burst + idle(rng, 60)
    again = len(samples)
    samples += burst + idle(rng, 60)
    rearm = len(samples) - 20
    third = len(samples)
    samples += burst + idle(rng, 60)
    segment = case.segment(config, {0: again, 1: third})
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    windows, _ = live_search(results, config.threshold, 10, 10 ** 6)
    require(len(windows) == 1, "improvement case before re-arm")
    scores = [strobe.score for strobe in windows[0]]
    require(scores == [192, 224] and windows[0][1].addr == windows[0][0].addr + 1, "improvement strobes")
    require(not quiet(results, config.threshold, again, rearm), "second burst would lock")
    require(quiet(results, config.threshold, rearm - 4, rearm + 16), "re-arm point")
    later = [r for r in results if r.index >= rearm + 10]
    windows_late, _ = live_search(later, config.threshold, 10, 10 ** 6)
    require(len(windows_late) == 1 and [s.score for s in windows_late[0]] == [192, 224], "third burst")
    case.flag(rearm, ARM_AFTER)
    case.expect_exact(windows + windows_late, 0)
    case.close()

    # sync length 16 and 32 end to end
    for length, word, hyp, bin_, threshold in ((16, WORD16, 2, num_bins - 1, 75), (32, WORD32, 1, 2, 150)):
        config = standard_config(num_bins, length=length, word=word, threshold=threshold)
        samples = idle(rng, 8 * length + 40)
        samples += packet(rng, SPREAD[hyp], bin_offset(num_bins, bin_), word=word, length=length)
        samples += idle(rng, 60)
        segment = case.segment(config, {0: length})
        case.add(samples)
        results = model.correlate(config, samples, 0, len(samples), num_bins)
        windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
        require(len(windows) == 1 and (windows[0][-1].hyp, windows[0][-1].bin) == (hyp, bin_),
                "length %d lock" % length)
        case.expect_exact(windows, 0)
        case.close()

    # One sample per clock with three steps below nominal. Hypotheses 2 and 3 then report up to two samples
    # late, so a better result for an address just before the first strobe can arrive after it. The window
    # must still end on the lock that address order gives, by a tie on the score or a higher one. Hypothesis
    # 0 overflows every few dozen samples and never gives a result.
    config = Config(threshold=98, sync_word=0xA974, sync_len=16, steps=[model.STEP_MIN, 32838, 32617, 32644],
                    slices=[(21, -3, 2), (13, -4, -1), (8, -3, -3), (13, 0, 0)])
    rates = [32617, 32644, 32700, 32768, 32838]
    reporting = [1, 2, 3]
    for late, tie in ((2, True), (2, False), (3, True), (3, False)):
        found = None
        # Hypothesis 2 is two samples late from input 217 and hypothesis 3 from input 264. Hypothesis 2 has
        # the lowest gain, so it wins only on offsets near its last bins.
        offsets = [-18, -15, -12, -9, -6] if late == 2 else [-9, -6, -3, 0, 2]
        for attempt in range(400):
            lead = 92 + rng.randrange(160) if late == 2 else 150 + rng.randrange(100)
            samples = model.idle(lead, 0, 3.0, rng)
            samples += model.fsk(model.word_bits(0xA974, 16), rng.choice(rates), rng.choice(offsets),
                                 rng.choice([14, 20, 30, 40]), rng.choice([1.0, 2.0, 3.0, 5.0]), rng,
                                 lead=rng.random())
            samples += model.idle(40, 0, 3.0, rng)
            results = model.correlate(config, samples, 0, len(samples), num_bins, hyps=reporting)
            leaves = queue_departures(config, samples, list(range(len(samples))), hyps=reporting)
            groups = timed_cycles(results, leaves)
            windows, _ = live_search(results, config.threshold, 0, 10 ** 6, groups=groups)
            ordered, _ = live_search(results, config.threshold, 0, 10 ** 6)
            if len(windows) != 1 or len(ordered) != 1:
                continue
            # the final lock lies before the result that opened the window, which need not strobe itself
            qualified = [result for group in groups
                         for result in sorted(group, key=lambda result: (result.index, result.order))
                         if result.score >= config.threshold]
            opener = qualified[0]
            first = windows[0][0]
            final = ordered[0][-1]
            if final.hyp != late or model.distance(final.addr, opener.addr) <= model.CLOSE_MAX:
                continue
            if (final.score == first.score) != tie:
                continue
            require(windows[0][-1].key() == final.key(), "report order changes the lock")
            found = samples, windows, opener
            break
        require(found is not None, "no late report of hypothesis %d found" % late)
        samples, windows, opener = found
        # The segment starts this many samples after a multiple of 16, which puts the opening result at
        # offset 8 of its block, or with a higher score at offset 0, so that the base moves back a block.
        shift = ((8 if tie else 0) - opener.addr) % 16
        segment = case.segment(config, {0: late, 1: 1 if tie else 0, 2: shift})
        case.add(samples)
        case.expect_exact(windows, 0)
        case.close()
    return case


# every hypothesis and bin for both signs of every tap, and at the shortest sync word

def case_taps(num_bins, attempt=0):
    rng = random.Random(808 + 1000 * attempt)
    case = Case("taps")
    spacing, base = bin_plan(num_bins)
    arm_gap = 16
    arm_delay = 24
    settle = 24
    # word, length, threshold, gain of each hypothesis, bin offsets base and step
    plans = [
        (WORD32, 32, 150, [GAIN] * 4, base, spacing),
        (~WORD32 & 0xFFFFFFFF, 32, 150, [12] * 4, -base, -spacing),
        (WORD16, 16, 75, [10] * 4, base, spacing),
    ]
    for word, length, threshold, gains, bin_base, bin_step in plans:
        config = Config(threshold=threshold, sync_word=word, sync_len=length, steps=SPREAD,
                        slices=[(gain, bin_base, bin_step) for gain in gains])
        targets = [(hyp, bin_) for hyp in range(4) for bin_ in range(num_bins)]

        def make(target, attempt, word=word, length=length, gains=gains, bin_base=bin_base, bin_step=bin_step):
            hyp, bin_ = target
            deviation = 96.0 / gains[hyp]
            burst = idle(rng, 40 + attempt % 16)
            burst += packet(rng, SPREAD[hyp], bin_base + bin_ * bin_step, word=word, length=length,
                            deviation=deviation, noise=max(0.5, deviation / 16))
            return burst + idle(rng, 60)

        def accept(target, windows, results, groups):
            return len(windows) == 1 and (windows[0][-1].hyp, windows[0][-1].bin) == target

        segment = burst_segment(case, config, num_bins, rng, targets, make, accept, arm_gap, arm_delay, settle)
        segment["params"][1] = length
        case.close()
    return case


# window edges, thresholds at a score, a negative threshold, one sample per clock and a restart after a lock

def rect_word(word, offset, magnitudes, edge=7):
    """Noise-free symbols of eight equal samples: preamble, the sync word with one magnitude per symbol, suffix."""
    bits = [1, 0] * 4 + model.word_bits(word, 32) + [1, 1, 0, 1]
    levels = [edge] * 8 + list(magnitudes) + [edge] * 4
    samples = []
    for bit, level in zip(bits, levels):
        samples += [offset + (level if bit else -level)] * 8
    return samples


def word_magnitudes(score):
    """Magnitudes of the 32 symbols whose soft values add up to score at gain 16."""
    magnitudes = [7] * 32
    deficit = 224 - score
    index = 0
    while deficit > 0:
        cut = min(3, deficit)
        magnitudes[(5 * index) % 32] -= cut
        deficit -= cut
        index += 1
    return magnitudes


def case_edges(num_bins, attempt=0):
    rng = random.Random(909 + 1000 * attempt)
    case = Case("edges")
    spacing, base = bin_plan(num_bins)

    # window edges: first strobe at every offset in a block of 16, last at 7 or 8 samples from another
    # hypothesis, and for even offsets a better result 9 to 11 samples after the first, which is ignored
    steps = [model.STEP_MIN, model.STEP_ONE, model.STEP_MAX, 33000]
    config = standard_config(num_bins, threshold=130, steps=steps)
    found_offset = {}

    def make_edge(target, attempt):
        shift = 0
        if attempt % 2 == 1 and target in found_offset:
            shift = (target - found_offset[target]) % 16
        burst = idle(rng, 40 + shift + (attempt // 2) % 8)
        burst += packet(rng, steps[rng.randrange(3)], bin_offset(num_bins, rng.randrange(num_bins)))
        return burst + idle(rng, 60)

    def accept_edge(target, windows, results, groups):
        if len(windows) != 1:
            return False
        first = windows[0][0]
        last = windows[0][-1]
        found_offset[target] = first.addr % 16
        if first.addr % 16 != target or model.distance(last.addr, first.addr) not in (7, 8):
            return False
        if last.hyp == first.hyp:
            return False
        if target % 2 == 0:
            return any(9 <= model.distance(result.addr, first.addr) <= 11 and result.score > last.score
                       for result in results)
        return True

    burst_segment(case, config, num_bins, rng, list(range(16)), make_edge, accept_edge, 16, 12, 16, attempts=200)
    case.close()

    # thresholds one below, at and one above the score of a word for each hypothesis, which has only one
    # bin, since every bin has the same offset
    threshold = 200
    levels = [-90, -30, 30, 90]
    config = Config(threshold=threshold, sync_word=WORD32, sync_len=32, steps=[model.STEP_ONE] * 4,
                    slices=[(16, level, 0) for level in levels])
    targets = [(hyp, score) for hyp in range(4) for score in (threshold + 1, threshold, threshold - 1)]

    def make_level(target, attempt):
        hyp, score = target
        return idle(rng, 40) + rect_word(WORD32, levels[hyp], word_magnitudes(score)) + idle(rng, 60)

    def accept_level(target, windows, results, groups):
        hyp, score = target
        if score < threshold:
            return not windows
        return len(windows) == 1 and [(s.hyp, s.bin, s.score) for s in windows[0]] == [(hyp, 0, score)]

    burst_segment(case, config, num_bins, rng, targets, make_level, accept_level, 16, 12, 16)
    case.close()

    # negative threshold: the first result after the warm-up opens the window. Hypothesis 0 has every bin
    # offset beyond the sample range, so its soft values stay at -7.
    config = Config(threshold=-100, sync_word=WORD32, sync_len=32,
                    steps=[model.STEP_MIN, model.STEP_MIN, model.STEP_ONE, model.STEP_MAX],
                    slices=[(16, 127, 97)] + [(GAIN, base, spacing)] * 3)
    samples = idle(rng, 400)
    segment = case.segment(config)
    case.add(samples)
    results = model.correlate(config, samples, 0, len(samples), num_bins)
    windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
    require(len(windows) == 1 and windows[0][0].hyp in (0, 1), "negative threshold window")
    require(all(r.score == -42 for r in results if r.hyp == 0), "hypothesis 0 not saturated")
    case.expect_exact(windows, 0)
    case.close()

    # one sample per clock: hypothesis 3 sends each point a cycle late, so its result meets the next address
    # of the others, and a lower hypothesis one sample later joins and beats the result that opens the window
    steps = [model.STEP_ONE, 33300, model.STEP_MAX, model.STEP_ONE - 1]
    config = Config(threshold=150, sync_word=WORD32, sync_len=32, steps=steps,
                    slices=[(GAIN, base, spacing)] * 3 + [(GAIN, base + 4, spacing)])

    def make_clock(target, attempt):
        rate = [model.STEP_ONE, 33300, model.STEP_ONE][rng.randrange(3)]
        burst = idle(rng, 40 + attempt % 16)
        burst += packet(rng, rate, bin_offset(num_bins, rng.randrange(num_bins)))
        return burst + idle(rng, 200)

    def accept_clock(target, windows, results, groups):
        if len(windows) != 1:
            return False
        limit = config.threshold
        for group in groups:
            ordered = sorted(group, key=lambda result: (result.index, result.order, result.hyp))
            qualified = [result for result in ordered if result.score >= limit]
            if not qualified:
                continue
            opener = qualified[0]
            first = windows[0][0]
            return (opener.hyp == 3 and first.hyp < 3 and first in group and first.addr != opener.addr
                    and first.addr // 16 == opener.addr // 16)
        return False

    burst_segment(case, config, num_bins, rng, list(range(4)), make_clock, accept_clock, 16, 60, 60,
                  timing=lambda samples: list(range(len(samples))), attempts=400)
    case.close()

    # restart after a lock: the input stops at the locked sample, the search is cleared and set, and no
    # result from before the restart may lock again
    config = standard_config(num_bins)
    first_part = idle(rng, 300) + packet(rng, SPREAD[1], bin_offset(num_bins, 2)) + idle(rng, 60)
    results = model.correlate(config, first_part, 0, len(first_part), num_bins)
    windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
    require(len(windows) == 1, "restart case window")
    first_part = first_part[:windows[0][-1].index + 1]
    results = model.correlate(config, first_part, 0, len(first_part), num_bins)
    open_windows, _ = live_search(results, config.threshold, 0, 10 ** 6)
    require([s.key() for s in open_windows[0]] == [s.key() for s in windows[0]], "restart case cut")
    second_part = idle(rng, 300) + packet(rng, SPREAD[2], bin_offset(num_bins, 4)) + idle(rng, 60)
    results = model.correlate(config, second_part, 0, len(second_part), num_bins)
    later, _ = live_search(results, config.threshold, 0, 10 ** 6)
    require(len(later) == 1, "restart case second window")
    segment = case.segment(config, {0: len(first_part)})
    case.add(first_part + second_part)
    case.expect_exact(open_windows, 0)
    case.expect_exact(later, 0, first_window=1)
    case.close()

    # Offset products outside 16 bits saturate. Hypotheses 2 and 3 have gain 63 with base and step at +127 and -128,
    # so from bin 4 on their offsets reach +635 and -640, and those bins slice -7 and +7 whatever the input. The
    # words that lock hypotheses 0 and 1 sit where bins 4 and 5 of hypotheses 2 and 3 would slice if their
    # products (+40,005, +48,006, -40,320 and -48,384) kept only their low 14 bits: +116, -18, -120 and +12.
    config = Config(threshold=150, sync_word=WORD32, sync_len=32, steps=[model.STEP_ONE] * 4,
                    slices=[(16, 12, -30), (16, -120, 118), (63, 127, 127), (63, -128, -128)])
    targets = [(0, 0, 12), (1, 0, -120), (0, 1, -18), (1, 2, 116)]

    def make_wide(target, attempt):
        hyp, bin_, level = target
        return idle(rng, 40 + attempt % 16) + rect_word(WORD32, level, word_magnitudes(200)) + idle(rng, 60)

    def accept_wide(target, windows, results, groups):
        hyp, bin_, level = target
        return len(windows) == 1 and [(s.hyp, s.bin, s.score) for s in windows[0]] == [(hyp, bin_, 200)]

    burst_segment(case, config, num_bins, rng, targets, make_wide, accept_wide, 16, 12, 16)
    case.close()
    return case


CASES = [case_live, case_workload, case_replay, case_rewind, case_reset, case_overrun, case_window, case_taps,
         case_edges]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--bins", type=int, default=None, help="offset bins (default: the RTL's setting)")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    num_bins = arguments.bins or model.read_num_bins()
    os.makedirs(arguments.out, exist_ok=True)
    for build in CASES:
        name = build.__name__[5:]
        if arguments.only and name not in arguments.only:
            continue
        for attempt in range(20):
            try:
                case = build(num_bins, attempt)
                break
            except CaseError as error:
                print("%s: attempt %d: %s" % (name, attempt, error))
        else:
            raise SystemExit("make_cases: no stimulus found for case " + name)
        case.write(arguments.out)
        print("%-9s %6d samples %4d locks %d segments" % (name, len(case.samples), len(case.locks),
                                                         len(case.segments)))


if __name__ == "__main__":
    main()
