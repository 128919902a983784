# ============================================================================
# test_model.py  Hand-worked cases for the decoder model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cad_model as m  # noqa: E402


def run_frame(records, store=None):
    decoder = m.decode(m.frame_items(records), store)
    return decoder.frames[0], decoder


def pattern(count):
    return bytes((i * 7 + (i >> 8)) & 0xFF for i in range(count))


def literal_records(data):
    return [("add", data[i:i + 16]) for i in range(0, len(data), 16)]


# ----------------------------------------------------------------------------
# Reference store
# ----------------------------------------------------------------------------
def test_reference_store_values():
    assert m.reference_byte(0x0) == 0x5A
    assert m.reference_byte(0x1) == 0x7F
    assert m.reference_byte(0x0102) == (0x02 * 37) ^ 0x01 ^ 0x5A
    assert m.reference_byte(0x01_0000_0000) == 0x5B
    assert m.reference_byte(0x0, generation=1) == 0x5A ^ 0xA7


# ----------------------------------------------------------------------------
# Add and run
# ----------------------------------------------------------------------------
def test_add_lengths():
    frame, _ = run_frame([("add", b"\x11"), ("add", bytes(range(16))), ("end", 17)])
    assert bytes(frame.data) == b"\x11" + bytes(range(16))
    assert frame.boundaries == [0, 1, 17]
    assert frame.closed and frame.flags == 0


def test_add_encoding():
    assert m.encode_record(("add", b"\xAA\xBB\xCC")) == b"\x02\xAA\xBB\xCC"
    assert m.encode_record(("end", 0x01020304)) == b"\xF1\x04\x03\x02\x01"


def test_run_short_and_longest():
    frame, _ = run_frame([("run", 0x5A, 3), ("end", 3)])
    assert bytes(frame.data) == b"\x5A\x5A\x5A"
    frame, _ = run_frame([("run", 0xC3, 65536), ("end", 65536)])
    assert len(frame.data) == 65536 and set(frame.data) == {0xC3}
    assert m.encode_record(("run", 0xC3, 65536)) == b"\x10\xC3\xFF\xFF"


# ----------------------------------------------------------------------------
# Target copies at the listed distances
# ----------------------------------------------------------------------------
def test_distance_1_repeats_last_byte():
    frame, _ = run_frame([("add", b"\x01\xAB"), ("tcopy", 1, 5), ("end", 7)])
    assert bytes(frame.data) == b"\x01\xAB\xAB\xAB\xAB\xAB\xAB"


def test_distance_4_repeats_pattern():
    frame, _ = run_frame([("add", b"\x01\x02\x03\x04"), ("tcopy", 4, 10), ("end", 14)])
    assert bytes(frame.data) == bytes([1, 2, 3, 4] * 3 + [1, 2])


def test_distance_15():
    head = bytes(range(15))
    frame, _ = run_frame([("add", head), ("tcopy", 15, 20), ("end", 35)])
    assert bytes(frame.data) == head + head + head[:5]


def test_distance_16():
    head = bytes(range(0x40, 0x50))
    frame, _ = run_frame([("add", head), ("tcopy", 16, 16), ("end", 32)])
    assert bytes(frame.data) == head + head


def test_distance_17():
    head = bytes(range(0x80, 0x91))
    frame, _ = run_frame([("add", head[:16]), ("add", head[16:]), ("tcopy", 17, 18), ("end", 35)])
    assert bytes(frame.data) == head + head + head[:1]


def test_distance_1008_and_1024():
    data = pattern(1024)
    records = literal_records(data) + [("tcopy", 1008, 16), ("tcopy", 1024, 16), ("end", 1056)]
    frame, _ = run_frame(records)
    assert bytes(frame.data[1024:1040]) == data[16:32]
    # the second copy starts 1024 bytes back from byte 1040
    assert bytes(frame.data[1040:1056]) == data[16:32]
    assert frame.flags == 0


def test_distance_beyond_frame_is_format_error():
    frame, decoder = run_frame([("add", b"\x01\x02\x03\x04"), ("tcopy", 5, 1), ("add", b"\x09"), ("end", 5)])
    assert bytes(frame.data) == b"\x01\x02\x03\x04"
    assert frame.aborted and not frame.closed
    assert frame.flags == m.FORMAT_ERROR
    assert decoder.counters() == {"frames": 0, "aborts": 1, "beats": 1}


# ----------------------------------------------------------------------------
# Reference copies
# ----------------------------------------------------------------------------
def test_reference_copy_and_axi_error():
    store = m.ReferenceStore(error_ranges=[(0x1040, 0x1080)])
    frame, _ = run_frame([("copy", 0x1030, 0x20), ("end", 0x20)], store)
    expected = bytes(m.reference_byte(a) for a in range(0x1030, 0x1040)) + bytes(16)
    assert bytes(frame.data) == expected
    assert frame.flags == m.AXI_ERROR and frame.closed


# ----------------------------------------------------------------------------
# Frame rules
# ----------------------------------------------------------------------------
def test_end_length_mismatch():
    frame, decoder = run_frame([("add", b"\x01\x02"), ("end", 3)])
    assert frame.closed and not frame.aborted
    assert frame.flags == m.LENGTH_ERROR
    assert decoder.counters()["frames"] == 1


def test_unknown_opcode_aborts_before_record():
    items = m.frame_items([("add", b"\x01\x02"), ("raw", b"\x40\x00\x00"), ("add", b"\x03"), ("end", 3)])
    items += m.frame_items([("add", b"\x07"), ("end", 1)])
    decoder = m.decode(items)
    first, second = decoder.frames
    assert bytes(first.data) == b"\x01\x02" and first.flags == m.FORMAT_ERROR
    assert bytes(second.data) == b"\x07" and second.closed
    assert decoder.counters() == {"frames": 1, "aborts": 1, "beats": 2}


def test_frame_start_inside_frame():
    items = [("start",), ("bytes", m.encode_record(("add", b"\x05")))]
    items += m.frame_items([("add", b"\x06"), ("end", 1)])
    decoder = m.decode(items)
    assert decoder.frames[0].aborted and decoder.frames[0].flags == m.FORMAT_ERROR
    assert bytes(decoder.frames[1].data) == b"\x06"


def test_bytes_outside_frame_are_dropped():
    items = [("bytes", b"\x00\x41\x42")] + m.frame_items([("add", b"\x06"), ("end", 1)])
    items += [("bytes", b"\x00\x41\x42")]
    decoder = m.decode(items)
    assert len(decoder.frames) == 1 and bytes(decoder.frames[0].data) == b"\x06"


def test_lane_fault_keeps_prefix():
    items = [("start",), ("bytes", m.encode_record(("add", b"\x01\x02")))]
    items += [("fault", m.ALIGN_LOSS), ("bytes", m.encode_record(("end", 2)))]
    decoder = m.decode(items)
    frame = decoder.frames[0]
    assert frame.lane_fault and frame.aborted
    assert bytes(frame.data) == b"\x01\x02"
    assert decoder.flags == m.ALIGN_LOSS


# ----------------------------------------------------------------------------
# Target beats
# ----------------------------------------------------------------------------
def test_beats_and_enables():
    frame, _ = run_frame([("run", 0x33, 20), ("end", 20)])
    beats = frame.beats()
    assert len(beats) == 2
    assert beats[0] == (int.from_bytes(b"\x33" * 16, "little"), 0xFFFF)
    assert beats[1] == (int.from_bytes(b"\x33" * 4, "little"), 0x000F)
    assert frame.boundary_masks() == [0, 1 << 3]


def test_empty_frame_sends_nothing():
    frame, decoder = run_frame([("end", 0)])
    assert frame.beats() == [] and frame.closed
    assert decoder.counters() == {"frames": 1, "aborts": 0, "beats": 0}
