Revision B change 1, z-range clip in the slot assigner

--- a/rtl/ocg.sv
+++ b/rtl/ocg.sv
@@ -61,6 +61,7 @@
     logic        key_ready;
     logic        packet_ready;
     logic [15:0] z_range_next;
+    logic [15:0] z_range;
 
     ocg_west_if u_west_if (
         .clock          (clock),
@@ -113,6 +114,7 @@
         .packet_data     (beat_data),
         .packet_ready    (packet_ready),
         .z_range_next    (z_range_next),
+        .z_range         (z_range),
         .z_pending       (z_pending),
         .z_apply         (z_apply),
         .tile_start      (tile_start),
@@ -424,6 +426,7 @@
         .core_max      (core_max),
         .base_load     (base_load),
         .slot_base     (slot_base),
+        .z_range       (z_range),
         .release_valid (release_valid),
         .release_slot  (release_slot),
         .record_valid  (record_valid),
--- a/rtl/ocg_config.sv
+++ b/rtl/ocg_config.sv
@@ -11,6 +11,7 @@
 
     // z range in force after this edge
     output logic [15:0]      z_range_next,
+    output logic [15:0]      z_range,
     output logic             z_pending,
     input  logic             z_apply,
 
@@ -195,6 +196,7 @@
     end
 
     assign z_range_next = z_apply ? z_written : z_active;
+    assign z_range = z_active;
     assign z_pending = z_waiting;
 
     // Copy the settings into the slot shadows
--- a/rtl/ocg_slot_assigner.sv
+++ b/rtl/ocg_slot_assigner.sv
@@ -14,6 +14,7 @@
     input  logic [1:0][29:0] core_max,
     input  logic [1:0]       base_load,
     input  logic [1:0][19:0] slot_base,
+    input  logic [15:0]      z_range,
 
     // slot release when the end entry passes the keep stage
     output logic             release_valid,
@@ -68,6 +69,7 @@
     logic [31:0] head_key;
     logic [1:0]  slot_in_core;
     logic        in_core;
+    logic        in_z_range;
     logic        pass;
 
     assign head_end = entry0[59];
@@ -82,9 +84,14 @@
     end
 
     assign in_core = slot_in_core[out_slot];
+
+    // Judge the z range a cycle ahead and clip in the keep stage, so the compare stays off the keep path
+    assign in_z_range = head_end || ((head_key[29:22] >= z_range[7:0]) && (head_key[29:22] <= z_range[15:8]));
     assign pass = head_end || ((head_mask != 27'd0) && in_core);
 
     logic        k_valid;
+    logic        k_in_z_range;
+    logic        keep;
     logic        k_end;
     logic [26:0] k_mask;
     logic [31:0] k_key;
@@ -99,7 +106,8 @@
 
     // Move the head into the keep stage whenever it is free, and mark it valid only if it passes.
     // The core compare then drives a few flops and never the FIFO's enables.
-    assign k_free = !k_valid || record_ready;
+    assign keep = k_valid && k_in_z_range;
+    assign k_free = !keep || record_ready;
     assign load_keep = head_valid && pass && k_free;
     assign pop = head_valid && k_free;
 
@@ -115,7 +123,7 @@
             if (k_free) begin
                 k_valid <= load_keep;
             end
-            if (load_keep) begin
+            if (load_keep && in_z_range) begin
                 tile_first <= head_end;
             end
             if (release_valid) begin
@@ -131,6 +139,7 @@
 
     always_ff @(posedge clock) begin
         if (pop) begin
+            k_in_z_range <= in_z_range;
             k_end <= head_end;
             k_mask <= head_mask;
             k_key <= head_key;
@@ -157,7 +166,7 @@
     assign slot = k_load ? k_base : counter;
     assign slot_plus = k_load ? k_base_plus : counter_plus;
     assign slot_plus_ones = k_load ? k_base_plus_ones : counter_plus_ones;
-    assign fire = k_valid && record_ready;
+    assign fire = keep && record_ready;
 
     // Increment the two halves apart
     // A flag beside each successor value tells whether its low ten bits are all ones, so the upper
@@ -185,7 +194,7 @@
         end
     end
 
-    assign record_valid = k_valid;
+    assign record_valid = keep;
     assign record_end = k_end;
     assign record_data = {k_end, k_end ? 27'd0 : k_mask, slot, k_end ? 32'd0 : k_key};
 
--- a/model/ocg_model.py
+++ b/model/ocg_model.py
@@ -215,7 +215,9 @@
         sent = 0
         qualifies = False
         for rank, out_key in enumerate(sorted(masks)):
-            kept = in_box(split_key(out_key)[1:], settings.core_min, settings.core_max)
+            fields = split_key(out_key)[1:]
+            kept = (in_box(fields, settings.core_min, settings.core_max)
+                    and settings.z_low <= fields[0] <= settings.z_high)
             if rank == 0:
                 qualifies = kept
             if not kept:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -343,7 +343,8 @@
     one(patch(0, 20, 30, 40, 15, 17))
 
     # Odd count left by the z filter
-    case.write(m.Z_RANGE, 30 << 8 | 20)
+    # The range starts one below the keys, so the clip leaves the first record and the tile is measured.
+    case.write(m.Z_RANGE, 30 << 8 | 19)
     one(patch(0, 20, 30, 40, 1, 9) + [make_key(0, 31, 0, 0)])
     one(patch(0, 20, 30, 40, 1, 9) + [make_key(0, 31, 0, 0), make_key(0, 31, 0, 1)])
     case.write(m.Z_RANGE, 0xFF00)
@@ -800,6 +801,122 @@
     return case
 
 
+def clip_case():
+    case = Case("clip", seed=51)
+    case.reset()
+    case.east_mode(READY_HIGH)
+    layers = patch(0, 20, 30, 30, 4, 5, z_layers=4)
+
+    # Clip both ends of the z range, with the core region dropping the y and x halo around them
+    case.write(m.CORE_MIN, make_box(0, 31, 31))
+    case.write(m.CORE_MAX, make_box(255, 32, 33))
+    case.write(m.Z_RANGE, 22 << 8 | 21)
+    case.tile(layers)
+    case.tile(layers)
+    case.write(m.Z_RANGE, 23 << 8 | 20)
+    case.tile(layers)
+    case.write(m.CORE_MIN, make_box(21, 0, 0))
+    case.write(m.CORE_MAX, make_box(21, 2047, 2047))
+    case.tile(layers)
+    restore_defaults(case)
+
+    # Single-layer range, and ranges at the ends of the z field
+    for low, high, z in [(21, 21, 20), (0, 1, 0), (254, 255, 253), (0, 0, 0), (255, 255, 253)]:
+        case.write(m.Z_RANGE, high << 8 | low)
+        case.tile(patch(0, z, 30, 30, 3, 4, z_layers=3) + patch(1, z, 30, 30, 2, 2, z_layers=3))
+    case.drain(0)
+
+    # Field bounds inside and outside the range
+    case.write(m.Z_RANGE, 23 << 8 | 20)
+    case.write(m.FIELD_MAX, make_box(22, 2047, 2047))
+    case.tile(layers)
+    case.write(m.FIELD_MAX, FULL_BOX)
+    case.write(m.FIELD_MIN, make_box(19, 0, 0))
+    case.tile(patch(0, 20, 30, 30, 3, 3))
+    restore_defaults(case)
+
+    # First records clipped with a slot-base load waiting
+    case.write(m.Z_RANGE, 22 << 8 | 21)
+    case.write(m.SLOT_BASE, 0x4_0404)
+    case.tile(layers)
+    case.write(m.SLOT_BASE, 0x5_0505)
+    case.write(m.CORE_MIN, make_box(0, 31, 0))
+    case.tile(layers)
+    restore_defaults(case)
+
+    # Every record clipped, so only the end record leaves with the loaded base
+    case.write(m.OFFSET_ENABLE, 0x1FF | 0x1FF << 18)
+    case.write(m.Z_RANGE, 21 << 8 | 21)
+    case.write(m.SLOT_BASE, 0x6_0606)
+    case.tile(layers)
+    case.tile(layers)
+    restore_defaults(case)
+    case.write(m.Z_RANGE, 22 << 8 | 21)
+    case.tile(layers)
+    case.drain(0)
+
+    # Clipped records behind a held record under back-pressure
+    case.east_mode(READY_RANDOM, high_chance=72)
+    for low, high in [(21, 22), (20, 20), (23, 23), (19, 24)]:
+        case.write(m.Z_RANGE, high << 8 | low)
+        case.tile(layers)
+        case.tile(patch(0, 20, 30, 30, 1, 3, z_layers=4))
+    case.drain(0)
+    case.east_mode(READY_HIGH)
+
+    # Z range written between tiles with records in flight
+    # The east hold keeps the first tile's records in the tree while the write, the read-back
+    # and the next tile arrive.
+    wide = patch(0, 18, 30, 30, 2, 3, z_layers=8)
+    case.write(m.Z_RANGE, 24 << 8 | 20)
+    case.east_hold(200)
+    case.tile(wide)
+    case.write(m.Z_RANGE, 22 << 8 | 22)
+    case.read(m.Z_RANGE)
+    case.tile(wide)
+    case.drain(0)
+    case.east_hold(200)
+    case.write(m.Z_RANGE, 21 << 8 | 19)
+    case.tile(wide)
+    case.tile(wide)
+    case.write(m.Z_RANGE, 25 << 8 | 23)
+    case.read(m.Z_RANGE)
+    case.tile(wide)
+    case.drain(0)
+
+    # Z range written inside a tile, with the records of two tiles in flight
+    case.east_mode(READY_RUNS, high_chance=128, run_length=24)
+    beats = tile_beats(wide)
+    beats.insert(len(beats) // 2, write_beat(m.Z_RANGE, 20 << 8 | 20))
+    case.write(m.Z_RANGE, 23 << 8 | 18)
+    case.tile(wide)
+    case.beats(beats)
+    case.tile(wide)
+    case.write(m.Z_RANGE, 0xFF00)
+    case.read(m.Z_RANGE)
+    case.tile(wide)
+    case.drain(0)
+
+    # Mixed traffic with clipping ranges
+    case.east_mode(READY_RANDOM, high_chance=160)
+    rng = case.rng
+    for index in range(10):
+        keys = random_keys(rng, rng.choice([1, 7, 30, 120]), z0=rng.randrange(1, 240), span=(5, 6, 8))
+        zs = sorted({m.split_key(k)[1] for k in keys})
+        case.write(m.Z_RANGE, rng.choice(zs) << 8 | rng.choice(zs[:1 + len(zs) // 2]))
+        if rng.random() < 0.4:
+            low, high = box_around(keys, rng, 1)
+            case.write(m.CORE_MIN, low)
+            case.write(m.CORE_MAX, high)
+        if rng.random() < 0.3:
+            case.write(m.SLOT_BASE, rng.getrandbits(20))
+        case.tile(keys)
+        if rng.random() < 0.3:
+            restore_defaults(case)
+    case.write(m.Z_RANGE, 0xFF00)
+    return case
+
+
 def mixed_traffic(case, rng, tiles, lidar):
     """Lidar tiles, random small tiles and configuration packets"""
     field_min, field_max = scene_field()
@@ -930,7 +1047,7 @@
     os.makedirs(CASE_DIR, exist_ok=True)
     cases = [workload_case(), latency_case(), reset_case(), config_case(), limits_case(),
              backpressure_case(), random_case(1), random_case(2), random_case(3), scan_case(), slots_case(),
-             overlap_case()]
+             overlap_case(), clip_case()]
     for case in cases:
         case.write_files()
 
--- a/tests/unit/test_model.py
+++ b/tests/unit/test_model.py
@@ -100,6 +100,34 @@
         self.assertEqual(model.tiles[0].sent, 8)
 
 
+class ZClip(unittest.TestCase):
+    def test_both_ends_take_no_slot(self):
+        model = m.OcgModel()
+        model.run([m.write_beat(m.Z_RANGE, 11 << 8 | 10)])
+        east = model.run(m.tile_beats([m.make_key(0, 10, 10, 10), m.make_key(0, 11, 10, 10)]))
+        zs = [m.split_key(fields(w)[0])[1] for w in records(east)]
+        self.assertEqual(sorted(set(zs)), [10, 11])
+        self.assertEqual([fields(w)[1] for w in records(east)], list(range(18)))
+        self.assertEqual(east[-1].data, m.end_word(18))
+        self.assertEqual(model.tiles[0].merged, 36)
+
+    def test_clipped_first_record_does_not_qualify(self):
+        model = m.OcgModel()
+        model.run([m.write_beat(m.Z_RANGE, 10 << 8 | 10), m.write_beat(m.SLOT_BASE, 500)])
+        east = model.run(m.tile_beats([m.make_key(0, 10, 10, 10)]))
+        self.assertFalse(model.tiles[0].qualifies)
+        self.assertEqual(fields(records(east)[0])[1], 500)
+
+    def test_range_applies_from_next_tile(self):
+        model = m.OcgModel()
+        keys = [m.make_key(0, 10, 10, 10), m.make_key(0, 10, 10, 12), m.make_key(0, 10, 10, 14)]
+        beats = m.tile_beats(keys)
+        beats.insert(1, m.write_beat(m.Z_RANGE, 10 << 8 | 10))
+        model.run(beats + m.tile_beats(keys))
+        self.assertEqual(model.tiles[0].sent, model.tiles[0].merged)
+        self.assertEqual(3 * model.tiles[1].sent, model.tiles[1].merged)
+
+
 class Tiles(unittest.TestCase):
     def test_oversize_keeps_256(self):
         model = m.OcgModel()
