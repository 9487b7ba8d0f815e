# Reference model self-check

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import slic_model as model  # noqa: E402

from slic_model import COLUMNS, WIDTH  # noqa: E402


def flat_centers(rows, color=(0, 0, 0)):
    gy, gx = np.divmod(np.arange(COLUMNS * rows), COLUMNS)
    centers = np.zeros((COLUMNS * rows, 5), dtype=np.int64)
    centers[:, 0:3] = color
    centers[:, 3] = 16 * gx + 8
    centers[:, 4] = 16 * gy + 8
    return centers


def one_pixel_frame(rows, x, y, color):
    pixels = np.zeros((16 * rows, WIDTH, 3), dtype=np.uint8)
    pixels[y, x] = color
    return pixels


# Arithmetic

def test_tie_goes_to_lower_candidate():
    # Put a pixel in cell 1 halfway between centers 0 and 1 of equal color
    # Both give D = 0 + 32 * 8**2 / 32 = 64, and candidate 3 (west) beats 4.
    centers = flat_centers(1)
    centers[0] = [100, 128, 128, 16, 8]
    centers[1] = [100, 128, 128, 32, 8]
    pixel = (100, 128, 128, 24, 8)
    assert model.assign_pixel(pixel, centers, 1, 32) == (0, 64)

    labels, best = model.assign(one_pixel_frame(1, 24, 8, pixel[0:3]), centers, 32)
    assert labels[8, 24] == 0 and best[8, 24] == 64

    # Break the tie with center 1 one pixel nearer
    centers[1, 3] = 31
    assert model.assign_pixel(pixel, centers, 1, 32) == (1, 49)


def test_tie_at_largest_distance():
    # Put a white pixel against black centers off the frame
    # Every candidate gives D = 195075 + 1036335.
    centers = flat_centers(1)
    centers[0:3] = [0, 0, 0, 2047, 2047]
    pixel = (255, 255, 255, 20, 3)
    assert model.distance(pixel, centers[1], 255) == 1231410
    assert model.assign_pixel(pixel, centers, 1, 255) == (0, 1023)


def test_dx_and_dy_saturate():
    pixel = (50, 50, 50, 0, 0)
    assert model.distance(pixel, (50, 50, 50, 2047, 0), 32) == 255 * 255
    assert model.distance(pixel, (50, 50, 50, 300, 0), 32) == 255 * 255
    assert model.distance(pixel, (50, 50, 50, 255, 0), 32) == 255 * 255
    assert model.distance(pixel, (50, 50, 50, 254, 0), 32) == 254 * 254
    assert model.distance(pixel, (50, 50, 50, 3, 1000), 32) == 9 + 255 * 255

    # Check that the vector path saturates the same way
    centers = flat_centers(1, (50, 50, 50))
    centers[0, 3:5] = [2047, 2047]
    centers[1, 3:5] = [2047, 2047]
    labels, best = model.assign(one_pixel_frame(1, 0, 0, (50, 50, 50)), centers, 32)
    assert labels[0, 0] == 0 and best[0, 0] == 2 * 255 * 255


def test_weight_product_is_truncated():
    same = (10, 20, 30)
    # Truncate 5 * 26 / 32 = 4.06 to 4 (Sxy = 26)
    assert model.distance(same + (5, 1), same + (0, 0), 5) == 4
    # Truncate 1 * 29 / 32 to 0 and 3 * 29 / 32 = 2.72 to 2 (Sxy = 29)
    assert model.distance(same + (5, 2), same + (0, 0), 1) == 0
    assert model.distance(same + (5, 2), same + (0, 0), 3) == 2
    # Give 1 with Sxy = 32
    assert model.distance(same + (4, 4), same + (0, 0), 1) == 1
    # Take the largest product (255 * 130050 / 32 = 1036335.94)
    assert model.distance(same + (0, 0), same + (255, 255), 255) == 1036335
    # Leave color only with w = 0
    assert model.distance((13, 20, 30, 0, 0), same + (255, 255), 0) == 9


def test_rounding_ties_up():
    assert model.rounded_mean(5, 2) == 3
    assert model.rounded_mean(7, 2) == 4
    assert model.rounded_mean(1, 2) == 1
    assert model.rounded_mean(4, 3) == 1
    assert model.rounded_mean(5, 3) == 2
    assert model.rounded_mean(0, 5) == 0
    assert model.rounded_mean(255 * 2304, 2304) == 255


def test_update_means_and_empty_center():
    pixels = np.zeros((16, WIDTH, 3), dtype=np.uint8)
    pixels[0, 0] = [10, 200, 7]
    pixels[0, 1] = [11, 201, 8]
    labels = np.full((16, WIDTH), 5, dtype=np.int64)
    labels[0, 0:2] = 0
    centers = flat_centers(1, (1, 2, 3))
    centers[7] = [99, 98, 97, 2047, 2047]

    new, count = model.update(pixels, labels, centers)

    # Round L 10.5, a 200.5, b 7.5, x 0.5 and y 0 up to 11, 201, 8, 1 and 0
    assert new[0].tolist() == [11, 201, 8, 1, 0]
    assert count[0] == 2

    # Check that every other pixel went to center 5
    assert count[5] == 16 * WIDTH - 2
    assert new[5, 3] == model.rounded_mean(16 * sum(range(WIDTH)) - 1, 16 * WIDTH - 2)

    # Check that centers without pixels keep every field
    assert count[7] == 0 and new[7].tolist() == [99, 98, 97, 2047, 2047]
    assert new[8].tolist() == centers[8].tolist()


def test_vector_assign_matches_pixel_loop():
    rng = np.random.default_rng(5)
    rows = 2
    pixels = rng.integers(0, 256, size=(16 * rows, WIDTH, 3), dtype=np.uint8)
    centers = flat_centers(rows)
    centers[:, 0:3] = rng.integers(0, 256, size=(COLUMNS * rows, 3))
    centers[::7, 3:5] = rng.integers(0, 2048, size=(len(centers[::7]), 2))
    weight = 77
    labels, best = model.assign(pixels, centers, weight)

    sample = random.Random(6)
    for _ in range(3000):
        x = sample.randrange(WIDTH)
        y = sample.randrange(16 * rows)
        pixel = tuple(int(v) for v in pixels[y, x]) + (x, y)
        label, dist = model.assign_pixel(pixel, centers, rows, weight)
        assert (labels[y, x], min(best[y, x], 1023)) == (label, dist)

    # Count four candidates at the corners and six at the edges
    assert len(model.candidate_cells(0, 0, rows)) == 4
    assert len(model.candidate_cells(119, 1, rows)) == 4
    assert len(model.candidate_cells(50, 0, rows)) == 6
    assert [k for k, _ in model.candidate_cells(0, 0, 1)] == [4, 5]


# Packet parser

def config_words(stream, rows=2, weight=12, passes=3, ignored=0):
    config = model.StreamConfig(0x10000, 0x40000, 0x80000, 0x90000, rows, weight, passes)
    return [model.header_word(model.OPCODE_CONFIG, stream, 5, ignored)] + config.payload()


def start_words(stream, tag, ignored=0):
    return [model.header_word(model.OPCODE_START, stream, 1, ignored), tag]


def feed(parser, words):
    return [parser.feed(word, i == len(words) - 1) for i, word in enumerate(words)]


def bad(header):
    return ("bad", model.bad_packet_record(header))


def test_valid_config_and_start():
    parser = model.CommandParser()
    events = feed(parser, config_words(2, ignored=0xABCDEF))
    assert events[:-1] == [None] * 5
    assert events[-1][0:2] == ("config", 2)
    assert events[-1][2].rows == 2 and events[-1][2].passes == 3 and events[-1][2].weight == 12
    assert feed(parser, start_words(2, 0xBEEF))[-1][0:3] == ("start", 2, 0xBEEF)


def test_config_ignores_unlisted_bits():
    words = config_words(0)
    words[1] |= 0xFFFFFF << 40 | 0x1FF
    words[3] |= 0x3FF
    words[5] |= 1 << 7 | 0xFFF << 20
    config = feed(model.CommandParser(), words)[-1][2]
    assert config == model.StreamConfig(0x10000, 0x40000, 0x80000, 0x90000, 2, 12, 3)


@pytest.mark.parametrize("name, words", [
    ("bad opcode", [model.header_word(0x30, 0, 1), 0]),
    ("stream 6", [model.header_word(model.OPCODE_CONFIG, 6, 5)] + [0] * 5),
    ("length field", [model.header_word(model.OPCODE_START, 0, 5)] + [0] * 5),
    ("short", config_words(0)[0:4]),
    ("header with tlast", start_words(0, 1)[0:1]),
    ("long", start_words(0, 1) + [model.header_word(model.OPCODE_START, 0, 1)]),
    ("R = 0", config_words(0, rows=0)),
    ("R = 76", config_words(0, rows=76)),
    ("P = 0", config_words(0, passes=0)),
    ("unconfigured stream", start_words(3, 1)),
])
def test_malformed_packet(name, words):
    parser = model.CommandParser()
    feed(parser, config_words(0, rows=5))
    events = feed(parser, words)

    # Expect one BAD_PACKET carrying the header bits
    assert [event for event in events if event] == [bad(words[0])]

    # Check that nothing was applied and that the next word is a header again
    assert parser.configs[0].rows == 5
    assert 3 not in parser.configs
    assert feed(parser, start_words(0, 7))[-1][0:3] == ("start", 0, 7)


def test_discard_runs_to_tlast():
    parser = model.CommandParser()
    feed(parser, config_words(0))
    start = start_words(0, 9)

    # Discard words that look like packets after a bad header
    events = feed(parser, [model.header_word(0x11, 0, 5)] + start + start)
    assert [event for event in events if event] == [bad(model.header_word(0x11, 0, 5))]

    # Discard a long packet through the next tlast
    header = model.header_word(model.OPCODE_START, 0, 1, 0x55)
    assert parser.feed(header, False) is None
    assert parser.feed(1, False) == bad(header)
    assert parser.feed(start[0], False) is None
    assert parser.feed(start[1], True) is None
    assert feed(parser, start)[-1][0:3] == ("start", 0, 9)

    # Send a header with tlast and a wrong opcode, which makes one record and discards nothing more
    assert parser.feed(model.header_word(0, 0, 0, 1), True) == bad(model.header_word(0, 0, 0, 1))
    assert feed(parser, start)[-1][0:3] == ("start", 0, 9)


def test_bad_packet_record_layout():
    header = model.header_word(0x30, 7, 2, 0x123456789ABC)
    assert model.bad_packet_record(header) == 0x0272123456789ABC
    assert model.frame_done_record(5, 0x1234, write_error=True) == 0x0154000000001234
    assert model.frame_done_record(0, 0xFFFF, read_error=True) == 0x010200000000FFFF


# DRAM layouts

def small_frame(rows=1, passes=1, weight=12, seed=1):
    rng = np.random.default_rng(seed)
    memory = model.Memory()
    config = model.StreamConfig(0x10000, 0x80000, 0x100000, 0x108000, rows, weight, passes)
    pixels = rng.integers(0, 256, size=(16 * rows, WIDTH, 3), dtype=np.uint8)
    memory.data[config.pixel_base:config.pixel_base + pixels.size] = pixels.tobytes()
    centers = flat_centers(rows)
    centers[:, 0:3] = pixels[centers[:, 4], centers[:, 3]]
    records = model.encode_centers(centers, np.zeros(len(centers), dtype=np.int64))
    for gy in range(rows):
        row = records[COLUMNS * gy:COLUMNS * (gy + 1)] | np.uint64(0x3FFFF << 46)
        address = config.prior_base + 1024 * gy
        memory.data[address:address + 960] = row.astype("<u8").tobytes()
        memory.data[address + 960:address + 1024] = b"\xA5" * 64
        memory.data[config.center_base + 1024 * gy + 960:config.center_base + 1024 * (gy + 1)] = b"\x5A" * 64
    return memory, config, pixels, centers


def test_center_record_layout():
    centers = np.array([[0x12, 0x34, 0x56, 1919, 1199]], dtype=np.int64)
    record = int(model.encode_centers(centers, np.array([2304]))[0])
    assert record == 0x12 | 0x34 << 8 | 0x56 << 16 | 1919 << 24 | 1199 << 35 | 2304 << 46
    assert record >> 58 == 0
    assert model.decode_centers(np.array([record | 0x3F << 58], dtype=np.uint64)).tolist() == centers.tolist()


def test_frame_writes_and_layouts():
    memory, config, pixels, centers = small_frame(rows=2, passes=2)
    model.run_frame(memory, config)

    # Check the writes (labels once a pixel, centers 30 beats a row, row tails untouched)
    label_beats = range(config.label_base // 32, config.label_base // 32 + 2 * 16 * 180)
    center_beats = [config.center_base // 32 + 32 * gy + i for gy in range(2) for i in range(30)]
    assert memory.written == set(label_beats) | set(center_beats)
    for gy in range(2):
        tail = config.center_base + 1024 * gy + 960
        assert memory.read(tail, 64) == b"\x5A" * 64

    # Check that pass 1 reads pass 0's centers from the center base
    trace = []
    memory, config, pixels, centers = small_frame(rows=2, passes=2)
    model.run_frame(memory, config, trace)
    first = trace[0]
    pass0, count0 = model.update(pixels, first["labels"], first["centers"])
    assert trace[1]["centers"].tolist() == pass0.tolist()

    # Read center (gy, gx) at base + 1024 gy + 8 gx with its count
    final, count = model.update(pixels, trace[1]["labels"], trace[1]["centers"])
    gy, gx = 1, 7
    raw = int.from_bytes(memory.read(config.center_base + 1024 * gy + 8 * gx, 8), "little")
    assert raw == int(model.encode_centers(final[[120 * gy + gx]], count[[120 * gy + gx]])[0])

    # Read the label record of pixel (x, y) at 3 (1920 y + x), label in 13:0 and dist in 23:14
    for x, y in [(0, 0), (1919, 0), (777, 13), (1919, 31)]:
        raw = int.from_bytes(memory.read(config.label_base + 3 * (1920 * y + x), 3), "little")
        pixel = tuple(int(v) for v in pixels[y, x]) + (x, y)
        label, dist = model.assign_pixel(pixel, trace[1]["centers"], 2, config.weight)
        assert raw == label | dist << 14


def test_prior_upper_bits_are_ignored():
    memory, config, pixels, centers = small_frame()
    model.run_frame(memory, config)
    clean, _, _, _ = small_frame()
    records = model.encode_centers(centers, np.zeros(len(centers), dtype=np.int64))
    clean.data[config.prior_base:config.prior_base + 1024] = records.astype("<u8").tobytes() + bytes(64)
    model.run_frame(clean, config)
    assert memory.read(config.label_base, 16 * 5760) == clean.read(config.label_base, 16 * 5760)
    assert memory.read(config.center_base, 960) == clean.read(config.center_base, 960)


def test_beat_hex_order():
    chunk = bytes(range(32))
    text = model.beat_to_hex(chunk)
    assert text.startswith("1f1e") and text.endswith("0100")
    assert model.hex_to_beat(text) == chunk


# Choreography

def commands_for(words_list):
    commands = []
    for words in words_list:
        for i, word in enumerate(words):
            commands.append((model.CMD_WORD_LAST if i == len(words) - 1 else model.CMD_WORD, word))
    return commands


def test_records_order_reset_and_errors():
    memory, config, _, _ = small_frame()
    header = [model.header_word(model.OPCODE_CONFIG, 1, 5)]
    engine = model.Engine(memory, frame_errors={1: (True, False)})
    commands = commands_for([header + config.payload(), start_words(1, 0x11)])
    commands += [(model.CMD_RESET, 8)]
    commands += commands_for([start_words(1, 0x12), header + config.payload(), start_words(1, 0x13)])
    commands += commands_for([[model.header_word(0x77, 0, 0)]])
    commands += [(model.CMD_WAIT_FRAMES, 1), (model.CMD_END, 0)]
    records = engine.run(commands)

    # Check that the reset drops the first frame and the configuration
    assert records == [
        model.bad_packet_record(start_words(1, 0)[0]),
        model.bad_packet_record(model.header_word(0x77, 0, 0)),
        model.frame_done_record(1, 0x13, write_error=True),
    ]
    assert engine.done == 1
