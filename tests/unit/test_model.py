"""Hand-worked checks of the reference model"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import ocg_model as m  # noqa: E402


def records(east):
    return [w for w in east if w.kind == 0 and not w.data >> 79 & 1]


def fields(word):
    return word.data & 0xFFFF_FFFF, word.data >> 32 & m.SLOT_MASK, word.data >> 52 & 0x7FF_FFFF


class SingleKey(unittest.TestCase):
    def test_all_offsets_give_27_records(self):
        model = m.OcgModel()
        key = m.make_key(0, 10, 10, 10)
        east = model.run(m.tile_beats([key]))
        self.assertEqual(len(records(east)), 27)
        self.assertEqual(model.tiles[0].merged, 27)

        # Check one bit each, in key order, with dense slots
        for slot, word in enumerate(records(east)):
            out_key, out_slot, mask = fields(word)
            self.assertEqual(out_slot, slot)
            self.assertEqual(mask, 1 << slot)
            self.assertEqual(out_key, m.make_key(0, *[10 + d for d in m.OFFSETS[slot]]))
        self.assertEqual(east[-1].data, m.end_word(27))

    def test_corner_of_field_keeps_eight(self):
        model = m.OcgModel()
        east = model.run(m.tile_beats([m.make_key(2, 0, 0, 0)]))
        self.assertEqual(len(records(east)), 8)
        self.assertTrue(all(fields(w)[0] >> 30 == 2 for w in records(east)))

    def test_top_of_field_keeps_eight(self):
        model = m.OcgModel()
        east = model.run(m.tile_beats([m.make_key(0, 255, 2047, 2047)]))
        self.assertEqual(len(records(east)), 8)

    def test_custom_field_bounds(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.FIELD_MIN, m.make_box(10, 10, 10)),
                   m.write_beat(m.FIELD_MAX, m.make_box(10, 11, 12))])
        east = model.run(m.tile_beats([m.make_key(0, 10, 10, 10)]))
        self.assertEqual(len(records(east)), 4)

    def test_minimum_above_maximum_leaves_nothing(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.FIELD_MIN, m.make_box(0, 0, 20)),
                   m.write_beat(m.FIELD_MAX, m.make_box(255, 2047, 10))])
        east = model.run(m.tile_beats([m.make_key(0, 5, 5, 15)]))
        self.assertEqual(len(east), 1)
        self.assertEqual(model.tiles[0].merged, 0)


class Merging(unittest.TestCase):
    def test_bound_tie_at_field_minimum(self):
        model = m.OcgModel()
        keys = [m.make_key(0, 0, 0, 0), m.make_key(0, 0, 0, 1), m.make_key(0, 1, 0, 0)]
        east = model.run(m.tile_beats(keys))
        origin = [w for w in records(east) if fields(w)[0] == 0]
        self.assertEqual(len(origin), 1)
        expected = 1 << m.kernel_bit(0, 0, 0) | 1 << m.kernel_bit(0, 0, -1) | 1 << m.kernel_bit(-1, 0, 0)
        self.assertEqual(fields(origin[0])[2], expected)
        self.assertEqual(fields(origin[0])[1], 0)

    def test_second_batch_near_z_maximum(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.FIELD_MAX, m.make_box(40, 2047, 2047))])
        keys = [m.make_key(0, 40, 5, 5), m.make_key(1, 3, 5, 5)]
        east = model.run(m.tile_beats(keys))
        upper = [w for w in records(east) if fields(w)[0] >> 30 == 1 and m.split_key(fields(w)[0])[1] == 4]
        self.assertEqual(len(upper), 9)
        for word in upper:
            _, _, y, x = m.split_key(fields(word)[0])
            self.assertEqual(fields(word)[2], 1 << m.kernel_bit(1, y - 5, x - 5))

    def test_core_region_drops_but_counts(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.CORE_MIN, m.make_box(9, 9, 9)),
                   m.write_beat(m.CORE_MAX, m.make_box(9, 9, 9))])
        east = model.run(m.tile_beats([m.make_key(0, 10, 10, 10)]))
        self.assertEqual(len(records(east)), 1)
        self.assertEqual(model.tiles[0].merged, 27)
        self.assertTrue(model.tiles[0].qualifies)
        self.assertTrue(east[0].first_qualifying)

    def test_dropped_first_key_does_not_qualify(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.CORE_MIN, m.make_box(10, 10, 10))])
        model.run(m.tile_beats([m.make_key(0, 10, 10, 10)]))
        self.assertFalse(model.tiles[0].qualifies)
        self.assertEqual(model.tiles[0].sent, 8)


class Tiles(unittest.TestCase):
    def test_oversize_keeps_256(self):
        model = m.OcgModel()
        keys = [m.make_key(0, 5, 0, 4 * i) for i in range(257)]
        model.run(m.tile_beats(keys))
        self.assertEqual(len(model.tiles[0].keys), 256)
        east = model.run([m.read_beat(m.STATUS), m.read_beat(m.STATUS)])
        self.assertEqual([w.data for w in east[-2:]], [m.readback_word(7, 1), m.readback_word(7, 0)])

    def test_filter_counts_before_limit(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.Z_RANGE, 6 << 8 | 6)])
        keys = [m.make_key(0, 5 + (i & 1), 0, 4 * i) for i in range(300)]
        model.run(m.tile_beats(keys))
        self.assertFalse(model.tiles[0].oversize)
        self.assertEqual(len(model.tiles[0].keys), 150)

    def test_readback_inside_tile_follows_end_record(self):
        model = m.OcgModel()
        beats = m.tile_beats([m.make_key(0, 1, 1, 1), m.make_key(0, 1, 1, 9)])
        beats.insert(1, m.read_beat(m.OFFSET_ENABLE))
        beats.insert(1, m.write_beat(m.OFFSET_ENABLE, 1 << 13))
        east = model.run(beats + m.tile_beats([m.make_key(0, 1, 1, 1)]))
        kinds = [w.kind for w in east]
        self.assertEqual(kinds.index(1), 55)
        self.assertEqual(east[55].data, m.readback_word(0, 1 << 13))
        self.assertEqual(len(east), 58)

    def test_slot_base_and_wrap(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.SLOT_BASE, 5), m.write_beat(m.SLOT_BASE, 0xFFFFE)])
        east = model.run(m.tile_beats([m.make_key(0, 1, 1, 1)]))
        slots = [fields(w)[1] for w in records(east)]
        self.assertEqual(slots[:4], [0xFFFFE, 0xFFFFF, 0, 1])
        self.assertEqual(east[-1].data, m.end_word(25))

    def test_empty_tile_takes_slot_load(self):
        model = m.OcgModel()
        model.run([m.write_beat(m.SLOT_BASE, 77)])
        east = model.run([m.Beat(0, 1, 0, 0)])
        self.assertEqual([w.data for w in east], [m.end_word(77)])

    def test_write_inside_tile_applies_next(self):
        model = m.OcgModel()
        beats = [m.Beat(0, 0, 1, m.make_key(0, 3, 3, 3)), m.write_beat(m.OFFSET_ENABLE, 0),
                 m.Beat(0, 1, 1, m.make_key(0, 3, 3, 5))]
        model.run(beats + m.tile_beats([m.make_key(0, 3, 3, 3)]))
        self.assertEqual(model.tiles[0].merged, 45)
        self.assertEqual(model.tiles[1].merged, 0)

    def test_reserved_and_read_only(self):
        model = m.OcgModel()
        east = model.run([m.write_beat(9, 123), m.write_beat(m.STATUS, 1), m.write_beat(m.FIELD_MAX, 0xFFFF_FFFF),
                          m.read_beat(9), m.read_beat(m.STATUS), m.read_beat(m.FIELD_MAX)])
        self.assertEqual([w.data & 0xFFFF_FFFF for w in east], [0, 0, 0x3FFF_FFFF])


if __name__ == "__main__":
    unittest.main()
