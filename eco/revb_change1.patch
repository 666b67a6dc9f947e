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
 
