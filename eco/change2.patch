Revision B change 2, slot counter wrap flag in STATUS bit 1

--- a/rtl/ocg.sv
+++ b/rtl/ocg.sv
@@ -88,6 +88,7 @@
     logic             tile_start;
     logic [1:0]       slot_busy;
     logic             oversize;
+    logic             slot_wrap;
     logic             tile_hold;
     logic [29:0]      tile_min;
     logic [29:0]      tile_max;
@@ -117,6 +118,7 @@
         .tile_start      (tile_start),
         .slot_busy       (slot_busy),
         .oversize        (oversize),
+        .slot_wrap       (slot_wrap),
         .tile_hold       (tile_hold),
         .tile_min        (tile_min),
         .tile_max        (tile_max),
@@ -442,7 +444,8 @@
         .record_valid  (record_valid),
         .record_data   (record_data),
         .record_end    (record_end),
-        .record_ready  (record_ready)
+        .record_ready  (record_ready),
+        .slot_wrap     (slot_wrap)
     );
 
     // Drive the east port
--- a/rtl/ocg_config.sv
+++ b/rtl/ocg_config.sv
@@ -18,6 +18,9 @@
     input  logic             tile_start,
     input  logic [1:0]       slot_busy,
     input  logic             oversize,
+
+    // slot counter wrap from the slot assigner
+    input  logic             slot_wrap,
 
     // settings of the tile in the loader
     input  logic             tile_hold,
@@ -65,6 +68,7 @@
     logic [19:0] base_register;
     logic        base_waiting;
     logic        oversize_flag;
+    logic        wrap_flag;
     logic [2:0]  started;
 
     // Decode the packet
@@ -99,7 +103,7 @@
             ADDRESS_CORE_MAX: read_value = {2'd0, core_max_register};
             ADDRESS_Z_RANGE: read_value = {16'd0, z_written};
             ADDRESS_SLOT_BASE: read_value = {12'd0, base_register};
-            ADDRESS_STATUS: read_value = {31'd0, oversize_flag};
+            ADDRESS_STATUS: read_value = {30'd0, wrap_flag, oversize_flag};
             default: read_value = 32'd0;
         endcase
     end
@@ -158,6 +162,7 @@
             base_register <= 20'd0;
             base_waiting <= 1'b0;
             oversize_flag <= 1'b0;
+            wrap_flag <= 1'b0;
             started <= 3'd0;
         end else begin
             if (z_apply) begin
@@ -170,9 +175,13 @@
             end
             if (read && address == ADDRESS_STATUS) begin
                 oversize_flag <= 1'b0;
+                wrap_flag <= 1'b0;
             end
             if (oversize) begin
                 oversize_flag <= 1'b1;
+            end
+            if (slot_wrap) begin
+                wrap_flag <= 1'b1;
             end
             if (write) begin
                 case (address)
--- a/rtl/ocg_slot_assigner.sv
+++ b/rtl/ocg_slot_assigner.sv
@@ -23,7 +23,10 @@
     output logic             record_valid,
     output logic [79:0]      record_data,
     output logic             record_end,
-    input  logic             record_ready
+    input  logic             record_ready,
+
+    // increment of the slot counter from 1048575 to 0
+    output logic             slot_wrap
 );
 
     // Queue the root output, head in entry 0
@@ -189,4 +192,9 @@
     assign record_end = k_end;
     assign record_data = {k_end, k_end ? 27'd0 : k_mask, slot, k_end ? 32'd0 : k_key};
 
+    // Flag the wrap from bit 19 of the slot and its successor
+    // slot_plus is always slot + 1, so this is exactly an increment from 1048575 to 0, and a
+    // slot-base load that lowers the counter never sets it.
+    assign slot_wrap = fire && !k_end && slot[19] && !slot_plus[19];
+
 endmodule
--- a/model/ocg_model.py
+++ b/model/ocg_model.py
@@ -151,6 +151,8 @@
         """Return every register and counter to its reset state"""
         self.registers = dict(RESET_VALUES)
         self.oversize = False
+        self.wrap = False
+        self.wraps = 0
         self.slot = 0
         self.slot_load_pending = False
         self.in_tile = False
@@ -164,8 +166,9 @@
     # Register access
     def read_register(self, address):
         if address == STATUS:
-            value = int(self.oversize)
+            value = int(self.wrap) << 1 | int(self.oversize)
             self.oversize = False
+            self.wrap = False
             return value
         return self.registers.get(address, 0)
 
@@ -222,6 +225,9 @@
                 continue
             word = record_word(out_key, self.slot, masks[out_key])
             self.east.append(EastWord(0, word, index, qualifies and sent == 0))
+            if self.slot == SLOT_MASK:
+                self.wrap = True
+                self.wraps += 1
             self.slot = (self.slot + 1) & SLOT_MASK
             sent += 1
         self.east.append(EastWord(0, end_word(self.slot), index))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -56,6 +56,7 @@
         self.section_sizes = []
         self.merged = 0
         self.tile_count = 0
+        self.drained_wraps = 0
 
     def op(self, code, arg=0, beat=None, data=0):
         if beat is not None:
@@ -68,6 +69,7 @@
     def reset(self, cycles=RESET_CYCLES):
         self.close_section()
         self.model = m.OcgModel()
+        self.drained_wraps = 0
         self.reset_ops.append(len(self.ops))
         self.op(OP_RESET, cycles)
 
@@ -91,11 +93,18 @@
 
     def drain(self, extra_idle=4):
         self.op(OP_WAIT_EAST, len(self.expected) + len(self.model.east))
+        self.drained_wraps = self.model.wraps
         if extra_idle:
             self.idle(extra_idle)
 
     # West traffic
     def beat(self, beat):
+        # Drain a wrapping tile before STATUS is read
+        # The wrap flag is set as the record leaves the slot assigner, while a read takes its value
+        # when the request is accepted, so a read behind a wrap still in flight has no fixed answer.
+        status_read = beat.kind == 1 and beat.data >> 63 & 1 and beat.data >> 32 & 0xF == m.STATUS
+        if status_read and self.model.wraps != self.drained_wraps:
+            self.drain(0)
         self.model.west(beat)
         self.op(OP_BEAT, beat=beat)
         if beat.kind == 0 and beat.last:
@@ -500,6 +509,11 @@
     case.tile(patch(0, 8, 9, 9, 4, 6))
     case.drain(0)
 
+    # Wrap flag set before the reset below
+    case.write(m.SLOT_BASE, 0xFFFFE)
+    case.tile(patch(0, 8, 9, 9, 1, 1))
+    case.drain(0)
+
     # Oversize and a pending load, then reset with a tile and requests queued
     case.tile(patch(0, 3, 3, 3, 17, 16))
     case.write(m.SLOT_BASE, 0x77)
@@ -763,6 +777,35 @@
     case.write(m.SLOT_BASE, 0xFFFF0)
     case.tile(patch(0, 40, 40, 40, 2, 2))
     case.tile(small)
+
+    # Wrap flag read back, then cleared, with the base a few below the top
+    one = [make_key(0, 40, 40, 40)]
+    case.read(m.STATUS)
+    case.write(m.SLOT_BASE, 0xFFFFD)
+    case.tile(one)
+    case.drain(0)
+    case.read(m.STATUS)
+    case.read(m.STATUS)
+
+    # Counter left at 1048575, then an end record and a lowering slot-base load that do not wrap
+    case.write(m.SLOT_BASE, 0xFFFE4)
+    case.tile(one)
+    case.tile([])
+    case.write(m.SLOT_BASE, 3)
+    case.tile(one)
+    case.write(m.SLOT_BASE, 0x8_0000)
+    case.tile(small)
+    case.write(m.SLOT_BASE, 0x7_FFF0)
+    case.tile(small)
+    case.drain(0)
+    case.read(m.STATUS)
+
+    # Load of 1048575 taken by the first record, which wraps
+    case.write(m.SLOT_BASE, 0xFFFFF)
+    case.tile(one)
+    case.drain(0)
+    case.read(m.STATUS)
+    case.read(m.STATUS)
 
     # Status clear-on-read
     case.tile(patch(0, 50, 50, 50, 10, 30))
--- a/tests/unit/test_model.py
+++ b/tests/unit/test_model.py
@@ -157,5 +157,41 @@
         self.assertEqual([w.data & 0xFFFF_FFFF for w in east], [0, 0, 0x3FFF_FFFF])
 
 
+class WrapFlag(unittest.TestCase):
+    def status(self, model):
+        return model.run([m.read_beat(m.STATUS)])[-1].data & 0xFFFF_FFFF
+
+    def test_increment_past_top_sets_bit_1(self):
+        model = m.OcgModel()
+        model.run([m.write_beat(m.SLOT_BASE, 0xFFFFD)] + m.tile_beats([m.make_key(0, 1, 1, 1)]))
+        self.assertEqual(self.status(model), 2)
+        self.assertEqual(self.status(model), 0)
+
+    def test_load_of_top_then_increment_wraps(self):
+        model = m.OcgModel()
+        model.run([m.write_beat(m.SLOT_BASE, 0xFFFFF)] + m.tile_beats([m.make_key(0, 1, 1, 1)]))
+        self.assertEqual(self.status(model), 2)
+
+    def test_end_record_and_lowering_load_do_not_wrap(self):
+        model = m.OcgModel()
+        east = model.run([m.write_beat(m.SLOT_BASE, 0xFFFE4)] + m.tile_beats([m.make_key(0, 1, 1, 1)])
+                         + [m.Beat(0, 1, 0, 0), m.write_beat(m.SLOT_BASE, 3)] + m.tile_beats([m.make_key(0, 1, 1, 1)]))
+        self.assertEqual(east[27].data, m.end_word(0xFFFFF))
+        self.assertEqual(east[28].data, m.end_word(0xFFFFF))
+        self.assertEqual(self.status(model), 0)
+
+    def test_reset_clears(self):
+        model = m.OcgModel()
+        model.run([m.write_beat(m.SLOT_BASE, 0xFFFFE)] + m.tile_beats([m.make_key(0, 1, 1, 1)]))
+        model.reset()
+        self.assertEqual(self.status(model), 0)
+
+    def test_oversize_and_wrap_together(self):
+        model = m.OcgModel()
+        keys = [m.make_key(0, 5, 0, 4 * i) for i in range(257)]
+        model.run([m.write_beat(m.SLOT_BASE, 0xFFFFE)] + m.tile_beats(keys))
+        self.assertEqual(self.status(model), 3)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tests/fourstate/ocg_fourstate_tb.sv
+++ b/tests/fourstate/ocg_fourstate_tb.sv
@@ -180,9 +180,21 @@
     send_patch(0, 20, 40, 40, 5, 7);
     send_patch(0, 15, 40, 40, 16, 17);
     wait_for_ends();
+
+    // Wrap the slot counter and read the flag back twice
+    // Fixed waits stand in for wait_for_ends here, because the count of east words samples
+    // east_ready one draw late and can miss an end record.
+    write_register(SLOT_BASE, 32'h000F_FFFD);
+    write_register(CORE_MIN, 32'd0);
+    send_patch(0, 12, 20, 20, 1, 2);
+    repeat (300) @(negedge core_clk);
+    read_register(STATUS);
+    read_register(STATUS);
+    repeat (100) @(negedge core_clk);
     $display("[fourstate] cycle %0d: first sequence done", cycle);
 
-    // Reset in mid traffic, then a second sequence
+    // Reset in mid traffic with the counter wrapping, then a second sequence
+    write_register(SLOT_BASE, 32'h000F_FFF0);
     send_patch(0, 20, 40, 40, 8, 8);
     apply_reset();
     tiles_sent = 0;
@@ -192,6 +204,7 @@
     repeat (4) @(negedge core_clk);
     send_patch(0, 25, 60, 60, 3, 7);
     read_register(SLOT_BASE);
+    read_register(STATUS);
     send_patch(2, 25, 60, 60, 1, 1);
     wait_for_ends();
     repeat (16) @(negedge core_clk);
