RTL patch of the leakage-recovery ECO's database, applied by make eco-rtl to a
copy of rtl/ (patch -p1), which signoff/wte_eco.toml reads.

The RTL assertions start judging once the reset has acted. From the random
start state of the bench's reset_both run with +verilator+seed+3, in which a
select copy of the fetch input's skid buffer differs from spare_valid, the
fetch input's assertion fired at time 0, before any reset; so did it from
seeds 3, 6 and 7 of every bench run. Each module with assertions gets a
simulation flag, checks_armed, set while its reset is high. Yosys reads the RTL
without assertions, so the flag drives nothing and synthesis keeps no cell of
it: the netlist of the closed database stands for the patched RTL as well.

--- a/rtl/wte.sv
+++ b/rtl/wte.sv
@@ -251,8 +251,17 @@
     take_read_previous <= set_take_read;
   end
 
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge core_clk) begin
-    if (!core_rst) begin
+    if (core_rst) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (output_valid == issue_history[LATENCY])
         else $error("output register out of step with the pixels issued %0d cycles before", LATENCY);
       assert ((take_write_previous & set_ready_write) == '0)
--- a/rtl/wte_fetch_input.sv
+++ b/rtl/wte_fetch_input.sv
@@ -105,6 +105,15 @@
     end
   end
 
+  // checks
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
+
   // head data, one select copy per pixel
   // spare_valid alone would drive all 228 bits of the mux, so each pixel of
   // the beat gets its own copy. A copy feeds back on itself, which keeps
@@ -125,7 +134,7 @@
     end
 
     always @(posedge clock) begin
-      if (!reset) begin
+      if (!reset && checks_armed) begin
         assert (spare_copy == spare_valid)
           else $error("select copy %0d differs from spare_valid", k);
       end
@@ -141,7 +150,9 @@
 
   // checks
   always @(posedge clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (!(accept & spare_valid & !head_load))
         else $error("fetch beat accepted with both skid entries full");
     end
--- a/rtl/wte_issue.sv
+++ b/rtl/wte_issue.sv
@@ -168,8 +168,17 @@
   end
 
   // checks
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (credits <= 5'(CREDITS))
         else $error("more output credits returned than issued");
       assert (!running | ((column_following == column + 13'd1) & (line_following == line + 13'd1)))
--- a/rtl/wte_keyframe.sv
+++ b/rtl/wte_keyframe.sv
@@ -826,8 +826,17 @@
       commit_cycles <= commit_cycles + 10'd1;
   end
 
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always_ff @(posedge core_clk) begin
-    if (!core_rst && busy)
+    if (core_rst)
+      checks_armed <= 1'b1;
+    else if (checks_armed && busy)
       assert (commit_cycles < COMMIT_LIMIT)
       else $error("parameter set not complete within %0d cycles of the frame sync", COMMIT_LIMIT);
   end
--- a/rtl/wte_layer_fifo.sv
+++ b/rtl/wte_layer_fifo.sv
@@ -153,8 +153,17 @@
   );
 
   // checks
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge awake_clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (!(slot_push & !slot_pop & (slot_count == 3'(SLOTS))))
         else $error("staging overflow");
       assert (write_valid | (slot_count == 3'd0))
--- a/rtl/wte_layer_read.sv
+++ b/rtl/wte_layer_read.sv
@@ -492,8 +492,17 @@
 
   assign last_word_mark = (window_slot.older & !window_slot.straddle) ? older_pixels[120] : newer_pixels[120];
 
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge awake_clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (window_count != 2'd3)
         else $error("layer %0d: read window holds three words", INDEX);
       assert (!(issue & covers) | held | fetched)
--- a/rtl/wte_layer_write.sv
+++ b/rtl/wte_layer_write.sv
@@ -319,8 +319,17 @@
   assign drained = !capture_valid & !difference_valid & !mixed_valid & !flush;
 
   // checks
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge awake_clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (!(flush & mixed_valid & mixed_line_last))
         else $error("a line remainder and a one-beat line meet at the packer");
       assert (!beat_load | receiving)
--- a/rtl/wte_pixel_output.sv
+++ b/rtl/wte_pixel_output.sv
@@ -130,8 +130,17 @@
   end
 
   // checks
+  // The checks start once the reset has acted. Before that, from a power-up
+  // state that the reset has not cleared yet (the bench's reset_both run with
+  // +verilator+seed+3 starts with a select copy of the fetch input's skid
+  // buffer unequal to spare_valid), they would judge a state that the design
+  // never reaches after a reset. Yosys reads the RTL without assertions, so
+  // the flag then drives nothing and synthesis keeps no cell of it.
+  bit checks_armed = 1'b0;
   always @(posedge clock) begin
-    if (!reset) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end else if (checks_armed) begin
       assert (!(buffer_write & !buffer_read & (count == (POINTER + 1)'(DEPTH))))
         else $error("output buffer overflow");
     end
