#!/usr/bin/env python3
import argparse
import heapq
import math
import random
import sys
import time
from collections import Counter, deque, namedtuple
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
HOLD_NS = 4000.0
STALL_HORIZON_NS = 10000.0                      # line starts of an endless stall
DRAIN_LIMIT_NS = 60000.0                        # after the hold, to empty the tile queue
FIRST_STOP_NS = 12000.0                         # after the warm-up
LINES_AFTER_STOP_NS = 30000.0                   # enough tiles for the window to fill
RANDOM_PHASE_SETS = 48
REFERENCE_PHASE_SETS = 1000
REFERENCE_LINE = 1600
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


# With shared segments the tiler counts the quota in 64-bit words, else in whole segments a line.
word_quota = False
tile_quota_bytes = QUOTA_SEGMENTS * SEGMENT_BYTES


def lines_per_tile(length, setting):
    if word_quota:
        quota_lines = tile_quota_bytes // padded(length)
    else:
        quota_lines = QUOTA_SEGMENTS // segments_per_line(length)
    return min(setting, max(1, min(MAX_LINES_PER_TILE, quota_lines)))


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

# Event kinds, in the order in which they run at one instant
READ = 0
RELEASE = 1
CLOSE = 2
ALLOCATE = 3
END = 4
START = 5
COMMIT = 6
CAMERA = 7

# Packet kinds
LEADER = 0
PAYLOAD = 1
LAST_PAYLOAD = 2
TRAILER = 3

# Camera modes
WORKLOAD = 0
BACK_TO_BACK = 1
RESUMED = 2


class Line:
    __slots__ = ("camera", "start", "address", "packed", "failed")

    def __init__(self, camera, start):
        self.camera = camera
        self.start = start
        self.address = None           # in the stream's own segment space
        self.packed = 0               # the same with every line packed to 8 bytes
        self.failed = False


class Stall:
    def __init__(self, length, lines, phases, stop, shared, depth, hold, offsets=None):
        self.length = length
        self.lines = lines
        self.stop = stop
        self.depth = depth
        self.hold = hold                   # ns, 0 for an endless stall
        self.line_time = csi_words(length) * PEAK_WORD_NS
        self.period = csi_words(length) * AVERAGE_WORD_NS
        self.padded = padded(length)
        self.footprint = self.padded if shared else segments_per_line(length) * SEGMENT_BYTES

        self.events = []
        self.order = 0
        self.now = 0.0
        self.finish = stop + LINES_AFTER_STOP_NS

        # pool, per stream
        self.free = POOL_SEGMENTS
        self.kept_end = [0] * CAMERAS
        self.packed_end = [0] * CAMERAS
        self.packed_read = [0] * CAMERAS
        self.allocated = [0] * CAMERAS     # segments below this index were allocated
        self.returned = [0] * CAMERAS      # segments below this index are back
        self.writing = [None] * CAMERAS

        # Earlier traffic can leave a stream's write point inside a segment that it holds.
        for camera, offset in enumerate(offsets or []):
            if offset:
                self.kept_end[camera] = offset
                self.packed_end[camera] = offset
                self.packed_read[camera] = offset
                self.allocated[camera] = 1
                self.free -= 1

        # tiler
        self.open_tiles = [[] for _ in range(CAMERAS)]
        self.queue = deque()
        self.waiting = deque()             # closed tiles held back by a full queue
        self.largest_queue = 0

        # read engine, packer and window
        self.reading = False
        self.sequence = deque()
        self.last_end = -1.0e9
        self.acks = []
        self.wake = None
        self.released = False

        # cameras
        self.mode = WORKLOAD
        self.generation = [0] * CAMERAS
        self.last_start = [None] * CAMERAS

        # results
        self.t0 = None
        self.held_at_t0 = 0
        self.queued_at_t0 = 0
        self.drained = None
        self.losses = []
        self.earliest_lost = None
        for camera in range(CAMERAS):
            self.schedule(phases[camera], CAMERA, camera, 0)

    def schedule(self, instant, kind, first=None, second=None, third=None):
        self.order += 1
        heapq.heappush(self.events, (instant, kind, self.order, first, second, third))

    def run(self):
        events = self.events
        while events:
            instant, kind, _, first, second, third = heapq.heappop(events)
            if instant > self.finish:
                break
            self.now = instant
            if kind == READ:
                self.read(first, second, third)
            elif kind == ALLOCATE:
                self.allocate(first, second, third)
            elif kind == START:
                self.line_start(first)
            elif kind == END:
                self.line_end(first)
            elif kind == CLOSE:
                self.close(first)
            elif kind == COMMIT:
                self.egress()
            elif kind == CAMERA:
                self.camera(first, second)
            else:
                self.release()
        return self

    # CAMERAS

    def camera(self, camera, generation):
        if generation != self.generation[camera]:
            return
        if self.t0 is not None and not self.hold and self.now >= self.t0 + STALL_HORIZON_NS:
            return
        line = Line(camera, self.now)
        self.last_start[camera] = self.now
        self.schedule(self.now + INGRESS_NS, START, line)
        self.schedule(self.now + self.line_time + INGRESS_NS, END, line)
        step = self.line_time if self.mode == BACK_TO_BACK else self.period
        self.schedule(self.now + step, CAMERA, camera, generation)

    def restart_cameras(self, step):
        for camera in range(CAMERAS):
            self.generation[camera] += 1
            last = self.last_start[camera]
            following = last + step if last is not None else self.now
            if self.mode == BACK_TO_BACK and last is not None and last + self.line_time <= self.now:
                following = self.now
            self.schedule(max(following, self.now), CAMERA, camera, self.generation[camera])

    def begin_stall(self, instant):
        self.t0 = instant
        self.held_at_t0 = POOL_SEGMENTS - self.free
        self.queued_at_t0 = len(self.queue)
        self.mode = BACK_TO_BACK
        self.restart_cameras(self.line_time)
        if self.hold:
            self.schedule(instant + self.hold, RELEASE)
            self.finish = instant + self.hold + DRAIN_LIMIT_NS
        else:
            self.finish = instant + STALL_HORIZON_NS + self.line_time + INGRESS_NS

    def release(self):
        index = len(self.acks) - 1
        while index >= 0 and self.acks[index] is None:
            self.acks[index] = self.now
            index -= 1
        self.released = True
        self.mode = RESUMED
        self.restart_cameras(self.period)
        self.egress()

    # POOL

    def line_start(self, line):
        camera = line.camera
        occupancy = len(self.queue)
        self.largest_queue = max(self.largest_queue, occupancy)
        if occupancy >= self.depth:
            self.lose(line, line.start, "tile queue")
            return

        # Each segment is taken when the first word that lies in it arrives.
        address = self.kept_end[camera]
        line.address = address
        line.packed = self.packed_end[camera]
        self.writing[camera] = line
        last_segment = (address + self.length - 1) // SEGMENT_BYTES
        for segment in range(self.allocated[camera], last_segment + 1):
            byte = max(segment * SEGMENT_BYTES - address, 0)
            self.schedule(line.start + word_end(byte) + INGRESS_NS, ALLOCATE, line, segment, byte)

    def allocate(self, line, segment, byte):
        if line.failed:
            return
        if self.free > 0:
            self.free -= 1
            self.allocated[line.camera] = segment + 1
            return
        cause = "segment rounding" if self.packed_segments(line, byte) <= POOL_SEGMENTS else "pool bytes"
        self.lose(line, line.start + word_end(byte), cause)

    # Segments in use if every line had been packed to 8 bytes after the one before in its stream,
    # as shared segments place them. A refusal that these would still cover is one of rounding.
    def packed_segments(self, refused, byte):
        total = 0
        for camera in range(CAMERAS):
            top = self.packed_end[camera]
            line = self.writing[camera]
            if line is refused:
                top += byte + 8
            elif line is not None:
                # A word that completes at this instant counts, as it does for the allocation.
                words = int((self.now - INGRESS_NS - line.start) / PEAK_WORD_NS + 1.0e-6)
                top += padded(min(max(4 * words - CSI_HEADER_BYTES, 0), self.length))
            total += (top + SEGMENT_BYTES - 1) // SEGMENT_BYTES - self.packed_read[camera] // SEGMENT_BYTES
        return total

    def line_end(self, line):
        if line.failed:
            return
        camera = line.camera
        self.kept_end[camera] = line.address + self.footprint
        self.packed_end[camera] += self.padded
        self.writing[camera] = None
        self.open_tiles[camera].append(line)
        if len(self.open_tiles[camera]) == self.lines:
            self.close_open_tile(camera)

    def lose(self, line, instant, cause):
        line.failed = True
        self.losses.append((instant, cause, line.start))
        if self.earliest_lost is None or line.start < self.earliest_lost:
            self.earliest_lost = line.start
            if self.t0 is not None and not self.hold:
                self.finish = min(self.finish, line.start + self.line_time + INGRESS_NS + 1.0)

        # A dropped line gives back the segments that it alone used.
        camera = line.camera
        if line.address is not None:
            top = (self.kept_end[camera] + SEGMENT_BYTES - 1) // SEGMENT_BYTES
            self.free += self.allocated[camera] - top
            self.allocated[camera] = top
            self.writing[camera] = None
        if self.open_tiles[camera]:
            self.close_open_tile(camera)

    def read(self, camera, address, packed):
        segment = address // SEGMENT_BYTES
        if segment > self.returned[camera]:
            self.free += segment - self.returned[camera]
            self.returned[camera] = segment
        self.packed_read[camera] = max(self.packed_read[camera], packed)

    # TILER

    def close_open_tile(self, camera):
        tile = self.open_tiles[camera]
        self.open_tiles[camera] = []
        self.schedule(self.now + TILE_CLOSE_CYCLES * CORE_NS, CLOSE, tile)

    def close(self, tile):
        # The egress moves after every tile that closes at this instant is queued.
        if len(self.queue) < self.depth:
            self.queue.append(tile)
            self.take()
            self.schedule(self.now, COMMIT)
        else:
            self.waiting.append(tile)

    # READ ENGINE AND WINDOW

    # The read engine takes the next tile when the last payload packet of the one before is
    # committed. The RTL takes it somewhat later, once that packet's last words are in the packer.
    def take(self):
        if self.reading or not self.queue:
            return
        tile = self.queue.popleft()
        if self.waiting:
            self.queue.append(self.waiting.popleft())
        self.reading = True
        payload = len(tile) * self.padded
        self.sequence.append((LEADER_WORDS, LEADER, tile, 0, 0, self.now))
        for low in range(0, payload, PAYLOAD_BYTES):
            high = min(low + PAYLOAD_BYTES, payload)
            kind = LAST_PAYLOAD if high == payload else PAYLOAD
            self.sequence.append(((high - low) // 4 + PAYLOAD_HEADER_WORDS, kind, tile, low, high, 0.0))
        self.sequence.append((TRAILER_WORDS, TRAILER, tile, 0, 0, 0.0))

    def egress(self):
        while self.sequence:
            words, kind, tile, low, high, available = self.sequence[0]
            begin = max(self.last_end + PACKET_GAP_CYCLES * CORE_NS, available)
            if len(self.acks) >= WINDOW_PACKETS:
                ack = self.acks[-WINDOW_PACKETS]
                if ack is None:
                    return
                begin = max(begin, ack + ACK_CYCLES * CORE_NS)
            if begin > self.now + 1.0e-6:
                if self.wake != begin:
                    self.wake = begin
                    self.schedule(begin, COMMIT)
                return
            self.sequence.popleft()
            self.commit(max(begin, self.now), words, kind, tile, low, high)

    def commit(self, begin, words, kind, tile, low, high):
        end = begin + words * CORE_NS
        self.last_end = end
        if self.released or end + ACK_NS < self.stop:
            self.acks.append(end + ACK_NS)
        else:
            self.acks.append(None)
        if kind == PAYLOAD or kind == LAST_PAYLOAD:
            self.send_payload(begin, tile, low, high)
        if kind == LAST_PAYLOAD:
            self.reading = False
            self.take()
        if self.t0 is None and len(self.acks) >= WINDOW_PACKETS and self.acks[-WINDOW_PACKETS] is None:
            self.begin_stall(begin)
        if self.released and self.drained is None and not self.sequence and not self.queue:
            self.drained = begin
            self.finish = min(self.finish, begin + self.line_time + INGRESS_NS + 1.0)

    # Each segment returns once the egress has sent its last byte of this tile. A whole-segment
    # line also gives back its last, partly used segment with its last byte.
    def send_payload(self, begin, tile, low, high):
        size = self.padded
        for index, line in enumerate(tile):
            line_low = index * size
            if line_low + size <= low or line_low >= high:
                continue
            first = max(low - line_low, 0)
            last = min(high - line_low, size)
            address = line.address
            for boundary in range((address + first) // SEGMENT_BYTES + 1, (address + last) // SEGMENT_BYTES + 1):
                offset = line_low + boundary * SEGMENT_BYTES - address
                instant = begin + (PAYLOAD_HEADER_WORDS + (offset - low) / 4) * CORE_NS
                self.schedule(instant, READ, line.camera, boundary * SEGMENT_BYTES,
                              line.packed + boundary * SEGMENT_BYTES - address)
            if last == size:
                instant = begin + (PAYLOAD_HEADER_WORDS + (line_low + size - low) / 4) * CORE_NS
                self.schedule(instant, READ, line.camera, address + self.footprint, line.packed + size)

    # RESULTS

    def figure(self):
        if not self.losses:
            return STALL_HORIZON_NS, "none", STALL_HORIZON_NS
        instant, cause, _ = self.losses[0]
        return instant - self.t0, cause, self.earliest_lost - self.t0

    def hold_result(self):
        for instant, cause, start in self.losses:
            if self.drained is None or start < self.drained:
                return False, instant - self.t0, cause
        if self.drained is None:
            return False, self.hold + DRAIN_LIMIT_NS, "drain past limit"
        return True, self.drained - self.t0, ""


Phase = namedtuple("Phase", "figure cause lost_start t0 held queued passed hold_time hold_cause largest_queue "
                           "phases stop")


def stall(length, lines, phases, stop, shared=False, depth=TILE_QUEUE_DEPTH, hold=HOLD_NS):
    offsets = None
    if len(phases) > CAMERAS:
        phases, offsets = phases[:CAMERAS], phases[CAMERAS:]
    endless = Stall(length, lines, phases, stop, shared, depth, 0.0, offsets).run()
    if endless.t0 is None:
        return None
    held = Stall(length, lines, phases, stop, shared, depth, hold, offsets).run()
    figure, cause, lost_start = endless.figure()
    passed, hold_time, hold_cause = held.hold_result()
    return Phase(figure, cause, lost_start, endless.t0, endless.held_at_t0, endless.queued_at_t0,
                 passed, hold_time, hold_cause, held.largest_queue, phases, stop)


# With offsets each start set also places every stream's write point at a random word of a
# held segment, as earlier traffic of other lengths leaves it.
write_offsets = False


def phase_sets(length, lines, count, spread=None):
    period = AVERAGE_WORD_NS * csi_words(length)
    generator = random.Random(length * 10 + lines)
    sets = [[0.0] * CAMERAS]
    for _ in range(count):
        sets.append([generator.uniform(0, spread or period) for _ in range(CAMERAS)])
    if write_offsets:
        sets = [starts + [8 * generator.randrange(0, SEGMENT_BYTES // 8) for _ in range(CAMERAS)]
                for starts in sets]
        sets += [starts[:CAMERAS] + [8] * CAMERAS for starts in sets]
    return sets


def stop_times(length, lines, count, whole_tile):
    # Stop times step through two line periods after the first stop. Tiles of every camera close
    # together once per n line periods, so whole_tile widens the span to that cycle for n above 2.
    period = AVERAGE_WORD_NS * csi_words(length)
    span = max(2, lines) if whole_tile else 2
    steps = count * span // 2
    return [FIRST_STOP_NS + span * period * step / steps for step in range(steps)]


def sweep_phases(job):
    length, lines, sets, stops, shared, depth, hold = job
    results = []
    for phases in sets:
        for stop in stops:
            result = stall(length, lines, phases, stop, shared, depth, hold)
            if result is not None:
                results.append(result)
    return length, lines, results


def summary(results):
    figures = sorted(result.figure for result in results)
    largest_queue = max(result.largest_queue for result in results)
    worst = min(results, key=lambda result: result.figure)
    failed = [result for result in results if not result.passed]
    first_failure = min(failed, key=lambda result: result.hold_time) if failed else None
    return {
        "phases": len(results),
        "worst": worst,
        "median": figures[len(figures) // 2],
        "best": figures[-1],
        "below": sum(1 for figure in figures if figure < ABSORPTION_GOAL_NS),
        "lost_start": min(result.lost_start for result in results),
        "failed": len(failed),
        "failure_causes": Counter(result.hold_cause for result in failed),
        "first_failure": first_failure,
        "largest_queue": largest_queue,
        "at_largest": sum(1 for result in results if result.largest_queue == largest_queue),
    }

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


def sweep_jobs(chosen=None, only_lines=None, narrow=False):
    lengths = set(range(8, 2049, 8))
    lengths.update(range(2048, 8192, 64))
    lengths.add(8191)
    lengths.update(SEGMENT_BYTES * count + 1 for count in range(1, 32))
    for low, high in ((208, 256), (480, 512), (1488, 1536)):
        lengths.update(range(low, high + 1, 4))
    lengths.update(range(1489, 1500))                 # single bytes near the 1,500-byte edge
    for low, high in ((241, 243), (489, 491), (993, 999)):
        lengths.update(range(low, high + 1))          # edges with whole segments

    # The narrow sweep steps by 16 bytes, and by 4 bytes at the edges that shared segments give.
    if narrow:
        lengths = set(range(16, 2049, 16))
        lengths.update(range(2048, 8192, 256))
        lengths.add(8191)
        lengths.update(SEGMENT_BYTES * count + 1 for count in range(1, 32))
        for low in (176, 208, 240, 336, 464, 480, 704, 912, 928, 1424, 1824):
            lengths.update(range(low, low + 17, 4))
    if chosen:
        lengths = set(chosen)

    # A setting whose window can't carry the workload has no steady state to stall from.
    jobs = []
    for length in sorted(lengths):
        for lines in sorted({lines_per_tile(length, setting) for setting in range(1, MAX_LINES_PER_TILE + 1)}):
            if only_lines and lines not in only_lines.get(length, {lines}):
                continue
            if capacity(length, lines) >= WORKLOAD_GBPS:
                jobs.append((length, lines))
    return jobs

# TABLES

QUOTED_LINES = [1600, 1200, 1376]
QUOTED_STALLS = [(184, 8), (248, 8), (352, 4), (512, 4), (712, 2), (1428, 1), (1600, 1), (1832, 1)]


def format_ranges(runs):
    return ", ".join(f"{low:,}" if low == high else f"{low:,} to {high:,}" for low, high in runs)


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


def rules_text(shared, depth):
    segments = "shared segments" if shared else "whole segments"
    return f"{segments}, tile queue depth {depth}"


def causes_text(causes):
    return ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items())) or "none"


def phase_text(result):
    return " ".join(f"{phase:.0f}" for phase in result.phases) + f", stop {result.stop:.0f}"


def stall_rows(summaries):
    text = [f"{'line':<6}{'n':<3}{'figure':<8}{'refused first':<18}{'lost start':<12}{'T0 (ns)':<9}"
            f"{'held':<6}{'queued':<8}{'largest queue':<15}{'holds lost':<14}{'earliest loss':<28}"
            f"losses by cause; worst phase (ns)"]
    for length, lines, found in summaries:
        worst = found["worst"]
        failure = found["first_failure"]
        failure_text = f"{failure.hold_time:.0f} {failure.hold_cause}" if failure else "none"
        text.append(f"{length:<6}{lines:<3}{worst.figure:<8.0f}{worst.cause:<18}{found['lost_start']:<12.0f}"
                    f"{worst.t0:<9.0f}{worst.held:<6}{worst.queued:<8}{found['largest_queue']:<15}"
                    f"{found['failed']:>5} of {found['phases']:<6}"
                    f"{failure_text:<28}{causes_text(found['failure_causes'])}; {phase_text(worst)}")
    return text


def supported(found):
    return found["worst"].figure >= ABSORPTION_GOAL_NS and found["failed"] == 0


def absorption_table(summaries):
    text = ["ABSORPTION AT THE WORST PHASE", ""]
    text.append(f"{'n':<4}{'line (bytes)':<18}{'lengths':<9}{'figure (ns)':<20}{'with a lost hold':<18}"
                f"{'refused first at the worst':<28}verdict")

    # Runs of swept lengths with one verdict, for each number of lines that a tile takes
    for lines in range(1, MAX_LINES_PER_TILE + 1):
        found = [(length, result) for length, used, result in summaries if used == lines]
        groups = []
        for length, result in found:
            verdict = supported(result)
            if groups and groups[-1][0] == verdict:
                groups[-1][1].append((length, result))
            else:
                groups.append((verdict, [(length, result)]))
        for verdict, members in groups:
            low = members[0][0]
            high = members[-1][0]
            figures = [result["worst"].figure for length, result in members]
            worst = min(members, key=lambda member: member[1]["worst"].figure)[1]["worst"]
            lost = sum(1 for length, result in members if result["failed"])
            band = f"{low:,}" if low == high else f"{low:,} to {high:,}"
            span = f"{min(figures):,.0f} to {max(figures):,.0f}"
            text.append(f"{lines:<4}{band:<18}{len(members):<9}{span:<20}{lost:<18}{worst.cause:<28}"
                        f"{'supported' if verdict else 'short'}")

    text.append("")
    text.append(f"Swept lengths with every figure at or above {ABSORPTION_GOAL_NS:,.0f} ns and no hold lost, "
                "by lines per tile:")
    for lines in range(1, MAX_LINES_PER_TILE + 1):
        passing = sorted(length for length, used, result in summaries if used == lines and supported(result))
        if passing:
            text.append(f"  {lines}: " + ", ".join(str(length) for length in passing))
    return text


def reference_table(found, shared, depth, hold, sets, stop_count, spread):
    worst = found["worst"]
    failure = found["first_failure"]
    queue = found["largest_queue"]
    within = f" within {spread:,.0f} ns" if spread else ""
    text = [f"REFERENCE LINE, {REFERENCE_LINE:,} BYTES, {rules_text(shared, depth).upper()}", ""]
    if hold != HOLD_NS:
        text.append(f"hold (ns)                   {hold:,.0f}")
    text.append(f"phases                      {found['phases']:,} (aligned and {sets} random start sets{within}, "
                f"{stop_count} stop times each)")
    text.append(f"figure (ns)                 worst {worst.figure:,.0f}, median {found['median']:,.0f}, "
                f"best {found['best']:,.0f}")
    text.append(f"figures below {ABSORPTION_GOAL_NS:,.0f} ns       {found['below']:,}")
    text.append(f"refused first at the worst  {worst.cause}, phase {phase_text(worst)}")
    text.append(f"endless-stall lost line start, earliest (ns)  {found['lost_start']:,.0f}")
    text.append(f"holds that lose a line      {found['failed']:,} ({causes_text(found['failure_causes'])})")
    if failure:
        text.append(f"earliest hold loss          {failure.hold_time:,.0f} ns, {failure.hold_cause}, "
                    f"phase {phase_text(failure)}")
    full = " (full)" if queue >= depth else f", so a depth of {queue + 1} is never full at a line start"
    phases = "phase" if found["at_largest"] == 1 else "phases"
    text.append(f"largest tile queue at a line start  {queue} at {found['at_largest']:,} {phases}{full}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="build/estimates")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="only the lines that the plan quotes")
    parser.add_argument("--reference", action="store_true", help="only the reference line")
    parser.add_argument("--phase-sets", type=int, default=RANDOM_PHASE_SETS, help="random start sets per length")
    parser.add_argument("--reference-sets", type=int, default=REFERENCE_PHASE_SETS,
                        help="random start sets at the reference line")
    parser.add_argument("--stop-times", type=int, default=STOP_TIMES, help="stop times per start set")
    parser.add_argument("--whole-tile", action="store_true", help="stop times over a whole tile cycle")
    parser.add_argument("--shared-segments", action="store_true",
                        help="lines follow one another inside their stream's segments")
    parser.add_argument("--tile-queue-depth", type=int, default=TILE_QUEUE_DEPTH)
    parser.add_argument("--hold", type=float, default=HOLD_NS, help="hold of the hold check (ns)")
    parser.add_argument("--narrow", action="store_true", help="16-byte steps, and 4-byte steps at the band ends of shared segments")
    parser.add_argument("--lengths", help="comma-separated line lengths (LENGTH or LENGTH:N) instead of the sweep's")
    parser.add_argument("--write-offsets", action="store_true",
                        help="write points at random words of a held segment, and one word in")
    parser.add_argument("--tile-words", type=int, help="quota of a tile in 64-bit words "
                        f"(default {QUOTA_SEGMENTS * SEGMENT_BYTES // 8})")
    parser.add_argument("--start-spread", type=float, help="random line starts within this many ns, "
                        "not a whole line period")
    args = parser.parse_args()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    began = time.time()
    shared = args.shared_segments
    depth = args.tile_queue_depth
    global word_quota, write_offsets, tile_quota_bytes
    word_quota = shared
    write_offsets = args.write_offsets
    if args.tile_words:
        tile_quota_bytes = 8 * args.tile_words
    text = []

    # capacity
    if not args.reference:
        carried = carried_ranges()
        with open(output / "capacity.txt", "w") as file:
            for setting, runs in carried.items():
                file.write(f"{setting} {' '.join(f'{low}-{high}' for low, high in runs)}\n")
        aligned = aligned_ranges()
        with open(output / "aligned.txt", "w") as file:
            for setting, runs in aligned.items():
                file.write(f"{setting} {' '.join(f'{low}-{high}' for low, high in runs)}\n")
        text += capacity_table(carried) + [""]
        text += ["ALIGNED STARTS", "", f"{'LINES_PER_TILE':<16}line lengths with 4 S (n + k) <= 80 and k <= 2 n (bytes)"]
        text += [f"{setting:<16}{format_ranges(runs)}" for setting, runs in aligned.items()] + [""]

    # reference line
    # Every LINES_PER_TILE setting acts as 1 at the reference line.
    with Pool(args.workers) as pool:
        if not args.quick:
            lines = lines_per_tile(REFERENCE_LINE, MAX_LINES_PER_TILE)
            sets = phase_sets(REFERENCE_LINE, lines, args.reference_sets, args.start_spread)
            stops = stop_times(REFERENCE_LINE, lines, args.stop_times, args.whole_tile)
            chunks = [sets[index:index + 10] for index in range(0, len(sets), 10)]
            jobs = [(REFERENCE_LINE, lines, chunk, stops, shared, depth, args.hold) for chunk in chunks]
            results = []
            for _, _, found in pool.imap(sweep_phases, jobs):
                results += found
            reference = reference_table(summary(results), shared, depth, args.hold, args.reference_sets,
                                        len(stops), args.start_spread)
            reference.append(f"{time.time() - began:.0f} s")
            with open(output / "reference.txt", "w") as file:
                file.write("\n".join(reference) + "\n")
            text += reference + [""]

        # absorption
        if args.reference:
            stalls = []
        elif args.quick:
            stalls = QUOTED_STALLS
        elif args.narrow:
            stalls = sweep_jobs(narrow=True)
        elif args.lengths:
            # An entry LENGTH:N takes only the tiles of N lines.
            items = [item.split(":") for item in args.lengths.split(",")]
            only_lines = {}
            for item in items:
                if len(item) == 2:
                    only_lines.setdefault(int(item[0]), set()).add(int(item[1]))
            stalls = sweep_jobs([int(item[0]) for item in items], only_lines)
        else:
            stalls = sweep_jobs()
        jobs = []
        for length, lines in stalls:
            sets = phase_sets(length, lines, args.phase_sets, args.start_spread)
            stops = stop_times(length, lines, args.stop_times, args.whole_tile)
            jobs.append((length, lines, sets, stops, shared, depth, args.hold))
        summaries = []
        for length, lines, results in pool.imap(sweep_phases, jobs):
            summaries.append((length, lines, summary(results)))
            if len(summaries) % 50 == 0:
                print(f"estimate: {len(summaries)} of {len(jobs)} stalls, {time.time() - began:.0f} s", file=sys.stderr)
    summaries.sort(key=lambda found: found[:2])

    # tables
    if stalls:
        name = "absorption_quick.txt" if args.quick else "absorption.txt"
        with open(output / name, "w") as file:
            file.write(rules_text(shared, depth) + "\n\n" + "\n".join(stall_rows(summaries)) + "\n")
        if args.quick:
            text += ["ABSORPTION AT THE WORST PHASE", ""] + stall_rows(summaries)
        else:
            text += absorption_table(summaries)
        stops = f"{args.stop_times} stop times per two line periods over a whole tile cycle" if args.whole_tile \
            else f"{args.stop_times} stop times over two line periods"
        swept = f"{len(jobs)} stalls"
        if args.narrow:
            swept += " of the narrow sweep"
        elif args.lengths:
            swept += " of chosen lengths"
        within = f" within {args.start_spread:,.0f} ns" if args.start_spread else ""
        text += ["", f"{swept}, {rules_text(shared, depth)}, aligned starts and {args.phase_sets} "
                 f"random start sets{within}, {stops}, {time.time() - began:.0f} s"]
    name = "tables_quick.txt" if args.quick else "tables_reference.txt" if args.reference else "tables.txt"
    with open(output / name, "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
