diff -ruN a/rtl/dpd_census5.v b/rtl/dpd_census5.v
--- a/rtl/dpd_census5.v	2026-12-21 05:55:36.417277108 +0000
+++ b/rtl/dpd_census5.v	2026-12-21 05:55:48.961825775 +0000
@@ -42,15 +42,23 @@
   wire [7:0] centre_x = hs_x_in - 8'd2;
   reg  [1:0] row_low;
   reg  [1:0] row_high;
-  reg  [1:0] column_low;
-  reg  [1:0] column_high;
+  // The column flags select the window's columns for all 100 compared
+  // pixels, so each side and window row has copies of its own (bit k of a
+  // copy vector is the flag for side k / 5, row k % 5): one register for all
+  // of them could not drive that load in the 1.6 GHz grade's period.
+  (* keep *) reg  [9:0] column_low0;
+  (* keep *) reg  [9:0] column_low1;
+  (* keep *) reg  [9:0] column_high0;
+  (* keep *) reg  [9:0] column_high1;
 
   always @(posedge clk) begin
     if (hs_go) begin
       row_low <= {hs_cap_top[1], |hs_cap_top};
       row_high <= {hs_cap_bottom[1], |hs_cap_bottom};
-      column_low <= {centre_x > 8'd1, centre_x != 8'd0};
-      column_high <= {centre_x < 8'd254, centre_x != 8'd255};
+      column_low0 <= {10{centre_x != 8'd0}};
+      column_low1 <= {10{centre_x > 8'd1}};
+      column_high0 <= {10{centre_x != 8'd255}};
+      column_high1 <= {10{centre_x < 8'd254}};
     end
   end
 
@@ -122,17 +130,25 @@
   integer    i;
   integer    j;
 
+  integer    row;
+
   always @* begin
-    column_left[0] = column_low[1] ? window_left[4] : (column_low[0] ? window_left[3] : window_left[2]);
-    column_left[1] = column_low[0] ? window_left[3] : window_left[2];
-    column_left[2] = window_left[2];
-    column_left[3] = column_high[0] ? window_left[1] : window_left[2];
-    column_left[4] = column_high[1] ? enter_left : (column_high[0] ? window_left[1] : window_left[2]);
-    column_right[0] = column_low[1] ? window_right[4] : (column_low[0] ? window_right[3] : window_right[2]);
-    column_right[1] = column_low[0] ? window_right[3] : window_right[2];
-    column_right[2] = window_right[2];
-    column_right[3] = column_high[0] ? window_right[1] : window_right[2];
-    column_right[4] = column_high[1] ? enter_right : (column_high[0] ? window_right[1] : window_right[2]);
+    for (row = 0; row < 5; row = row + 1) begin
+      column_left[0][10*row +: 10] = column_low1[row] ? window_left[4][10*row +: 10] :
+          (column_low0[row] ? window_left[3][10*row +: 10] : window_left[2][10*row +: 10]);
+      column_left[1][10*row +: 10] = column_low0[row] ? window_left[3][10*row +: 10] : window_left[2][10*row +: 10];
+      column_left[2][10*row +: 10] = window_left[2][10*row +: 10];
+      column_left[3][10*row +: 10] = column_high0[row] ? window_left[1][10*row +: 10] : window_left[2][10*row +: 10];
+      column_left[4][10*row +: 10] = column_high1[row] ? enter_left[10*row +: 10] :
+          (column_high0[row] ? window_left[1][10*row +: 10] : window_left[2][10*row +: 10]);
+      column_right[0][10*row +: 10] = column_low1[5+row] ? window_right[4][10*row +: 10] :
+          (column_low0[5+row] ? window_right[3][10*row +: 10] : window_right[2][10*row +: 10]);
+      column_right[1][10*row +: 10] = column_low0[5+row] ? window_right[3][10*row +: 10] : window_right[2][10*row +: 10];
+      column_right[2][10*row +: 10] = window_right[2][10*row +: 10];
+      column_right[3][10*row +: 10] = column_high0[5+row] ? window_right[1][10*row +: 10] : window_right[2][10*row +: 10];
+      column_right[4][10*row +: 10] = column_high1[5+row] ? enter_right[10*row +: 10] :
+          (column_high0[5+row] ? window_right[1][10*row +: 10] : window_right[2][10*row +: 10]);
+    end
     centre_left = window_left[2][29:20];
     centre_right = window_right[2][29:20];
     code_left = 24'd0;
diff -ruN a/rtl/dpd_fine_lines.v b/rtl/dpd_fine_lines.v
--- a/rtl/dpd_fine_lines.v	2026-12-21 05:55:36.417982290 +0000
+++ b/rtl/dpd_fine_lines.v	2026-12-21 08:23:56.824018603 +0000
@@ -17,16 +17,22 @@
   // SLOT SEQUENCE
   reg        read_wait;
   reg        read_done;
+  // read_done enables all 120 capture registers of the read rows, so each
+  // quarter of them has a kept copy of its own (1.6 GHz grade: from one
+  // register the enable ran through a chain of 50 buffers).
+  (* keep *) reg [3:0] read_done_row;
   reg        bank_odd;
 
   always @(posedge clk) begin
     if (core_rst) begin
       read_wait <= 1'b0;
       read_done <= 1'b0;
+      read_done_row <= 4'd0;
       lines_go <= 1'b0;
     end else begin
       read_wait <= fs_go;
       read_done <= read_wait;
+      read_done_row <= {4{read_wait}};
       lines_go <= read_done;
     end
   end
@@ -83,9 +89,13 @@
   end
 
   // READ CAPTURE
+  integer quarter;
+
   always @(posedge clk) begin
-    if (read_done) begin
-      lines_rows <= bank_odd ? ram_rdata_odd[119:0] : ram_rdata_even[119:0];
+    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
+      if (read_done_row[quarter]) begin
+        lines_rows[30*quarter +: 30] <= bank_odd ? ram_rdata_odd[30*quarter +: 30] : ram_rdata_even[30*quarter +: 30];
+      end
     end
   end
 
diff -ruN a/rtl/dpd_intake_pass.v b/rtl/dpd_intake_pass.v
--- a/rtl/dpd_intake_pass.v	2026-12-21 05:55:36.418258107 +0000
+++ b/rtl/dpd_intake_pass.v	2026-12-21 08:23:56.825663813 +0000
@@ -81,7 +81,6 @@
   reg  [YW-1:0] pend_h;
   reg  [13:0]  pend_base;
   reg  [13:0]  pend_end;
-  reg  [2:0]   pend_mod6;
   reg          pend_ctx;
 
   localparam GW = (SLOT > 4) ? 3 : 2;
@@ -115,7 +114,11 @@
   assign pending_base = pend_base;
 
   // STREAM ACCEPTANCE
-  wire accept = in_valid & in_ready_q;
+  // in_ready_q drives the ready port alone, from beside its pin; in_ready_int,
+  // its twin with the same next state, serves the acceptance logic inside
+  // (1.6 GHz grade: one register could not sit both by the pin and by its loads).
+  (* keep *) reg in_ready_int;
+  wire accept = in_valid & in_ready_int;
   wire take_pixel = accept & cur_input;
   wire take_start = accept & !cur_input & in_sos;
   wire ibuf_load = take_pixel | take_start;
@@ -146,17 +149,24 @@
       ibuf_valid <= 1'b0;
       ibuf_start <= 1'b0;
       in_ready_q <= 1'b0;
+      in_ready_int <= 1'b0;
     end else begin
       ibuf_valid <= ibuf_valid_next;
       if (ibuf_load) begin
         ibuf_start <= take_start;
       end
       in_ready_q <= !ibuf_valid_next & (expect_pixel_next | enable | partner_started);
+      in_ready_int <= !ibuf_valid_next & (expect_pixel_next | enable | partner_started);
     end
   end
 
+  // The beat's data is taken in every cycle that the stage is ready, so that
+  // no port lies on the enable of these registers (1.6 GHz grade: in_sos
+  // reached them through the acceptance logic and a fanout of 42). While
+  // ready the stage holds no beat (in_ready_int is low whenever ibuf_valid
+  // is high), so only data that no one reads is written over.
   always @(posedge clk) begin
-    if (ibuf_load) begin
+    if (in_ready_int) begin
       ibuf_left <= in_left;
       ibuf_right <= in_right;
       ibuf_stripe <= in_stripe;
@@ -165,6 +175,9 @@
 
   // BASE MODULO 6
   // The digits of base 4 sum to the value modulo 3, and bit 0 picks between r and r+3.
+  // Taken from the pending stripe's base register, which holds claim_base from the
+  // claim on, so that the sum sits between two registers of its own instead of
+  // behind the claim's queue and multiplexer (1.6 GHz grade).
   reg [4:0] digit_sum;
   reg [4:0] base_mod3;
   integer   digit;
@@ -172,12 +185,12 @@
   always @(*) begin
     digit_sum = 5'd0;
     for (digit = 0; digit < 7; digit = digit + 1) begin
-      digit_sum = digit_sum + {3'd0, claim_base[2*digit +: 2]};
+      digit_sum = digit_sum + {3'd0, pend_base[2*digit +: 2]};
     end
     base_mod3 = digit_sum % 5'd3;
   end
 
-  wire [2:0] claim_mod6 = (base_mod3[0] == claim_base[0]) ? base_mod3[2:0] : base_mod3[2:0] + 3'd3;
+  wire [2:0] pend_mod6 = (base_mod3[0] == pend_base[0]) ? base_mod3[2:0] : base_mod3[2:0] + 3'd3;
 
   // PENDING STRIPE
   always @(posedge clk) begin
@@ -195,7 +208,6 @@
       pend_h <= claim_h;
       pend_base <= claim_base;
       pend_end <= claim_end;
-      pend_mod6 <= claim_mod6;
       pend_ctx <= claim_ctx;
     end
   end
diff -ruN a/rtl/dpd_output.v b/rtl/dpd_output.v
--- a/rtl/dpd_output.v	2026-12-21 05:55:36.418320748 +0000
+++ b/rtl/dpd_output.v	2026-12-21 06:18:32.809635481 +0000
@@ -173,7 +173,15 @@
   wire        head_load = (~out_valid_q & (~store_empty | push)) | (pop & ~store_empty);
   wire [26:0] head_next = head_from_push ? push_beat : store_head;
 
-  assign store_count_next = store_count + {4'd0, store_write} - {4'd0, store_read};
+  // The next count and empty flag are formed for both outcomes of the read
+  // ahead of out_ready, which then only picks one (1.6 GHz grade: out_ready
+  // reached store_empty through the whole count and compare).
+  wire [4:0]  count_stay = store_count + {4'd0, store_write};
+  wire [4:0]  count_read = count_stay - 5'd1;
+  wire        empty_stay = (count_stay == 5'd0);
+  wire        empty_read = (count_read == 5'd0);
+  wire        empty_next = store_read ? empty_read : empty_stay;
+  assign store_count_next = store_read ? count_read : count_stay;
   integer     k;
 
   always @(posedge clk) begin
@@ -200,8 +208,8 @@
         read_select <= {read_select[STORE_LAST-1:0], read_select[STORE_LAST]};
       end
       store_count <= store_count_next;
-      store_empty <= (store_count_next == 5'd0);
-      head_from_push <= (store_count_next == 5'd0);
+      store_empty <= empty_next;
+      head_from_push <= empty_next;
       if (out_valid_q) begin
         out_valid_q <= ~out_ready | ~store_empty;
       end else begin
