# ============================================================================
# cad_model.py  Reference decoder model of one port
# ============================================================================

import zlib

# ----------------------------------------------------------------------------
# Record codes and status flags
# ----------------------------------------------------------------------------
OP_RUN = 0x10
OP_COPY = 0x20
OP_TARGET_COPY = 0x30
OP_END = 0xF1

BLOCK_ERROR = 1 << 8
ALIGN_LOSS = 1 << 9
OVERFLOW = 1 << 10
FORMAT_ERROR = 1 << 11
LENGTH_ERROR = 1 << 12
AXI_ERROR = 1 << 13

RECORD_BYTES = {OP_RUN: 4, OP_COPY: 8, OP_TARGET_COPY: 5, OP_END: 5}
WINDOW_BYTES = 1024


# ----------------------------------------------------------------------------
# Reference store
# ----------------------------------------------------------------------------
def reference_byte(address, generation=0):
    value = ((address & 0xFF) * 37) & 0xFF
    for shift in (8, 16, 24, 32):
        value ^= (address >> shift) & 0xFF
    return value ^ 0x5A ^ ((generation * 0xA7) & 0xFF)


class ReferenceStore:
    """Store seen by the AXI slave, with lines that answer SLVERR."""

    def __init__(self, generation=0, error_ranges=()):
        self.generation = generation
        self.error_ranges = list(error_ranges)

    def line_error(self, address):
        line = address & ~0x3F
        return any(low <= line < high for low, high in self.error_ranges)

    def read(self, address):
        address &= (1 << 40) - 1
        if self.line_error(address):
            return 0, True
        return reference_byte(address, self.generation), False


# ----------------------------------------------------------------------------
# Record encoding
# ----------------------------------------------------------------------------
def encode_record(record):
    kind = record[0]
    if kind == "add":
        literal = bytes(record[1])
        assert 1 <= len(literal) <= 16
        return bytes([len(literal) - 1]) + literal
    if kind == "run":
        value, length = record[1], record[2]
        return bytes([OP_RUN, value]) + (length - 1).to_bytes(2, "little")
    if kind == "copy":
        address, length = record[1], record[2]
        return bytes([OP_COPY]) + address.to_bytes(5, "little") + (length - 1).to_bytes(2, "little")
    if kind == "tcopy":
        distance, length = record[1], record[2]
        return bytes([OP_TARGET_COPY]) + (distance - 1).to_bytes(2, "little") + (length - 1).to_bytes(2, "little")
    if kind == "end":
        return bytes([OP_END]) + (record[1] & 0xFFFFFFFF).to_bytes(4, "little")
    if kind == "raw":
        return bytes(record[1])
    raise ValueError(f"unknown record kind {kind}")


# ----------------------------------------------------------------------------
# Decoded frame
# ----------------------------------------------------------------------------
class Frame:
    def __init__(self):
        self.data = bytearray()
        self.boundaries = [0]
        self.flags = 0
        self.closed = False
        self.aborted = False
        self.lane_fault = False

    def beats(self):
        result = []
        for offset in range(0, len(self.data), 16):
            chunk = self.data[offset:offset + 16]
            enables = (1 << len(chunk)) - 1
            result.append((int.from_bytes(chunk, "little"), enables))
        return result

    def boundary_masks(self):
        """Bit j of beat k: a prefix of 16k + j + 1 bytes ends on a record."""
        masks = [0] * ((len(self.data) + 15) // 16)
        for length in self.boundaries:
            if length:
                masks[(length - 1) // 16] |= 1 << ((length - 1) % 16)
        return masks

    def crc(self):
        return zlib.crc32(bytes(self.data)) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Port decoder
# ----------------------------------------------------------------------------
class PortDecoder:
    """Takes stream items in order and builds the frames of one port.

    Items are ("start",), ("bytes", data) and ("fault", flag). A fault aborts
    the frame in progress at a point that the model cannot know, so the frame
    is marked and every record boundary of it is an acceptable end.
    """

    def __init__(self, store):
        self.store = store
        self.frames = []
        self.frame = None
        self.pending = bytearray()
        self.flags = 0
        self.output_bytes = 0

    # ---- stream items -------------------------------------------------------
    def start(self):
        if self.frame is not None:
            self._abort(FORMAT_ERROR)
        self.frame = Frame()
        self.frames.append(self.frame)
        self.pending = bytearray()

    def feed(self, data):
        if self.frame is None:
            return
        self.pending.extend(data)
        while self.frame is not None and self._step():
            pass

    def fault(self, flag):
        self.flags |= flag
        if self.frame is not None:
            self.frame.lane_fault = True
            self._abort(flag)

    # ---- record parser ------------------------------------------------------
    def _step(self):
        if not self.pending:
            return False
        opcode = self.pending[0]
        if opcode <= 0x0F:
            size = opcode + 2
        elif opcode in RECORD_BYTES:
            size = RECORD_BYTES[opcode]
        else:
            self._abort(FORMAT_ERROR)
            return False
        if len(self.pending) < size:
            return False
        record = bytes(self.pending[:size])
        del self.pending[:size]
        return self._execute(opcode, record)

    def _execute(self, opcode, record):
        frame = self.frame
        if opcode <= 0x0F:
            frame.data.extend(record[1:])
        elif opcode == OP_RUN:
            length = int.from_bytes(record[2:4], "little") + 1
            frame.data.extend(bytes([record[1]]) * length)
        elif opcode == OP_COPY:
            address = int.from_bytes(record[1:6], "little")
            length = int.from_bytes(record[6:8], "little") + 1
            for i in range(length):
                value, error = self.store.read(address + i)
                if error:
                    frame.flags |= AXI_ERROR
                frame.data.append(value)
        elif opcode == OP_TARGET_COPY:
            distance = int.from_bytes(record[1:3], "little") + 1
            length = int.from_bytes(record[3:5], "little") + 1
            if distance > len(frame.data) or distance > WINDOW_BYTES:
                self._abort(FORMAT_ERROR)
                return False
            for i in range(length):
                frame.data.append(frame.data[-distance])
        else:
            if int.from_bytes(record[1:5], "little") != len(frame.data):
                frame.flags |= LENGTH_ERROR
            frame.closed = True
            self._finish()
            return False
        frame.boundaries.append(len(frame.data))
        return True

    def _abort(self, flag):
        self.frame.flags |= flag
        self.frame.aborted = True
        self._finish()

    def _finish(self):
        self.flags |= self.frame.flags
        self.output_bytes += len(self.frame.data)
        self.frame = None
        self.pending = bytearray()

    # ---- results ------------------------------------------------------------
    def counters(self):
        return {
            "frames": sum(1 for f in self.frames if f.closed),
            "aborts": sum(1 for f in self.frames if f.aborted),
            "beats": sum((len(f.data) + 15) // 16 for f in self.frames),
        }


def decode(items, store=None):
    decoder = PortDecoder(store or ReferenceStore())
    for item in items:
        if item[0] == "start":
            decoder.start()
        elif item[0] == "bytes":
            decoder.feed(item[1])
        elif item[0] == "fault":
            decoder.fault(item[1])
        else:
            raise ValueError(f"unknown stream item {item[0]}")
    return decoder


def frame_items(records):
    """Stream items of one frame built from records."""
    return [("start",), ("bytes", b"".join(encode_record(r) for r in records))]
