#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"xprop_reset: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/checks/xprop")
parser.add_argument("--held-high", default="", help="a reset pin that the bench never asserts")
args = parser.parse_args()

os.chdir(ROOT)
build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's cell models can't be found")
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog"
cells = sorted((kit / "stdcell").glob("*RVT_TT*.v"))
if not cells:
    fail(f"no RVT_TT cell models in {kit / 'stdcell'}")

# SRAM MODEL
# The kit's model ORs every write into the old word, so the bench runs on a
# corrected copy. Icarus can't parse its specify block, which goes too.
try:
    sram = (kit / "fakeram_256x64.v").read_text()
except OSError as error:
    fail(f"no SRAM model: {error}")
sram = re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", sram)
sram = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", sram, flags=re.S | re.M)
if "mem[addr_in] <= (wd_in);" not in sram or "specify" in sram:
    fail("the SRAM model's write or specify block was not where expected")
(build / "fakeram_256x64.v").write_text(sram)

# BUILD
rtl = json.load(open("design.json"))["files"]
command = ["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(build / "xprop.vvp"),
           "tests/xprop_tb.sv", *rtl, str(build / "fakeram_256x64.v"), *map(str, cells)]
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=120)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
(build / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
    fail(f"iverilog exit {compiled.returncode}: {errors[0] if errors else 'see iverilog.log'}")

# RUN
plusargs = [f"+held_high={args.held_high}"] if args.held_high else []
try:
    run = subprocess.run(["vvp", "-n", str(build / "xprop.vvp"), *plusargs],
                         capture_output=True, text=True, timeout=120)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish: {error}")
log = run.stdout + run.stderr
(build / "run.log").write_text(log)
if run.returncode != 0:
    fail(f"vvp exit {run.returncode}, see {build / 'run.log'}")

# RESULT
# Every line of the log must be one of these kinds. Assertions in the design
# are counted and named, but the verdict is on the outputs alone.
unknown = []
verdict = None
assertions = []
sram_corruptions = 0
for line in log.splitlines():
    if match := re.match(r"xprop: (\S+) is (\S+) at (\S+) ns$", line):
        unknown.append(f"{match[1]} ({match[2]} at {match[3]} ns)")
    elif match := re.match(r"xprop: (PASS|FAIL), (.*)$", line):
        verdict = (match[1], match[2])
    elif match := re.match(r"ERROR: (\S+:\d+):", line):
        assertions.append(match[1])
    elif re.match(r"\s+Time: \d+\s+Scope: ", line):
        pass
    elif re.match(r"warning: ce_in=1, we_in is .* in fakeram_256x64$", line):
        sram_corruptions += 1
    elif re.match(r"\S+:\d+: \$finish called at \d+ \(1ps\)$", line) or not line.strip():
        pass
    else:
        fail(f"unparsed line in {build / 'run.log'}: {line}")

if verdict is None:
    fail("the bench gave no verdict")
notes = []
if assertions:
    places = sorted(set(assertions))
    notes.append(f"{len(assertions)} design assertion failures ({', '.join(places)})")
if sram_corruptions:
    notes.append(f"{sram_corruptions} SRAM accesses with an unknown address or write enable")
note = "; note: " + "; ".join(notes) if notes else ""
if verdict[0] == "PASS" and not unknown:
    print(f"xprop_reset: PASS, every control output known after reset, {verdict[1]}{note}")
    sys.exit(0)
fail(f"unknown after reset: {', '.join(unknown) or 'none named'}, {verdict[1]}{note}")
