#!/usr/bin/env python3
"""Configuration writes at a stalled last beat"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ocg_model as m  # noqa: E402
from ocg_model import make_box, make_key, tile_beats, write_beat  # noqa: E402

# Stimulus operations, one per line of the .stim file
OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_WAIT_EAST = 3
OP_ROUND = 4

FULL_KERNEL = 0x07FF_FFFF
FULL_BOX = 0x3FFF_FFFF
CENTER_ONLY = 1 << m.kernel_bit(0, 0, 0)


def patch(z, y0, x0, rows, columns):
    return [make_key(0, z, y0 + y, x0 + x) for y in range(rows) for x in range(columns)]


class Case:
    def __init__(self):
        self.model = m.OcgModel()
        self.ops = []
        self.expected = []
        self.rounds = 0

    def op(self, code, arg=0, beat=None):
        word = 0
        if beat is not None:
            word = beat.kind << 67 | beat.last << 66 | beat.keep << 64 | beat.data
        self.ops.append(code << 92 | (arg & 0xFF_FFFF) << 68 | word)

    def beat(self, beat):
        self.model.west(beat)
        self.op(OP_BEAT, beat=beat)

    def beats(self, beats):
        for beat in beats:
            self.beat(beat)

    def drain(self):
        self.expected.extend(self.model.east)
        self.model.east = []
        self.op(OP_WAIT_EAST, len(self.expected))
        self.op(OP_IDLE, 4)

    def round(self, address, value, restore):
        """Write one register between the last two beats of tile B"""
        self.rounds += 1
        self.op(OP_ROUND, self.rounds)

        # Tile A ends right before tile B. Its readers start with empty leaf FIFOs and
        # take the SRAM port for a few cycles, which stalls a last beat of tile B that
        # arrives then. Vary the length of tile B to meet that window.
        for lead in range(1, 6):
            self.beats(tile_beats(patch(20, 20, 20, 4, 4)))
            keys = patch(20, 40, 40, 2, lead + 1)
            beats = tile_beats(keys)
            beats.insert(len(beats) - 1, write_beat(address, value))
            self.beats(beats)

            # Show the write in force from the next tile, then restore it
            self.beats(tile_beats(keys))
            self.beat(write_beat(address, restore))
            self.drain()

    def write_files(self, folder):
        self.drain()
        self.op(OP_END)
        with open(os.path.join(folder, "config_hold.stim"), "w") as handle:
            for word in self.ops:
                handle.write("%024x\n" % word)
        with open(os.path.join(folder, "config_hold.exp"), "w") as handle:
            for word in self.expected:
                handle.write("%021x\n" % (word.kind << 80 | word.data))
        records = sum(1 for word in self.expected if word.kind == 0 and not word.data >> 79 & 1)
        print("config_hold: %d rounds, %d operations, %d east words, %d records"
              % (self.rounds, len(self.ops), len(self.expected), records))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_case.py FOLDER")
    case = Case()

    # Narrow the kernel to its center, then the field from above and from below
    case.round(m.OFFSET_ENABLE, CENTER_ONLY, FULL_KERNEL)
    case.round(m.FIELD_MAX, make_box(255, 39, 2047), FULL_BOX)
    case.round(m.FIELD_MIN, make_box(0, 43, 0), 0)
    case.write_files(sys.argv[1])


if __name__ == "__main__":
    main()
