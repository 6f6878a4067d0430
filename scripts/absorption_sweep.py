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

QUOTA_SEGMENTS = 8

# Line kinds of the bench's case library, by payload bytes
KINDS = {1600: 0, 1288: 1, 800: 2, 1864: 3, 256: 8, 2048: 9, 1536: 10, 1280: 12, 224: 13, 1376: 14, 248: 15}

RESULT = re.compile(r"^SWEEP absorption_ns (\S+) window_ns (\S+) drop_delay_ns (\S+)")
EARLIEST = re.compile(r"earliest lost line (\d+) of stream (\d+)")


# Tiles of n lines close together once every n line periods, so the stop times cover n periods.
def lines_per_tile(line_bytes, lpt):
    segments = (line_bytes + 255) // 256
    return max(1, min(lpt, QUOTA_SEGMENTS // segments))


def phases(line_bytes, lpt, count, seed):
    period = 2.0 * line_bytes
    cycle = period * lines_per_tile(line_bytes, lpt)
    warm = max(4.0 * period, 8000.0)
    rng = random.Random(seed * 100003 + line_bytes)
    steps = 16 * lines_per_tile(line_bytes, lpt)
    for step in range(steps):
        yield "aligned", [0.0] * 4, round(warm + cycle * step / steps, 1)
    for _ in range(count):
        offsets = [round(rng.uniform(0.0, period), 1) for _ in range(4)]
        yield "random", offsets, round(rng.uniform(warm, warm + cycle), 1)


def run_phase(bench, folder, number, line_bytes, lpt, kind, offsets, stop):
    text = ",".join(f"{value:.1f}" for value in offsets + [stop])
    args = [str(bench), "+test=absorption_phase", "+seed=4", "+ring_phase_ns=6.1", f"+kind={KINDS[line_bytes]}",
            f"+lpt={lpt}", f"+phase={text}", "+strict_count", "+period_ns=0.9412"]
    log = folder / f"phase_{line_bytes}_{lpt}_{number}.log"
    try:
        output = subprocess.run(args, capture_output=True, text=True, timeout=120).stdout
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL: time-out\n"
    log.write_text(output)
    row = {"line_bytes": line_bytes, "lpt": lpt, "kind": kind, "phase": text, "absorption_ns": "",
           "drop_delay_ns": "", "earliest_stream": "", "verdict": "FAIL", "first_failure": ""}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            row["absorption_ns"] = match.group(1)
            row["drop_delay_ns"] = match.group(3)
        match = EARLIEST.search(line)
        if match:
            row["earliest_stream"] = match.group(2)
        if line.startswith("BENCH FAIL at") and not row["first_failure"]:
            row["first_failure"] = line.split(": ", 1)[-1]
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    if lines and lines[-1] == "BENCH PASS" and row["absorption_ns"]:
        row["verdict"] = "pass"
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--phases", type=int, default=120, help="random phases for each line setting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", action="append", default=[], help="BYTES:LINES_PER_TILE, repeatable")
    args = parser.parse_args()

    settings = [tuple(int(part) for part in item.split(":")) for item in args.set] or [(1600, 1), (1600, 8)]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    work = []
    for line_bytes, lpt in settings:
        if line_bytes not in KINDS:
            sys.exit(f"no library line of {line_bytes} bytes")
        for number, (kind, offsets, stop) in enumerate(phases(line_bytes, lpt, args.phases, args.seed)):
            work.append((args.bench, folder, number, line_bytes, lpt, kind, offsets, stop))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda item: run_phase(*item), work))

    with open(folder / "phases.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Every phase counts toward the figure, failing ones too, as long as they measured one.
    status = 0
    for line_bytes, lpt in settings:
        mine = [row for row in rows if row["line_bytes"] == line_bytes and row["lpt"] == lpt]
        measured = sorted(((float(row["absorption_ns"]), row) for row in mine if row["absorption_ns"]),
                          key=lambda pair: pair[0])
        failed = [row for row in mine if row["verdict"] != "pass"]
        print(f"{line_bytes} bytes, LINES_PER_TILE {lpt}: {len(mine)} phases, {len(measured)} measured, "
              f"{len(failed)} failed")
        if len(measured) != len(mine):
            status = 1
        if measured:
            values = [value for value, _ in measured]
            print(f"  worst {values[0]:.1f} ns, median {statistics.median(values):.1f} ns, best {values[-1]:.1f} ns")
            for value, row in measured[:3]:
                print(f"  {value:.1f} ns at {row['kind']} phase {row['phase']} ({row['verdict']})")
            aligned = [value for value, row in measured if row["kind"] == "aligned"]
            if aligned:
                print(f"  aligned starts: worst {min(aligned):.1f} ns over {len(aligned)} stops")
        for row in failed[:5]:
            print(f"  FAIL at {row['kind']} phase {row['phase']}: {row['first_failure']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
