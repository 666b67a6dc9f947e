"""Output coordinate generator reference model"""

from dataclasses import dataclass


# Key fields
Z_SHIFT = 22
Y_SHIFT = 11
FIELD_MASK = 0x3FFF_FFFF
SLOT_MASK = 0xF_FFFF

# Register addresses
OFFSET_ENABLE = 0
FIELD_MIN = 1
FIELD_MAX = 2
CORE_MIN = 3
CORE_MAX = 4
Z_RANGE = 5
SLOT_BASE = 6
STATUS = 7

RESET_VALUES = {
    OFFSET_ENABLE: 0x07FF_FFFF,
    FIELD_MIN: 0x0000_0000,
    FIELD_MAX: 0x3FFF_FFFF,
    CORE_MIN: 0x0000_0000,
    CORE_MAX: 0x3FFF_FFFF,
    Z_RANGE: 0x0000_FF00,
    SLOT_BASE: 0x0000_0000,
}

WRITE_MASKS = {
    OFFSET_ENABLE: 0x07FF_FFFF,
    FIELD_MIN: FIELD_MASK,
    FIELD_MAX: FIELD_MASK,
    CORE_MIN: FIELD_MASK,
    CORE_MAX: FIELD_MASK,
    Z_RANGE: 0x0000_FFFF,
    SLOT_BASE: SLOT_MASK,
}

MAX_TILE_KEYS = 256

# Kernel offsets by mask bit
OFFSETS = [(bit // 9 - 1, (bit // 3) % 3 - 1, bit % 3 - 1) for bit in range(27)]


def make_key(batch, z, y, x):
    return (batch << 30) | (z << Z_SHIFT) | (y << Y_SHIFT) | x


def split_key(key):
    return (key >> 30) & 3, (key >> Z_SHIFT) & 0xFF, (key >> Y_SHIFT) & 0x7FF, key & 0x7FF


def make_box(z, y, x):
    return (z << Z_SHIFT) | (y << Y_SHIFT) | x


def split_box(value):
    return (value >> Z_SHIFT) & 0xFF, (value >> Y_SHIFT) & 0x7FF, value & 0x7FF


def kernel_bit(dz, dy, dx):
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)


def config_write(address, value):
    return (address & 0xF) << 32 | (value & 0xFFFF_FFFF)


def config_read(address):
    return 1 << 63 | (address & 0xF) << 32


@dataclass
class Beat:
    """One west beat: a key beat (kind 0) or a configuration packet (kind 1)"""
    kind: int
    last: int
    keep: int
    data: int


@dataclass
class EastWord:
    kind: int
    data: int
    tile: int = 0
    first_qualifying: bool = False


@dataclass
class TileResult:
    index: int
    keys: list
    merged: int
    sent: int
    qualifies: bool
    oversize: bool


@dataclass
class Settings:
    enables: int
    field_min: tuple
    field_max: tuple
    core_min: tuple
    core_max: tuple
    z_low: int
    z_high: int


def record_word(key, slot, mask):
    return (mask & 0x7FF_FFFF) << 52 | (slot & SLOT_MASK) << 32 | (key & 0xFFFF_FFFF)


def end_word(slot):
    return 1 << 79 | (slot & SLOT_MASK) << 32


def readback_word(address, value):
    return (address & 0xF) << 32 | (value & 0xFFFF_FFFF)


def in_box(fields, low, high):
    return all(low[i] <= fields[i] <= high[i] for i in range(3))


def merge_tile(keys, settings):
    """Return {output key: mask} for the kept keys of one tile"""
    masks = {}
    for key in keys:
        batch, z, y, x = split_key(key)
        for bit, (dz, dy, dx) in enumerate(OFFSETS):
            if not settings.enables >> bit & 1:
                continue
            out = (z + dz, y + dy, x + dx)
            if not in_box(out, settings.field_min, settings.field_max):
                continue
            out_key = make_key(batch, *out)
            masks[out_key] = masks.get(out_key, 0) | 1 << bit
    return masks


class OcgModel:
    def __init__(self):
        self.reset()

    def reset(self):
        """Return every register and counter to its reset state"""
        self.registers = dict(RESET_VALUES)
        self.oversize = False
        self.slot = 0
        self.slot_load_pending = False
        self.in_tile = False
        self.settings = None
        self.tile_keys = []
        self.tile_oversize = False
        self.waiting_readbacks = []
        self.east = []
        self.tiles = []

    # Register access
    def read_register(self, address):
        if address == STATUS:
            value = int(self.oversize)
            self.oversize = False
            return value
        return self.registers.get(address, 0)

    def write_register(self, address, value):
        if address not in WRITE_MASKS:
            return
        self.registers[address] = value & WRITE_MASKS[address]
        if address == SLOT_BASE:
            self.slot_load_pending = True

    # Tile handling
    def snapshot(self):
        z_range = self.registers[Z_RANGE]
        return Settings(
            enables=self.registers[OFFSET_ENABLE],
            field_min=split_box(self.registers[FIELD_MIN]),
            field_max=split_box(self.registers[FIELD_MAX]),
            core_min=split_box(self.registers[CORE_MIN]),
            core_max=split_box(self.registers[CORE_MAX]),
            z_low=z_range & 0xFF,
            z_high=z_range >> 8 & 0xFF,
        )

    def start_tile(self):
        self.in_tile = True
        self.settings = self.snapshot()
        self.tile_keys = []
        self.tile_oversize = False
        if self.slot_load_pending:
            self.slot = self.registers[SLOT_BASE]
            self.slot_load_pending = False

    def take_key(self, key):
        z = split_key(key)[1]
        if not self.settings.z_low <= z <= self.settings.z_high:
            return
        if len(self.tile_keys) >= MAX_TILE_KEYS:
            self.oversize = True
            self.tile_oversize = True
            return
        self.tile_keys.append(key)

    def finish_tile(self):
        settings = self.settings
        masks = merge_tile(self.tile_keys, settings)
        index = len(self.tiles)
        sent = 0
        qualifies = False
        for rank, out_key in enumerate(sorted(masks)):
            kept = in_box(split_key(out_key)[1:], settings.core_min, settings.core_max)
            if rank == 0:
                qualifies = kept
            if not kept:
                continue
            word = record_word(out_key, self.slot, masks[out_key])
            self.east.append(EastWord(0, word, index, qualifies and sent == 0))
            self.slot = (self.slot + 1) & SLOT_MASK
            sent += 1
        self.east.append(EastWord(0, end_word(self.slot), index))
        self.tiles.append(TileResult(index, list(self.tile_keys), len(masks), sent,
                                     qualifies, self.tile_oversize))
        self.in_tile = False
        self.east.extend(self.waiting_readbacks)
        self.waiting_readbacks = []

    # West stream
    def west(self, beat):
        if beat.kind == 1:
            self.packet(beat.data)
            return
        if not self.in_tile:
            self.start_tile()
        for lane in range(2):
            if beat.keep >> lane & 1:
                self.take_key(beat.data >> (32 * lane) & 0xFFFF_FFFF)
        if beat.last:
            self.finish_tile()

    def packet(self, data):
        address = data >> 32 & 0xF
        if not data >> 63 & 1:
            self.write_register(address, data & 0xFFFF_FFFF)
            return

        # Answer now between tiles, after the end record inside one
        word = EastWord(1, readback_word(address, self.read_register(address)))
        if self.in_tile:
            self.waiting_readbacks.append(word)
        else:
            self.east.append(word)

    def run(self, beats):
        for beat in beats:
            self.west(beat)
        return self.east


def tile_beats(keys):
    """Pack sorted keys two a beat, lane 0 first, the final beat marked last"""
    beats = []
    for start in range(0, len(keys), 2):
        pair = keys[start:start + 2]
        data = pair[0]
        keep = 1
        if len(pair) == 2:
            data |= pair[1] << 32
            keep = 3
        beats.append(Beat(0, 0, keep, data))
    if not beats:
        beats.append(Beat(0, 0, 0, 0))
    beats[-1].last = 1
    return beats


def write_beat(address, value):
    return Beat(1, 0, 0, config_write(address, value))


def read_beat(address):
    return Beat(1, 0, 0, config_read(address))
