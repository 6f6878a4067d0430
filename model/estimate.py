#!/usr/bin/env python3
import argparse
import math
import random
import sys
import time
from multiprocessing import Pool
from pathlib import Path

# CONSTANTS

CORE_NS = 1000.0 / 1062.5
PEAK_WORD_NS = 17.0 / 12.0 * 1000.0 / 265.625   # one 32-bit word in 12 of 17 csi_clk cycles, 6 Gbps
AVERAGE_WORD_NS = 8.0                           # 32 bits at 4 Gbps
INGRESS_NS = 40.0                               # receiver and write queue
CSI_HEADER_BYTES = 4
CSI_CRC_BYTES = 2
CAMERAS = 4

NUM_BANKS = 10
SEGMENT_BYTES = 256
POOL_SEGMENTS = NUM_BANKS * 2048 // SEGMENT_BYTES
QUOTA_SEGMENTS = (NUM_BANKS * 2048 - 12000) // 1024   # less 4 us of four cameras at 6 Gbps
MAX_LINES_PER_TILE = 8
TILE_QUEUE_DEPTH = 8
TILE_CLOSE_CYCLES = 2                           # last line end to tile in the queue

PAYLOAD_BYTES = 1024
LEADER_WORDS = 16
TRAILER_WORDS = 11
PAYLOAD_HEADER_WORDS = 3
WINDOW_PACKETS = 8
PACKET_GAP_CYCLES = 1
ACK_NS = 1000.0                                 # workload acknowledge delay
ACK_CYCLES = 3                                  # acknowledge to the next commit

WORKLOAD_GBPS = 16.0
REQUIRED_GBPS = 17.6
ABSORPTION_GOAL_NS = 4000.0
CAPACITY_TILES = 24
STALL_HORIZON_NS = 6000.0
FIRST_STOP_NS = 12000.0                         # after the warm-up
LINES_AFTER_STOP_NS = 30000.0                   # enough tiles for the window to fill
RANDOM_PHASE_SETS = 48
STOP_TIMES = 40

# LINE AND TILE SIZES


def csi_words(length):
    return (length + CSI_HEADER_BYTES + CSI_CRC_BYTES + 3) // 4


def word_end(byte):
    return ((CSI_HEADER_BYTES + byte) // 4 + 1) * PEAK_WORD_NS


def segments_per_line(length):
    return (length + SEGMENT_BYTES - 1) // SEGMENT_BYTES


def padded(length):
    return (length + 7) // 8 * 8


def lines_per_tile(length, setting):
    quota_lines = max(1, min(MAX_LINES_PER_TILE, QUOTA_SEGMENTS // segments_per_line(length)))
    return min(setting, quota_lines)


def tile_packets(length, lines):
    payload = lines * padded(length)
    packets = [LEADER_WORDS]
    for offset in range(0, payload, PAYLOAD_BYTES):
        packets.append(min(PAYLOAD_BYTES, payload - offset) // 4 + PAYLOAD_HEADER_WORDS)
    packets.append(TRAILER_WORDS)
    return packets

# WINDOW CAPACITY


def capacity(length, lines, tiles=CAPACITY_TILES):
    packets = tile_packets(length, lines) * tiles
    ends = []
    acks = []
    last_end = 0.0
    for index, words in enumerate(packets):
        start = last_end + PACKET_GAP_CYCLES * CORE_NS if index else 0.0
        if index >= WINDOW_PACKETS:
            start = max(start, acks[index - WINDOW_PACKETS] + ACK_CYCLES * CORE_NS)
        last_end = start + words * CORE_NS
        ends.append(last_end)
        acks.append(last_end + ACK_NS)

    # The first half of the run is the ramp, so the rate is taken over the second half.
    half = tiles // 2
    per_tile = len(tile_packets(length, lines))
    span = ends[-1] - ends[half * per_tile - 1]
    return (tiles - half) * lines * length * 8 / span


def turn_estimate(length, lines):
    longest = (PAYLOAD_BYTES // 4 + PAYLOAD_HEADER_WORDS) * CORE_NS
    packets = len(tile_packets(length, lines))
    return WINDOW_PACKETS / packets * lines * length * 8 / (ACK_NS + longest)

# STALL MODEL


class Line:
    __slots__ = ("camera", "start", "end", "allocations", "held", "failed")

    def __init__(self, camera, start, length):
        self.camera = camera
        self.start = start
        self.end = start + csi_words(length) * PEAK_WORD_NS + INGRESS_NS
        self.allocations = [start + word_end(SEGMENT_BYTES * segment) + INGRESS_NS
                            for segment in range(segments_per_line(length))]
        self.held = 0
        self.failed = False


def fill_window(tiles, packets, stop):
    acks = []
    last_end = 0.0
    last_start = 0.0
    for tile_index, tile in enumerate(tiles):
        for packet_index, words in enumerate(packets):
            start = last_end + PACKET_GAP_CYCLES * CORE_NS
            if packet_index == 0:
                start = max(start, tile[0])
            if len(acks) >= WINDOW_PACKETS:
                ack = acks[-WINDOW_PACKETS]
                if ack is None:
                    return last_start, tile_index, packet_index
                start = max(start, ack + ACK_CYCLES * CORE_NS)
            end = start + words * CORE_NS
            acks.append(end + ACK_NS if end + ACK_NS < stop else None)
            last_end = end
            last_start = start
    return None


def stall(length, lines, phases, stop):
    words = csi_words(length)
    period = AVERAGE_WORD_NS * words
    line_time = words * PEAK_WORD_NS
    segments = segments_per_line(length)
    tile_bytes = padded(length)
    packets = tile_packets(length, lines)

    # workload lines and tiles
    count = int((stop + LINES_AFTER_STOP_NS) / period) + 2
    workload = [[Line(camera, phases[camera] + index * period, length) for index in range(count)]
                for camera in range(CAMERAS)]
    tiles = []
    for camera in range(CAMERAS):
        for first in range(0, count - lines + 1, lines):
            group = workload[camera][first:first + lines]
            tiles.append((group[-1].end + TILE_CLOSE_CYCLES * CORE_NS, camera, first, group))
    tiles.sort(key=lambda tile: tile[:3])
    tile_of = {}
    for tile_index, tile in enumerate(tiles):
        for position, line in enumerate(tile[3]):
            tile_of[id(line)] = (tile_index, position)

    # window full
    filled = fill_window(tiles, packets, stop)
    if filled is None:
        return None
    t0, current, next_packet = filled

    # segments held at T0
    # The tile being sent frees each segment once committed payload packets cover it.
    payload_packets = len(packets) - 2
    sent = min(max(next_packet - 1, 0), payload_packets)
    freed = min(sent * PAYLOAD_BYTES, lines * tile_bytes)
    held = 0
    for camera in range(CAMERAS):
        for line in workload[camera]:
            if line.start > t0:
                continue
            place = tile_of.get(id(line))
            if place and place[0] < current:
                line.held = 0
            elif place and place[0] == current:
                base = place[1] * tile_bytes
                line.held = sum(1 for segment in range(segments)
                                if base + min(SEGMENT_BYTES * (segment + 1), tile_bytes) > freed)
            else:
                line.held = sum(1 for instant in line.allocations if instant <= t0)
            held += line.held

    # tiles queued at T0
    # With only the trailer left to send, the read engine has already taken the next ready tile.
    ready = sum(1 for tile in tiles if tile[0] <= t0)
    taken = current + 1
    if next_packet >= len(packets) - 1 and taken < ready:
        taken += 1
    queued = max(ready - taken, 0)
    queued_at_t0 = queued

    # lines during the stall
    open_lines = [0] * CAMERAS
    stalled = []
    for camera in range(CAMERAS):
        open_lines[camera] = sum(1 for line in workload[camera] if line.end <= t0) % lines
        in_progress = [line for line in workload[camera] if line.start <= t0 < line.end]
        next_start = t0
        if in_progress:
            stalled.append(in_progress[0])
            next_start = in_progress[0].start + line_time
        while next_start < t0 + STALL_HORIZON_NS:
            stalled.append(Line(camera, next_start, length))
            next_start += line_time

    # events in time order
    START = 0
    ALLOCATE = 1
    END = 2
    events = []
    for order, line in enumerate(stalled):
        for segment, instant in enumerate(line.allocations):
            if instant > t0:
                events.append((instant, ALLOCATE, line.camera, order, segment, line))
        if line.start > t0:
            events.append((line.start, START, line.camera, order, 0, line))
        events.append((line.end, END, line.camera, order, 0, line))
    events.sort(key=lambda event: event[:5])

    free = POOL_SEGMENTS - held
    queue_full = queued >= TILE_QUEUE_DEPTH
    for _, kind, camera, _, _, line in events:
        if line.failed:
            continue
        if kind == START:
            if queue_full:
                line.failed = True
        elif kind == ALLOCATE:
            if free == 0:
                line.failed = True
                free += line.held
                line.held = 0
            else:
                free -= 1
                line.held += 1
        elif not queue_full:
            open_lines[camera] += 1
            if open_lines[camera] == lines:
                open_lines[camera] = 0
                queued += 1
                queue_full = queued >= TILE_QUEUE_DEPTH

    # A line that started before T0 and is lost gives a negative figure.
    lost = [line.start for line in stalled if line.failed]
    end = min(lost) if lost else t0 + STALL_HORIZON_NS
    return end - t0, t0, held, queued_at_t0


def worst_stall(job):
    length, lines, random_sets, stop_times, whole_tile = job
    period = AVERAGE_WORD_NS * csi_words(length)
    generator = random.Random(length * 10 + lines)
    phase_sets = [[0.0] * CAMERAS]
    for _ in range(random_sets):
        phase_sets.append([generator.uniform(0, period) for _ in range(CAMERAS)])

    # Stop times step through two line periods after the first stop. Tiles of every camera close
    # together once per n line periods, so whole_tile widens the span to that cycle for n above 2.
    span = max(2, lines) if whole_tile else 2
    stop_count = stop_times * span // 2
    worst = None
    for phases in phase_sets:
        for step in range(stop_count):
            stop = FIRST_STOP_NS + span * period * step / stop_count
            result = stall(length, lines, phases, stop)
            if result is None:
                continue
            if worst is None or result[0] < worst[0]:
                worst = result + (phases, stop)
    return length, lines, worst

# SWEEPS


def ranges(values):
    runs = []
    for value in values:
        if runs and runs[-1][1] == value - 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return runs


def carried_ranges():
    cache = {}
    table = {}
    for setting in range(1, MAX_LINES_PER_TILE + 1):
        carried = []
        for length in range(1, 8192):
            key = (length, lines_per_tile(length, setting))
            if key not in cache:
                cache[key] = capacity(*key)
            if cache[key] >= REQUIRED_GBPS:
                carried.append(length)
        table[setting] = ranges(carried)
    return table


def aligned_ranges():
    table = {}
    for setting in range(1, MAX_LINES_PER_TILE + 1):
        fits = []
        for length in range(1, 8192):
            lines = lines_per_tile(length, setting)
            segments = segments_per_line(length)
            stall_lines = math.ceil(ABSORPTION_GOAL_NS / (csi_words(length) * PEAK_WORD_NS))
            if segments * (lines + stall_lines) <= POOL_SEGMENTS // CAMERAS and stall_lines <= 2 * lines:
                fits.append(length)
        table[setting] = ranges(fits)
    return table


def sweep_jobs():
    lengths = set(range(8, 2049, 8))
    lengths.update(range(2048, 8192, 64))
    lengths.add(8191)
    lengths.update(SEGMENT_BYTES * count + 1 for count in range(1, 32))
    for low, high in ((208, 256), (480, 512), (1488, 1536)):
        lengths.update(range(low, high + 1, 4))
    lengths.update(range(1489, 1500))                 # single bytes near the 1,500-byte edge

    # A setting whose window can't carry the workload has no steady state to stall from.
    jobs = []
    for length in sorted(lengths):
        for lines in sorted({lines_per_tile(length, setting) for setting in range(1, MAX_LINES_PER_TILE + 1)}):
            if capacity(length, lines) >= WORKLOAD_GBPS:
                jobs.append((length, lines))
    return jobs

# TABLES

QUOTED_LINES = [1600, 1200, 1376]
QUOTED_STALLS = [(224, 8), (256, 8), (504, 4), (512, 4), (1600, 1), (1864, 1)]
ABSORPTION_ROWS = [
    (223, 256, [8]),
    (503, 512, [4, 5, 6, 7, 8]),
    (104, 222, [8]),
    (120, 256, [5, 6, 7]),
    (208, 256, [4]),
    (272, 336, [3]),
    (312, 502, [4, 5, 6, 7, 8]),
    (408, 512, [2, 3]),
    (624, 1024, [2, 3, 4, 5, 6, 7, 8]),
    (808, 1024, [1]),
    (1248, 1536, [1, 2, 3, 4, 5, 6, 7, 8]),
    (1537, 2048, [1, 2, 3, 4, 5, 6, 7, 8]),
    (2049, 2560, [1, 2, 3, 4, 5, 6, 7, 8]),
    (2561, 8191, [1, 2, 3, 4, 5, 6, 7, 8]),
]


def format_ranges(runs):
    return ", ".join(f"{low:,}" if low == high else f"{low:,} to {high:,}" for low, high in runs)


def settings_text(settings):
    if len(settings) == MAX_LINES_PER_TILE:
        return "any"
    if len(settings) == 1:
        return str(settings[0])
    if len(settings) == 2:
        return f"{settings[0]} and {settings[1]}"
    return f"{settings[0]} to {settings[-1]}"


def capacity_table(carried):
    text = ["WINDOW CAPACITY", ""]
    text.append(f"{'LINES_PER_TILE':<16}line lengths carried at {REQUIRED_GBPS} Gbps (bytes)")
    for setting, runs in carried.items():
        text.append(f"{setting:<16}{format_ranges(runs)}")
    text.append("")
    text.append(f"{'line (bytes)':<16}{'model (Gbps)':<16}turn estimate (Gbps)")
    for length in QUOTED_LINES:
        lines = lines_per_tile(length, 1)
        text.append(f"{length:<16,}{capacity(length, lines):<16.2f}{turn_estimate(length, lines):.2f}")
    return text


def stall_rows(results):
    text = [f"{'line (bytes)':<14}{'n':<7}{'estimate (ns)':<15}{'T0 (ns)':<10}{'held':<6}{'queued':<8}worst phases (ns), stop (ns)"]
    for length, lines, worst in results:
        figure, t0, held, queued, phases, stop = worst
        phase_text = " ".join(f"{phase:.0f}" for phase in phases)
        text.append(f"{length:<14}{lines:<7}{figure:<15.0f}{t0:<10.0f}{held:<6}{queued:<8}{phase_text}, {stop:.0f}")
    return text


def absorption_table(results):
    figures = {(length, lines): worst[0] for length, lines, worst in results}
    text = ["ABSORPTION AT THE WORST PHASE", ""]
    text.append(f"{'line (bytes)':<18}{'LINES_PER_TILE':<16}{'lengths':<9}estimate (ns)")
    for low, high, settings in ABSORPTION_ROWS:
        found = {}
        for (length, lines), figure in figures.items():
            if low <= length <= high and any(lines == lines_per_tile(length, setting) for setting in settings):
                found[(length, lines)] = figure
        band = f"{low:,} to {high:,}"
        if not found:
            text.append(f"{band:<18}{settings_text(settings):<16}{0:<9}none swept")
            continue
        lengths = len({length for length, lines in found})
        verdict = "supported" if min(found.values()) >= ABSORPTION_GOAL_NS else "short"
        text.append(f"{band:<18}{settings_text(settings):<16}{lengths:<9}"
                    f"{min(found.values()):,.0f} to {max(found.values()):,.0f}, {verdict}")

    text.append("")
    text.append(f"Swept lengths at or above {ABSORPTION_GOAL_NS:,.0f} ns, by lines per tile:")
    for lines in range(1, MAX_LINES_PER_TILE + 1):
        passing = sorted(length for (length, used), figure in figures.items()
                         if used == lines and figure >= ABSORPTION_GOAL_NS)
        if passing:
            text.append(f"  {lines}: " + ", ".join(str(length) for length in passing))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="build/estimates")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="only the lines that the plan quotes")
    parser.add_argument("--phase-sets", type=int, default=RANDOM_PHASE_SETS, help="random start sets per length")
    parser.add_argument("--stop-times", type=int, default=STOP_TIMES, help="stop times per start set")
    parser.add_argument("--whole-tile", action="store_true", help="stop times over a whole tile cycle")
    args = parser.parse_args()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # capacity
    carried = carried_ranges()
    with open(output / "capacity.txt", "w") as file:
        for setting, runs in carried.items():
            file.write(f"{setting} {' '.join(f'{low}-{high}' for low, high in runs)}\n")
    aligned = aligned_ranges()
    with open(output / "aligned.txt", "w") as file:
        for setting, runs in aligned.items():
            file.write(f"{setting} {' '.join(f'{low}-{high}' for low, high in runs)}\n")

    # absorption
    stalls = QUOTED_STALLS if args.quick else sweep_jobs()
    jobs = [(length, lines, args.phase_sets, args.stop_times, args.whole_tile) for length, lines in stalls]
    results = []
    with Pool(args.workers) as pool:
        for result in pool.imap(worst_stall, jobs):
            results.append(result)
            if len(results) % 50 == 0:
                print(f"estimate: {len(results)} of {len(jobs)} stalls, {time.time() - began:.0f} s", file=sys.stderr)
    results.sort(key=lambda result: result[:2])
    name = "absorption_quick.txt" if args.quick else "absorption.txt"
    with open(output / name, "w") as file:
        file.write("\n".join(stall_rows(results)) + "\n")

    # tables
    text = capacity_table(carried) + [""]
    text += ["ALIGNED STARTS", "", f"{'LINES_PER_TILE':<16}line lengths with 4 S (n + k) <= 80 and k <= 2 n (bytes)"]
    text += [f"{setting:<16}{format_ranges(runs)}" for setting, runs in aligned.items()] + [""]
    if args.quick:
        text += ["ABSORPTION AT THE WORST PHASE", ""] + stall_rows(results)
    else:
        text += absorption_table(results)
    stops = f"{args.stop_times} stop times per two line periods over a whole tile cycle" if args.whole_tile \
        else f"{args.stop_times} stop times over two line periods"
    text += ["", f"{len(jobs)} stalls, aligned starts and {args.phase_sets} random start sets, "
             f"{stops}, {time.time() - began:.0f} s"]
    with open(output / ("tables_quick.txt" if args.quick else "tables.txt"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
