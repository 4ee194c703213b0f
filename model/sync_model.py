"""Bit-accurate reference model of the sync_bank correlator bank, at sample-stream level."""

import copy
import os
import re

HISTORY = 8192
WORDS = 2048
DELAY = 249
HYPOTHESES = 4
STEP_MIN = 31457
STEP_MAX = 34078
STEP_ONE = 32768
WINDOW = 8
CLOSE_MIN = 12
CLOSE_MAX = 8188

CONFIG_HEADER = os.path.join(os.path.dirname(__file__), "..", "rtl", "correlator_config.vh")


def read_num_bins(path=CONFIG_HEADER):
    """Bin count of the partition, as set in the RTL's configuration header."""
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        return 6
    match = re.search(r"`define\s+CORRELATOR_NUM_BINS\s+(\d+)", text)
    if not match:
        raise ValueError("no CORRELATOR_NUM_BINS in " + path)
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# register write rules

def saturate_step(value):
    return clamp(value & 0xFFFF, STEP_MIN, STEP_MAX)


def saturate_length(value):
    return max(value & 0x1F, 15)


class Config:
    """Search configuration as held in the registers."""

    def __init__(self, threshold=0xA0, sync_word=0, sync_len=32, steps=None, slices=None):
        self.threshold = threshold
        self.sync_word = sync_word & 0xFFFFFFFF
        self.sync_len = sync_len
        self.steps = list(steps or [STEP_ONE] * HYPOTHESES)
        self.slices = list(slices or [(16, 0, 0)] * HYPOTHESES)

    def slice_word(self, hyp):
        gain, base, step = self.slices[hyp]
        return (gain & 0x3F) | ((base & 0xFF) << 8) | ((step & 0xFF) << 16)

    def registers(self):
        """Register values in map order: THRESHOLD, SYNC_WORD, SYNC_LEN, HYP_STEP0..3, HYP_SLICE0..3."""
        if saturate_length(self.sync_len - 1) != self.sync_len - 1:
            raise ValueError("sync length %d outside 16 to 32" % self.sync_len)
        if any(saturate_step(step) != step for step in self.steps):
            raise ValueError("resampler step outside 31,457 to 34,078")
        words = [self.threshold & 0x1FF, self.sync_word, self.sync_len - 1]
        words += [step & 0xFFFF for step in self.steps]
        words += [self.slice_word(hyp) for hyp in range(HYPOTHESES)]
        return words


# resampler island

class Resampler:
    def __init__(self, step):
        self.step = step
        self.previous = 0
        self.position = 0
        self.first = False

    def restart(self, sample):
        self.previous = sample
        self.position = 0
        self.first = True

    def feed(self, sample, addr):
        """Points made by one input sample: (value, addr, phase, sof)."""
        points = []
        while self.position < STEP_ONE:
            phase = (self.position >> 11) & 0xF
            value = self.previous + (((sample - self.previous) * phase) >> 4)
            points.append((value, addr, phase, self.first))
            self.first = False
            self.position += self.step
        self.position -= STEP_ONE
        self.previous = sample
        return points


# correlator partition

class Correlator:
    def __init__(self, config, hyp, num_bins):
        gain, base, step = config.slices[hyp]
        self.gain = gain & 0x3F
        base = signed(base, 8)
        step = signed(step, 8)
        self.offsets = [base + k * step for k in range(num_bins)]
        self.length = config.sync_len
        self.signs = [1 if (config.sync_word >> j) & 1 else -1 for j in range(self.length)]
        self.lines = [[] for _ in range(num_bins)]
        self.count = 0

    def restart(self):
        self.count = 0

    def slice(self, value, offset):
        return clamp(((value - offset) * self.gain) >> 4, -7, 7)

    def feed(self, value, sof):
        """Local best (bin, score) of one point, or None while warming up.

        Each line holds the soft values since the last sof, newest last, so tap j is line[-1 - 8 j]."""
        if sof:
            self.count = 0
            for line in self.lines:
                line.clear()
        self.count += 1
        for k, offset in enumerate(self.offsets):
            line = self.lines[k]
            line.append(self.slice(value, offset))
            if len(line) > 4 * DELAY:
                del line[:-DELAY]
        if self.count < 8 * (self.length - 1) + 1:
            return None
        span = -8 * self.length
        best = None
        for k, line in enumerate(self.lines):
            score = sum(sign * soft for sign, soft in zip(self.signs, line[-1:span:-8]))
            if best is None or score > best[1]:
                best = (k, score)
        return best


class Result:
    __slots__ = ("hyp", "bin", "score", "addr", "phase", "index", "order")

    def __init__(self, hyp, bin_, score, addr, phase, index, order):
        self.hyp = hyp
        self.bin = bin_
        self.score = score
        self.addr = addr
        self.phase = phase
        self.index = index
        self.order = order

    def key(self):
        return (self.hyp, self.bin, self.score, self.addr, self.phase)

    def word(self, final=False):
        """Packed lock fields: {final, hyp[1:0], bin[2:0], score[8:0], phase[3:0], addr[12:0]}."""
        return ((1 if final else 0) << 31 | self.hyp << 29 | self.bin << 26 | (self.score & 0x1FF) << 17
                | self.phase << 13 | self.addr)

    def __repr__(self):
        return "Result(hyp=%d bin=%d score=%d addr=%d phase=%d index=%d)" % (
            self.hyp, self.bin, self.score, self.addr, self.phase, self.index)


class Hypothesis:
    def __init__(self, config, hyp, num_bins):
        self.hyp = hyp
        self.resampler = Resampler(config.steps[hyp])
        self.correlator = Correlator(config, hyp, num_bins)

    def restart(self, sample):
        self.resampler.restart(sample)
        self.correlator.restart()

    def feed(self, sample, addr, index):
        results = []
        for order, (value, tag_addr, phase, sof) in enumerate(self.resampler.feed(sample, addr)):
            best = self.correlator.feed(value, sof)
            if best is not None:
                results.append(Result(self.hyp, best[0], best[1], tag_addr, phase, index, order))
        return results


class Bank:
    """Four hypotheses fed with one contiguous stream of samples."""

    def __init__(self, config, num_bins):
        self.hypotheses = [Hypothesis(config, hyp, num_bins) for hyp in range(HYPOTHESES)]
        self.running = [False] * HYPOTHESES

    def feed(self, sample, addr, index):
        results = []
        for hyp, hypothesis in enumerate(self.hypotheses):
            if not self.running[hyp]:
                hypothesis.restart(sample)
                self.running[hyp] = True
            else:
                results += hypothesis.feed(sample, addr, index)
        return results


class Stream:
    """A contiguous stream into the bank, kept with its results so that it can be extended and cloned."""

    def __init__(self, config, num_bins, hyps=None):
        self.bank = Bank(config, num_bins)
        self.hyps = set(range(HYPOTHESES) if hyps is None else hyps)
        self.samples = []
        self.results = []

    def extend(self, samples):
        for sample in samples:
            index = len(self.samples)
            self.samples.append(sample)
            results = self.bank.feed(sample, index % HISTORY, index)
            self.results += [result for result in results if result.hyp in self.hyps]

    def clone(self):
        """A copy that shares nothing mutable with this stream."""
        other = Stream.__new__(Stream)
        other.bank = copy.deepcopy(self.bank)
        other.hyps = self.hyps
        other.samples = list(self.samples)
        other.results = list(self.results)
        return other


def correlate(config, samples, start, stop, num_bins, hyps=None):
    """Results of a stream that restarts on samples[start] and runs to samples[stop - 1].

    Addresses and indices count from samples[0]."""
    bank = Bank(config, num_bins)
    keep = set(range(HYPOTHESES) if hyps is None else hyps)
    results = []
    for index in range(start, stop):
        results += [result for result in bank.feed(samples[index], index % HISTORY, index) if result.hyp in keep]
    return results


# winner select

def distance(addr, anchor):
    return (addr - anchor) % HISTORY


class WinnerSelect:
    def __init__(self, threshold):
        self.threshold = signed(threshold, 9)
        self.armed = False
        self.locked = None
        self.strobes = []

    def arm(self):
        self.armed = True
        self.locked = None

    def disarm(self):
        self.armed = False
        self.locked = None

    def beats(self, result):
        locked = self.locked
        if result.score != locked.score:
            return result.score > locked.score
        if result.addr != locked.addr:
            return distance(result.addr, locked.addr) > HISTORY // 2
        return result.hyp < locked.hyp

    def take(self, result, anchor):
        """One result against the window base of the start of the cycle: True when it changes the lock, False
        when it closes the window, None otherwise.

        A qualifying result one to three samples before the base moves the base back to it, unless an earlier
        one of the cycle already has."""
        offset = distance(result.addr, anchor)
        if CLOSE_MIN <= offset <= CLOSE_MAX:
            return False
        if offset > CLOSE_MAX:
            if result.score < self.threshold:
                return None
            if self.anchor == anchor:
                self.anchor = result.addr
        elif offset > WINDOW:
            return None
        if self.beats(result):
            self.locked = result
            return True
        return None

    def cycle(self, results):
        """One cycle of the winner select: its results in address order, the lower hypothesis first at one
        address, and at most one strobe with the lock as it stands at the end of the cycle. The earliest
        qualifying result opens a window, and the others are judged against the base that the window had when
        the cycle started. A cycle whose results close the window still strobes on a better result inside it."""
        if not self.armed or not results:
            return None
        ordered = sorted(results, key=lambda result: (result.index, result.order, result.hyp))
        strobe = None
        if self.locked is None:
            qualified = [result for result in ordered if result.score >= self.threshold]
            if not qualified:
                return None
            strobe = self.locked = qualified[0]
            self.anchor = strobe.addr
        anchor = self.anchor
        closes = False
        for result in ordered:
            outcome = self.take(result, anchor)
            if outcome:
                strobe = result
            elif outcome is False:
                closes = True
        if closes:
            self.disarm()
        if strobe is not None:
            self.strobes.append(strobe)
        return strobe


def live_cycles(results):
    """Groups of results that reach the winner select together at the demodulator's rate."""
    groups = {}
    for result in results:
        groups.setdefault((result.index, result.order), []).append(result)
    return [groups[key] for key in sorted(groups)]


def window_outcome(threshold, results, arm_at=None):
    """Strobes of an armed search over results in live order, as a list of windows.

    arm_at lists the sample indices from which an ARM command has taken effect."""
    select = WinnerSelect(threshold)
    select.arm()
    arms = sorted(arm_at or [])
    windows = []
    current = []
    for group in live_cycles(results):
        while arms and group[0].index >= arms[0]:
            arms.pop(0)
            if not select.armed:
                select.arm()
        was_armed = select.armed
        strobe = select.cycle(group)
        if strobe is not None:
            current.append(strobe)
        if was_armed and not select.armed:
            windows.append(current)
            current = []
    if current:
        windows.append(current)
    return windows


def robust_window(threshold, results, lag=3):
    """First strobe and final lock of the first window when any hypothesis may report up to lag samples late.

    A hypothesis reports its own results in order, so a first strobe can only be the earliest result of some
    hypothesis at or above the threshold. Returns the possible first strobes and the final lock, which is None
    when it depends on the order."""
    limit = signed(threshold, 9)
    earliest = {}
    for result in results:
        if result.score >= limit and result.hyp not in earliest:
            earliest[result.hyp] = result
    if not earliest:
        return [], None
    start = min(result.index for result in earliest.values())
    firsts = sorted((result for result in earliest.values() if result.index <= start + lag),
                    key=lambda result: (result.index, result.order, result.hyp))
    finals = set()
    for first in firsts:
        window = [result for result in results if distance(result.addr, first.addr) <= WINDOW]
        best = max(window, key=lambda result: (result.score, -distance(result.addr, first.addr), -result.hyp))
        finals.add(best.key())
    if len(finals) != 1:
        return firsts, None
    final_key = finals.pop()
    final = next(result for result in results if result.key() == final_key)
    return firsts, final


# history buffer

class History:
    """Input addressing, capture, fill and the held range of the history buffer."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.write_addr = 0
        self.fill = 0
        self.capture = False
        self.memory = [None] * HISTORY

    def enable_capture(self, on=True):
        if on and not self.capture:
            self.fill = 0
        self.capture = on

    def accept(self, sample):
        addr = self.write_addr
        if self.capture:
            self.memory[addr] = sample & 0xFF
            self.fill = min(self.fill + 1, HISTORY)
        self.write_addr = (addr + 1) % HISTORY
        return addr

    def writer_word(self):
        return self.write_addr >> 2, self.write_addr & 3

    def held(self, word):
        writer, written = self.writer_word()
        gap = (writer - word) % WORDS
        return gap >= 1 and 4 * gap + written <= self.fill

    def word(self, word):
        data = 0
        for byte in range(4):
            data |= self.memory[4 * word + byte] << (8 * byte)
        return data

    def replay_addresses(self):
        count = min(self.fill, HISTORY)
        return [(self.write_addr - count + i) % HISTORY for i in range(count)]


# test signal

def fsk(bits, step, offset, deviation, noise, rng, lead=0.0):
    """Soft frequency samples of a 2-FSK symbol sequence at the rate of a resampler step.

    A symbol lasts 8 * step / 32768 samples, and the first symbol starts lead samples after the first sample. The
    frequency moves linearly between symbol centres, as after a pulse-shaping filter, and goes to the carrier
    offset half a symbol before and after the sequence. Gaussian noise is added, then the value is rounded and
    clipped to eight bits."""
    period = 8.0 * step / STEP_ONE
    count = int(len(bits) * period + lead + 0.999)
    levels = [deviation if bit else -deviation for bit in bits]
    samples = []
    for n in range(count):
        position = (n - lead) / period - 0.5
        symbol = int(position // 1)
        fraction = position - symbol
        before = levels[symbol] if 0 <= symbol < len(levels) else 0.0
        after = levels[symbol + 1] if 0 <= symbol + 1 < len(levels) else 0.0
        value = offset + before + (after - before) * fraction
        if noise:
            value += rng.gauss(0.0, noise)
        samples.append(clamp(int(round(value)), -128, 127))
    return samples


def idle(count, offset, noise, rng):
    return [clamp(int(round(offset + rng.gauss(0.0, noise))), -128, 127) for _ in range(count)]


def word_bits(word, length):
    return [(word >> j) & 1 for j in range(length - 1, -1, -1)]
