#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  Stimulus and expected files for every bench run
# ============================================================================

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cad_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PORTS = 4

# ----------------------------------------------------------------------------
# Block codes and bench events
# ----------------------------------------------------------------------------
SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
FRAME_START_BLOCK = (SYNC_CONTROL << 64) | 0x78

EVENT_END = 1
EVENT_BAD_HEADER = 2
EVENT_BAD_CONTROL = 3
EVENT_MARKER_LANE = 4
EVENT_MARKER_PLACE = 5
EVENT_LANE_RESET = 6
EVENT_CLOCK_STOP = 7
EVENT_BARRIER = 8
EVENT_CORE_RESET = 9
EVENT_APB_RESET = 10
EVENT_READY_LOW = 11
EVENT_READY_PAUSE = 12

MODE_BEATS = 0
MODE_CRC = 1
MODE_BEAT_CRC = 2

# Sizes of the bench arrays
STIM_WORDS = 16384
BEAT_WORDS = 4096
DIGEST_WORDS = 8192
FRAME_WORDS = 1024

ERROR_LOW = 0x7000
ERROR_HIGH = 0x7100
HOT_BASE = 0x10_0000
HOT_BYTES = 0x1000
WORKLOAD_BASE = 0x20_0000
WORKLOAD_BYTES = 16384
WORKLOAD_WINDOW = 3000
FILLS_HOT_BYTES = 8192
LINE_BYTES = 64
SETS = 256
WAYS = 2
MAY_MISS_BIT = 116


# ----------------------------------------------------------------------------
# Entries that a record takes in the ROB, for the bench's pacing only
# ----------------------------------------------------------------------------
def spanned_beats(start, length):
    return (start + length - 1) // 16 - start // 16 + 1


def record_entries(record, target):
    kind = record[0]
    if kind in ("add", "end", "raw"):
        return 1
    if kind == "run":
        return (record[2] + 15) // 16
    if kind == "copy":
        return spanned_beats(record[1], record[2])
    distance, length = record[1], record[2]
    if distance < 16:
        return (length + 15) // 16 + 1
    return spanned_beats(max(target - distance, 0), length)


def copy_lines(record):
    if record[0] != "copy":
        return []
    return list(range(record[1] // LINE_BYTES, (record[1] + record[2] - 1) // LINE_BYTES + 1))


# ----------------------------------------------------------------------------
# Copies that may miss the cache
# ----------------------------------------------------------------------------
def mark_misses(streams, share_at_barrier):
    """Set the may-miss bit on every block that ends a copy record whose lines
    are not certain to be in the cache.

    A line counts as present only after the same port has copied from it, or
    after a barrier that follows any port's copy when share_at_barrier is set.
    A set that sees more than two tags in the run can evict, and error lines
    install nothing, so their lines always count as absent. A barrier without
    sharing forgets every line."""
    tags = {}
    for stream in streams:
        for lines in stream.copy_lines.values():
            for line in lines:
                tags.setdefault(line % SETS, set()).add(line // SETS)
    unsafe = {index for index, seen in tags.items() if len(seen) > WAYS}
    error_lines = set(range(ERROR_LOW // LINE_BYTES, ERROR_HIGH // LINE_BYTES))

    def cacheable(line):
        return line % SETS not in unsafe and line not in error_lines

    # A core reset clears the tags under every port at a point that the other
    # streams do not know, so a run that holds one keeps no line present.
    resets = any((word >> 68) & 0xF == EVENT_CORE_RESET for stream in streams for word in stream.words)
    present = [set() for _ in streams]
    pointers = [0] * len(streams)
    held = [False] * len(streams)
    while any(pointer < len(stream.words) for pointer, stream in zip(pointers, streams)):
        # Each port runs up to its next barrier, then all meet there
        fetched = set()
        for port, stream in enumerate(streams):
            while pointers[port] < len(stream.words):
                index = pointers[port]
                word = stream.words[index]
                if (word >> 68) & 0xF == EVENT_BARRIER and not held[port]:
                    held[port] = True
                    break
                held[port] = False
                pointers[port] += 1
                lines = stream.copy_lines.get(index, [])
                if any(line not in present[port] or not cacheable(line) for line in lines):
                    stream.words[index] = word | (1 << MAY_MISS_BIT)
                if not resets:
                    present[port].update(line for line in lines if cacheable(line))
                    fetched.update(line for line in lines if cacheable(line))
        for port in range(len(streams)):
            if share_at_barrier:
                present[port] |= fetched
            else:
                present[port].clear()


# ----------------------------------------------------------------------------
# One port's stream
# ----------------------------------------------------------------------------
class PortStream:
    def __init__(self, rng, mode=MODE_BEATS):
        self.rng = rng
        self.mode = mode
        self.generation = 0
        self.words = []
        self.items = []
        self.frame_records = []
        self.frame_generation = []
        self.frame_modes = []
        self.output = 0
        self.entries = 0
        self.pending_event = 0
        self.copy_lines = {}

    def _block(self, block, output=0, entries=0, lines=()):
        if lines:
            self.copy_lines[len(self.words)] = list(lines)
        self.output += output
        self.entries += entries
        self.words.append((self.entries << 96) | (self.output << 72) | (self.pending_event << 66) | block)
        self.pending_event = 0

    def event(self, code, lane=0):
        self.pending_event = (code << 2) | lane

    def garbage(self, count):
        for _ in range(count):
            payload = self.rng.getrandbits(64)
            self._block((SYNC_DATA << 64) | payload)
            self.items.append(("bytes", payload.to_bytes(8, "little")))

    def frame(self, records, closed=True, events=(), mode=None):
        """Append a frame start and the records; events are (block, code, lane)."""
        store = m.ReferenceStore(self.generation, [(ERROR_LOW, ERROR_HIGH)])
        probe = m.decode(m.frame_items(records), store)
        boundaries = probe.frames[0].boundaries
        data = bytearray()
        ends = []
        target = 0
        for index, record in enumerate(records):
            data.extend(m.encode_record(record))
            executed = index + 1 < len(boundaries) or (record[0] == "end" and index + 1 == len(boundaries))
            output = boundaries[index + 1] - boundaries[index] if index + 1 < len(boundaries) else 0
            entries = record_entries(record, target) if executed else 0
            target += output
            lines = copy_lines(record) if executed else []
            ends.append((len(data), output, entries, lines))
        self._block(FRAME_START_BLOCK)
        self.items.append(("start",))
        pad = (-len(data)) % 8
        data.extend(bytes(pad))
        scheduled = {block: (code, lane) for block, code, lane in events}
        cursor = 0
        for block_index, offset in enumerate(range(0, len(data), 8)):
            output = entries = 0
            lines = []
            while cursor < len(ends) and ends[cursor][0] <= offset + 8:
                output += ends[cursor][1]
                entries += ends[cursor][2]
                lines += ends[cursor][3]
                cursor += 1
            if block_index in scheduled:
                self.event(*scheduled[block_index])
            payload = int.from_bytes(data[offset:offset + 8], "little")
            self._block((SYNC_DATA << 64) | payload, output, entries, lines)
        self.items.append(("bytes", bytes(data)))
        self.frame_records.append(records)
        self.frame_generation.append(self.generation)
        self.frame_modes.append(self.mode if mode is None else mode)

    def finish(self):
        self.event(EVENT_END)
        self._block(0)

    # ---- expected results ---------------------------------------------------
    def decode(self, error_ranges):
        """Decode frame by frame, so that each takes its own store generation."""
        decoder = m.PortDecoder(m.ReferenceStore(0, error_ranges))
        frame_number = -1
        for item in self.items:
            if item[0] == "start":
                frame_number += 1
                decoder.store = m.ReferenceStore(self.frame_generation[frame_number], error_ranges)
                decoder.start()
            else:
                decoder.feed(item[1])
        assert decoder.frame is None, "stream ends inside a frame"
        return decoder


# ----------------------------------------------------------------------------
# Record generators
# ----------------------------------------------------------------------------
def literal(rng, count):
    data = bytes(rng.getrandbits(8) for _ in range(count))
    return [("add", data[i:i + 16]) for i in range(0, count, 16)]


def random_frame(rng, size, hot=True, cold=0.1, long_records=True):
    records = []
    target = 0
    while target < size:
        choice = rng.random()
        if choice < 0.35 or target == 0:
            count = rng.randint(1, 16)
            records += literal(rng, count)
            target += count
        elif choice < 0.45:
            length = rng.randint(1, 600 if long_records else 64)
            records.append(("run", rng.getrandbits(8), length))
            target += length
        elif choice < 0.7:
            length = rng.randint(1, 1100 if long_records else 80)
            if rng.random() < cold:
                address = rng.getrandbits(40)
            elif hot:
                address = HOT_BASE + rng.randrange(HOT_BYTES)
            else:
                address = rng.getrandbits(20)
            records.append(("copy", address, length))
            target += length
        else:
            distance = rng.randint(1, min(target, 1024))
            if rng.random() < 0.3:
                distance = rng.randint(1, min(target, 16))
            length = rng.randint(1, 300 if long_records else 48)
            records.append(("tcopy", distance, length))
            target += length
    records.append(("end", target))
    return records


def small_frame(rng, size):
    return random_frame(rng, size, long_records=False)


def short_adds_frame(rng, size):
    """Adds of one to three bytes, two records in every three to four bytes,
    so the parser and not the output sets the rate."""
    records = []
    target = 0
    while target < size:
        count = rng.randint(1, 3)
        records += literal(rng, count)
        target += count
    return records + [("end", target)]


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------
def parse_number(text):
    return int(text, 0)


def load_case(name, rng):
    """Frames of a case file as (records, closed) pairs and 'invalidate' markers."""
    sequence = []
    records = None
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            keyword, arguments = fields[0], fields[1:]
            if keyword == "frame":
                if records is not None:
                    sequence.append(("frame", records, False))
                records = []
            elif keyword == "end":
                target = sum(len(r[1]) if r[0] == "add" else r[2] for r in records if r[0] != "raw")
                records.append(("end", parse_number(arguments[0]) if arguments else target))
                sequence.append(("frame", records, True))
                records = None
            elif keyword == "add":
                records.append(("add", bytes(int(b, 16) for b in arguments)))
            elif keyword == "fill":
                records += literal(rng, parse_number(arguments[0]))
            elif keyword == "run":
                records.append(("run", int(arguments[0], 16), parse_number(arguments[1])))
            elif keyword == "copy":
                records.append(("copy", parse_number(arguments[0]), parse_number(arguments[1])))
            elif keyword == "tcopy":
                records.append(("tcopy", parse_number(arguments[0]), parse_number(arguments[1])))
            elif keyword == "raw":
                records.append(("raw", bytes(int(b, 16) for b in arguments)))
            elif keyword == "garbage":
                sequence.append(("garbage", parse_number(arguments[0])))
            elif keyword == "invalidate":
                sequence.append(("invalidate",))
            else:
                raise ValueError(f"{name}: unknown keyword {keyword}")
    assert records is None, f"{name}: last frame has no end"
    return sequence


def add_case(stream, name, rng):
    for entry in load_case(name, rng):
        if entry[0] == "frame":
            stream.frame(entry[1], closed=entry[2])
        elif entry[0] == "garbage":
            stream.garbage(entry[1])
        else:
            stream.event(EVENT_BARRIER)
            stream.generation += 1


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def warm_frame(port, stream, size):
    """Each port loads its own quarter of the segment, and a barrier follows."""
    quarter = size // PORTS
    base = WORKLOAD_BASE + port * quarter
    warm = [("copy", base + 1024 * i, 1024) for i in range(quarter // 1024)]
    stream.frame(warm + [("end", quarter)])
    stream.event(EVENT_BARRIER)


def run_workload(port, stream, rng):
    stream.mode = MODE_CRC
    warm_frame(port, stream, WORKLOAD_BYTES)
    for _ in range(4):
        copies = [("copy", WORKLOAD_BASE + rng.randrange(WORKLOAD_BYTES - 1024), 1024) for _ in range(16)]
        stream.frame(copies + [("end", 16 * 1024)])


def run_random(port, stream, rng):
    for _ in range(12):
        if rng.random() < 0.2:
            stream.garbage(rng.randint(1, 3))
        size = rng.choice([0, 1, 15, 16, 17]) if rng.random() < 0.15 else rng.randint(20, 1200)
        stream.frame(random_frame(rng, size, cold=0.05))


def run_distances(port, stream, rng):
    add_case(stream, "forwarding.txt" if port % 2 else "distances.txt", rng)
    for _ in range(1):
        stream.frame(small_frame(rng, rng.randint(50, 400)))
    for _ in range(6):
        stream.frame(short_adds_frame(rng, rng.randint(20, 200)))
    for lane in range(4):
        stream.frame(literal(rng, 1600) + [("end", 1600)], events=[(60, EVENT_READY_PAUSE, lane)])


def run_errors(port, stream, rng):
    add_case(stream, "format_errors.txt", rng)
    add_case(stream, "axi_errors.txt", rng)
    add_case(stream, "axi_error_lines.txt", rng)
    add_case(stream, "stalled_errors.txt", rng)
    stream.frame(small_frame(rng, 300))


def fault_frames(stream, rng, codes):
    """Traffic with each fault placed inside a frame, then clean frames."""
    for code, lane in codes:
        stream.frame(small_frame(rng, rng.randint(40, 300)))
        records = small_frame(rng, rng.randint(300, 600))
        stream.frame(records, events=[(rng.randint(6, 20), code, lane)])
    for _ in range(2):
        stream.frame(small_frame(rng, rng.randint(40, 300)))


def run_lanefault(port, stream, rng):
    # Both marker faults run on every port, because each port checks its own
    # marker rows. The other fault kinds run on two ports each.
    codes = [(EVENT_BAD_HEADER, 0), (EVENT_BAD_CONTROL, 0), (EVENT_LANE_RESET, (port + 1) % 4),
             (EVENT_CLOCK_STOP, (port + 2) % 4)]
    codes = codes[port % 2::2] + [(EVENT_MARKER_LANE, port), (EVENT_MARKER_PLACE, 3 - port)]

    # A barrier between the faults lets the bench read and clear the flags
    # that each fault must raise on its own.
    for index, (code, lane) in enumerate(codes):
        if index > 0:
            stream.event(EVENT_BARRIER)
        fault_frames(stream, rng, [(code, lane if code >= EVENT_MARKER_LANE else rng.randrange(4))])


def run_skew(port, stream, rng):
    for phase in range(3):
        for _ in range(3):
            stream.frame(small_frame(rng, rng.randint(40, 400)))
        stream.event(EVENT_BARRIER)
    for _ in range(3):
        stream.frame(small_frame(rng, rng.randint(40, 400)))


def run_overflow(port, stream, rng):
    for _ in range(2):
        stream.frame(small_frame(rng, rng.randint(100, 300)))
    for _ in range(2):
        records = small_frame(rng, 1200)
        stream.frame(records, events=[(8, EVENT_READY_LOW, 0)])
        for _ in range(2):
            stream.frame(small_frame(rng, rng.randint(200, 400)))
    stream.frame(small_frame(rng, rng.randint(100, 300)))


def miss_burst_frame(port):
    """Twelve one-beat copies of new lines, each in a set of its own. All four
    ports send it together after the warm-up barrier, which puts 48 misses
    against the 16 entries of the miss table."""
    base = 0x90_0000 + (port << 16)
    copies = [("copy", base + ((128 + 32 * port + i) << 6), 16) for i in range(12)]
    return copies + [("end", 16 * len(copies))]


def run_fills(port, stream, rng):
    stream.mode = MODE_CRC
    warm_frame(port, stream, FILLS_HOT_BYTES)
    stream.frame(miss_burst_frame(port))
    # Cold lines fall in sets 128 to 255 only, so the hot lines in sets 0 to
    # 127 are never evicted and their copies need no pacing.
    cold_base = 0x40_0000 + port * 0x10_0000
    for _ in range(4):
        records = []
        for _ in range(12):
            if rng.random() < 0.25:
                start = cold_base + (rng.randrange(64) << 14) + FILLS_HOT_BYTES + rng.randrange(FILLS_HOT_BYTES - 256)
                records.append(("copy", start, rng.randint(16, 256)))
            else:
                records.append(("copy", WORKLOAD_BASE + rng.randrange(FILLS_HOT_BYTES - 1024), 1024))
        target = sum(r[2] for r in records)
        stream.frame(records + [("end", target)])


def run_invalidate(port, stream, rng):
    stream.frame(small_frame(rng, 200))
    add_case(stream, "invalidate.txt", rng)
    stream.frame(small_frame(rng, 200))


def run_regs(port, stream, rng):
    for _ in range(3):
        stream.frame(small_frame(rng, rng.randint(100, 400)))


def run_resets(port, stream, rng):
    codes = [EVENT_LANE_RESET, EVENT_APB_RESET, EVENT_CORE_RESET]
    for code in codes:
        stream.frame(small_frame(rng, rng.randint(60, 300)))
        records = small_frame(rng, rng.randint(400, 700))
        if code == EVENT_LANE_RESET:
            stream.frame(records, events=[(12, code, (port + 1) % 4)])
        elif port == 0:
            stream.frame(records, events=[(12, code, 0)])
        else:
            stream.frame(records)
    for _ in range(2):
        stream.frame(small_frame(rng, rng.randint(60, 300)))


def run_rst_min(port, stream, rng):
    for phase in range(3):
        for _ in range(2):
            stream.frame(small_frame(rng, rng.randint(60, 300)))
        stream.event(EVENT_BARRIER)
    for _ in range(2):
        stream.frame(small_frame(rng, rng.randint(60, 300)))


DIRECTED = ("distances", "errors", "invalidate", "regs")

# Runs whose barriers neither invalidate nor reset the cache
SHARED_AT_BARRIER = ("workload", "fills", "skew")

RUNS = {
    "workload": run_workload,
    "random": run_random,
    "distances": run_distances,
    "errors": run_errors,
    "lanefault": run_lanefault,
    "skew": run_skew,
    "overflow": run_overflow,
    "fills": run_fills,
    "invalidate": run_invalidate,
    "regs": run_regs,
    "resets": run_resets,
    "rst_min": run_rst_min,
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, digits, words, title):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_vectors.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def build_run(name, seed, outdir):
    config = [0] * (8 + 8 * PORTS)
    config[0] = 0x0CAD_0000_0000 | seed
    config[2] = ERROR_LOW
    config[3] = ERROR_HIGH
    config[4] = WORKLOAD_WINDOW
    sizes = []
    streams = []
    for port in range(PORTS):
        rng = random.Random(f"{name}:{seed}:{port}")
        stream = PortStream(rng, MODE_BEATS if name in DIRECTED else MODE_BEAT_CRC)
        RUNS[name](port, stream, rng)
        stream.finish()
        streams.append(stream)
    mark_misses(streams, name in SHARED_AT_BARRIER)
    for port, stream in enumerate(streams):
        decoder = stream.decode([(ERROR_LOW, ERROR_HIGH)])
        frames, beats, digests = [], [], []
        for index, frame in enumerate(decoder.frames):
            mode = stream.frame_modes[index]
            flags = frame.flags >> 8
            first = len(digests) if mode == MODE_BEAT_CRC else len(beats)
            state = (int(frame.aborted) << 1) | int(frame.closed)
            frames.append((mode << 120) | (state << 110) | (flags << 96) | (frame.crc() << 64) | (first << 32) | len(frame.data))
            for (data, enables), mask in zip(frame.beats(), frame.boundary_masks()):
                if mode == MODE_BEATS:
                    beats.append((mask << 144) | (enables << 128) | data)
                elif mode == MODE_BEAT_CRC:
                    digest = zlib.crc32(data.to_bytes(16, "little")[:enables.bit_length()])
                    digests.append((mask << 48) | (enables << 32) | digest)
        assert len(stream.words) <= STIM_WORDS, f"{name} port {port}: {len(stream.words)} stimulus words"
        assert len(beats) <= BEAT_WORDS, f"{name} port {port}: {len(beats)} beats"
        assert len(digests) <= DIGEST_WORDS, f"{name} port {port}: {len(digests)} beat digests"
        assert len(frames) <= FRAME_WORDS, f"{name} port {port}: {len(frames)} frames"
        counters = decoder.counters()
        base = 8 + 8 * port
        config[base + 0] = len(frames)
        config[base + 1] = len(stream.words)
        config[base + 2] = len(beats)
        config[base + 3] = decoder.flags
        config[base + 4] = counters["frames"]
        config[base + 5] = counters["aborts"]
        config[base + 6] = counters["beats"]
        config[base + 7] = decoder.output_bytes
        prefix = os.path.join(outdir, f"{name}_p{port}")
        write_hex(prefix + ".stim", 30, stream.words, f"{name} port {port} lane stream, seed {seed}")
        write_hex(prefix + ".frm", 32, frames, f"{name} port {port} frames, seed {seed}")
        write_hex(prefix + ".beat", 40, beats or [0], f"{name} port {port} beats, seed {seed}")
        write_hex(prefix + ".bdig", 16, digests or [0], f"{name} port {port} beat digests, seed {seed}")
        sizes.append((len(stream.words), len(frames), len(beats) + len(digests), decoder.output_bytes))
    write_hex(os.path.join(outdir, f"{name}.cfg"), 16, config, f"{name} run settings and port totals, seed {seed}")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        sizes = build_run(name, args.seed, args.out)
        summary = "  ".join(f"p{p}: {w} words {f} frames {b} beats {o} bytes" for p, (w, f, b, o) in enumerate(sizes))
        print(f"{name:12s} {summary}")


if __name__ == "__main__":
    main()
