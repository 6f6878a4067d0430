#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STITCHED = [f"build/flow/{stage}.odb" for stage in ("eco", "final", "route", "grt", "cts", "place", "scan_stitch")]
CHAINS = 8
GROUPS = [[0, 1, 2, 3], [4, 5, 6, 7]]
TIMEOUT = 300


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, env=env)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exit {result.returncode}, see {log}")


def outputs_of(models):
    outputs = {}
    for path in models:
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", Path(path).read_text(),
                                     flags=re.S | re.M):
            groups = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, flags=re.M)
            outputs[name] = {port.strip() for group in groups for port in group.split(",")}
    return outputs


def nets_in(expression):
    return [token.strip() for token in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?", expression + " ")]


# NETLIST READER
# Reads the flat netlist that write_verilog gives: declarations, assigns and
# cell instances with named pins.
def read_netlist(text, outputs):
    if re.search(r"\\\S*;", text):
        fail("an escaped name holds a semicolon, which the netlist reader does not handle")
    header = text[:text.index(";") + 1]
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    declarations = []
    instances = []
    driver = {}
    for statement in (part.strip() for part in body.split(";")):
        if not statement:
            continue
        if re.match(r"(input|output|inout|wire)\b", statement):
            declarations.append(statement)
        elif match := re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S):
            declarations.append(statement)
            driver[nets_in(match[1])[0]] = ("assign", nets_in(match[2]))
        elif match := re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S):
            cell, name, pins = match.groups()
            if cell not in outputs:
                fail(f"no simulation model for cell {cell} of {name}")
            connections = {pin: nets_in(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
            for pin in outputs[cell] & connections.keys():
                for net in connections[pin]:
                    driver[net] = ("cell", len(instances))
            instances.append((cell, connections, statement))
        else:
            fail(f"unparsed netlist statement: {statement[:80]}")
    return header, declarations, instances, driver


# The cells that can reach the given scan outputs while scan_en is 1. A scan
# flop's D input then reaches nothing, so the walk follows only its clock,
# scan input and scan enable.
def scan_cone(netlist, outputs, chains):
    header, declarations, instances, driver = netlist
    pending = [f"scan_out[{chain}]" for chain in chains]
    seen = set()
    kept = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        kind, source = driver[net]
        if kind == "assign":
            pending.extend(source)
            continue
        if source in kept:
            continue
        kept.add(source)
        cell, connections, statement = instances[source]
        for pin, nets in connections.items():
            if pin not in outputs[cell] and not (cell.startswith("SDFH") and pin == "D"):
                pending.extend(nets)
    cells = [instances[index][2] for index in sorted(kept)]
    # A space ends an escaped name, so one stands before every semicolon.
    text = header + "\n" + " ;\n".join(declarations + cells) + " ;\nendmodule\n"
    return text, len(kept)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="stitched database (default: the latest stage that exists)")
parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="the flow's chain report")
parser.add_argument("--build", default="build/checks/scan")
parser.add_argument("--cut-link", action="store_true", help="cut one chain link in the netlist copy")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

os.chdir(ROOT)
started = time.time()
build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's cell models can't be found")
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog"

# DATABASE AND CHAIN REPORT
if args.odb:
    odb = Path(args.odb)
else:
    odb = next((Path(name) for name in STITCHED if Path(name).exists()), None)
    if odb is None:
        fail(f"no stitched database yet (looked for {', '.join(STITCHED)}), run the flow through scan stitching")
if not odb.exists():
    fail(f"no database {odb}")
chains_file = Path(args.chains)
if not chains_file.exists():
    fail(f"no chain report {chains_file}")
if chains_file.stat().st_mtime > odb.stat().st_mtime + 1:
    fail(f"{chains_file} is newer than {odb}, so they may describe different chains")
listed = {}
for line in chains_file.read_text().splitlines():
    if match := re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line):
        chain, port_in, port_out, length = map(int, match.groups())
        if port_in != chain or port_out != chain:
            fail(f"chain {chain} listed on scan_in[{port_in}] and scan_out[{port_out}]")
        listed[chain] = length
    elif not line.startswith("  "):
        fail(f"unparsed line in {chains_file}: {line}")
if sorted(listed) != list(range(CHAINS)):
    fail(f"{chains_file} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")

# NETLIST
netlist_file = build / "scan.v"
env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist_file))
run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/scan_shift.tcl"],
    build / "write_verilog.log", env)
text = netlist_file.read_text()

# The kit models only the RVT cells, and the other flavours share their logic.
text = re.sub(r"\b(\w+_ASAP7_75t_)(SL|L|R)\b", r"\1R", text)
scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, flags=re.M))

if args.cut_link:
    # Tie the scan input of a flop in the middle of the netlist low.
    links = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text) if "scan_in" not in match[1]]
    if not links:
        fail("no chain link to cut")
    link = links[len(links) // 2]
    text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
    print(f"scan_shift: cut the link from {link[1].strip()}")

# SIMULATION MODELS
# The flop models get a 100 ps clock-to-output delay. Without it, a flop whose
# clock passes more cells than its neighbour's (the clock tree, the test clock
# muxes) can take the neighbour's new value on the same zero-delay edge, and
# the chain looks one flop short.
models = []
for model in sorted((kit / "stdcell").glob("*RVT_TT*.v")):
    source = model.read_text()
    if "SEQ" in model.name:
        source, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", source)
        if count == 0:
            fail(f"no flop output found in {model}")
    copy = build / model.name
    copy.write_text(source)
    models.append(str(copy))
sram = (kit / "fakeram_256x64.v").read_text()
sram = re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", sram)
sram = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", sram, flags=re.S | re.M)
(build / "fakeram_256x64.v").write_text(sram)
models.append(str(build / "fakeram_256x64.v"))
if len(models) < 6:
    fail(f"only {len(models)} simulation model files under {kit}")

# STIMULUS
# Per chain, one pattern longer than the longest chain: a walking one, an
# alternating run, a walking zero and random bits that differ between chains,
# so that crossed chains show. Zeros then flush it out.
longest = max(listed.values())
pattern_length = longest + 16
alternating = (pattern_length - 32) // 2
streams = []
for chain in range(CHAINS):
    generator = random.Random(chain + 1)
    bits = [1] + [0] * 15
    bits += [k % 2 for k in range(alternating)]
    bits += [0] + [1] * 15
    bits += [generator.randrange(2) for k in range(pattern_length - len(bits))]
    bits += [0] * (longest + 4)
    streams.append(bits)
cycles = len(streams[0])
with open(build / "stimulus.hex", "w") as stimulus:
    for k in range(cycles):
        stimulus.write(f"{sum(streams[chain][k] << chain for chain in range(CHAINS)):02x}\n")

# BUILD AND RUN
# Each group of four chains is simulated on its own cone, the two side by side.
outputs = outputs_of(models)
netlist = read_netlist(text, outputs)
processes = {}
cone_cells = []
for group in GROUPS:
    name = f"chains_{group[0]}_{group[-1]}"
    cone, count = scan_cone(netlist, outputs, group)
    cone_cells.append(count)
    (build / f"{name}.v").write_text(cone)
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / f"{name}.vvp"),
         "tests/scan_shift_tb.sv", str(build / f"{name}.v"), *models], build / f"{name}.iverilog.log")
    command = ["vvp", "-n", str(build / f"{name}.vvp"), f"+stimulus={build / 'stimulus.hex'}", f"+cycles={cycles}"]
    try:
        processes[name] = (group, subprocess.Popen(command, stdout=open(build / f"{name}.log", "w"),
                                                   stderr=subprocess.STDOUT))
    except OSError as error:
        fail(f"vvp did not start: {error}")
for name, (group, process) in processes.items():
    try:
        status = process.wait(timeout=max(1, started + TIMEOUT - time.time()))
    except subprocess.TimeoutExpired:
        for other_group, other in processes.values():
            other.kill()
        fail(f"simulation of {name} ran past {TIMEOUT} s")
    if status != 0:
        fail(f"vvp {name} exit {status}, see {build / name}.log")

# CHECK
# Sample t + L must be stimulus bit t, inverted when the chain has an odd
# number of flops, since every SDFH drives the next scan input from QN. The
# walking one gives the delay of a chain that does not match.
failures = []
for name, (group, process) in processes.items():
    samples = []
    done = None
    for line in (build / f"{name}.log").read_text().splitlines():
        if match := re.match(r"scan ([01xz]{8})$", line):
            samples.append(match[1][::-1])
        elif match := re.match(r"scan: done, (\d+) cycles$", line):
            done = int(match[1])
        elif match := re.match(r"scan: FAIL, (.*)$", line):
            fail(f"bench: {match[1]}")
        elif re.match(r"\S+:\d+: \$finish called at \d+ \(1ps\)$", line) or not line.strip():
            pass
        else:
            fail(f"unparsed line in {build / name}.log: {line}")
    if done != cycles or len(samples) != cycles + 1:
        fail(f"{name} shifted {done} cycles and printed {len(samples)} samples, for {cycles} cycles of stimulus")
    for chain in group:
        length = listed[chain]
        sent = "".join(str(bit) for bit in streams[chain])
        seen = "".join(sample[chain] for sample in samples)
        inverted = length % 2 == 1
        expected = sent.translate(str.maketrans("01", "10")) if inverted else sent
        if seen[length:] == expected[:cycles + 1 - length]:
            continue
        found = []
        for sense, marker in (("", sent[:16]), ("inverted ", sent[:16].translate(str.maketrans("01", "10")))):
            position = seen.find(marker)
            if position >= 0:
                found.append(f"{sense}after {position} cycles")
        back = f"back {' and '.join(found)}" if found else "never back"
        failures.append(f"chain {chain} of {length} flops, walking one {back}")

total = sum(listed.values())
if total != scan_flops:
    failures.append(f"the chains hold {total} flops and the netlist has {scan_flops} scan flops")
if failures:
    fail("; ".join(failures))
lengths = ", ".join(str(listed[chain]) for chain in range(CHAINS))
print(f"scan_shift: PASS, {odb.name}: chains 0 to 7 of {lengths} flops give their pattern back after their length, "
      f"{total} of {scan_flops} scan flops, {cycles} cycles on cones of {' and '.join(map(str, cone_cells))} cells, "
      f"{time.time() - started:.0f} s")
