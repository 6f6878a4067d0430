#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 3.0                         # ps, view against flat block, per group and check
TIMEOUT = 900
RUNS = ["func:ss", "func:ff", "shift:ss", "shift:ff"]
GROUP_NAMES = {
    "csi_in": "csi inputs", "usb_tx_out": "usb_tx outputs", "usb_tx_ready": "usb_tx_ready",
    "usb_ack_in": "usb_ack inputs", "ring_in": "ring inputs", "ring_out": "ring outputs",
    "scan_in": "scan inputs", "scan_out": "scan outputs", "reset_in": "reset inputs",
}


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def session(step, log, env):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/check_views.tcl"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT,
                                env=dict(os.environ, CHECK_STEP=step, CHECK_OUT=str(build), **env))
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad ({step}) did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", result.stdout + result.stderr, flags=re.M):
        fail(f"openroad ({step}) failed, see {log}")


def read_groups(path):
    if not path.exists():
        fail(f"no {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"group (\w+) max (\S+) (\S+) min (\S+) (\S+)", line)
        if not match or match[1] not in GROUP_NAMES:
            fail(f"unparsed line in {path}: {line}")
        slacks = []
        for value in (match[2], match[4]):
            try:
                slacks.append(None if value == "none" else float(value))
            except ValueError:
                fail(f"unparsed slack in {path}: {line}")
        found[match[1]] = slacks
    if set(found) != set(GROUP_NAMES):
        fail(f"{path} lacks groups {', '.join(sorted(set(GROUP_NAMES) - set(found)))}")
    return found


# BAD INPUTS
# Adds the given time to one port's arcs in a copy of a Liberty view: to its
# setup margins if it is an input, to its delays if it is an output.
def shift_arc(text, port, shift):
    start = text.find(f'pin ("{port}")')
    if start < 0:
        fail(f"no pin {port} in the view to shift")
    end = text.find("\n    }", start)

    def shifted(values):
        return ", ".join(f"{float(value) + shift:.3f}" for value in values.split(","))
    group = text[start:end]
    if "setup_rising" in group:
        group = re.sub(r"(timing_type : setup_rising;.*?)(?=\n\s*\})", lambda block: re.sub(
            r'values \("([^"]*)"\)', lambda values: f'values ("{shifted(values[1])}")', block[1]), group, flags=re.S)
    else:
        group = re.sub(r'(cell_(?:rise|fall) \(\w+\) \{ values \(")([^"]*)',
                       lambda values: values[1] + shifted(values[2]), group)
    return text[:start] + group + text[end:]


# Moves one pin of a copy of the abstract to the middle of the given edge.
def move_pin(text, pin, edge):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, flags=re.M)
    start = text.find(f"\n  PIN {pin}\n")
    end = text.find(f"\n  END {pin}\n", start)
    if not size or start < 0 or end < 0:
        fail(f"no pin {pin} in the abstract to move")
    width, height = float(size[1]), float(size[2])

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        dx, dy = x2 - x1, y2 - y1
        x, y = {"south": (width / 2, 0.0), "north": (width / 2, height - dy),
                "west": (0.0, height / 2), "east": (width - dx, height / 2)}[edge]
        return f"RECT  {x:.3f} {y:.3f} {x + dx:.3f} {y + dy:.3f} ;"
    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, text[start:end])
    return text[:start] + block + text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/flow/views")
parser.add_argument("--odb", default="build/flow/eco.odb")
parser.add_argument("--spef", default="build/signoff/vsb/parasitics", help="sign-off's extraction, CORNER.spef")
parser.add_argument("--build", default="build/checks/views")
parser.add_argument("--runs", default=",".join(RUNS), help="mode:corner, comma separated")
parser.add_argument("--shift-arc", metavar="PORT:PS", help="bad input: shift one port's arcs in a copy of the views")
parser.add_argument("--move-pin", metavar="PIN:EDGE", help="bad input: move one pin of a copy of the abstract")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

os.chdir(ROOT)
build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
views = Path(args.views)
runs = [run.split(":") for run in args.runs.split(",")]
for variable in ("TECH_LEF", "MACRO_LIB", "SS_LIBS", "FF_LIBS", "PIN_LAYER_H", "PIN_LAYER_V"):
    if variable not in os.environ:
        fail(f"{variable} is not set, run the check from make")
needed = [views / "vsb.lef", Path(args.odb)]
for mode, corner in runs:
    needed += [views / f"vsb_{mode}_{corner}_{side}.lib" for side in ("max", "min")]
    needed += [Path(f"constraints/vsb_{mode}.sdc"), Path(args.spef) / f"{corner.upper()}.spef"]
for path in needed:
    if not path.exists():
        fail(f"no {path}")

libraries = {}
for mode, corner in runs:
    for side in ("max", "min"):
        libraries[mode, corner, side] = views / f"vsb_{mode}_{corner}_{side}.lib"
if args.shift_arc:
    port, shift = args.shift_arc.rsplit(":", 1)
    for key, path in libraries.items():
        copy = build / f"shifted_{path.name}"
        copy.write_text(shift_arc(path.read_text(), port, float(shift)))
        libraries[key] = copy
    print(f"views: {port} arcs shifted by {float(shift):+.0f} ps in copies of the views")

abstract = views / "vsb.lef"
if args.move_pin:
    pin, edge = args.move_pin.rsplit(":", 1)
    if edge not in ("south", "north", "west", "east"):
        fail(f"no edge {edge}")
    abstract = build / "moved_vsb.lef"
    abstract.write_text(move_pin((views / "vsb.lef").read_text(), pin, edge))
    print(f"views: {pin} moved to the {edge} edge in a copy of the abstract")

failures = []

# ABSTRACT
session("abstract", build / "abstract.log", {"CHECK_ODB": args.odb, "CHECK_LEF": str(abstract)})
layers = {"west": os.environ["PIN_LAYER_H"], "east": os.environ["PIN_LAYER_H"], "south": os.environ["PIN_LAYER_V"]}
edges = {}
supplies = []
obstructed = set()
outline = None
for line in (build / "abstract.txt").read_text().splitlines():
    if match := re.fullmatch(r"outline (\S+) (\S+) die (\S+) (\S+)", line):
        outline = [float(value) for value in match.groups()]
    elif match := re.fullmatch(r"pin (\S+) (missing|extra)", line):
        failures.append(f"abstract pin {match[1]} {match[2]}")
    elif match := re.fullmatch(r"pin (\S+) (INPUT|OUTPUT|INOUT) (\S+) (\S*) (same|differs)", line):
        name, direction, layer, edge, same = match.groups()
        if re.match(r"csi", name):
            expected = "west"
        elif name.startswith("usb_"):
            expected = "east"
        elif re.match(r"(clk_core|clk_ring|rst_|ring_|scan_|test_mode)", name):
            expected = "south"
        else:
            expected = "none"
        if same != "same":
            failures.append(f"abstract pin {name} differs from the port")
        if edge != expected:
            failures.append(f"abstract pin {name} on the {edge or 'no'} edge, its group's is {expected}")
        elif layer != layers[edge]:
            failures.append(f"abstract pin {name} on {layer}, the {edge} edge's layer is {layers[edge]}")
        edges.setdefault(edge, []).append(name)
    elif match := re.fullmatch(r"supply (\S+) (POWER|GROUND) (.*) (\d+)", line):
        supplies.append(f"{match[1]} on {match[3].replace(' ', '+')}")
    elif match := re.fullmatch(r"obstruction (\S+) .*", line):
        obstructed.add(match[1])
    elif match := re.fullmatch(r"fail (.*)", line):
        fail(match[1])
    else:
        fail(f"unparsed line in {build / 'abstract.txt'}: {line}")
if outline is None:
    fail("the abstract session gave no outline")
if abs(outline[0] - outline[2]) > 0.001 or abs(outline[1] - outline[3]) > 0.001:
    failures.append(f"abstract outline {outline[0]} x {outline[1]} um, die {outline[2]} x {outline[3]} um")
if len(supplies) != 2:
    failures.append(f"abstract supply pins: {', '.join(supplies) or 'none'}")
metals = sorted((layer for layer in obstructed if re.fullmatch(r"M\d", layer)), key=lambda layer: int(layer[1:]))
print(f"views: abstract {outline[0]:.2f} x {outline[1]:.2f} um (die {outline[2]:.2f} x {outline[3]:.2f}), "
      + ", ".join(f"{edge} {len(names)} pins on {layers.get(edge, '?')}" for edge, names in sorted(edges.items()))
      + f"; {', '.join(supplies)}; obstructions on {', '.join(metals) or 'no metal'}")

# TIMING
compared = 0
for mode, corner in runs:
    label = f"{mode} {corner.upper()}"
    settings = {"CHECK_MODE": mode, "CHECK_CORNER": corner}
    session("flat", build / f"flat_{mode}_{corner}.log",
            dict(settings, CHECK_ODB=args.odb, CHECK_SDC=f"constraints/vsb_{mode}.sdc",
                 CHECK_SPEF=str(Path(args.spef) / f"{corner.upper()}.spef")))
    session("wrapper", build / f"wrapper_{mode}_{corner}.log",
            dict(settings, CHECK_LEF=str(abstract), CHECK_LIB_MAX=str(libraries[mode, corner, "max"]),
                 CHECK_LIB_MIN=str(libraries[mode, corner, "min"])))
    flat = read_groups(build / f"flat_{mode}_{corner}.txt")
    view = read_groups(build / f"view_{mode}_{corner}.txt")
    for group, name in GROUP_NAMES.items():
        cells = []
        for check, flat_slack, view_slack in zip(("setup", "hold"), flat[group], view[group]):
            if flat_slack is None and view_slack is None:
                cells.append(f"{check} no path")
                continue
            if flat_slack is None or view_slack is None:
                shown = ["no path" if slack is None else f"{slack:+.1f}" for slack in (flat_slack, view_slack)]
                cells.append(f"{check} flat {shown[0]} view {shown[1]}")
                failures.append(f"{label} {group} {check}: a path in only one of flat and view")
                continue
            difference = view_slack - flat_slack
            compared += 1
            cells.append(f"{check} flat {flat_slack:+8.1f} view {view_slack:+8.1f} ({difference:+5.1f})")
            if abs(difference) > TOLERANCE:
                failures.append(f"{label} {group} {check} slack {view_slack:+.1f} ps in the view, "
                                f"{flat_slack:+.1f} flat, off by {difference:+.1f}")
        print(f"views: {label:9} {name:16} " + "  ".join(cells))

# RESULT
if failures:
    print(f"views: FAIL, {len(failures)} faults (tolerance {TOLERANCE:.0f} ps): " + "; ".join(failures))
    sys.exit(1)
print(f"views: PASS, {compared} slacks in {len(runs)} runs within {TOLERANCE:.0f} ps of the flat block, "
      f"abstract as the ports and the floorplan's edges")
