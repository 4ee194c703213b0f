#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, and both levels' utilisation at the floorplan"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("correlator", "sync_bank")
IR_LIMIT_PCT = 3.0
UTILISATION = {"correlator": 0.50, "sync_bank": 0.46}
UTILISATION_BAND = 0.02
LAYOUT_SUFFIXES = (".odb", ".gds", ".def", ".v")

failures = 0


def result(item, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    if not ok:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(level, report_root):
    """{rail: percent} from the level's sign-off report, or a reason why there is none."""
    path = Path(report_root) / level / "report.json"
    if not path.exists():
        return None, f"{path} is missing: run signoff on signoff/{level}.toml first"
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return None, f"{path} cannot be read: {error}"
    if report.get("early"):
        return None, f"{path} is from an early run, which measures no IR drop"
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        return None, f"{path} holds no ir check (not run)"

    # The report must describe the layout that is there now
    changed = [name for name, digest in report.get("inputs", {}).items()
               if name.endswith(LAYOUT_SUFFIXES) and Path(name).exists() and sha256(name) != digest]
    if changed:
        return None, f"{path} is stale: {', '.join(changed)} changed since the run"

    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            return None, f"{path}: {item.get('name')} has no figure ({item.get('text', '')[:120]})"
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        return None, f"{path}: the ir check lists no drop/NET item"
    return drops, str(path)


def utilisation(level, build_root, stage):
    database = Path(build_root) / level / f"{stage}.odb"
    if not database.exists():
        return None, f"{database} is missing"
    run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/utilisation.tcl"], env=dict(os.environ, DB=str(database)),
                         capture_output=True, text=True)
    match = re.search(r"^UTILISATION (\S+) cells (\d+) (\S+) taps (\S+) macros (\S+) core (\S+)$", run.stdout, re.M)
    if run.returncode or not match:
        return None, f"openroad could not measure {database}: {(run.stdout + run.stderr).strip()[-200:]}"
    share, cells, cell_area, tap_area, macro_area, core_area = match.groups()
    return float(share), (f"{database}: cells {float(cell_area):.0f} um2, taps {float(tap_area):.0f} um2, "
                          f"macros {float(macro_area):.0f} um2 over a core of {float(core_area):.0f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs, one per level")
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--stage", default="2_floorplan", help="database whose utilisation is judged")
    arguments = parser.parse_args()

    # IR drop per rail, partition plus top
    # The partition's drop is measured from its own supply pins and the top's from its feed points, so a
    # partition cell sees at most their sum. Both are their level's worst, which makes the sum an upper bound.
    drops = {}
    for level in LEVELS:
        found, text = level_drops(level, arguments.reports)
        if found is None:
            result(f"ir/{level}", False, text)
            continue
        drops[level] = found
        result(f"ir/{level}", True, ", ".join(f"{rail} {value:.3f} %" for rail, value in sorted(found.items())) + f" from {text}")
    if len(drops) == len(LEVELS):
        partition, top = (drops[level] for level in LEVELS)
        for rail in sorted(set(partition) | set(top)):
            if rail not in partition or rail not in top:
                result(f"ir_sum/{rail}", False, f"measured at {'the top' if rail in top else 'the partition'} only")
                continue
            total = partition[rail] + top[rail]
            result(f"ir_sum/{rail}", total <= IR_LIMIT_PCT,
                   f"{partition[rail]:.3f} % in the partition + {top[rail]:.3f} % at the top = {total:.3f} % (limit {IR_LIMIT_PCT} %)")

    # Utilisation at the floorplan
    for level in LEVELS:
        share, text = utilisation(level, arguments.build_root, arguments.stage)
        if share is None:
            result(f"utilisation/{level}", False, text)
            continue
        target = UTILISATION[level]
        result(f"utilisation/{level}", abs(share - target) <= UTILISATION_BAND,
               f"{100 * share:.1f} % against {100 * target:.0f} % +- {100 * UTILISATION_BAND:.0f} points, {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
