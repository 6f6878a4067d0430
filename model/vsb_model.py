#!/usr/bin/env python3
import argparse
import random
import sys
import zlib
from pathlib import Path

# CONSTANTS

NUM_BANKS = 10
SEGMENT_BYTES = 256
QUOTA_SEGMENTS = (NUM_BANKS * 2048 - 12000) // 1024
PAYLOAD_MAX = 1024

DT_FRAME_START = 0x00
DT_FRAME_END = 0x01
DT_RAW8 = 0x2A
DT_RAW10 = 0x2B
DT_RAW12 = 0x2C
RAW_TYPES = {DT_RAW8: 0, DT_RAW10: 1, DT_RAW12: 2}
PIXEL_FORMAT = {0: 0x01080001, 1: 0x010A0046, 2: 0x010C0047}

KIND_LEADER = 0
KIND_PAYLOAD = 1
KIND_TRAILER = 2

ECC_ROWS = [
    [0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23],
    [0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23],
    [0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22],
    [1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23],
    [4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23],
    [10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23],
]

# CSI-2 PACKETS


def ecc(data24):
    parity = 0
    for bit, row in enumerate(ECC_ROWS):
        value = 0
        for index in row:
            value ^= (data24 >> index) & 1
        parity |= value << bit
    return parity


def ecc_column(data_bit):
    return ecc(1 << data_bit)


def header(data_id, field):
    data24 = (data_id & 0xFF) | ((field & 0xFFFF) << 8)
    return data24 | (ecc(data24) << 24)


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def pack_words(data):
    data = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def long_packet(data_id, payload, word_count=None):
    word_count = len(payload) if word_count is None else word_count
    crc = crc16(payload)
    body = bytes(payload) + bytes([crc & 0xFF, crc >> 8])
    words = [header(data_id, word_count)] + pack_words(body)
    return [[True, False, word] for word in words[:1]] + [[False, False, word] for word in words[1:]]


def short_packet(data_id, field):
    return [[True, True, header(data_id, field)]]


def finish(packet):
    packet[-1][1] = True
    return packet

# UNPACKING


def size_x(raw, word_count):
    if raw == 0:
        return word_count
    if raw == 1:
        return 4 * (word_count // 5)
    return 2 * (word_count // 3)


def pool_bytes(raw, payload):
    payload = bytes(payload)
    if raw == 0:
        return payload
    group = 5 if raw == 1 else 3
    width = 10 if raw == 1 else 12
    pixels = 4 if raw == 1 else 2
    whole = len(payload) - len(payload) % group
    out = bytearray()
    for start in range(0, whole, group):
        chunk = payload[start:start + group]
        low = chunk[pixels]
        value = 0
        for k in range(pixels):
            lsbs = (low >> ((width - 8) * k)) & ((1 << (width - 8)) - 1)
            value |= ((chunk[k] << (width - 8)) | lsbs) << (width * k)
        out += value.to_bytes(group, "little")
    out += payload[whole:]
    return bytes(out)


def padded(data):
    return bytes(data) + bytes(-len(data) % 8)

# RECEIVER


class Receiver:
    def __init__(self):
        self.frame = 0
        self.line = 0
        self.counts = {"crc_errors": 0, "ecc_corrected": 0, "ecc_errors": 0}
        self.events = []
        self.state = "idle"
        self.packet = None

    def _fail_line(self):
        self.counts["crc_errors"] += 1
        self.state = "idle"

    def _header(self, word, eop):
        data24 = word & 0xFFFFFF
        syndrome = ecc(data24) ^ ((word >> 24) & 0x3F)
        if syndrome:
            columns = {ecc_column(bit): bit for bit in range(24)}
            if syndrome in columns:
                data24 ^= 1 << columns[syndrome]
                self.counts["ecc_corrected"] += 1
            elif syndrome & (syndrome - 1) == 0:
                self.counts["ecc_corrected"] += 1
            else:
                self.counts["ecc_errors"] += 1
                self.state = "idle" if eop else "skip"
                return
        data_type = data24 & 0x3F
        field = data24 >> 8
        if data_type < 0x10:
            if data_type == DT_FRAME_START:
                self.frame = field
                self.line = 0
            elif data_type == DT_FRAME_END:
                self.events.append(("frame_end", self.frame))
            self.state = "idle" if eop else "skip"
            return
        if field == 0 or field > 8191:
            self.counts["crc_errors"] += 1
            self.state = "idle" if eop else "skip"
            return
        if data_type not in RAW_TYPES:
            self.state = "idle" if eop else "skip"
            return
        self.packet = {"raw": RAW_TYPES[data_type], "wc": field, "frame": self.frame,
                       "line": self.line, "bytes": bytearray()}
        self.line += 1
        self.state = "collect"
        if eop:
            self._fail_line()

    def _collect(self, word, eop):
        packet = self.packet
        packet["bytes"] += word.to_bytes(4, "little")
        need = packet["wc"] + 2
        if len(packet["bytes"]) < need:
            if eop:
                self._fail_line()
            return
        if not eop:
            self._fail_line()
            self.state = "skip"
            return
        payload = bytes(packet["bytes"][:packet["wc"]])
        sent = packet["bytes"][packet["wc"]] | (packet["bytes"][packet["wc"] + 1] << 8)
        if crc16(payload) != sent:
            self._fail_line()
            return
        self.events.append(("line", packet["frame"], packet["line"], packet["raw"], packet["wc"],
                            pool_bytes(packet["raw"], payload)))
        self.state = "idle"

    def word(self, sop, eop, word):
        if sop:
            if self.state == "collect":
                self._fail_line()
            self._header(word, eop)
        elif self.state == "collect":
            self._collect(word, eop)
        elif self.state == "skip" and eop:
            self.state = "idle"

# TILER


# Lines follow one another in the pool word by word, so the quota counts 64-bit words. A tile
# may start inside a segment, so its lines stay within QUOTA - 1 segments of words.
QUOTA_WORDS = (QUOTA_SEGMENTS - 1) * SEGMENT_BYTES // 8


def pool_words(word_count):
    return -(-word_count // 8)


def tiles(events, lines_per_tile):
    limit = min(max(lines_per_tile, 1), 8)
    result = []
    tile = None
    for event in events:
        if event[0] == "frame_end":
            if tile:
                result.append(tile)
            tile = None
            continue
        _, frame, line, raw, wc, data = event
        if tile:
            follows = (frame == tile["frame"] and line == tile["first"] + len(tile["lines"])
                       and raw == tile["raw"] and wc == tile["wc"])
            if not follows or (len(tile["lines"]) + 1) * pool_words(wc) > QUOTA_WORDS:
                result.append(tile)
                tile = None
        if tile is None:
            tile = {"frame": frame, "first": line, "raw": raw, "wc": wc, "lines": []}
        tile["lines"].append(data)
        if len(tile["lines"]) == limit:
            result.append(tile)
            tile = None
    return result, tile

# PACKER


def leader_words(stream, tile, timestamp=0):
    count = len(tile["lines"])
    return [0x4C563355, 52 << 16, (tile["frame"] << 16) | stream, (count << 16) | tile["first"], 1,
            timestamp & 0xFFFFFFFF, timestamp >> 32, PIXEL_FORMAT[tile["raw"]],
            size_x(tile["raw"], tile["wc"]), count, 0, tile["first"], -tile["wc"] % 8]


def trailer_words(stream, tile, status=0):
    count = len(tile["lines"])
    sent = count * len(padded(bytes(tile["wc"])))
    return [0x54563355, 32 << 16, (tile["frame"] << 16) | stream, (count << 16) | tile["first"],
            status, sent, 0, count]


def h0(kind, stream, length, sequence=0):
    return (0xA << 28) | (kind << 26) | (stream << 24) | ((sequence & 31) << 19) | length


def tile_packets(stream, tile):
    h1 = (tile["frame"] << 16) | tile["first"]
    packets = [(KIND_LEADER, h1, leader_words(stream, tile))]
    payload = b"".join(padded(line) for line in tile["lines"])
    for start in range(0, len(payload), PAYLOAD_MAX):
        packets.append((KIND_PAYLOAD, h1, pack_words(payload[start:start + PAYLOAD_MAX])))
    packets.append((KIND_TRAILER, h1, trailer_words(stream, tile)))
    return packets


def egress(stream, events, lines_per_tile):
    closed, still_open = tiles(events, lines_per_tile)
    packets = []
    for tile in closed:
        packets += tile_packets(stream, tile)
    return packets, still_open

# LINE LIBRARY

LIBRARY = [
    # kind, data type, word count, variants
    (0, DT_RAW10, 1600, 6),
    (1, DT_RAW8, 1288, 2),
    (2, DT_RAW10, 800, 2),
    (3, DT_RAW8, 1864, 2),
    (4, DT_RAW8, 60, 3),
    (5, DT_RAW10, 100, 3),
    (6, DT_RAW12, 90, 3),
    (7, DT_RAW8, 24, 3),
    (8, DT_RAW8, 256, 2),
    (9, DT_RAW8, 2048, 2),
    (10, DT_RAW8, 1536, 2),
    (11, DT_RAW8, 4096, 1),
    (12, DT_RAW8, 1280, 1),
    (13, DT_RAW8, 224, 2),
    (14, DT_RAW8, 1376, 2),
    (15, DT_RAW8, 248, 2),
    (16, DT_RAW8, 247, 2),
    (17, DT_RAW8, 505, 2),
]


def library(seed=1):
    rng = random.Random(seed)
    entries = []
    for kind, data_type, word_count, variants in LIBRARY:
        for _ in range(variants):
            payload = bytes(rng.randrange(256) for _ in range(word_count))
            raw = RAW_TYPES[data_type]
            words = [word for _, _, word in long_packet(data_type, payload)]
            entries.append({"kind": kind, "data_type": data_type, "wc": word_count, "raw": raw,
                            "csi": words, "pool": pack_words(padded(pool_bytes(raw, payload)))})
    return entries

# FORMATS CASE


def formats_case(seed=2):
    rng = random.Random(seed)

    def line(data_type, word_count, virtual_channel=0):
        payload = bytes(rng.randrange(256) for _ in range(word_count))
        return long_packet((virtual_channel << 6) | data_type, payload)

    def flip(packet, bits):
        for bit in bits:
            packet[0][2] ^= 1 << bit
        return packet

    def crc_error(packet):
        packet[1][2] ^= 0x10
        return packet

    streams = [[] for _ in range(4)]

    # RAW8 with padding, one-pixel lines and corrected headers
    s = streams[0]
    s += short_packet(DT_FRAME_START, 3)
    for _ in range(5):
        s += finish(line(DT_RAW8, 100))
    s += short_packet(DT_FRAME_END, 3)
    s += short_packet((1 << 6) | DT_FRAME_START, 4)
    for _ in range(2):
        s += finish(line(DT_RAW8, 1))
    s += finish(line(DT_RAW8, 257))
    s += finish(flip(line(DT_RAW8, 257), [5]))
    s += finish(flip(line(DT_RAW8, 257), [27]))
    s += finish(line(DT_RAW8, 257))
    s += flip(short_packet(DT_FRAME_END, 4), [17])

    # RAW10 at the quota and with partial groups and a CRC error
    s = streams[1]
    s += short_packet(DT_FRAME_START, 10)
    for _ in range(3):
        s += finish(line(DT_RAW10, 1000))
    s += short_packet(DT_FRAME_END, 10)
    s += short_packet(DT_FRAME_START, 11)
    for index in range(6):
        packet = finish(line(DT_RAW10, 333))
        s += crc_error(packet) if index == 2 else packet
    s += short_packet(DT_FRAME_END, 11)

    # RAW12 with partial groups and length errors
    s = streams[2]
    s += short_packet(DT_FRAME_START, 20)
    for _ in range(4):
        s += finish(line(DT_RAW12, 90))
    s += finish(line(DT_RAW12, 301))
    early = line(DT_RAW12, 301)
    s += finish(early[:-2])
    s += finish(line(DT_RAW12, 301))
    late = finish(line(DT_RAW12, 301) + [[False, False, 0x5A5A5A5A]])
    s += late
    s += finish(line(DT_RAW12, 301))
    s += line(DT_RAW12, 301)[:-3]
    s += finish(line(DT_RAW12, 301))
    s += finish(line(DT_RAW12, 301))
    s += finish(flip(line(DT_RAW12, 301), [3, 9]))
    s += short_packet(DT_FRAME_END, 20)

    # mixed types, ignored packets and bad word counts
    s = streams[3]
    s += short_packet(DT_FRAME_START, 30)
    s += short_packet(0x02, 0)
    s += finish(line(DT_RAW8, 64))
    s += short_packet(0x03, 0)
    s += finish(line(DT_RAW8, 64))
    s += finish(line(0x12, 16))
    s += finish(line(DT_RAW10, 80))
    s += short_packet(0x08, 0x1234)
    s += finish(line(DT_RAW10, 80, virtual_channel=2))
    s += finish(line(0x30, 40))
    s += finish(line(DT_RAW12, 48))
    s += finish(line(DT_RAW12, 48))
    s += finish(line(DT_RAW8, 0)[:1] + [[False, False, 0]])
    s += finish([[True, False, header(DT_RAW8, 9000)], [False, False, 0x01020304]])
    s += short_packet(DT_FRAME_END, 30)
    s += short_packet(DT_FRAME_START, 31)
    s += finish(line(DT_RAW8, 200))
    s += short_packet(DT_FRAME_END, 31)
    return streams


def run_receiver(words):
    receiver = Receiver()
    for sop, eop, word in words:
        receiver.word(sop, eop, word)
    return receiver

# FILE OUTPUT


def banner(path):
    return f"// Generated by model/vsb_model.py (make cases) as {path.name}. Do not edit.\n"


def write_hex(path, rows, digits):
    with open(path, "w") as handle:
        handle.write(banner(path))
        for row in rows:
            handle.write(f"{row:0{digits}x}\n")


def write_cases(folder, lines_per_tile=3):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    entries = library()
    index, csi, pool = [], [], []
    for entry in entries:
        index += [entry["kind"], entry["data_type"], entry["wc"], size_x(entry["raw"], entry["wc"]),
                  len(csi), len(entry["csi"]), len(pool), len(entry["pool"])]
        csi += entry["csi"]
        pool += entry["pool"]
    write_hex(folder / "lines_index.hex", index + [0xFFFFFFFF] * 8, 8)
    write_hex(folder / "lines_csi.hex", csi, 8)
    write_hex(folder / "lines_pool.hex", pool, 8)

    streams = formats_case()
    ingress, expected, counts = [], [], []
    for stream, words in enumerate(streams):
        for sop, eop, word in words:
            ingress.append((stream << 36) | (int(eop) << 33) | (int(sop) << 32) | word)
        receiver = run_receiver(words)
        packets, still_open = egress(stream, receiver.events, lines_per_tile)
        if still_open:
            sys.exit(f"formats case leaves a tile open on stream {stream}")
        for kind, h1, payload in packets:
            expected.append((stream << 36) | (1 << 32) | h0(kind, stream, 4 * len(payload)))
            expected.append((stream << 36) | h1)
            for position, word in enumerate(payload):
                dont_care = kind == KIND_LEADER and position in (5, 6)
                expected.append((stream << 36) | (int(dont_care) << 33) | word)
            crc = crc32(b"".join(word.to_bytes(4, "little") for word in payload))
            expected.append((stream << 36) | (int(kind == KIND_LEADER) << 33) | crc)
        counts.append(receiver.counts)
    write_hex(folder / "formats_in.hex", ingress + [0xF << 36], 10)
    write_hex(folder / "formats_out.hex", expected + [0xF << 36], 10)
    registers = [0] * 4
    registers += [count["crc_errors"] for count in counts]
    registers += [count["ecc_corrected"] for count in counts]
    registers += [count["ecc_errors"] for count in counts]
    write_hex(folder / "formats_counts.hex", registers + [lines_per_tile], 8)

# SELF TEST


def self_test():
    failures = []
    if crc32(b"123456789") != 0xCBF43926:
        failures.append("CRC-32 check value")
    if crc16(b"123456789") != 0x6F91:
        failures.append("CRC-16 check value")
    columns = [ecc_column(bit) for bit in range(24)] + [1 << bit for bit in range(6)]
    if len(set(columns)) != 30 or 0 in columns:
        failures.append("ECC columns are not distinct")
    if any((a ^ b) in columns for a in columns for b in columns if a != b):
        failures.append("a double error aliases a single one")
    if pool_bytes(1, bytes([0x01, 0x02, 0x03, 0x04, 0xE4, 0x07])) != bytes([0x04, 0x24, 0xE0, 0xC0, 0x04, 0x07]):
        failures.append("RAW10 unpack")
    if pool_bytes(2, bytes([0xAB, 0xCD, 0xEF])) != bytes([0xBF, 0xEA, 0xCD]):
        failures.append("RAW12 unpack")
    receiver = run_receiver(short_packet(0, 7) + finish(long_packet(DT_RAW8, bytes(9))))
    if [event[:5] for event in receiver.events] != [("line", 7, 0, 0, 9)]:
        failures.append("receiver on a clean line")
    return failures


def show(lines_per_tile=3):
    for stream, words in enumerate(formats_case()):
        receiver = run_receiver(words)
        print(f"stream {stream}: {receiver.counts}")
        for kind, h1, payload in egress(stream, receiver.events, lines_per_tile)[0]:
            crc = crc32(b"".join(word.to_bytes(4, "little") for word in payload))
            name = ("leader", "payload", "trailer")[kind]
            print(f"  {name:8} frame {h1 >> 16:5} line {h1 & 0xFFFF:3} length {4 * len(payload):5} crc {crc:08x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cases", "test", "show"])
    parser.add_argument("folder", nargs="?", default="tests/cases")
    args = parser.parse_args()
    failures = self_test()
    for failure in failures:
        print(f"model self-test failed: {failure}")
    if failures:
        return 1
    if args.command == "cases":
        write_cases(args.folder)
    if args.command == "show":
        show()
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
