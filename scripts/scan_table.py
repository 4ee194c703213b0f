#!/usr/bin/env python3
"""The integration notes' scan chain table, from the scan check of the top and its netlists.

python3 scripts/scan_table.py --log LOG --netlist build/sync_bank/7_eco.v --partition build/correlator/6_final.v
    --timing build/signoff/release/sync_bank/timing/func/ss_100C_1v60/sta.tsv --run NAME --out doc/sync_bank_scan.rst

Takes each chain's flops and lockup latches from the PASS lines of scan_check.py in LOG, traces the chains again to
find the partition chain or the top's clocks that each runs through, and reads the clock of every top register from
the sign-off's timing table. A failed, missing or unsimulated chain, a trace that disagrees with the log, or a flop
of no known clock ends it with status 1 and no output.
"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

import scan_check
from rst_table import write_table


def fail(text):
    print(f"scan_table: {text}", file=sys.stderr)
    sys.exit(1)


def chain_key(bit):
    return int(re.search(r"\[(\d+)\]", bit).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, type=Path, help="output of scan_check.py on the top")
    parser.add_argument("--netlist", required=True, type=Path, help="the top's netlist that the check read")
    parser.add_argument("--partition", required=True, type=Path, help="the partition's netlist that the check read")
    parser.add_argument("--timing", required=True, type=Path, help="sta.tsv of the top's sign-off, func mode")
    parser.add_argument("--top", default="sync_bank")
    parser.add_argument("--run", required=True, help="the run that built the netlists")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText file to write")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan_table"), help="folder for the cell models")
    args = parser.parse_args()

    for path in (args.log, args.netlist, args.partition, args.timing):
        if not path.is_file():
            fail(f"{path} is missing")

    # Chains as the check reported them
    logged = {}
    coverage = None
    simulated = False
    for line in args.log.read_text().splitlines():
        if line.startswith("FAIL "):
            fail(f"{args.log} reports a failure: {line}")
        match = re.match(r"PASS (chain/scan_out\[\d+\]) (\d+) flops from (scan_in\[\d+\])(?:, (\d+) lockup latch(?:es)?)?", line)
        if match:
            logged[match.group(1)[len("chain/"):]] = (int(match.group(2)), int(match.group(4) or 0))
        if line.startswith("PASS coverage "):
            coverage = line[len("PASS coverage "):]
        simulated = simulated or line.startswith("PASS simulation ")
    if not logged or coverage is None or not simulated:
        fail(f"{args.log} lacks its chain, coverage or simulation lines")
    counts = re.match(r"(\d+) of (\d+) flops on (\d+) traced chains", coverage)
    if not counts or int(counts.group(3)) != len(logged):
        fail(f"{args.log}: the coverage line '{coverage}' does not match its {len(logged)} chain lines")

    # Registers of the top by clock
    clock_of = {}
    for line in args.timing.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            clock_of.setdefault(fields[2].rsplit("/", 1)[0], set()).add(fields[1])
    if not clock_of:
        fail(f"{args.timing} has no sink lines")

    # Trace
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        modules = {}
        for path in (args.netlist, args.partition):
            modules.update(scan_check.read_netlist(path))
        _, directions = scan_check.make_cell_models(args.work)
    except scan_check.CannotCheck as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    top = modules[args.top]
    partitions = {instance.name: instance.kind for instance in top.instances if instance.kind in modules}
    design = scan_check.Design(modules, directions)

    rows = []
    for bit in sorted(logged, key=chain_key):
        try:
            _, flops, latches, _ = design.trace(top, bit)
        except scan_check.CannotCheck as error:
            fail(f"{bit}: {error}")
        if (len(flops), latches) != logged[bit]:
            fail(f"{bit}: traced {len(flops)} flops and {latches} latches, the log says {logged[bit]}")

        # Runs of flops in shift order, each in one partition chain or on one top clock
        runs = []
        for name in flops:
            owner = name.split("/", 1)[0]
            if owner in partitions:
                inner = name.split("/", 1)[1]
                label = ("partition", owner, inner)
            else:
                clocks = clock_of.get(name)
                if not clocks or len(clocks) != 1:
                    fail(f"{bit}: flop {name} has no single clock in {args.timing}")
                label = ("top", next(iter(clocks)), None)
            if runs and runs[-1][0][:2] == label[:2]:
                runs[-1][1].append(label[2])
            else:
                runs.append([label, [label[2]]])

        parts = []
        for (kind, owner, _), members in runs:
            if kind == "top":
                if parts and parts[-1].startswith("Top"):
                    parts[-1] += f" then {len(members):,} on ``{owner}``"
                else:
                    parts.append(f"Top, {len(members):,} flops on ``{owner}``")
                continue
            module = modules[partitions[owner]]
            found = None
            for out_bit in module.port_bits("output"):
                if not out_bit.startswith("scan_out"):
                    continue
                _, inner_flops, _, _ = design.trace(module, out_bit)
                if inner_flops == members:
                    found = out_bit
            if found is None:
                fail(f"{bit}: its {len(members)} flops in {owner} are no whole chain of {partitions[owner]}")
            parts.append(f"``{owner}``, its chain {chain_key(found)}")
        rows.append([str(chain_key(bit)), f"{len(flops):,}", str(latches), ", then ".join(parts)])

    text = (f"Generated by ``scripts/scan_table.py`` from the scan check of run {args.run} on ``{args.netlist}`` and "
            f"``{args.partition}``. The check found {int(counts.group(1)):,} of {int(counts.group(2)):,} flops on "
            f"{counts.group(3)} chains and shifted a pattern through each. Chain N runs from ``scan_in[N]`` to "
            "``scan_out[N]``, and the clocks of the top's flops are those of its sign-off timing.")
    preamble = textwrap.wrap(text, 115)
    write_table(args.out, preamble, ["Chain", "Flops", "Lockup latches", "Runs through"], rows, "scan_table")


if __name__ == "__main__":
    main()
