#!/usr/bin/env python3
"""The specification's as-built partition port budget table, from the per-pin tables of `make flat-timing`.

python3 scripts/budget_table.py --flat build/checks/flat/timing --run NAME --out doc/port_budgets_built.rst

Reads budgets_MODE_CORNER.tsv for func and shift at ss_100C_1v60 and ff_n40C_1v95 (one row per partition
instance, pin and side: budget, flat figure and margin, in ns) and gives, for each port group, direction, side,
mode and corner, the budget and the worst margin at each of the four placements. A missing file, column or
group, or a row it cannot read, ends it with status 1 and no output.
"""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

SESSIONS = [("func", "ss_100C_1v60"), ("func", "ff_n40C_1v95"), ("shift", "ss_100C_1v60"), ("shift", "ff_n40C_1v95")]
GROUPS = [
    ("smp_*, rst_n", ["smp_*", "rst_n"]),
    ("cfg_*", ["cfg_*"]),
    ("res_*", ["res_*"]),
    ("scan_*", ["scan_*"]),
]
INSTANCES = [f"u_correlator_{index}" for index in range(4)]
COLUMNS = ["instance", "port", "direction", "side", "budget_ns", "flat_ns", "margin_ns"]


def fail(text):
    print(f"budget_table: {text}", file=sys.stderr)
    sys.exit(1)


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, type=Path, help="output folder of make flat-timing")
    parser.add_argument("--run", required=True, help="the run that made the flat timing output")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText file to write")
    args = parser.parse_args()

    # (group, direction, side, mode, corner) -> budgets seen, and instance -> worst margin
    entries = {}
    for mode, corner in SESSIONS:
        path = args.flat / f"budgets_{mode}_{corner}.tsv"
        if not path.is_file():
            fail(f"{path} is missing")
        with path.open(newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                fail(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
            count = 0
            for number, record in enumerate(reader, start=2):
                if None in record or any(value is None for value in record.values()):
                    fail(f"{path} line {number} has the wrong number of fields")
                group = group_of(record["port"])
                if group is None:
                    fail(f"{path} line {number}: port {record['port']} is in no group")
                if record["instance"] not in INSTANCES or record["direction"] not in ("input", "output") \
                        or record["side"] not in ("max", "min"):
                    fail(f"{path} line {number} cannot be read: {record}")
                try:
                    budget = float(record["budget_ns"])
                    margin = float(record["margin_ns"])
                except ValueError as error:
                    fail(f"{path} line {number}: {error}")
                key = (group, record["direction"], record["side"], mode, corner)
                entry = entries.setdefault(key, {"budgets": set(), "worst": {}})
                entry["budgets"].add(budget)
                worst = entry["worst"].get(record["instance"])
                if worst is None or margin < worst[0]:
                    entry["worst"][record["instance"]] = (margin, record["port"])
                count += 1
            if not count:
                fail(f"{path} has no rows")

    for name, _ in GROUPS:
        if not any(key[0] == name for key in entries):
            fail(f"no pin of the group {name} in the flat timing tables")

    rows = []
    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    for key in sorted(entries, key=lambda k: (order[k[0]], k[1], k[2] == "min", k[3], k[4])):
        group, direction, side, mode, corner = key
        entry = entries[key]
        budgets = sorted(entry["budgets"])
        budget = " / ".join(f"{value:.2f}" for value in budgets)
        cells = []
        for instance in INSTANCES:
            if instance not in entry["worst"]:
                cells.append("not timed")
            else:
                margin, port = entry["worst"][instance]
                cells.append(f"{margin:+.3f} ({port})")
        rows.append([group, direction, "setup" if side == "max" else "hold", f"{mode} {corner}", budget] + cells)

    header = ["Ports", "Direction", "Check", "Mode and corner", "Budget (ns)"] + [f"Margin at p{index} (ns, worst pin)" for index in range(4)]
    lines = [
        f"Generated by ``scripts/budget_table.py`` from the flat timing tables of run {args.run}.",
        "p0 to p3 are ``u_correlator_0`` to ``u_correlator_3``. A margin is what is left of the budget at the worst",
        "pin of the group at that placement; the budget's use is the budget less the margin for setup, and the",
        "budget plus the margin for hold. Budgets count from the mean clock arrival at the partition's registers.",
        "",
    ]
    lines += rst_table(header, rows)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"budget_table: {len(rows)} rows to {args.out}")


if __name__ == "__main__":
    main()
