#!/usr/bin/env python3
# Engine testbench cases

import random
import sys
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import slic_model as model  # noqa: E402

from slic_model import CELL, COLUMNS, WIDTH  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"

# Five distance units take two cycles a pixel, so a row of a stripe takes 480
ROW_CYCLES = 480

# Run-length estimate
STARTUP_CYCLES = 300
FRAME_OVERHEAD = 1.08
FRAME_LATENCY = 1000

FULL_START, FULL_END, IDLE_START, IDLE_END, HALF_START, HALF_END = range(6)


# Case builder

class Case:
    def __init__(self, name, seed, first_address=0x10000):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = model.Memory()
        self.commands = []
        self.frame_errors = {}
        self.next_address = first_address
        self.junk = False

    def allocate(self, size, align):
        base = -(-self.next_address // align) * align

        # Leave one alignment unit free after every region
        self.next_address = base + size + align
        if self.next_address > model.MEMORY_BYTES:
            raise ValueError(f"{self.name}: regions do not fit below 8 MiB")
        return base

    def stream(self, rows, weight, passes):
        height = CELL * rows
        return model.StreamConfig(
            pixel_base=self.allocate(model.ROW_BYTES * height, model.PIXEL_ALIGN),
            label_base=self.allocate(model.ROW_BYTES * height, model.PIXEL_ALIGN),
            prior_base=self.allocate(model.CENTER_ROW_STRIDE * rows, model.CENTER_ALIGN),
            center_base=self.allocate(model.CENTER_ROW_STRIDE * rows, model.CENTER_ALIGN),
            rows=rows,
            weight=weight,
            passes=passes,
        )

    def put_pixels(self, config, image):
        assert image.shape == (config.height, WIDTH, 3) and image.dtype == np.uint8
        self.memory.data[config.pixel_base:config.pixel_base + image.size] = image.tobytes()

    def put_priors(self, config, centers):
        # Fill the ignored bits 63:46 and bytes 960 to 1023 of every row with noise
        records = model.encode_centers(centers, np.zeros(len(centers), dtype=np.int64))
        for gy in range(config.rows):
            row = bytearray()
            for record in records[COLUMNS * gy:COLUMNS * (gy + 1)]:
                row += (int(record) | self.rng.getrandbits(18) << 46).to_bytes(8, "little")
            row += self.rng.randbytes(model.CENTER_ROW_STRIDE - model.CENTER_ROW_BYTES)
            address = config.prior_base + model.CENTER_ROW_STRIDE * gy
            self.memory.data[address:address + len(row)] = row

    # Commands

    def word(self, value, last=False):
        self.commands.append((model.CMD_WORD_LAST if last else model.CMD_WORD, value))

    def packet(self, words):
        for i, value in enumerate(words):
            self.word(value, i == len(words) - 1)

    def header(self, opcode, stream, length):
        return model.header_word(opcode, stream, length, self.rng.getrandbits(48))

    def config(self, stream, config):
        words = config.payload()
        if self.junk:
            words = [value | self.rng.getrandbits(24) << 40 for value in words]
            words[0] |= self.rng.getrandbits(9)
            words[1] |= self.rng.getrandbits(9)
            words[2] |= self.rng.getrandbits(10)
            words[3] |= self.rng.getrandbits(10)
            words[4] |= 1 << 7 | self.rng.getrandbits(20) << 20
        self.packet([self.header(model.OPCODE_CONFIG, stream, 5)] + words)

    def start(self, stream, tag):
        payload = tag | (self.rng.getrandbits(48) << 16 if self.junk else 0)
        self.packet([self.header(model.OPCODE_START, stream, 1), payload])

    def wait_frames(self, count):
        self.commands.append((model.CMD_WAIT_FRAMES, count))

    def wait_cycles(self, cycles):
        self.commands.append((model.CMD_WAIT_CYCLES, cycles))

    def window(self, marker):
        self.commands.append((model.CMD_WINDOW, marker))

    def reset(self, cycles):
        self.commands.append((model.CMD_RESET, cycles))

    def throughput(self, on):
        self.commands.append((model.CMD_THROUGHPUT, int(on)))

    def end(self):
        self.commands.append((model.CMD_END, 0))


# Images and prior centers

def noise(rng, shape, amplitude):
    if amplitude == 0:
        return np.zeros(shape, dtype=np.int64)
    raw = np.frombuffer(rng.randbytes(int(np.prod(shape))), dtype=np.uint8).reshape(shape)
    return raw.astype(np.int64) % (2 * amplitude + 1) - amplitude


def random_color(rng):
    return [rng.randrange(16, 240), rng.randrange(40, 216), rng.randrange(40, 216)]


def patch_image(rng, rows, patch=48, amplitude=4, slope=20):
    """Color patches of varied size and shape with gentle gradients and noise"""
    height = CELL * rows
    ys, xs = np.indices((height, WIDTH), dtype=np.int64)
    count = max(8, height * WIDTH // (patch * patch))

    # Pick the patch seeds
    seeds = np.array([[rng.randrange(WIDTH), rng.randrange(height), rng.randrange(patch * patch)]
                      for _ in range(count)], dtype=np.int64)
    colors = np.array([random_color(rng) for _ in range(count)], dtype=np.int64)
    slopes = np.array([[rng.randrange(-slope, slope + 1) for _ in range(6)]
                       for _ in range(count)], dtype=np.int64)

    # Give every pixel to the nearest seed of a power diagram
    owner = np.zeros((height, WIDTH), dtype=np.int64)
    nearest = np.full((height, WIDTH), np.iinfo(np.int64).max, dtype=np.int64)
    for i, (seed_x, seed_y, bonus) in enumerate(seeds):
        distance = (xs - seed_x) ** 2 + (ys - seed_y) ** 2 - bonus
        closer = distance < nearest
        owner[closer] = i
        nearest[closer] = distance[closer]

    # Shade each patch and add noise
    offset_x = xs - seeds[owner, 0]
    offset_y = ys - seeds[owner, 1]
    image = np.empty((height, WIDTH, 3), dtype=np.int64)
    for c in range(3):
        image[..., c] = colors[owner, c] + ((offset_x * slopes[owner, c]
                                             + offset_y * slopes[owner, c + 3]) >> 6)
    image += noise(rng, image.shape, amplitude)
    return np.clip(image, 0, 255).astype(np.uint8)


def cell_image(rng, rows, amplitude=3):
    """One random color a grid cell, with noise"""
    colors = np.array([random_color(rng) for _ in range(COLUMNS * rows)], dtype=np.int64)
    image = colors.reshape(rows, 1, COLUMNS, 1, 3)
    image = np.broadcast_to(image, (rows, CELL, COLUMNS, CELL, 3)).reshape(CELL * rows, WIDTH, 3)
    image = image + noise(rng, image.shape, amplitude)
    return np.clip(image, 0, 255).astype(np.uint8)


def grid_priors(image, rows):
    gy, gx = np.divmod(np.arange(COLUMNS * rows), COLUMNS)
    xs = CELL * gx + CELL // 2
    ys = CELL * gy + CELL // 2
    centers = np.zeros((COLUMNS * rows, 5), dtype=np.int64)
    centers[:, 0:3] = image[ys, xs]
    centers[:, 3] = xs
    centers[:, 4] = ys
    return centers


def label_of(gy, gx):
    return COLUMNS * gy + gx


# Cases

def case_workload():
    case = Case("workload", 101)
    full = case.stream(rows=4, weight=12, passes=2)
    half = [case.stream(rows=1, weight=12, passes=1),
            case.stream(rows=1, weight=20, passes=1),
            case.stream(rows=1, weight=6, passes=1)]
    for config in [full] + half:
        image = patch_image(case.rng, config.rows)
        case.put_pixels(config, image)
        case.put_priors(config, grid_priors(image, config.rows))

    # Run full load over one frame
    case.config(0, full)
    case.throughput(True)
    case.start(0, 0x0101)
    case.wait_cycles(1000)
    case.window(FULL_START)
    case.wait_cycles(40000)
    case.window(FULL_END)
    case.wait_frames(1)
    case.throughput(False)

    # Idle with the configuration held
    case.window(IDLE_START)
    case.wait_cycles(4000)
    case.window(IDLE_END)

    # Start a frame of 7,680 scan cycles every 15,360 cycles on three streams
    for stream, config in enumerate(half, start=1):
        case.config(stream, config)
    case.window(HALF_START)
    for stream, config in enumerate(half, start=1):
        case.start(stream, 0x0200 + stream)
        case.wait_cycles(2 * config.passes * config.rows * CELL * ROW_CYCLES)
    case.window(HALF_END)
    case.wait_frames(1 + len(half))
    case.end()
    return case


def case_smallest():
    case = Case("smallest", 102)
    config = case.stream(rows=1, weight=24, passes=3)
    image = patch_image(case.rng, 1, patch=32).astype(np.int64)

    # Mark the frame edges with stripes, lines and corner blocks
    image[:, 0:3] = [230, 60, 200]
    image[:, 3:5] = [20, 200, 70]
    image[:, WIDTH - 4:] = [35, 90, 40]
    image[:, WIDTH - 7:WIDTH - 4] = [250, 128, 128]
    image[0, :] = [240, 200, 40]
    image[0, ::7] = [10, 40, 230]
    image[15, :] = [5, 128, 128]
    image[15, 3::5] = [200, 220, 220]
    image[0:6, 0:6] = [128, 10, 10]
    image[10:16, WIDTH - 6:] = [60, 250, 120]
    image = np.clip(image + noise(case.rng, image.shape, 2), 0, 255).astype(np.uint8)

    case.put_pixels(config, image)
    case.put_priors(config, grid_priors(image, 1))
    case.config(2, config)
    case.start(2, 0x0001)
    case.wait_frames(1)
    case.end()
    return case


def case_height5():
    case = Case("height5", 103)
    case.junk = True
    first = case.stream(rows=5, weight=12, passes=2)
    second = case.stream(rows=3, weight=40, passes=1)
    for config in (first, second):
        image = patch_image(case.rng, config.rows)
        case.put_pixels(config, image)
        case.put_priors(config, grid_priors(image, config.rows))

    # Queue the second frame behind the first
    case.config(4, first)
    case.config(1, second)
    case.start(4, 0x5005)
    case.start(1, 0x3003)
    case.wait_frames(2)

    # Send a bad packet after both frames, which needs a free status place
    case.packet([case.header(0x30, 2, 0)])
    case.end()
    return case


def case_empty():
    case = Case("empty", 104)
    config = case.stream(rows=2, weight=12, passes=2)
    image = patch_image(case.rng, 2).astype(np.int64)

    # Make a flat region over the west 30 grid columns
    image[:, 0:480] = [60, 120, 140]
    image = np.clip(image + noise(case.rng, image.shape, 1), 0, 255).astype(np.uint8)
    centers = grid_priors(image, 2)

    # Give two flat-region centers a color that no pixel has
    centers[label_of(0, 3), 0:3] = [250, 20, 240]
    centers[label_of(1, 10), 0:3] = [250, 20, 240]

    # Move centers far away, out of the frame and across it
    centers[label_of(1, 25), 3:5] = [2047, 2047]
    centers[label_of(0, 44), 3:5] = [1200, 1000]
    centers[label_of(1, 100), 3:5] = [100, 31]

    # Stack one center on its west neighbor, so the tie leaves it empty at first
    centers[label_of(0, 61)] = centers[label_of(0, 60)]
    centers[label_of(1, 71)] = centers[label_of(1, 70)]

    case.put_pixels(config, image)
    case.put_priors(config, centers)
    case.config(3, config)
    case.start(3, 0x00E0)
    case.wait_frames(1)
    case.end()
    return case


def case_seams():
    case = Case("seams", 105)
    config = case.stream(rows=2, weight=4, passes=2)
    image = patch_image(case.rng, 2).astype(np.int64)

    # Paint a strip across every tile boundary, one color per band
    strips = {}
    for tile in range(1, 8):
        for gy in range(2):
            color = random_color(case.rng)
            strips[tile, gy] = color
            image[CELL * gy:CELL * (gy + 1), 240 * tile - 20:240 * tile + 20] = color
    image = np.clip(image + noise(case.rng, image.shape, 3), 0, 255).astype(np.uint8)

    # Swap the seam centers across the boundary, in the strip color
    centers = grid_priors(image, 2)
    for (tile, gy), color in strips.items():
        centers[label_of(gy, 15 * tile - 1)] = color + [240 * tile + 5, CELL * gy + 8]
        centers[label_of(gy, 15 * tile)] = color + [240 * tile - 6, CELL * gy + 7]

    case.put_pixels(config, image)
    case.put_priors(config, centers)
    case.config(5, config)
    case.start(5, 0x5EA5)
    case.wait_frames(1)
    case.end()
    return case


def case_config():
    case = Case("config", 106)
    first = case.stream(rows=2, weight=12, passes=1)
    image = patch_image(case.rng, 2)
    case.put_pixels(first, image)
    case.put_priors(first, grid_priors(image, 2))

    # Share the pixels and prior centers with a second configuration
    label_base = case.allocate(model.ROW_BYTES * CELL, model.PIXEL_ALIGN)
    center_base = case.allocate(model.CENTER_ROW_STRIDE, model.CENTER_ALIGN)
    second = model.StreamConfig(first.pixel_base, label_base, first.prior_base, center_base,
                                rows=1, weight=200, passes=2)
    bad_rows = model.StreamConfig(first.pixel_base, label_base, first.prior_base, center_base,
                                  rows=0, weight=1, passes=1)
    many_rows = replace(bad_rows, rows=76)
    no_passes = replace(bad_rows, rows=1, passes=0)

    case.config(0, first)
    case.start(0, 0x0C01)

    # Reconfigure stream 0 while its frame runs
    case.junk = True
    case.config(0, second)
    start_header = model.header_word(model.OPCODE_START, 0, 1)


    # Send a bad opcode
    case.packet([case.header(0x30, 0, 1), 0x0C0F])

    # Send to stream 6, with a payload that looks like packets
    case.packet([case.header(model.OPCODE_CONFIG, 6, 5)] + [start_header, 0x0C0F] * 2 + [start_header])

    # Send wrong length fields
    case.packet([case.header(model.OPCODE_CONFIG, 0, 4)] + bad_rows.payload()[0:3] + [start_header])
    case.packet([case.header(model.OPCODE_START, 0, 2), 0x0C0F, start_header])

    # Send short packets, with tlast early in the payload and on the header
    case.packet([case.header(model.OPCODE_CONFIG, 0, 5)] + second.payload()[0:3])
    case.packet([case.header(model.OPCODE_START, 0, 1)])

    # Send a long packet, whose extra word is a header that must be discarded
    case.packet([case.header(model.OPCODE_START, 0, 1), 0x0C0F, start_header])

    # Configure grid rows and passes out of range, and start a stream configured with R = 0
    case.config(0, bad_rows)
    case.config(0, many_rows)
    case.config(0, no_passes)
    case.config(4, bad_rows)
    case.start(4, 0x0C0F)

    # Start a stream that was never configured
    case.start(5, 0x0C0F)

    # Start stream 0 again once its first frame is done
    case.wait_frames(1)
    case.start(0, 0x0C02)
    case.wait_frames(2)
    case.end()
    return case


def case_axi():
    case = Case("axi", 107)
    config = case.stream(rows=2, weight=12, passes=2)
    image = patch_image(case.rng, 2)
    case.put_pixels(config, image)
    case.put_priors(config, grid_priors(image, 2))

    # The bench answers SLVERR on the first beat of the 16th read burst, which
    # takes the last place of the engine's read list, and on the 3rd B response.
    case.frame_errors[0] = (True, True)
    case.config(1, config)
    case.start(1, 0xA100)
    case.wait_frames(1)
    case.end()
    return case


def case_reset():
    case = Case("reset", 108)
    config = case.stream(rows=1, weight=12, passes=2)
    image = patch_image(case.rng, 1)
    case.put_pixels(config, image)
    case.put_priors(config, grid_priors(image, 1))

    case.config(2, config)
    case.start(2, 0x0A01)
    case.wait_cycles(3000)
    case.reset(8)

    # Rerun the same frame at once
    case.config(2, config)
    case.start(2, 0x0A02)

    # Run a frame of one pass
    # A single pass leaves the pass parities, ring bases and queue pointers away from their reset values.
    single = case.stream(rows=1, weight=20, passes=1)
    image = patch_image(case.rng, 1)
    case.put_pixels(single, image)
    case.put_priors(single, grid_priors(image, 1))
    case.config(4, single)
    case.start(4, 0x0A03)
    case.wait_frames(2)

    # Reset for one cycle once the engine is idle and its gates are closed
    case.wait_cycles(200)
    case.reset(1)

    # Send a START that is rejected, because the reset dropped the configuration
    case.start(4, 0x0A04)

    # Rerun the single pass into new label and center regions
    moved = replace(single,
                    label_base=case.allocate(model.ROW_BYTES * CELL, model.PIXEL_ALIGN),
                    center_base=case.allocate(model.CENTER_ROW_STRIDE, model.CENTER_ALIGN))
    case.config(4, moved)
    case.start(4, 0x0A05)
    case.wait_frames(3)

    # Reset for one cycle while idle, and present a CONFIG and a START on the first cycle after it
    # The words must wait until the port opens after the clear sweep, and the frame must run.
    case.wait_cycles(200)
    case.reset(1)
    first = replace(single,
                    label_base=case.allocate(model.ROW_BYTES * CELL, model.PIXEL_ALIGN),
                    center_base=case.allocate(model.CENTER_ROW_STRIDE, model.CENTER_ALIGN))
    case.config(0, first)
    case.start(0, 0x0A06)
    case.wait_frames(4)
    case.end()
    return case


def case_bandturn():
    # The bench slows the read data in this run, so the tiles wait for pixels at each band turn.
    case = Case("bandturn", 109)
    rows = 3
    config = case.stream(rows=rows, weight=8, passes=2)
    image = cell_image(case.rng, rows).astype(np.int64)
    colors = image[CELL // 2::CELL, CELL // 2::CELL].copy()

    # Paint pixels near band turns and at the frame end in a random candidate's color
    height = CELL * rows
    mixed = [y for y in range(height) if y % CELL < 4 or y % CELL >= 12]
    mixed = [y for y in mixed if y >= 12]
    picks = np.frombuffer(case.rng.randbytes(len(mixed) * WIDTH), dtype=np.uint8)
    picks = picks.reshape(len(mixed), WIDTH) % 9
    xs = np.arange(WIDTH)
    for i, y in enumerate(mixed):
        gx = np.clip(xs // CELL + picks[i] % 3 - 1, 0, COLUMNS - 1)
        gy = np.clip(y // CELL + picks[i] // 3 - 1, 0, rows - 1)
        image[y] = colors[gy, gx]
    image = np.clip(image + noise(case.rng, image.shape, 3), 0, 255).astype(np.uint8)

    case.put_pixels(config, image)
    case.put_priors(config, grid_priors(image, rows))
    case.config(3, config)
    case.start(3, 0xB7B7)
    case.wait_frames(1)
    case.end()
    return case


def case_extremes():
    case = Case("extremes", 110, first_address=0x740000)
    case.junk = True
    flat = case.stream(rows=1, weight=0, passes=1)
    heavy = case.stream(rows=1, weight=255, passes=1)
    light = case.stream(rows=1, weight=1, passes=1)

    # Paint exact flat patches with no noise, so w = 0 gives ties everywhere
    image = patch_image(case.rng, 1, patch=160, amplitude=0, slope=0)
    case.put_pixels(flat, image)
    case.put_priors(flat, grid_priors(image, 1))

    # Paint full-scale checkers, and white pixels far from black centers off the frame
    ys, xs = np.indices((CELL, WIDTH))
    image = np.zeros((CELL, WIDTH, 3), dtype=np.uint8)
    for c in range(3):
        image[..., c] = np.where(((xs >> (2 + c)) ^ (ys >> 3)) & 1, 255, 0)
    image[:, 0:64] = 255
    centers = grid_priors(image, 1)
    centers[0:3] = [0, 0, 0, 2047, 2047]
    case.put_pixels(heavy, image)
    case.put_priors(heavy, centers)

    # Put prior centers below and beside the frame
    image = patch_image(case.rng, 1)
    centers = grid_priors(image, 1)
    centers[0::2, 4] += 600
    centers[1::4, 3] = 1919 + centers[1::4, 3] // 16
    case.put_pixels(light, image)
    case.put_priors(light, centers)

    # Queue three frames at once, so the third START waits for a queue place
    case.config(3, flat)
    case.config(4, heavy)
    case.config(5, light)
    case.start(3, 0xFFFF)
    case.start(4, 0x0000)
    case.start(5, 0x8001)

    # Fill the command port with packets behind the waiting START while it is held
    case.config(0, light)
    case.config(1, heavy)
    case.wait_frames(3)
    case.end()
    return case


CASES = [case_workload, case_smallest, case_height5, case_empty, case_seams,
         case_config, case_axi, case_reset, case_bandturn, case_extremes]


# Case intent checks

def seam_counts(traces):
    """Pixels won by seam centers in pass 0, west and east of the tile
    boundaries, and the fewest that one seam center wins on one side"""
    labels = traces[0][1][0]["labels"]
    xs = np.broadcast_to(np.arange(WIDTH), labels.shape)
    totals = [0, 0]
    fewest = labels.size
    for tile in range(1, 8):
        for gx in (15 * tile - 1, 15 * tile):
            won = labels % COLUMNS == gx
            for side, pixels in enumerate((won & (xs < 240 * tile), won & (xs >= 240 * tile))):
                totals[side] += int(pixels.sum())
                fewest = min(fewest, int(pixels.sum()))
    return totals[0], totals[1], fewest


def turn_winners(traces):
    """Distinct candidate positions won in the rows around band turns"""
    _, trace = traces[0]
    labels = trace[-1]["labels"]
    ys, xs = np.indices(labels.shape)
    near = (ys >= 12) & ((ys % CELL < 4) | (ys % CELL >= 12))
    dy = labels // COLUMNS - ys // CELL
    dx = labels % COLUMNS - xs // CELL
    positions = set(zip((dy[near] + 1).tolist(), (dx[near] + 1).tolist()))
    return len(positions), len(np.unique(labels[near]))


def check_intent(case, engine):
    traces = engine.traces
    notes = []
    if case.name == "empty":
        empty = [int((step["count"] == 0).sum()) for _, trace in traces for step in trace]
        _, trace = traces[0]
        revived = int(((trace[0]["count"] == 0) & (trace[-1]["count"] > 0)).sum())
        assert min(empty) > 0 and revived > 0, "no empty centers"
        notes.append(f"empty centers by pass {empty}, {revived} empty in pass 0 filled later")
    if case.name == "seams":
        west, east, low = seam_counts(traces)
        assert low > 20, "a seam center wins too few pixels on one side"
        notes.append(f"seam centers win {west} pixels west and {east} east of the boundaries,"
                     f" at least {low} each side")
    if case.name == "bandturn":
        positions, labels = turn_winners(traces)
        assert positions == 9
        notes.append(f"turn rows won by all {positions} candidate positions, {labels} labels")
    if case.name == "extremes":
        _, trace = traces[1]
        saturated = int((trace[0]["best"] >= model.DIST_LIMIT).sum())
        top = int(trace[0]["best"].max())
        assert top == 1231410
        notes.append(f"w = 255 frame: {saturated} saturated distances, largest D {top}")
    for frame, trace in traces:
        labels = trace[-1]["labels"]
        notes.append(f"stream {frame.stream}: {len(np.unique(labels))} labels in use,"
                     f" {int((trace[-1]['best'] >= model.DIST_LIMIT).sum())} saturated")
    return notes


# Cycle estimate

def frame_cycles(config):
    scan = config.passes * config.rows * CELL * ROW_CYCLES
    return int(scan * FRAME_OVERHEAD) + FRAME_LATENCY


def estimate_cycles(commands):
    """Rough run length in cycles, from the scan time of each frame"""
    parser = model.CommandParser()
    now = STARTUP_CYCLES
    busy_until = now
    ends = []
    waited = 0
    for code, value in commands:
        if code in (model.CMD_WORD, model.CMD_WORD_LAST):
            now += 1
            event = parser.feed(value, code == model.CMD_WORD_LAST)
            if event and event[0] == "start":
                busy_until = max(now, busy_until) + frame_cycles(event[3])
                ends.append(busy_until)
        elif code == model.CMD_WAIT_FRAMES:
            now = max(now, ends[value - 1])
            waited = max(waited, value)
        elif code == model.CMD_WAIT_CYCLES:
            now += value
        elif code == model.CMD_RESET:
            now += value + STARTUP_CYCLES
            parser = model.CommandParser()
            ends = ends[:waited]
            busy_until = now
        elif code == model.CMD_END:
            now = max([now] + ends)
    return now


# Output

def write_case(case):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_memory_hex(folder / "memory.hex", case.memory, case.memory.nonzero_beats())
    model.write_commands(folder / "commands.hex", case.commands)

    memory = model.Memory(case.memory.data)
    engine = model.Engine(memory, case.frame_errors)
    records = engine.run(case.commands)
    model.write_memory_hex(folder / "expected.hex", memory, memory.written)
    model.write_status(folder / "status.hex", records)
    return engine, records, memory


def main():
    names = sys.argv[1:]
    began = time.time()
    summary = []
    for build in CASES:
        if names and build.__name__[len("case_"):] not in names:
            continue
        step = time.time()
        case = build()
        engine, records, memory = write_case(case)
        notes = check_intent(case, engine)
        frames = ", ".join(f"R{frame.config.rows} P{frame.config.passes}" for frame, _ in engine.traces)
        scan = sum(frame.config.passes * frame.config.rows * CELL * ROW_CYCLES
                   for frame, _ in engine.traces)
        cycles = estimate_cycles(case.commands)
        summary.append((case.name, frames, scan, cycles))
        print(f"{case.name}: frames {frames}, scan {scan} cycles, run about {cycles} cycles,"
              f" {len(case.commands)} commands, {len(records)} records,"
              f" {len(memory.written)} beats written ({time.time() - step:.1f} s)", flush=True)
        for note in notes:
            print(f"  {note}", flush=True)
    total = sum(cycles for *_, cycles in summary)
    print(f"{len(summary)} cases, about {total} cycles in all, generated in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
