#!/usr/bin/env python3
"""Testbench case generator"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ocg_model as m  # noqa: E402
from ocg_model import Beat, make_box, make_key, read_beat, tile_beats, write_beat  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Stimulus operations, one per line of a .stim file
OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_WAIT_EAST = 3
OP_EAST_MODE = 4
OP_WEST_GAP = 5
OP_RESET = 6
OP_INFO = 7
OP_RANDOM_DRIVE = 8
OP_EAST_HOLD = 9
OP_WEST_DEADLINE = 10

# East ready modes
READY_HIGH = 0
READY_RANDOM = 2
READY_RUNS = 3

# Testbench memory depths
STIM_DEPTH = 8192
EXPECTED_DEPTH = 32768

RESET_CYCLES = 4
FULL_KERNEL = 0x07FF_FFFF
FULL_BOX = 0x3FFF_FFFF

# Search over small tiles at the field bounds
BOUND_SEED = 61
BOUND_TILES = 300

# Tiles that start a reader at the second key of a word, per reader and x offset
SPARSE_SEED = 67
SPARSE_ROUNDS = 4
SPARSE_DRAWS = 2000


class Case:
    """West stimulus and the expected east stream of one bench run"""

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.expected = []
        self.model = None
        self.reset_ops = []
        self.section_sizes = []
        self.merged = 0
        self.tile_count = 0

    def op(self, code, arg=0, beat=None, data=0):
        if beat is not None:
            word = beat.kind << 67 | beat.last << 66 | beat.keep << 64 | beat.data
        else:
            word = data & (1 << 64) - 1
        self.ops.append(code << 92 | (arg & 0xFF_FFFF) << 68 | word)

    # Bench control
    def reset(self, cycles=RESET_CYCLES):
        self.close_section()
        self.model = m.OcgModel()
        self.reset_ops.append(len(self.ops))
        self.op(OP_RESET, cycles)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def east_mode(self, mode, high_chance=128, run_length=16):
        self.op(OP_EAST_MODE, mode | high_chance << 4 | run_length << 12)

    def east_hold(self, cycles):
        self.op(OP_EAST_HOLD, cycles)

    def west_gap(self, chance):
        self.op(OP_WEST_GAP, chance)

    def west_deadline(self, cycles):
        self.op(OP_WEST_DEADLINE, cycles)

    def random_drive(self, cycles):
        self.op(OP_RANDOM_DRIVE, cycles)

    def drain(self, extra_idle=4):
        self.op(OP_WAIT_EAST, len(self.expected) + len(self.model.east))
        if extra_idle:
            self.idle(extra_idle)

    # West traffic
    def beat(self, beat):
        self.model.west(beat)
        self.op(OP_BEAT, beat=beat)
        if beat.kind == 0 and beat.last:
            tile = self.model.tiles[-1]
            self.merged += tile.merged
            self.tile_count += 1

    def beats(self, beats):
        for beat in beats:
            self.beat(beat)

    def write(self, address, value):
        self.beat(write_beat(address, value))

    def read(self, address):
        self.beat(read_beat(address))

    def tile(self, keys):
        self.beats(tile_beats(sorted(keys)))

    def close_section(self):
        if self.model is None:
            return
        self.section_sizes.append(len(self.model.east))
        self.expected.extend(self.model.east)
        self.model.east = []

    def write_files(self, folder=CASE_DIR):
        self.close_section()
        self.op(OP_END)

        # Keep within the testbench memories
        if len(self.ops) > STIM_DEPTH or len(self.expected) > EXPECTED_DEPTH:
            raise SystemExit("%s: %d operations or %d east words do not fit the testbench"
                             % (self.name, len(self.ops), len(self.expected)))

        # Give each reset the range of expected words up to the next reset
        start = 0
        for position, size in zip(self.reset_ops, self.section_sizes):
            self.ops[position] |= (start + size) << 32 | start
            start += size

        stim = os.path.join(folder, self.name + ".stim")
        with open(stim, "w") as handle:
            handle.write("// made by model/gen_cases.py, west stimulus of run %s\n" % self.name)
            for word in self.ops:
                handle.write("%024x\n" % word)
        exp = os.path.join(folder, self.name + ".exp")
        with open(exp, "w") as handle:
            handle.write("// made by model/gen_cases.py, expected east words of run %s\n" % self.name)
            for word in self.expected:
                handle.write("%024x\n" % (word.tile << 84 | int(word.first_qualifying) << 82
                                          | word.kind << 80 | word.data))
        print("%-14s %6d ops %6d east words %4d tiles %7d merged records"
              % (self.name, len(self.ops), len(self.expected), self.tile_count, self.merged))


# Lidar-like scene
SCENE_X = 256
SCENE_Y = 64
SCENE_Z = 64
ROW_PITCH = 14


def ground_height(y, x):
    return 8 + x // 64 + y // 48


def lidar_scene(seed):
    """Voxels of a ground plane, building walls, cars, poles and a curb"""
    rng = random.Random(seed)
    voxels = set()

    # Ground, one voxel a column
    for y in range(SCENE_Y):
        for x in range(SCENE_X):
            voxels.add((ground_height(y, x), y, x))

    # Curb along the street edge
    for x in range(SCENE_X):
        voxels.add((ground_height(24, x) + 1, 24, x))

    # Building walls, one voxel thick
    for x in range(20, 120):
        for dz in range(1, 21):
            voxels.add((ground_height(3, x) + dz, 3, x))
    for y in range(0, 40):
        for dz in range(1, 17):
            voxels.add((ground_height(y, 160) + dz, y, 160))
    for x in range(180, 250):
        for dz in range(1, 25):
            voxels.add((ground_height(36, x) + dz, 36, x))

    # Cars as open box shells, no floor
    for y0, x0 in [(8, 30), (9, 52), (14, 90), (10, 130), (17, 200), (8, 228), (28, 60), (30, 110)]:
        base = ground_height(y0, x0)
        for y in range(y0, y0 + 4):
            for x in range(x0, x0 + 9):
                for dz in range(1, 4):
                    shell = y in (y0, y0 + 3) or x in (x0, x0 + 8) or dz == 3
                    if shell:
                        voxels.add((base + dz, y, x))

    # Poles
    for y0, x0 in [(22, 15), (22, 75), (22, 140), (22, 190), (26, 240)]:
        for dz in range(1, 15):
            voxels.add((ground_height(y0, x0) + dz, y0, x0))

    # Missed returns
    return sorted(v for v in voxels if rng.random() >= 0.08)


def lidar_tiles(count, seed=7):
    """Cut the scene into core boxes that hold exactly 256 keys with their halo"""
    voxels = lidar_scene(seed)
    columns = {}
    for z, y, x in voxels:
        columns.setdefault((y, x), []).append(z)

    def halo_count(y0, x0, height, width):
        return sum(len(columns.get((y, x), ()))
                   for y in range(y0 - 1, y0 + height + 1)
                   for x in range(x0 - 1, x0 + width + 1))

    tiles = []
    row = 1
    while len(tiles) < count and row + ROW_PITCH < SCENE_Y:
        x0 = 1
        while len(tiles) < count and x0 < SCENE_X - 4:
            found = None
            for height in (14, 13, 15, 12, 16, 11, 17, 10, 18):
                width = 1
                total = halo_count(row, x0, height, width)
                while total < 256 and x0 + width < SCENE_X - 1:
                    width += 1
                    total = halo_count(row, x0, height, width)
                if total == 256:
                    found = (height, width)
                    break
            if found is None:
                x0 += 1
                continue
            height, width = found
            keys = [make_key(0, z, y, x)
                    for y in range(row - 1, row + height + 1)
                    for x in range(x0 - 1, x0 + width + 1)
                    for z in columns.get((y, x), ())]
            core = (make_box(0, row, x0), make_box(255, row + height - 1, x0 + width - 1))
            tiles.append((sorted(keys), core))
            x0 += width
        row += ROW_PITCH
    return tiles


def scene_field():
    return make_box(0, 0, 0), make_box(SCENE_Z - 1, SCENE_Y - 1, SCENE_X - 1)


# Small building blocks
def patch(batch, z, y0, x0, rows, cols, z_layers=1):
    return [make_key(batch, z + dz, y0 + y, x0 + x)
            for dz in range(z_layers) for y in range(rows) for x in range(cols)]


def random_keys(rng, count, batch=None, z0=None, span=(6, 8, 12)):
    if z0 is None:
        z0 = rng.randrange(1, 250)
    y0 = rng.randrange(1, 2000)
    x0 = rng.randrange(1, 2000)
    cells = span[0] * span[1] * span[2]
    count = min(count, cells)
    picks = rng.sample(range(cells), count)
    keys = []
    for cell in picks:
        dz, rest = divmod(cell, span[1] * span[2])
        dy, dx = divmod(rest, span[2])
        b = rng.randrange(4) if batch is None else batch
        keys.append(make_key(b, min(z0 + dz, 255), y0 + dy, x0 + dx))
    return sorted(set(keys))


def box_around(keys, rng, margin):
    fields = [m.split_key(k)[1:] for k in keys]
    low = [min(f[i] for f in fields) for i in range(3)]
    high = [max(f[i] for f in fields) for i in range(3)]
    limits = (255, 2047, 2047)
    low = [max(0, low[i] + rng.randint(-margin, margin)) for i in range(3)]
    high = [min(limits[i], high[i] + rng.randint(-margin, margin)) for i in range(3)]
    return make_box(*low), make_box(*high)


def key_beat(lane0, lane1, last=0):
    """Key beat from (batch, z, y, x) lanes, None for a lane left empty"""
    keep = (lane0 is not None) | (lane1 is not None) << 1
    data = (make_key(*lane0) if lane0 else 0) | (make_key(*lane1) << 32 if lane1 else 0)
    return Beat(0, last, keep, data)


def bound_tile(rng):
    """Field box, offset enables and beats of a small tile at the field bounds"""
    limits = (255, 2047, 2047)
    size = (rng.randint(1, 3), rng.randint(1, 2), rng.randint(1, 6))
    field_low, field_high, start = [], [], []
    for axis in range(3):
        low = rng.randrange(1, limits[axis] - 40)
        high = low + rng.choice((rng.randrange(0, 8), rng.randrange(8, 40)))

        # Put the keys at one bound or one step either side of it
        step = rng.choice((-1, 0, 1))
        if rng.random() < 0.5:
            first = low + step
        else:
            first = high + step - size[axis] + 1
        field_low.append(low)
        field_high.append(high)
        start.append(max(0, min(first, limits[axis] - size[axis] + 1)))
    cells = [(dz, dy, dx) for dz in range(size[0]) for dy in range(size[1]) for dx in range(size[2])]
    batch = rng.randrange(4)
    keys = sorted(make_key(batch, start[0] + dz, start[1] + dy, start[2] + dx)
                  for dz, dy, dx in rng.sample(cells, rng.randint(min(2, len(cells)), min(12, len(cells)))))
    enables = rng.choice((FULL_KERNEL, FULL_KERNEL, rng.getrandbits(27), 7 << 3 * rng.randrange(9),
                          sum(7 << 3 * reader for reader in range(9) if rng.random() < 0.5)))
    return make_box(*field_low), make_box(*field_high), enables, lane_beats(rng, keys)


def lane_beats(rng, keys):
    """Key beats of sorted keys with random lane patterns"""
    keys = list(keys)
    beats = []
    while keys:
        keep = rng.choice((3, 3, 3, 1, 2)) if len(keys) > 1 else rng.choice((1, 2))
        if keep == 3:
            data = keys.pop(0) | keys.pop(0) << 32
        else:
            data = keys.pop(0) << (32 if keep == 2 else 0)
        beats.append(Beat(0, 0, keep, data))
    beats[-1].last = 1
    return beats


def reader_gives(key, reader, enables, low, high):
    """Whether a key gives a reader an enabled candidate inside the field"""
    _, z, y, x = m.split_key(key)
    dz, dy = reader // 3 - 1, reader % 3 - 1
    return any(enables >> m.kernel_bit(dz, dy, dx) & 1 and m.in_box((z + dz, y + dy, x + dx), low, high)
               for dx in (-1, 0, 1))


def starts_at_second_key(keys, reader, enables, low, high):
    """Whether the reader's first useful word is useful through its second key alone"""
    for start in range(0, len(keys), 2):
        gives = [reader_gives(key, reader, enables, low, high) for key in keys[start:start + 2]]
        if any(gives):
            return gives == [False, True]
    return False


def sparse_tile(rng, reader, x_offset):
    """Keys, field box and sparse offset enables of a tile across a z or y bound"""
    limits = (255, 2047, 2047)
    low = [rng.randrange(5, limit - 12) for limit in limits]
    high = [low[0] + rng.randrange(4), low[1] + rng.randrange(4), low[2] + rng.choice((0, 0, 1, 2, 5))]

    # Rows one step outside a bound or at it, columns across the x range
    size = (rng.randint(1, 3), rng.randint(1, 3), rng.randint(1, 4))
    start = [rng.choice((low[axis] - 1, low[axis], high[axis] - size[axis] + 1, high[axis] - size[axis] + 2))
             for axis in range(2)]
    start.append(rng.randint(low[2] - size[2], high[2] + 1))
    cells = [(dz, dy, dx) for dz in range(size[0]) for dy in range(size[1]) for dx in range(size[2])]
    batch = rng.randrange(4)
    keys = sorted(make_key(batch, start[0] + dz, start[1] + dy, start[2] + dx)
                  for dz, dy, dx in rng.sample(cells, rng.randint(min(2, len(cells)), min(8, len(cells)))))

    # The reader's own offset, alone or with a sparse set of others
    same_offset = sum(1 << 3 * other + x_offset for other in range(9) if rng.random() < 0.5)
    sparse = rng.getrandbits(27) & rng.getrandbits(27) & rng.getrandbits(27)
    enables = 1 << 3 * reader + x_offset | rng.choice((0, 0, same_offset, sparse))
    return keys, make_box(*low), make_box(*high), enables


def restore_defaults(case):
    case.write(m.OFFSET_ENABLE, FULL_KERNEL)
    case.write(m.FIELD_MIN, 0)
    case.write(m.FIELD_MAX, FULL_BOX)
    case.write(m.CORE_MIN, 0)
    case.write(m.CORE_MAX, FULL_BOX)


# Runs
def workload_case():
    case = Case("workload")
    case.reset()
    case.east_mode(READY_HIGH)
    field_min, field_max = scene_field()
    case.write(m.FIELD_MIN, field_min)
    case.write(m.FIELD_MAX, field_max)
    for keys, (core_min, core_max) in lidar_tiles(32):
        case.write(m.CORE_MIN, core_min)
        case.write(m.CORE_MAX, core_max)
        case.tile(keys)
    case.op(OP_INFO, data=case.merged)
    return case


def latency_case(bounds=False):
    case = Case("latency")
    case.reset()
    case.east_mode(READY_HIGH)

    def one(keys, beats=None):
        case.drain()
        if beats is None:
            case.tile(keys)
        else:
            case.beats(beats)
        case.drain()

    # Full lidar tile
    field_min, field_max = scene_field()
    keys, (core_min, core_max) = lidar_tiles(1)[0]
    case.write(m.FIELD_MIN, field_min)
    case.write(m.FIELD_MAX, field_max)
    case.write(m.CORE_MIN, core_min)
    case.write(m.CORE_MAX, core_max)
    one(keys)
    restore_defaults(case)

    # First record followed by dropped halo records
    case.write(m.CORE_MIN, make_box(9, 9, 9))
    case.write(m.CORE_MAX, make_box(9, 9, 9))
    one([make_key(0, 10, 10, 10)])
    case.write(m.CORE_MAX, make_box(9, 9, 10))
    one([make_key(0, 10, 10, 10), make_key(0, 10, 10, 11), make_key(0, 10, 12, 11)])
    restore_defaults(case)

    # Held odd key
    one(patch(0, 20, 30, 40, 1, 7))
    one(patch(0, 20, 30, 40, 15, 17))

    # Odd count left by the z filter
    case.write(m.Z_RANGE, 30 << 8 | 20)
    one(patch(0, 20, 30, 40, 1, 9) + [make_key(0, 31, 0, 0)])
    one(patch(0, 20, 30, 40, 1, 9) + [make_key(0, 31, 0, 0), make_key(0, 31, 0, 1)])
    case.write(m.Z_RANGE, 0xFF00)

    # Tile at the z maximum of the field
    case.write(m.FIELD_MAX, make_box(20, 2047, 2047))
    one(patch(0, 20, 100, 100, 16, 16))

    # Tile at the y edge of the field
    case.write(m.FIELD_MAX, make_box(255, 500, 2047))
    one(patch(0, 20, 499, 100, 2, 16) + patch(0, 21, 500, 100, 1, 40))
    restore_defaults(case)

    # Kernel of 3x3x1
    case.write(m.OFFSET_ENABLE, 0x1FF << 9)
    one(patch(0, 50, 50, 50, 8, 8, z_layers=2))
    restore_defaults(case)

    # Field floor, 200 keys at z = 0 and 56 at z = 1
    one(patch(0, 0, 10, 10, 10, 20) + patch(0, 1, 10, 10, 4, 14))

    # Second batch near the z maximum
    case.write(m.FIELD_MAX, make_box(40, 2047, 2047))
    one([make_key(0, 40, 5, 5), make_key(1, 3, 5, 5)])
    restore_defaults(case)

    # Bound tie at the field minimum
    one([make_key(0, 0, 0, 0), make_key(0, 0, 0, 1), make_key(0, 1, 0, 0)])

    # Multi-batch tile, full size
    one(patch(0, 60, 5, 5, 8, 16) + patch(2, 61, 5, 5, 8, 16))

    # One reader's offsets at a time, in either tile slot
    for reader in range(9):
        case.write(m.OFFSET_ENABLE, 7 << 3 * reader)
        one(patch(0, 70, 70, 70, 4, 8))
        one(patch(0, 70, 70, 70, 4, 8))
    restore_defaults(case)
    if not bounds:
        return case

    # First useful word with no entry at once, from reset and in the other slot
    # These tiles are not in the locked case files. The project's latency run
    # writes them into a case folder of its own.
    case.reset()
    case.write(m.FIELD_MIN, make_box(127, 250, 3))
    beats = [key_beat((0, 127, 1273, 3), (0, 127, 1275, 2)),
             key_beat((0, 127, 1275, 5), (0, 128, 1273, 2)),
             key_beat((0, 128, 1273, 3), (0, 128, 1273, 4)),
             key_beat((0, 128, 1273, 5), (0, 128, 1274, 2)),
             key_beat((0, 128, 1274, 4), None),
             key_beat((0, 129, 1274, 2), (0, 129, 1274, 4)),
             key_beat((0, 129, 1274, 5), (0, 129, 1275, 3), last=1)]
    one(None, beats)
    one(None, beats)
    restore_defaults(case)

    # First key alone in lane 1, registers at reset
    beats = [key_beat(None, (3, 0, 0, 2)), key_beat((3, 1, 1, 3), (3, 2, 2, 2), last=1)]
    one(None, beats)
    one(None, beats)

    # Four keys in two beats above a raised field minimum
    case.write(m.FIELD_MIN, make_box(10, 0, 3))
    keys = [make_key(0, 10, 102, 3), make_key(0, 11, 100, 2), make_key(0, 11, 100, 3), make_key(0, 11, 100, 4)]
    one(keys)
    one(keys)
    restore_defaults(case)

    # Small tiles at or one step across the field bounds
    rng = random.Random(BOUND_SEED)
    for _ in range(BOUND_TILES):
        field_min, field_max, enables, beats = bound_tile(rng)
        case.write(m.FIELD_MIN, field_min)
        case.write(m.FIELD_MAX, field_max)
        case.write(m.OFFSET_ENABLE, enables)
        one(None, beats)
    restore_defaults(case)

    # First entry at the second key of a word, under sparse offset enables
    # A draw is kept only when the chosen reader's first useful word gives it nothing through
    # its first key, so that every reader and x offset meets that case and not only by chance.
    rng = random.Random(SPARSE_SEED)
    for _ in range(SPARSE_ROUNDS):
        for target in range(27):
            reader, x_offset = divmod(target, 3)
            for _ in range(SPARSE_DRAWS):
                keys, field_min, field_max, enables = sparse_tile(rng, reader, x_offset)
                if starts_at_second_key(keys, reader, enables, m.split_box(field_min), m.split_box(field_max)):
                    break
            else:
                raise SystemExit("no tile starts reader %d at a second key in %d draws" % (reader, SPARSE_DRAWS))
            case.write(m.FIELD_MIN, field_min)
            case.write(m.FIELD_MAX, field_max)
            case.write(m.OFFSET_ENABLE, enables)
            one(None, lane_beats(rng, keys))
    restore_defaults(case)
    return case


def reset_case():
    case = Case("reset")
    case.random_drive(40)
    case.reset()
    case.east_mode(READY_HIGH)

    # Traffic before the mid-traffic reset
    case.write(m.OFFSET_ENABLE, 0x0555_5555)
    case.write(m.CORE_MIN, make_box(1, 1, 1))
    case.tile(patch(0, 5, 5, 5, 4, 6))
    case.tile(patch(0, 5, 5, 5, 4, 6))
    case.east_mode(READY_RANDOM, high_chance=96)
    case.east_hold(120)
    case.tile(patch(0, 8, 9, 9, 16, 16))
    case.read(m.OFFSET_ENABLE)
    case.tile(patch(1, 8, 9, 9, 4, 6))
    case.read(m.CORE_MIN)
    case.read(m.STATUS)
    case.write(m.SLOT_BASE, 0x1234)
    case.write(m.Z_RANGE, 0x0909)
    case.idle(30)
    case.reset()

    # Fresh state with an access in the first cycle after reset
    case.east_mode(READY_HIGH)
    for address in range(16):
        case.read(address)
    case.tile(patch(0, 8, 9, 9, 4, 6))
    case.drain(0)

    # Oversize and a pending load, then reset with a tile and requests queued
    case.tile(patch(0, 3, 3, 3, 17, 16))
    case.write(m.SLOT_BASE, 0x77)
    case.write(m.CORE_MAX, make_box(4, 20, 20))
    case.east_hold(100)
    case.tile(patch(0, 10, 3, 3, 10, 10))
    case.read(m.SLOT_BASE)
    case.read(m.CORE_MAX)
    case.idle(8)
    case.reset()

    # Key beat in the first cycle after reset
    case.east_mode(READY_HIGH)
    case.tile(patch(0, 10, 3, 3, 3, 3))
    case.read(m.STATUS)
    case.read(m.SLOT_BASE)
    case.read(m.CORE_MAX)
    case.tile(patch(0, 10, 3, 3, 3, 3))
    return case


def scan_case():
    case = Case("scan", seed=21)
    rng = case.rng
    case.random_drive(40)
    case.reset()
    case.east_mode(READY_HIGH)

    # Reset values and traffic in both slots
    for address in range(8):
        case.read(address)
    case.tile(patch(0, 8, 9, 9, 4, 6))
    case.write(m.SLOT_BASE, 0x3_0303)
    case.tile(patch(1, 9, 9, 9, 3, 5))
    case.east_mode(READY_RUNS, high_chance=128, run_length=20)
    mixed_traffic(case, rng, 6, lidar_tiles(1))

    # Reset with records in flight, requests queued and writes pending
    case.east_hold(120)
    case.tile(patch(0, 8, 9, 9, 16, 16))
    case.read(m.CORE_MIN)
    case.write(m.SLOT_BASE, 0x1234)
    case.write(m.Z_RANGE, 0x0909)
    case.idle(20)
    case.reset()

    # Fresh state, with a beat in the first cycle after reset
    case.east_mode(READY_HIGH)
    for address in range(8):
        case.read(address)
    case.tile(patch(0, 8, 9, 9, 4, 6))
    case.east_mode(READY_RANDOM, high_chance=160)
    mixed_traffic(case, rng, 6, [])
    return case


def slots_case():
    case = Case("slots", seed=31)
    rng = case.rng
    case.reset()
    case.east_mode(READY_HIGH)
    small = patch(0, 10, 10, 10, 2, 3)
    large = patch(0, 12, 20, 20, 4, 6)

    # A second tile is taken while the first is held on the east port, into either slot
    for order in range(2):
        if order:
            case.tile(small)
            case.drain(0)
        case.east_hold(300)
        case.west_deadline(60)
        case.tile(large)
        case.tile(small)
        case.west_deadline(0)
        case.drain(0)

    # Settings and slot-base loads written right after a tile ends, under back-pressure
    for order in range(2):
        case.east_hold(250)
        case.write(m.SLOT_BASE, 0x5_A5A5 ^ order)
        case.tile(large)
        case.write(m.SLOT_BASE, 0xA_5A5A)
        case.write(m.CORE_MIN, make_box(12, 21, 21))
        case.write(m.OFFSET_ENABLE, 0x1FF << 9 | 1)
        case.write(m.FIELD_MAX, make_box(13, 23, 24))
        case.tile(large)
        case.write(m.SLOT_BASE, 0xF_0F0F ^ order << 19)
        restore_defaults(case)
        case.tile(small)
        case.tile(large)
        case.write(m.SLOT_BASE, 0x0_F0F0)
        case.tile(small)
        case.drain(0)

    # Tiles that send only their end record, with slot-base loads, under back-pressure
    case.east_mode(READY_RANDOM, high_chance=48)
    for order in range(2):
        case.tile(large)
        case.write(m.SLOT_BASE, 0x1_1111 + order)
        case.tile([])
        case.write(m.SLOT_BASE, 0x2_2222)
        case.write(m.CORE_MIN, make_box(200, 0, 0))
        case.tile(small)
        case.write(m.CORE_MIN, 0)
        case.write(m.SLOT_BASE, 0x3_3333)
        case.tile(small)
        case.drain(0)

    # Field bounds and enables written inside a tile apply from the next tile, in either slot
    keys = patch(0, 10, 20, 20, 2, 6, z_layers=3)
    for address, value in [(m.FIELD_MIN, make_box(100, 0, 0)), (m.FIELD_MIN, make_box(0, 100, 0)),
                           (m.FIELD_MIN, make_box(0, 0, 100)), (m.FIELD_MAX, make_box(5, 2047, 2047)),
                           (m.FIELD_MAX, make_box(255, 5, 2047)), (m.FIELD_MAX, make_box(255, 2047, 5)),
                           (m.OFFSET_ENABLE, 0)]:
        for order in range(2):
            beats = tile_beats(keys)
            beats.insert(len(beats) // 3, write_beat(address, value))
            case.beats(beats)
            restore_defaults(case)

    # Keys one step below the field minimum, after a write inside the tile that raises it
    tails = [(make_box(0, 0, 21), patch(0, 10, 5, 21, 2, 6) + [make_key(0, 10, 7, 20)]),
             (make_box(0, 21, 0), patch(0, 10, 21, 30, 2, 6) + [make_key(0, 11, 20, 30)]),
             (make_box(21, 0, 0), patch(0, 21, 30, 30, 2, 6) + [make_key(1, 20, 30, 30)])]
    for field_min, keys in tails:
        for order in range(2):
            case.write(m.FIELD_MIN, field_min)
            beats = tile_beats(keys)
            beats.insert(len(beats) - 1, write_beat(m.FIELD_MIN, make_box(100, 100, 100)))
            case.beats(beats)
    restore_defaults(case)

    # Readers whose first useful word moves from tile to tile, back to back
    case.east_mode(READY_RUNS, high_chance=100, run_length=40)
    for index in range(12):
        y0 = 100 + 3 * index
        keys = patch(0, 30, y0, 50, 10, 12)
        if index % 3:
            case.write(m.FIELD_MIN, make_box(0, y0 + rng.randrange(1, 9), 0))
        else:
            case.write(m.FIELD_MIN, 0)
        case.write(m.OFFSET_ENABLE, rng.choice([FULL_KERNEL, 0x1FF << 9, 0x492_4924, 0x124_9249]))
        case.tile(keys)
    case.drain(0)
    restore_defaults(case)

    # Mixed tiles in alternating slots under back-pressure
    case.west_gap(0)
    mixed_traffic(case, rng, 16, lidar_tiles(2))
    return case


def config_case():
    case = Case("config")
    case.reset()
    case.east_mode(READY_HIGH)
    small = patch(0, 10, 10, 10, 2, 3)

    # Leading keys that no reader can use, in each slot, then tiles useful from word 0
    case.tile(small)
    case.write(m.FIELD_MIN, make_box(0, 20, 0))
    case.tile(patch(0, 10, 5, 10, 4, 10) + patch(0, 10, 20, 10, 2, 10))
    case.tile(patch(0, 10, 5, 10, 4, 10) + patch(0, 10, 20, 10, 2, 10))
    case.write(m.FIELD_MIN, 0)
    case.tile(small)
    case.tile(patch(0, 10, 20, 10, 6, 10))
    case.tile(patch(0, 10, 20, 10, 6, 10))
    case.drain(0)

    # Back-to-back tiles with their own slot-base loads, in either slot
    for base in (1001, 2002, 3003, 4004, 5005, 6006):
        case.write(m.SLOT_BASE, base)
        case.tile(small)
    case.drain(0)

    # Three back-to-back tiles with different core regions
    for low, high in [((9, 9, 9), (10, 10, 10)), ((10, 10, 11), (11, 12, 13)), ((0, 0, 0), (9, 10, 11))]:
        case.write(m.CORE_MIN, make_box(*low))
        case.write(m.CORE_MAX, make_box(*high))
        case.tile(small)
    case.drain(0)

    # Core changes with east_ready held low across two small tiles
    case.east_hold(150)
    for low, high in [((10, 10, 10), (11, 11, 11)), ((9, 9, 9), (9, 12, 12)), ((11, 9, 9), (11, 12, 12))]:
        case.write(m.CORE_MIN, make_box(*low))
        case.write(m.CORE_MAX, make_box(*high))
        case.write(m.OFFSET_ENABLE, case.rng.getrandbits(27) | 1 << 13)
        case.tile(small)
    case.drain(0)
    restore_defaults(case)

    # Writes inside a tile apply from the next tile
    keys = patch(0, 12, 20, 20, 4, 8)
    beats = tile_beats(keys)
    beats.insert(3, write_beat(m.OFFSET_ENABLE, 0x1FF << 9))
    beats.insert(5, write_beat(m.FIELD_MAX, make_box(12, 22, 26)))
    beats.insert(7, write_beat(m.CORE_MIN, make_box(12, 21, 21)))
    case.beats(beats)
    case.tile(keys)
    restore_defaults(case)

    # Z range written inside a tile
    keys = patch(0, 12, 20, 20, 2, 8) + patch(0, 13, 20, 20, 2, 8) + patch(0, 14, 20, 20, 2, 8)
    beats = tile_beats(keys)
    beats.insert(2, write_beat(m.Z_RANGE, 13 << 8 | 13))
    case.beats(beats)
    case.tile(keys)

    # Z range written between tiles with records in flight
    case.east_mode(READY_RUNS, high_chance=128, run_length=24)
    case.write(m.Z_RANGE, 14 << 8 | 12)
    case.tile(keys)
    case.write(m.Z_RANGE, 12 << 8 | 12)
    case.read(m.Z_RANGE)
    case.write(m.Z_RANGE, 14 << 8 | 14)
    case.read(m.Z_RANGE)
    case.tile(keys)
    case.write(m.Z_RANGE, 0xFF00)
    case.east_mode(READY_HIGH)

    # Read-back order, requests inside and between tiles
    case.east_hold(200)
    beats = tile_beats(patch(0, 30, 30, 30, 6, 6))
    for address in (0, 2, 4, 5):
        beats.insert(4, read_beat(address))
    beats.insert(2, write_beat(m.CORE_MIN, make_box(30, 30, 30)))
    case.beats(beats)
    for address in (3, 6, 7, 8):
        case.read(address)
    case.tile(patch(0, 30, 30, 30, 2, 2))
    case.read(m.CORE_MIN)
    case.idle(30)
    case.east_mode(READY_RANDOM, high_chance=160)
    case.read(m.STATUS)
    case.tile([])
    case.read(m.OFFSET_ENABLE)
    case.drain(0)
    case.east_mode(READY_HIGH)
    restore_defaults(case)

    # Slot-base loads
    case.write(m.SLOT_BASE, 100)
    case.tile(small)
    case.write(m.SLOT_BASE, 200)
    case.write(m.SLOT_BASE, 300)
    case.tile(small)
    beats = tile_beats(small)
    beats.insert(1, write_beat(m.SLOT_BASE, 400))
    case.beats(beats)
    case.tile(small)
    case.write(m.SLOT_BASE, 500)
    case.tile([])
    case.write(m.SLOT_BASE, 600)
    case.write(m.CORE_MIN, make_box(200, 0, 0))
    case.tile(small)
    case.write(m.CORE_MIN, 0)
    case.read(m.SLOT_BASE)

    # Slot counter wrap
    case.write(m.SLOT_BASE, 0xFFFF0)
    case.tile(patch(0, 40, 40, 40, 2, 2))
    case.tile(small)

    # Status clear-on-read
    case.tile(patch(0, 50, 50, 50, 10, 30))
    case.read(m.STATUS)
    case.read(m.STATUS)
    beats = tile_beats(patch(0, 50, 50, 50, 9, 30))
    beats.insert(130, read_beat(m.STATUS))
    case.beats(beats)
    case.read(m.STATUS)
    case.read(m.STATUS)

    # Masked writes and reserved addresses
    for address in range(16):
        case.write(address, 0xFFFF_FFFF)
    for address in range(16):
        case.read(address)
    case.write(m.Z_RANGE, 0xFF00)
    case.write(m.SLOT_BASE, 0)
    restore_defaults(case)
    case.tile(small)
    case.beat(Beat(1, 1, 3, 0x7FFF_FFF0_0000_0000 | m.config_read(m.CORE_MAX)))
    case.beat(Beat(1, 0, 0, 0x5A5A_5A50_0000_0000 | m.config_write(m.SLOT_BASE, 0xABCDE)))
    case.read(m.SLOT_BASE)
    case.tile(small)
    return case


def limits_case():
    case = Case("limits")
    case.reset()
    case.east_mode(READY_HIGH)
    normal = patch(0, 20, 20, 20, 3, 5)

    # Oversized tiles, with and without the filter
    case.tile(patch(0, 20, 20, 20, 15, 20))
    case.read(m.STATUS)
    case.tile(normal)
    case.read(m.STATUS)
    case.write(m.Z_RANGE, 21 << 8 | 21)
    case.tile(patch(0, 20, 20, 20, 10, 20, z_layers=2) + patch(0, 22, 20, 20, 1, 57))
    case.read(m.STATUS)
    case.write(m.Z_RANGE, 0xFF00)
    case.tile(patch(0, 20, 20, 20, 1, 257))
    case.read(m.STATUS)

    # Odd counts
    case.tile(patch(0, 20, 20, 20, 1, 1))
    case.tile(patch(0, 20, 20, 20, 3, 17))
    case.tile(patch(0, 20, 20, 20, 1, 255))

    # All-filtered tile between two normal ones
    case.tile(normal)
    case.write(m.Z_RANGE, 100 << 8 | 90)
    beats = tile_beats(normal)
    beats.insert(1, write_beat(m.Z_RANGE, 0xFF00))
    case.beats(beats)
    case.tile(normal)
    case.write(m.Z_RANGE, 9 << 8 | 10)
    case.tile(normal)
    case.write(m.Z_RANGE, 0xFF00)
    case.tile(normal)

    # Empty tiles
    case.tile([])
    case.tile([])
    case.tile(normal)

    # Keys at the bounds of the key fields
    case.tile([make_key(0, 0, 0, 0), make_key(0, 0, 0, 2047), make_key(0, 0, 2047, 0), make_key(0, 0, 2047, 2047)])
    case.tile([make_key(3, 255, 0, 0), make_key(3, 255, 2047, 2047)])
    case.tile([make_key(b, z, 1024, 1024) for b in range(4) for z in (0, 255)])

    # Custom field bounds
    case.write(m.FIELD_MIN, make_box(20, 21, 22))
    case.write(m.FIELD_MAX, make_box(21, 23, 23))
    case.tile(patch(0, 19, 20, 20, 5, 6, z_layers=4))
    case.write(m.FIELD_MIN, make_box(0, 0, 2046))
    case.write(m.FIELD_MAX, make_box(255, 3, 2047))
    case.tile(patch(1, 0, 0, 2040, 4, 8, z_layers=2))
    restore_defaults(case)

    # Batch changes inside a tile
    case.tile(patch(0, 255, 7, 7, 2, 2) + patch(1, 0, 7, 7, 2, 2) + patch(2, 0, 8, 8, 1, 1) + patch(3, 128, 0, 0, 2, 2))

    # All offsets disabled, then single offsets
    case.write(m.OFFSET_ENABLE, 0)
    case.tile(normal)
    for bit in (0, 13, 26, 4, 22):
        case.write(m.OFFSET_ENABLE, 1 << bit)
        case.tile(normal)
    restore_defaults(case)

    # Minimum above maximum
    case.write(m.FIELD_MIN, make_box(0, 30, 0))
    case.write(m.FIELD_MAX, make_box(255, 10, 2047))
    case.tile(normal)
    restore_defaults(case)
    case.write(m.CORE_MIN, make_box(25, 0, 0))
    case.write(m.CORE_MAX, make_box(15, 2047, 2047))
    case.tile(normal)
    case.write(m.Z_RANGE, 10 << 8 | 30)
    case.tile(normal)
    restore_defaults(case)
    case.write(m.Z_RANGE, 0xFF00)
    case.tile(normal)

    # Lane patterns other than full pairs
    keys = patch(0, 20, 20, 20, 1, 6)
    case.beats([Beat(0, 0, 1, keys[0]), Beat(0, 0, 2, keys[1] << 32), Beat(0, 0, 0, 0),
                Beat(0, 0, 3, keys[2] | keys[3] << 32), Beat(0, 1, 2, keys[4] << 32)])
    case.beats([Beat(0, 0, 3, keys[0] | keys[1] << 32), Beat(0, 1, 0, 0)])
    case.tile(normal)

    # Tile opened by a beat with no key, then a write inside it
    case.beats([Beat(0, 0, 0, 0), write_beat(m.CORE_MAX, make_box(20, 20, 20)),
                Beat(0, 1, 3, keys[0] | keys[1] << 32)])
    case.tile(normal)
    restore_defaults(case)
    case.tile(normal)
    return case


def mixed_traffic(case, rng, tiles, lidar):
    """Lidar tiles, random small tiles and configuration packets"""
    field_min, field_max = scene_field()
    lidar = list(lidar)
    for index in range(tiles):
        choice = rng.random()
        if lidar and choice < 0.3:
            keys, (core_min, core_max) = lidar.pop(0)
            case.write(m.FIELD_MIN, field_min)
            case.write(m.FIELD_MAX, field_max)
            case.write(m.CORE_MIN, core_min)
            case.write(m.CORE_MAX, core_max)
            case.tile(keys)
            restore_defaults(case)
            continue
        keys = random_keys(rng, rng.choice([0, 1, 2, 3, 7, 20, 60, 150, 256, 270]))
        if keys and rng.random() < 0.5:
            low, high = box_around(keys, rng, 2)
            case.write(m.CORE_MIN, low)
            case.write(m.CORE_MAX, high)
        if keys and rng.random() < 0.3:
            low, high = box_around(keys, rng, 1)
            case.write(m.FIELD_MIN, low)
            case.write(m.FIELD_MAX, high)
        if rng.random() < 0.2:
            case.write(m.OFFSET_ENABLE, rng.getrandbits(27))
        if rng.random() < 0.15:
            zs = [m.split_key(k)[1] for k in keys] or [100]
            case.write(m.Z_RANGE, rng.choice(zs) << 8 | min(zs))
        elif rng.random() < 0.15:
            case.write(m.Z_RANGE, 0xFF00)
        if rng.random() < 0.1:
            case.write(m.SLOT_BASE, rng.getrandbits(20))
        beats = tile_beats(keys)
        for _ in range(rng.choice([0, 0, 1, 3])):
            position = rng.randrange(len(beats))
            if rng.random() < 0.6:
                beats.insert(position, read_beat(rng.randrange(16)))
            else:
                address = rng.choice([0, 1, 2, 3, 4, 6, 9])
                beats.insert(position, write_beat(address, rng.getrandbits(32)))
        case.beats(beats)
        if rng.random() < 0.3:
            case.read(rng.randrange(16))
        if rng.random() < 0.2:
            restore_defaults(case)


def backpressure_case():
    case = Case("backpressure", seed=11)
    case.reset()
    case.east_mode(READY_RUNS, high_chance=100, run_length=200)
    case.west_gap(0)
    lidar = lidar_tiles(6)
    mixed_traffic(case, case.rng, 14, lidar[:3])
    case.east_mode(READY_RANDOM, high_chance=64)
    case.west_gap(80)
    mixed_traffic(case, case.rng, 14, lidar[3:])
    return case


def random_case(seed):
    case = Case("random_%d" % seed, seed=1000 + seed)
    rng = case.rng
    case.reset()
    lidar = lidar_tiles(48)[30 + 4 * seed:34 + 4 * seed]
    for phase in range(4):
        case.east_mode(rng.choice([READY_HIGH, READY_RANDOM, READY_RUNS]),
                       high_chance=rng.randrange(40, 240), run_length=rng.randrange(2, 60))
        case.west_gap(rng.choice([0, 0, 30, 120]))
        mixed_traffic(case, rng, 12, lidar[phase:phase + 1])
    return case


def overlap_case():
    case = Case("overlap", seed=41)
    rng = case.rng
    case.reset()
    case.east_mode(READY_HIGH)
    tiny = [make_key(0, 40, 40, 40)]

    # Start a tile in the cycle the readers take the tile before it, big tiles in either slot
    # Each big tile carries the field minimum of the next one, because a write between tiles
    # would hold the following start back by a cycle.
    for order in range(2):
        if order:
            case.tile(tiny)
        for index in range(10):
            z0 = 10 + 2 * index
            beats = tile_beats(patch(0, z0, 30, 30, 4, 12, z_layers=3))
            next_z = 12 + 2 * index + rng.randrange(3)
            beats.insert(len(beats) // 2, write_beat(m.FIELD_MIN, make_box(next_z, 30 + rng.randrange(4), 0)))
            case.tile(tiny)
            case.beats(beats)
        case.drain(0)
        restore_defaults(case)

    # Load one slot while the readers drain the other, at random east back-pressure
    case.east_mode(READY_RUNS, high_chance=120, run_length=30)
    for index in range(24):
        z0 = 60 + index
        rows = rng.choice([1, 2, 4, 6])
        keys = patch(rng.randrange(2), z0, 50, 50, rows, rng.randrange(3, 16), z_layers=rng.choice([1, 2, 3]))
        beats = tile_beats(keys)
        field_min = make_box(z0 + rng.randrange(3), 50 + rng.randrange(rows + 1), 50 + rng.randrange(4))
        beats.insert(rng.randrange(len(beats)), write_beat(m.FIELD_MIN, field_min))
        case.beats(beats)
        if rng.random() < 0.4:
            case.tile(tiny)
    case.drain(0)
    restore_defaults(case)

    # Last beat with two kept keys while a key is held, left by the z filter
    case.east_mode(READY_HIGH)
    for z0 in (100, 120):
        case.write(m.Z_RANGE, (z0 + 2) << 8 | z0 + 1)
        case.tile([make_key(0, z0, 5, 5)] + patch(0, z0 + 1, 5, 5, 3, 5) + [make_key(0, z0 + 2, 9, 9)])
        case.tile(tiny)
        case.east_hold(60)
        case.tile([make_key(0, z0, 5, 5)] + patch(0, z0 + 1, 5, 5, 1, 1) + [make_key(0, z0 + 2, 9, 9)])
        case.tile([make_key(0, z0, 5, 5)] + patch(0, z0 + 1, 5, 5, 4, 8) + [make_key(0, z0 + 2, 9, 9)])
    case.write(m.Z_RANGE, 0xFF00)
    case.tile(tiny)
    return case


def main():
    # Write the latency run with the field-bound tiles into another folder
    if len(sys.argv) == 3 and sys.argv[1] == "--latency-bounds":
        os.makedirs(sys.argv[2], exist_ok=True)
        latency_case(bounds=True).write_files(sys.argv[2])
        return
    os.makedirs(CASE_DIR, exist_ok=True)
    cases = [workload_case(), latency_case(), reset_case(), config_case(), limits_case(),
             backpressure_case(), random_case(1), random_case(2), random_case(3), scan_case(), slots_case(),
             overlap_case()]
    for case in cases:
        case.write_files()


if __name__ == "__main__":
    main()
