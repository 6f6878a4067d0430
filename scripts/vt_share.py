#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULTS = ["build/flow/eco.odb", "build/flow/final.odb", "build/flow/place.odb"]
LIMIT = 32.0                            # SLVT, percent of cells
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"vt_share: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", help="netlist (.v) or database (.odb)")
parser.add_argument("--threads", default="2")
args = parser.parse_args()

os.chdir(ROOT)
if args.design:
    design = Path(args.design)
else:
    design = next((Path(name) for name in DEFAULTS if Path(name).exists()), None)
    if design is None:
        fail(f"no database to count (looked for {', '.join(DEFAULTS)})")
if not design.exists():
    fail(f"no file {design}")
macros = set(json.load(open("design.json"))["macros"])

# CELL LIST
# Each entry is a master name and whether it is a macro or a physical-only cell.
cells = []
if design.suffix == ".odb":
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit",
                                 "scripts/vt_share.tcl"], capture_output=True, text=True, timeout=120,
                                env=dict(os.environ, VT_ODB=str(design)))
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish: {error}")
    if result.returncode != 0:
        fail(f"openroad exit {result.returncode}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    for line in result.stdout.splitlines():
        if match := re.match(r"master (\S+) (\S+) (\d) (\d+)$", line):
            name, kind, block, count = match.groups()
            skip = block == "1" or kind.startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"))
            cells += [(name, skip)] * int(count)
        elif line.strip() and not line.startswith("OpenROAD"):
            fail(f"unparsed line from openroad: {line}")
elif design.suffix == ".v":
    text = design.read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", text, flags=re.M):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells.append((match[1], match[1] in macros))
else:
    fail(f"{design} is neither a netlist (.v) nor a database (.odb)")

# COUNT
counts = dict.fromkeys(FLAVOURS.values(), 0)
unknown = set()
for name, skip in cells:
    if skip or name in macros or name.startswith(PHYSICAL):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
    if not match:
        unknown.add(name)
        continue
    counts[FLAVOURS[match[1]]] += 1
if unknown:
    fail(f"cells of no known flavour in {design}: {', '.join(sorted(unknown)[:5])}")
total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {design}")

share = 100.0 * counts["SLVT"] / total
shares = ", ".join(f"{flavour} {count} ({100.0 * count / total:.1f}%)" for flavour, count in counts.items())
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"vt_share: {verdict}, SLVT {share:.1f}% of {total} cells, limit {LIMIT:.0f}%; {shares}; {design}")
sys.exit(0 if verdict == "PASS" else 1)
