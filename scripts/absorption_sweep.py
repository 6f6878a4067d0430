#!/usr/bin/env python3
import argparse
import csv
import random
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

QUOTA_WORDS = 224
GOAL_NS = 4000.0
HOLD_NS = 4000.0
LIMIT_NS = 12000.0

# Line kinds of the bench's case library, by payload bytes
KINDS = {1600: 0, 1288: 1, 800: 2, 1864: 3, 256: 8, 2048: 9, 1536: 10, 1280: 12, 224: 13, 1376: 14, 248: 15,
         247: 16, 505: 17}

RESULT = re.compile(
    r"^SWEEP absorption_ns (?P<figure>\S+) window_ns (?P<window>\S+) drop_delay_ns (?P<delay>\S+)"
    r" refused (?:none|(?P<point>\S+) stream (?P<stream>\d+) line (?P<line>\d+))"
    r" old_ns (?P<old>\S+)"
    r" hold (?:pass|none|lost (?P<lost>\d+) stream (?P<lost_stream>\d+) line (?P<lost_line>\d+) at_ns (?P<lost_ns>\S+)"
    r" refused (?P<hold_point>\S+) at_ns (?P<hold_refused_ns>\S+))$")

# A lost line in the hold is a result of the phase, not a failure of the run.
HOLD_RESULT = re.compile(r"BENCH FAIL at .*: sweep hold: 4000 ns hold loses \d+ lines")

FIELDS = ["line_bytes", "lpt", "kind", "phase", "write_words", "absorption_ns", "port_bound_ns", "refused",
          "refused_stream", "refused_line", "old_ns", "hold", "hold_lost", "hold_stream", "hold_line", "hold_lost_ns",
          "hold_refused", "hold_refused_ns", "verdict", "first_failure"]


# Tiles of n lines close together once every n line periods, so the stop times cover n periods.
# The quota counts 64-bit pool words, since lines follow one another word by word.
def lines_per_tile(line_bytes, lpt, quota_words):
    words = (line_bytes + 7) // 8
    return max(1, min(lpt, quota_words // words))


# With inside set, every phase also places each stream's write point at a random word of a
# segment, drawn apart from the phases so that they stay those of a sweep without it.
def phases(line_bytes, lpt, count, seed, quota_words, inside):
    period = 2.0 * line_bytes
    cycle = period * lines_per_tile(line_bytes, lpt, quota_words)
    warm = max(4.0 * period, 8000.0)
    rng = random.Random(seed * 100003 + line_bytes)
    word_rng = random.Random(seed * 100019 + line_bytes)
    steps = 16 * lines_per_tile(line_bytes, lpt, quota_words)

    def words():
        return [word_rng.randrange(32) for _ in range(4)] if inside else []

    for step in range(steps):
        yield "aligned", [0.0] * 4, round(warm + cycle * step / steps, 1), words()
    for _ in range(count):
        offsets = [round(rng.uniform(0.0, period), 1) for _ in range(4)]
        yield "random", offsets, round(rng.uniform(warm, warm + cycle), 1), words()


def run_phase(bench, folder, number, line_bytes, lpt, kind, offsets, stop, words, quota_words):
    text = ",".join(f"{value:.1f}" for value in offsets + [stop])
    args = [str(bench), "+test=absorption_phase", "+seed=4", "+ring_phase_ns=6.1", f"+kind={KINDS[line_bytes]}",
            f"+lpt={lpt}", f"+phase={text}", "+strict_count"]
    if words:
        args.append("+write_words=" + ",".join(str(word) for word in words))
    if quota_words != QUOTA_WORDS:
        args.append(f"+quota_words={quota_words}")
    args.append("+period_ns=0.9412")
    log = folder / f"phase_{line_bytes}_{lpt}_{number}.log"
    try:
        completed = subprocess.run(args, capture_output=True, text=True, timeout=120)
        output = completed.stdout + completed.stderr
        if completed.returncode != 0:
            output += f"\nBENCH FAIL: exit status {completed.returncode}\n"
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL: time-out\n"
    log.write_text(output)

    row = {name: "" for name in FIELDS}
    row.update({"line_bytes": line_bytes, "lpt": lpt, "kind": kind, "phase": text,
                "write_words": ",".join(str(word) for word in words), "verdict": "FAIL"})
    other_failure = False
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            row["absorption_ns"] = match["figure"]
            row["refused"] = match["point"] or "none"
            row["refused_stream"] = match["stream"] or ""
            row["refused_line"] = match["line"] or ""
            row["old_ns"] = match["old"]
            row["hold"] = "lost" if match["lost"] else "pass"
            row["hold_lost"] = match["lost"] or "0"
            row["hold_stream"] = match["lost_stream"] or ""
            row["hold_line"] = match["lost_line"] or ""
            row["hold_lost_ns"] = match["lost_ns"] or ""
            row["hold_refused"] = match["hold_point"] or ""
            row["hold_refused_ns"] = match["hold_refused_ns"] or ""
        elif line.startswith("SWEEP"):
            other_failure = True
            row["first_failure"] = row["first_failure"] or f"unparsed: {line}"
        if line.startswith("BENCH FAIL") and not HOLD_RESULT.match(line) and not line.startswith("BENCH FAIL: "):
            other_failure = True
            row["first_failure"] = row["first_failure"] or line.split(": ", 1)[-1]
        if line.startswith("BENCH FAIL: ") and not re.match(r"BENCH FAIL: \d+ errors$", line):
            other_failure = True
            row["first_failure"] = row["first_failure"] or line

    # The phase measured if the run finished, printed its SWEEP line, and failed only on the hold.
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    finished = bool(lines) and (lines[-1] == "BENCH PASS" or re.match(r"BENCH FAIL: \d+ errors$", lines[-1]))
    if row["absorption_ns"] and finished and not other_failure:
        row["verdict"] = "measured"
        row["port_bound_ns"] = f"{port_bound(row):.1f}"
    elif not row["first_failure"]:
        row["first_failure"] = "no SWEEP line" if not row["absorption_ns"] else "run did not finish"
    return row


# What the bench that sign-off runs prints at the phase: the earliest lost line's start, raised to
# the hold's length where the hold loses no line.
def port_bound(row):
    bound = LIMIT_NS if row["old_ns"] == "none" else float(row["old_ns"])
    if row["hold"] == "pass" and bound < HOLD_NS:
        bound = HOLD_NS
    return bound


def where(row):
    words = f" write words {row['write_words']}" if row["write_words"] else ""
    return f"{row['kind']} phase {row['phase']}{words}"


def refusal(row):
    if row["refused"] == "none":
        return "nothing refused"
    return f"{row['refused']} of stream {row['refused_stream']} line {row['refused_line']}"


def hold_text(row):
    return (f"lost {row['hold_lost']} lines, the first line {row['hold_line']} of stream {row['hold_stream']} "
            f"from {row['hold_lost_ns']} ns after T0, refused first at {row['hold_refused']} "
            f"{row['hold_refused_ns']} ns after T0")


def report(rows, line_bytes, lpt):
    mine = [row for row in rows if row["line_bytes"] == line_bytes and row["lpt"] == lpt]
    measured = [row for row in mine if row["verdict"] == "measured"]
    broken = [row for row in mine if row["verdict"] != "measured"]
    print(f"{line_bytes} bytes, LINES_PER_TILE {lpt}: {len(mine)} phases, {len(measured)} measured, "
          f"{len(broken)} did not measure")
    for row in broken[:5]:
        print(f"  NOT MEASURED at {where(row)}: {row['first_failure']}")
    if not measured:
        return

    ordered = sorted(measured, key=lambda row: float(row["absorption_ns"]))
    values = [float(row["absorption_ns"]) for row in ordered]
    below = sum(1 for value in values if value < GOAL_NS)
    print(f"  figure: worst {values[0]:.1f} ns, median {statistics.median(values):.1f} ns, best {values[-1]:.1f} ns, "
          f"{below} below {GOAL_NS:.0f} ns")
    for row in ordered[:3]:
        print(f"  {float(row['absorption_ns']):.1f} ns at {where(row)}, refused first at {refusal(row)}, "
              f"endless stall loses its first line from {row['old_ns']} ns")
    old = [float(row["old_ns"]) for row in measured if row["old_ns"] != "none"]
    if old:
        print(f"  earliest lost line start of the endless stall: worst {min(old):.1f} ns")
    bounds = sorted(measured, key=lambda row: float(row["port_bound_ns"]))
    print(f"  port-level bound with the hold: worst {float(bounds[0]['port_bound_ns']):.1f} ns at {where(bounds[0])}, "
          f"{sum(1 for row in bounds if float(row['port_bound_ns']) < GOAL_NS)} below {GOAL_NS:.0f} ns")
    aligned = [row for row in ordered if row["kind"] == "aligned"]
    if aligned:
        print(f"  aligned starts: worst {float(aligned[0]['absorption_ns']):.1f} ns at stop "
              f"{aligned[0]['phase'].split(',')[-1]} over {len(aligned)} stops")

    # The worst failing hold loses its first line earliest after T0, and the most lines on a tie.
    failing = [row for row in measured if row["hold"] == "lost"]
    print(f"  holds losing a line: {len(failing)} of {len(measured)}")
    if failing:
        failing.sort(key=lambda row: (float(row["hold_lost_ns"]), -int(row["hold_lost"])))
        print(f"  worst failing hold at {where(failing[0])}: {hold_text(failing[0])}")
        points = {}
        for row in failing:
            points[row["hold_refused"]] = points.get(row["hold_refused"], 0) + 1
        print("  first refusal of the failing holds: " +
              ", ".join(f"{point} {count}" for point, count in sorted(points.items())))
        for row in failing[:5]:
            print(f"  HOLD LOST LINES at {where(row)}: {hold_text(row)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--phases", type=int, default=120, help="random phases for each line setting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", action="append", default=[], help="BYTES:LINES_PER_TILE, repeatable")
    parser.add_argument("--inside", action="store_true", help="write points at random words inside segments")
    parser.add_argument("--quota-words", type=int, default=QUOTA_WORDS, help="tile quota of the RTL under test")
    args = parser.parse_args()

    settings = [tuple(int(part) for part in item.split(":")) for item in args.set] or [(1600, 1), (1600, 8)]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    work = []
    for line_bytes, lpt in settings:
        if line_bytes not in KINDS:
            sys.exit(f"no library line of {line_bytes} bytes")
        for number, (kind, offsets, stop, words) in enumerate(
                phases(line_bytes, lpt, args.phases, args.seed, args.quota_words, args.inside)):
            work.append((args.bench, folder, number, line_bytes, lpt, kind, offsets, stop, words, args.quota_words))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda item: run_phase(*item), work))

    with open(folder / "phases.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    for line_bytes, lpt in settings:
        report(rows, line_bytes, lpt)
    return 0 if all(row["verdict"] == "measured" for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
