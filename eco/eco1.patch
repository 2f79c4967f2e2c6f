diff --git a/model/dpd_model.py b/model/dpd_model.py
index 763b089..b85fa0a 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -195,6 +195,7 @@ def output_beats(blur, filtered, confidence):
     last = np.zeros(blur.shape, dtype=np.int64)
     last[:, -1] = 1
     beats = blur | (filtered << 8) | (confidence << 16) | (first << 24) | (last << 25)
+    beats[-1, -1] |= 1 << 26
     return [int(v) for v in beats.ravel()]
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 3688f24..5472c6e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -123,7 +123,8 @@ def test_output_flags():
     assert len(result["beats"]) == 16 * model.WIDTH
     assert (beats >> 24 & 1).sum() == 1 and beats[0, 0] >> 24 & 1
     assert (beats[:, -1] >> 25 & 1).all() and not (beats[:, :-1] >> 25 & 1).any()
-    assert not (beats >> 26).any()
+    assert (beats >> 26 & 1).sum() == 1 and beats[-1, -1] >> 26 & 1
+    assert not (beats >> 27).any()
 
 
 def test_lane_order():
diff --git a/rtl/dpd_output.v b/rtl/dpd_output.v
index c601dc6..b5ecb6b 100644
--- a/rtl/dpd_output.v
+++ b/rtl/dpd_output.v
@@ -223,7 +223,7 @@ module dpd_output (
     end
   end
 
-  assign out_data = {6'd0, head[25:0]};
+  assign out_data = {5'd0, head[26:0]};
 
   // STRIPE EVENTS
   always @(posedge clk) begin
diff --git a/tb/dpd_tb.sv b/tb/dpd_tb.sv
index 95d3501..2e0990c 100644
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -183,6 +183,7 @@ module dpd_tb;
   bit outputs_done;
   int idle_cycles;
   longint beat_count;
+  int stripe_end_count;
   longint first_beat_cycle;
   longint last_beat_cycle;
   longint stripe_first_cycle [MAX_STRIPES];
@@ -254,7 +255,7 @@ module dpd_tb;
 
   // SCENE LOADING
   task automatic load_scene(input int slot, input string name);
-    string directory = {"tests/cases/", name, "/"};
+    string directory = {"build/eco1/src/tests/cases/", name, "/"};
     int handle;
     int height;
     int pixels;
@@ -468,8 +469,8 @@ module dpd_tb;
   // Drive and sample on the falling edge, because the simulator may run the design's clocked blocks after the
   // bench has updated its signals at the same rising edge. A handshake seen here moves at the next rising edge.
   function automatic string beat_fields(input logic [31:0] beat);
-    return $sformatf("radius %0d disparity %0d.%02d confidence %0d first %0b row-end %0b top 0x%02h",
-                     beat[7:0], beat[15:10], beat[9:8] * 25, beat[23:16], beat[24], beat[25], beat[31:26]);
+    return $sformatf("radius %0d disparity %0d.%02d confidence %0d first %0b row-end %0b stripe-end %0b top 0x%02h",
+                     beat[7:0], beat[15:10], beat[9:8] * 25, beat[23:16], beat[24], beat[25], beat[26], beat[31:27]);
   endfunction
 
   always @(negedge clk) begin
@@ -479,6 +480,7 @@ module dpd_tb;
   task automatic check_cycle();
     int s;
     logic [31:0] expected;
+    bit stripe_end;
 
     cycle = cycle + 1;
     if (cycle > longint'(RUN_LIMIT_CYCLES)) fail("run limit reached");
@@ -524,6 +526,19 @@ module dpd_tb;
     if (out_valid === 1'b1 && out_ready === 1'b1) begin
       s = check_stripe;
       expected = expect_data[stripe_scene[s] * MAX_PIXELS + check_pixel];
+
+      // The stripe-end flag is judged from the bench's own position before the whole word, so that a wrong
+      // flag does not rest on expect.hex alone.
+      stripe_end = check_pixel == stripe_pixels(s) - 1;
+      if (out_data[26] !== stripe_end) begin
+        $display("ERROR: stripe %0d (number %0d, scene %s) pixel x %0d y %0d", s, stripe_number[s],
+                 scene_name[stripe_scene[s]], check_pixel % WIDTH, check_pixel / WIDTH);
+        $display("ERROR:   got      0x%08h %s", out_data, beat_fields(out_data));
+        fail($sformatf("stripe-end flag %b, expected %b", out_data[26], stripe_end));
+        return;
+      end
+      if (stripe_end) stripe_end_count = stripe_end_count + 1;
+
       if (out_data !== expected) begin
         $display("ERROR: stripe %0d (number %0d, scene %s) pixel x %0d y %0d", s, stripe_number[s],
                  scene_name[stripe_scene[s]], check_pixel % WIDTH, check_pixel / WIDTH);
@@ -1469,6 +1484,7 @@ module dpd_tb;
     outputs_done = 1'b1;
     idle_cycles = 0;
     beat_count = 0;
+    stripe_end_count = 0;
     first_beat_cycle = 0;
     last_beat_cycle = 0;
     out_ready = 1'b1;
@@ -1524,7 +1540,7 @@ module dpd_tb;
     endcase
 
     // Some simulators run this block on after a fail() called from it, so the verdict is printed only without one.
-    $display("dpd_tb: %0d beats checked in %0d cycles", beat_count, cycle);
+    $display("dpd_tb: %0d beats checked, %0d of them ending a stripe, in %0d cycles", beat_count, stripe_end_count, cycle);
     if (!bench_failed) $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/unit/dpd_output_tb.sv b/tb/unit/dpd_output_tb.sv
index 35cc4bf..6771a14 100644
--- a/tb/unit/dpd_output_tb.sv
+++ b/tb/unit/dpd_output_tb.sv
@@ -205,7 +205,7 @@ module dpd_output_tb #(
         end else begin
           ctx0_table <= copy;
         end
-        beat.data = {6'd0, slot.last_col, slot.first, 8'(slot.conf), 8'(slot.disp), 8'(blur(copy, slot.disp))};
+        beat.data = {5'd0, slot.last, slot.last_col, slot.first, 8'(slot.conf), 8'(slot.disp), 8'(blur(copy, slot.disp))};
         beat.last = slot.last;
         beats.push_back(beat);
         push_cycles.push_back(cycle + 6);
diff --git a/tests/cases/h16_ends/expect.hex b/tests/cases/h16_ends/expect.hex
index 65c50e8..c147c80 100644
--- a/tests/cases/h16_ends/expect.hex
+++ b/tests/cases/h16_ends/expect.hex
@@ -8189,4 +8189,4 @@
 00fff8f8
 00fff8f8
 00fff8f8
-02fff8f8
+06fff8f8
diff --git a/tests/cases/h16_flat/expect.hex b/tests/cases/h16_flat/expect.hex
index 806a64a..67fed74 100644
--- a/tests/cases/h16_flat/expect.hex
+++ b/tests/cases/h16_flat/expect.hex
@@ -8189,4 +8189,4 @@
 000218d2
 000218d2
 000218d2
-020118d2
+060118d2
diff --git a/tests/cases/h16_plane/expect.hex b/tests/cases/h16_plane/expect.hex
index 72c62b5..c52d34e 100644
--- a/tests/cases/h16_plane/expect.hex
+++ b/tests/cases/h16_plane/expect.hex
@@ -8189,4 +8189,4 @@
 0007e8ff
 0007c5ec
 0037e8ff
-0243e8ff
+0643e8ff
diff --git a/tests/cases/h16_reset/expect.hex b/tests/cases/h16_reset/expect.hex
index 422c122..094b517 100644
--- a/tests/cases/h16_reset/expect.hex
+++ b/tests/cases/h16_reset/expect.hex
@@ -8189,4 +8189,4 @@
 00743000
 00603000
 00503000
-025c3000
+065c3000
diff --git a/tests/cases/h16_reset_tail/expect.hex b/tests/cases/h16_reset_tail/expect.hex
index 5fc0820..3b1bd68 100644
--- a/tests/cases/h16_reset_tail/expect.hex
+++ b/tests/cases/h16_reset_tail/expect.hex
@@ -8189,4 +8189,4 @@
 004c3000
 00443000
 002b3000
-02583000
+06583000
diff --git a/tests/cases/h32_edges/expect.hex b/tests/cases/h32_edges/expect.hex
index 9046c8f..8613146 100644
--- a/tests/cases/h32_edges/expect.hex
+++ b/tests/cases/h32_edges/expect.hex
@@ -16381,4 +16381,4 @@
 00ff4000
 00ff4000
 00fe4000
-02ff4000
+06ff4000
diff --git a/tests/cases/h32_noise/expect.hex b/tests/cases/h32_noise/expect.hex
index 6545b61..e7233ec 100644
--- a/tests/cases/h32_noise/expect.hex
+++ b/tests/cases/h32_noise/expect.hex
@@ -16381,4 +16381,4 @@
 00ffa000
 00ffa000
 00ffa000
-02ffa000
+06ffa000
diff --git a/tests/cases/h32_slant/expect.hex b/tests/cases/h32_slant/expect.hex
index 01c4848..d8ffa74 100644
--- a/tests/cases/h32_slant/expect.hex
+++ b/tests/cases/h32_slant/expect.hex
@@ -16381,4 +16381,4 @@
 0085d78e
 0084d890
 007ed890
-028ed890
+068ed890
diff --git a/tests/cases/h32_texture/expect.hex b/tests/cases/h32_texture/expect.hex
index 7d7191c..b88421b 100644
--- a/tests/cases/h32_texture/expect.hex
+++ b/tests/cases/h32_texture/expect.hex
@@ -16381,4 +16381,4 @@
 00d5701b
 00f1701b
 00f9701b
-02ca701b
+06ca701b
