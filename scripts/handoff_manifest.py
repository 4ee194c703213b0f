"""Manifest of the hand-off folder: each file's size, hash and source, the commit and the tools."""
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def fail(text):
    print(f"handoff_manifest: {text}", file=sys.stderr)
    sys.exit(1)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(command)} failed: {result.stderr.strip() or result.stdout.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Port bits of each view
def netlist_ports(path, module):
    text = path.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        fail(f"{path} has no module {module}")
    header = text[start:text.index("endmodule", start)]
    bits = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def lef_ports(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {macro}")
    signals, supplies = set(), set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.M | re.S):
        (supplies if re.search(r"USE (POWER|GROUND)", body) else signals).add(name)
    return signals, supplies


def liberty_ports(path, cell):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
        fail(f"{path} has no cell {cell}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--handoff", required=True, help="the hand-off folder")
parser.add_argument("--sources", required=True, help="name, source and stage of each file, tab-separated")
parser.add_argument("--build-root", required=True)
parser.add_argument("--run", default="", help="the run that built the levels, as the run records name it")
arguments = parser.parse_args()

handoff = Path(arguments.handoff)
sources = Path(arguments.sources)
if not handoff.is_dir():
    fail(f"{handoff} is missing")
if not sources.is_file():
    fail(f"{sources} is missing")

# Files and their sources
entries = []
for line in sources.read_text().splitlines():
    name, source, stage = line.split("\t")
    path = handoff / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    entries.append((name, path.stat().st_size, sha256(path), stage, source))
listed = {name for name, *_ in entries}
found = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
strays = found - listed - {"manifest.txt"}
if strays:
    fail(f"files with no source: {', '.join(sorted(strays))}")

# Same ports in every view of a level
levels = sorted({name.split("/")[0] for name in listed})
port_lines = []
for level in levels:
    ports = netlist_ports(handoff / level / f"{level}.v", level)
    supplied = netlist_ports(handoff / level / f"{level}.pg.v", level)
    lef_signals, lef_supplies = lef_ports(handoff / level / f"{level}.lef", level)
    if not lef_supplies or supplied != ports | lef_supplies:
        fail(f"{level}: the supply netlist's ports differ from the netlist's and the LEF's supply pins {sorted(lef_supplies)}")
    if lef_signals != ports:
        fail(f"{level}: LEF and netlist differ in {sorted(lef_signals ^ ports)[:8]}")
    # write_timing_model lists the supplies as plain inputs.
    libraries = sorted((handoff / level).glob(f"{level}_*.lib"))
    if not libraries:
        fail(f"{level}: no Liberty view")
    for library in libraries:
        pins = liberty_ports(library, level)
        if pins != ports | lef_supplies:
            fail(f"{level}: {library.name} and the netlist differ in {sorted(pins ^ (ports | lef_supplies))[:8]}")
    port_lines.append(f"{level}: {len(ports)} signal ports and supplies {', '.join(sorted(lef_supplies))} alike in netlists, LEF and {len(libraries)} Liberty views")

# Checkout and tools
commit = run(["git", "rev-parse", "HEAD"])
changes = run(["git", "status", "--porcelain", "--untracked-files=all"]).splitlines()
openroad = run(["openroad", "-version"]).splitlines()[-1]
klayout = run(["klayout", "-v"])
yosys = run(["yosys", "-V"])
helper = Path("/opt/signoff/sdc.tcl")
if not helper.is_file():
    fail(f"{helper} is missing")

lines = [
    "Hand-off of sync_bank and its partition correlator",
    "",
    f"commit      {commit}",
    f"tree        {'clean' if not changes else f'{len(changes)} local changes: ' + ', '.join(change.strip() for change in changes)}",
    f"build root  {arguments.build_root}",
    f"run         {arguments.run or 'not named'}",
    f"written     {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
    f"tools       OpenROAD {openroad}, {klayout}, {yosys.split(' (')[0]}",
    f"sdc helper  {helper} sha256 {sha256(helper)}",
    "",
    "Each stage ran from this checkout's inputs, since make reruns a stage whose inputs changed. A stage",
    "followed by /abstract is an abstract view written from that stage's database by flow/stages/abstract.tcl.",
    "",
]
widths = [max(len(str(entry[index])) for entry in entries) for index in range(5)]
lines.append("  ".join(f"{title:<{width}}" for title, width in zip(("file", "bytes", "sha256", "stage", "source"), widths)).rstrip())
for entry in entries:
    lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(entry, widths)).rstrip())
lines += ["", "Checks on these files:"] + [f"  {line}" for line in port_lines]
lines += [
    "",
    "Notes",
    "  LEVEL.v is the stage's own netlist, without supply pins and with the physical cells (taps, fill and decap)",
    "  as instances with no connections. LEVEL.pg.v is written from the stage's database with supply pins.",
    "  The SDC of both modes sources /opt/signoff/sdc.tcl, which comes with the sign-off command and defines",
    "  at_mean_arrival. Read them with that file in place, after the netlist and its parasitics, with",
    "  'set ::clock_tree_built 1' first, so that the port budgets count from the register nearest the mean",
    "  clock arrival. Without a propagated clock they fall back to the clock edge at the pin.",
    "  The Liberty views model the functional mode only, and list VDD and VSS as inputs with no arcs.",
    "  The SRAM's own views are the kit's sky130_sram_2kbyte_1rw1r_32x512_8 and are not included. The top's",
    "  GDS holds the partition's and the SRAMs' layouts. SRAM timing rests on the macro's typical view with a",
    "  10% derate, so every top-level timing figure that includes an SRAM is an estimate.",
]
(handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(entries)} files in {handoff}, manifest.txt written; commit {commit[:7]}, tree {'clean' if not changes else 'with local changes'}")
for line in port_lines:
    print(f"handoff: {line}")
