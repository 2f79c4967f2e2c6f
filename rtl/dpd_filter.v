// Edge-aware 5x5 disparity filter with its four-row line ring.
module dpd_filter (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        scan_en,

  // SELECT OUTPUT
  input  wire        se_go,
  input  wire        se_valid,
  input  wire [8:0]  se_x,
  input  wire [11:0] se_y,
  input  wire        se_ctx,
  input  wire [5:0]  se_disp,
  input  wire [7:0]  se_conf,
  input  wire [9:0]  se_luma,
  input  wire [39:0] se_side,

  // STRIPE CONTEXTS
  input  wire [12:0] ctx0_h,
  input  wire [9:0]  ctx0_filt_edge,
  input  wire [7:0]  ctx0_filt_conf,
  input  wire [12:0] ctx1_h,
  input  wire [9:0]  ctx1_filt_edge,
  input  wire [7:0]  ctx1_filt_conf,

  // FILTER OUTPUT
  output reg         fl_go,
  output reg         fl_valid,
  output reg  [8:0]  fl_x,
  output reg  [11:0] fl_y,
  output reg         fl_ctx,
  output reg  [7:0]  fl_disp,
  output reg  [7:0]  fl_conf,
  output reg         fl_first,
  output reg         fl_last_col,
  output reg         fl_last
);

  // HELPERS
  // A ten-bit add split at bit 5 with both upper sums formed, so the carry crosses one mux.
  function [10:0] split_add;
    input [9:0] a;
    input [9:0] b;
    input       carry_in;
    reg   [5:0] low;
    reg   [5:0] high;
    reg   [5:0] high_one;
    begin
      low = {1'b0, a[4:0]} + {1'b0, b[4:0]} + {5'd0, carry_in};
      high = {1'b0, a[9:5]} + {1'b0, b[9:5]};
      high_one = {1'b0, a[9:5]} + {1'b0, b[9:5]} + 6'd1;
      split_add = {low[5] ? high_one : high, low[4:0]};
    end
  endfunction

  // SIDE BAND
  // The clamp distances drive every column mux, so they are taken into local flops first, one
  // copy for each mux row.
  reg  [1:0]  fcap_top [0:1];
  reg  [1:0]  fcap_bottom [0:1];
  wire        flt_valid   = se_side[22];
  wire [8:0]  flt_x       = se_side[21:13];
  wire [11:0] flt_y       = se_side[12:1];
  wire        flt_ctx     = se_side[0];

  // SLOT STAGES
  reg [12:1] slot_stage;

  always @(posedge clk) begin
    if (slot_stage[1]) begin
      fcap_top[0] <= se_side[26:25];
      fcap_top[1] <= se_side[26:25];
      fcap_bottom[0] <= se_side[24:23];
      fcap_bottom[1] <= se_side[24:23];
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      slot_stage <= 12'd0;
      fl_go <= 1'b0;
    end else begin
      slot_stage <= {slot_stage[11:1], se_go};
      fl_go <= slot_stage[12];
    end
  end

  // LINE RING
  // Rows are 24 bits {D, K, Y} in 32-bit fields: lo holds the two newest rows, hi the two oldest.
  reg         ram_ce_even;
  reg         ram_ce_odd;
  reg         ram_we;
  reg [7:0]   ram_addr;
  reg         ring_parity;
  reg [95:0]  ring_word;    // four rows, newest in the low bits
  wire [63:0] ram_wdata_lo = {8'd0, ring_word[47:24], 8'd0, ring_word[23:0]};
  wire [63:0] ram_wdata_hi = {8'd0, ring_word[95:72], 8'd0, ring_word[71:48]};
  wire [63:0] rdata_even_lo;
  wire [63:0] rdata_even_hi;
  wire [63:0] rdata_odd_lo;
  wire [63:0] rdata_odd_hi;
  wire [23:0] entry = {se_disp, se_conf, se_luma};

  always @(posedge clk) begin
    if (core_rst) begin
      ram_ce_even <= 1'b0;
      ram_ce_odd <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce_even <= (se_go & ~se_x[0]) | (slot_stage[3] & ~ring_parity);
      ram_ce_odd <= (se_go & se_x[0]) | (slot_stage[3] & ring_parity);
      ram_we <= slot_stage[3];
    end
  end

  always @(posedge clk) begin
    if (se_go) begin
      ram_addr <= se_x[8:1];
      ring_parity <= se_x[0];
    end
  end

  // The read word is captured here and then shifted in place, so the same flops drive the write.
  always @(posedge clk) begin
    if (slot_stage[2]) begin
      if (ring_parity) begin
        ring_word <= {rdata_odd_hi[55:32], rdata_odd_hi[23:0], rdata_odd_lo[55:32], rdata_odd_lo[23:0]};
      end else begin
        ring_word <= {rdata_even_hi[55:32], rdata_even_hi[23:0], rdata_even_lo[55:32], rdata_even_lo[23:0]};
      end
    end else if (slot_stage[3]) begin
      ring_word <= {ring_word[71:0], entry};
    end
  end

  dpd_sram_256x64 u_ram_even_lo (
    .clk   (clk),
    .ce    (ram_ce_even),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_lo),
    .rdata (rdata_even_lo)
  );

  dpd_sram_256x64 u_ram_even_hi (
    .clk   (clk),
    .ce    (ram_ce_even),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_hi),
    .rdata (rdata_even_hi)
  );

  dpd_sram_256x64 u_ram_odd_lo (
    .clk   (clk),
    .ce    (ram_ce_odd),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_lo),
    .rdata (rdata_odd_lo)
  );

  dpd_sram_256x64 u_ram_odd_hi (
    .clk   (clk),
    .ce    (ram_ce_odd),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_hi),
    .rdata (rdata_odd_hi)
  );

  // ENTERING COLUMN
  // Rows run from dy = -2 (index 0) to dy = +2 (index 4), replaced by the capture row's clamps.
  wire [23:0] raw_up2   = ring_word[95:72];
  wire [23:0] raw_up1   = ring_word[71:48];
  wire [23:0] raw_mid   = ring_word[47:24];
  wire [23:0] raw_down1 = ring_word[23:0];
  wire [23:0] raw_down2 = entry;
  reg  [23:0] column [0:4];
  reg  [4:0]  column_pass0;
  reg  [4:0]  column_pass1;
  wire [4:0]  raw_pass0;
  wire [4:0]  raw_pass1;

  // The confidence tests are made on the raw rows, ahead of the clamp muxes, so that the clamp
  // selects do not lengthen the compare path.
  assign raw_pass0 = {raw_down2[17:10] >= ctx0_filt_conf, raw_down1[17:10] >= ctx0_filt_conf, raw_mid[17:10] >= ctx0_filt_conf,
                      raw_up1[17:10] >= ctx0_filt_conf, raw_up2[17:10] >= ctx0_filt_conf};
  assign raw_pass1 = {raw_down2[17:10] >= ctx1_filt_conf, raw_down1[17:10] >= ctx1_filt_conf, raw_mid[17:10] >= ctx1_filt_conf,
                      raw_up1[17:10] >= ctx1_filt_conf, raw_up2[17:10] >= ctx1_filt_conf};

  always @(*) begin
    column[0] = raw_up2;
    column_pass0[0] = raw_pass0[0];
    column_pass1[0] = raw_pass1[0];
    if (fcap_top[0] == 2'd0) begin
      column[0] = raw_mid;
      column_pass0[0] = raw_pass0[2];
      column_pass1[0] = raw_pass1[2];
    end else if (fcap_top[0] == 2'd1) begin
      column[0] = raw_up1;
      column_pass0[0] = raw_pass0[1];
      column_pass1[0] = raw_pass1[1];
    end
    column[1] = (fcap_top[1] == 2'd0) ? raw_mid : raw_up1;
    column_pass0[1] = (fcap_top[1] == 2'd0) ? raw_pass0[2] : raw_pass0[1];
    column_pass1[1] = (fcap_top[1] == 2'd0) ? raw_pass1[2] : raw_pass1[1];
    column[2] = raw_mid;
    column_pass0[2] = raw_pass0[2];
    column_pass1[2] = raw_pass1[2];
    column[3] = (fcap_bottom[1] == 2'd0) ? raw_mid : raw_down1;
    column_pass0[3] = (fcap_bottom[1] == 2'd0) ? raw_pass0[2] : raw_pass0[3];
    column_pass1[3] = (fcap_bottom[1] == 2'd0) ? raw_pass1[2] : raw_pass1[3];
    column[4] = raw_down2;
    column_pass0[4] = raw_pass0[4];
    column_pass1[4] = raw_pass1[4];
    if (fcap_bottom[0] == 2'd0) begin
      column[4] = raw_mid;
      column_pass0[4] = raw_pass0[2];
      column_pass1[4] = raw_pass1[2];
    end else if (fcap_bottom[0] == 2'd1) begin
      column[4] = raw_down1;
      column_pass0[4] = raw_pass0[3];
      column_pass1[4] = raw_pass1[3];
    end
  end

  // WINDOW
  // Columns shift once per slot on a gated clock. Index 5*j+r holds row r of column j, and
  // column 0 is the newest (filter column + 2). The confidence test is kept for both contexts
  // because a column entering at select columns 0 and 1 carries the previous row's context.
  wire window_clk;
  reg  [5:0]  win_disp [0:24];
  reg  [9:0]  win_luma [0:24];
  reg         win_conf0 [0:24];
  reg         win_conf1 [0:24];
  reg  [7:0]  centre_conf [0:2];
  reg         win_valid;
  reg  [8:0]  win_x;
  reg  [11:0] win_y;
  reg         win_ctx;
  reg         win_first;
  reg         win_last_col;
  reg         win_last;
  reg         clamp_left2;      // filter column 0
  reg         clamp_left1;      // filter column 1
  reg         clamp_right1;     // filter column 510
  reg  [9:0]  luma_low [0:4];         // one copy per window column
  reg         luma_open [0:4];          // low bound below zero
  reg  [10:0] luma_high [0:4];
  reg  [9:0]  filt_edge;
  wire [9:0]  next_centre_luma = win_luma[7];
  wire [10:0] luma_difference = split_add(next_centre_luma, ~filt_edge, 1'b1);
  wire [10:0] luma_sum = split_add(next_centre_luma, filt_edge, 1'b0);
  wire [12:0] flt_rows = {1'b0, flt_y} + 13'd1;
  wire        bottom_row = flt_ctx ? (flt_rows == ctx1_h) : (flt_rows == ctx0_h);
  reg         flt_bottom;
  integer     j;
  integer     r;

  dpd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_stage[3] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    for (j = 4; j > 0; j = j - 1) begin
      for (r = 0; r < 5; r = r + 1) begin
        win_disp[5*j+r] <= win_disp[5*j-5+r];
        win_luma[5*j+r] <= win_luma[5*j-5+r];
        win_conf0[5*j+r] <= win_conf0[5*j-5+r];
        win_conf1[5*j+r] <= win_conf1[5*j-5+r];
      end
    end
    for (r = 0; r < 5; r = r + 1) begin
      win_disp[r] <= column[r][23:18];
      win_luma[r] <= column[r][9:0];
      win_conf0[r] <= column_pass0[r];
      win_conf1[r] <= column_pass1[r];
    end
    centre_conf[2] <= centre_conf[1];
    centre_conf[1] <= centre_conf[0];
    centre_conf[0] <= raw_mid[17:10];
  end

  always @(posedge clk) begin
    if (se_go) begin
      filt_edge <= flt_ctx ? ctx1_filt_edge : ctx0_filt_edge;
    end
    if (slot_stage[1]) begin
      flt_bottom <= bottom_row;
    end
  end

  always @(posedge window_clk) begin
    if (core_rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= flt_valid;
    end
    win_x <= flt_x;
    win_y <= flt_y;
    win_ctx <= flt_ctx;
    win_first <= (flt_x == 9'd0) && (flt_y == 12'd0);
    win_last_col <= (flt_x == 9'd511);
    win_last <= (flt_x == 9'd511) && flt_bottom;
    clamp_left2 <= (flt_x == 9'd0);
    clamp_left1 <= (flt_x == 9'd1);
    clamp_right1 <= (flt_x == 9'd510);
    for (j = 0; j < 5; j = j + 1) begin
      luma_low[j] <= luma_difference[9:0];
      luma_open[j] <= ~luma_difference[10];
      luma_high[j] <= luma_sum;
    end
  end

  // STAGE 4: NEIGHBOUR TEST
  reg        neighbour_pass [0:24];
  reg        taken [0:24];
  reg  [5:0] taken_disp [0:24];
  reg  [5:0] centre_disp;
  integer    n;

  always @(*) begin
    for (n = 0; n < 25; n = n + 1) begin
      neighbour_pass[n] = (luma_open[n/5] || (win_luma[n] >= luma_low[n/5])) && ({1'b0, win_luma[n]} <= luma_high[n/5]) && (win_ctx ? win_conf1[n] : win_conf0[n]);
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 25; n = n + 1) begin
      taken[n] <= neighbour_pass[n];
      taken_disp[n] <= neighbour_pass[n] ? win_disp[n] : 6'd0;
    end
    centre_disp <= win_disp[12];
  end

  // STAGE 5: ROW GROUPS
  // Copies of the centre column beyond the stripe edge are neighbours, so the centre column is
  // also summed without forcing its centre in.
  reg  [7:0] upper_sum [0:4];             // rows 0 to 2
  reg  [6:0] lower_sum [0:4];             // rows 3 and 4
  reg  [7:0] copy_upper_sum;
  reg  [2:0] column_count [0:4];
  reg  [2:0] copy_count;
  integer    c;

  always @(posedge clk) begin
    for (c = 0; c < 5; c = c + 1) begin
      upper_sum[c] <= {2'd0, taken_disp[5*c]} + {2'd0, taken_disp[5*c+1]} + {2'd0, taken_disp[5*c+2]};
      lower_sum[c] <= {1'd0, taken_disp[5*c+3]} + {1'd0, taken_disp[5*c+4]};
      column_count[c] <= {2'd0, taken[5*c]} + {2'd0, taken[5*c+1]} + {2'd0, taken[5*c+2]} + {2'd0, taken[5*c+3]} + {2'd0, taken[5*c+4]};
    end
    upper_sum[2] <= {2'd0, taken_disp[10]} + {2'd0, taken_disp[11]} + {2'd0, centre_disp};
    column_count[2] <= {2'd0, taken[10]} + {2'd0, taken[11]} + 3'd1 + {2'd0, taken[13]} + {2'd0, taken[14]};
    copy_upper_sum <= {2'd0, taken_disp[10]} + {2'd0, taken_disp[11]} + {2'd0, taken_disp[12]};
    copy_count <= {2'd0, taken[10]} + {2'd0, taken[11]} + {2'd0, taken[12]} + {2'd0, taken[13]} + {2'd0, taken[14]};
  end

  // EDGE FLAGS
  // The window flags are copied once for the count clamps and once for the sum clamps. The
  // copies also hold the pixel one cycle past the window reload, which the sum pairs of stage 7
  // need until stage 9 reads them.
  reg        count_last_col;
  reg        count_right1;
  reg        count_left2;
  reg        count_left1;
  reg        sum_last_col;
  reg        sum_right1;
  reg        sum_left2;
  reg        sum_left1;

  always @(posedge clk) begin
    count_last_col <= win_last_col;
    count_right1 <= clamp_right1;
    count_left2 <= clamp_left2;
    count_left1 <= clamp_left1;
    sum_last_col <= win_last_col;
    sum_right1 <= clamp_right1;
    sum_left2 <= clamp_left2;
    sum_left1 <= clamp_left1;
  end

  // STAGE 6: COLUMN SUMS AND COUNT CLAMPS
  // Columns beyond the stripe edge repeat the edge column, so their sums are reused.
  reg  [8:0] column_sum [0:4];
  reg  [8:0] copy_sum;
  reg  [2:0] edge_count [0:4];
  reg  [3:0] near_count;                  // columns 0 to 2
  reg  [3:0] far_count;                   // columns 3 and 4

  always @(*) begin
    edge_count[0] = column_count[0];
    if (count_last_col) begin
      edge_count[0] = copy_count;
    end else if (count_right1) begin
      edge_count[0] = column_count[1];
    end
    edge_count[1] = count_last_col ? copy_count : column_count[1];
    edge_count[2] = column_count[2];
    edge_count[3] = count_left2 ? copy_count : column_count[3];
    edge_count[4] = column_count[4];
    if (count_left2) begin
      edge_count[4] = copy_count;
    end else if (count_left1) begin
      edge_count[4] = column_count[3];
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < 5; c = c + 1) begin
      column_sum[c] <= {1'd0, upper_sum[c]} + {2'd0, lower_sum[c]};
    end
    copy_sum <= {1'd0, copy_upper_sum} + {2'd0, lower_sum[2]};
    near_count <= {1'd0, edge_count[0]} + {1'd0, edge_count[1]} + {1'd0, edge_count[2]};
    far_count <= {1'd0, edge_count[3]} + {1'd0, edge_count[4]};
  end

  // STAGE 7: SUM CLAMPS AND PAIRS
  // A clamped pair is an edge column taken twice, so it is a shifted sum, and the clamp selects
  // only pick between the adder and the shifted sums.
  reg  [9:0] near_pair;                   // columns 0 and 1
  reg  [9:0] far_pair;                    // columns 3 and 4
  reg  [8:0] middle_sum;
  reg  [4:0] total_count;
  wire [10:0] near_add = split_add({1'd0, column_sum[0]}, {1'd0, column_sum[1]}, 1'b0);
  wire [10:0] far_add = split_add({1'd0, column_sum[3]}, {1'd0, column_sum[4]}, 1'b0);

  always @(posedge clk) begin
    if (sum_last_col) begin
      near_pair <= {copy_sum, 1'b0};
    end else if (sum_right1) begin
      near_pair <= {column_sum[1], 1'b0};
    end else begin
      near_pair <= near_add[9:0];
    end
    if (sum_left2) begin
      far_pair <= {copy_sum, 1'b0};
    end else if (sum_left1) begin
      far_pair <= {column_sum[3], 1'b0};
    end else begin
      far_pair <= far_add[9:0];
    end
    middle_sum <= column_sum[2];
    total_count <= {1'd0, near_count} + {1'd0, far_count};
  end

  // STAGE 8: NEAR TOTAL AND RECIPROCAL
  // RECIP[n] = floor((131072 + n) / (2n)), kept with its triple for the radix-4 product and
  // with 8 added for the top row, which carries the rounding constant 8192 = 8 << 10.
  reg  [9:0]  near_total;                 // at most 945
  reg  [16:0] recip;
  reg  [17:0] recip_triple;
  reg  [16:0] recip_next;
  reg  [17:0] recip_triple_next;
  reg  [11:0] recip_rounded;             // only the bits below 2^22 after the shift
  reg  [11:0] recip_rounded_next;

  always @(*) begin
    case (total_count)
      5'd1:    begin recip_next = 17'd65536; recip_triple_next = 18'd196608; recip_rounded_next = 12'd8; end
      5'd2:    begin recip_next = 17'd32768; recip_triple_next = 18'd98304; recip_rounded_next = 12'd8; end
      5'd3:    begin recip_next = 17'd21845; recip_triple_next = 18'd65535; recip_rounded_next = 12'd1373; end
      5'd4:    begin recip_next = 17'd16384; recip_triple_next = 18'd49152; recip_rounded_next = 12'd8; end
      5'd5:    begin recip_next = 17'd13107; recip_triple_next = 18'd39321; recip_rounded_next = 12'd827; end
      5'd6:    begin recip_next = 17'd10923; recip_triple_next = 18'd32769; recip_rounded_next = 12'd2739; end
      5'd7:    begin recip_next = 17'd9362;  recip_triple_next = 18'd28086; recip_rounded_next = 12'd1178; end
      5'd8:    begin recip_next = 17'd8192;  recip_triple_next = 18'd24576; recip_rounded_next = 12'd8; end
      5'd9:    begin recip_next = 17'd7282;  recip_triple_next = 18'd21846; recip_rounded_next = 12'd3194; end
      5'd10:   begin recip_next = 17'd6554;  recip_triple_next = 18'd19662; recip_rounded_next = 12'd2466; end
      5'd11:   begin recip_next = 17'd5958;  recip_triple_next = 18'd17874; recip_rounded_next = 12'd1870; end
      5'd12:   begin recip_next = 17'd5461;  recip_triple_next = 18'd16383; recip_rounded_next = 12'd1373; end
      5'd13:   begin recip_next = 17'd5041;  recip_triple_next = 18'd15123; recip_rounded_next = 12'd953; end
      5'd14:   begin recip_next = 17'd4681;  recip_triple_next = 18'd14043; recip_rounded_next = 12'd593; end
      5'd15:   begin recip_next = 17'd4369;  recip_triple_next = 18'd13107; recip_rounded_next = 12'd281; end
      5'd16:   begin recip_next = 17'd4096;  recip_triple_next = 18'd12288; recip_rounded_next = 12'd8; end
      5'd17:   begin recip_next = 17'd3855;  recip_triple_next = 18'd11565; recip_rounded_next = 12'd3863; end
      5'd18:   begin recip_next = 17'd3641;  recip_triple_next = 18'd10923; recip_rounded_next = 12'd3649; end
      5'd19:   begin recip_next = 17'd3449;  recip_triple_next = 18'd10347; recip_rounded_next = 12'd3457; end
      5'd20:   begin recip_next = 17'd3277;  recip_triple_next = 18'd9831;  recip_rounded_next = 12'd3285; end
      5'd21:   begin recip_next = 17'd3121;  recip_triple_next = 18'd9363;  recip_rounded_next = 12'd3129; end
      5'd22:   begin recip_next = 17'd2979;  recip_triple_next = 18'd8937;  recip_rounded_next = 12'd2987; end
      5'd23:   begin recip_next = 17'd2849;  recip_triple_next = 18'd8547;  recip_rounded_next = 12'd2857; end
      5'd24:   begin recip_next = 17'd2731;  recip_triple_next = 18'd8193;  recip_rounded_next = 12'd2739; end
      5'd25:   begin recip_next = 17'd2621;  recip_triple_next = 18'd7863;  recip_rounded_next = 12'd2629; end
      default: begin recip_next = 17'd0;     recip_triple_next = 18'd0;      recip_rounded_next = 12'd8; end
    endcase
  end

  always @(posedge clk) begin
    near_total <= {1'd0, middle_sum} + near_pair;
    recip <= recip_next;
    recip_triple <= recip_triple_next;
    recip_rounded <= recip_rounded_next;
  end

  // STAGE 9: TOTAL AND DIGITS
  // The sum is split at bit 6 and its upper part added both ways, so no carry runs the full
  // width. It is registered as decoded two-bit digits, which select the product rows directly.
  reg  [4:0]  digit_one;
  reg  [4:0]  digit_two;
  reg  [4:0]  digit_three;
  reg         digit_top;
  wire [6:0]  total_low = {1'd0, near_total[5:0]} + {1'd0, far_pair[5:0]};
  wire [4:0]  total_high = {1'd0, near_total[9:6]} + {1'd0, far_pair[9:6]};
  wire [4:0]  total_high_carry = {1'd0, near_total[9:6]} + {1'd0, far_pair[9:6]} + 5'd1;
  wire [10:0] total_sum = {total_low[6] ? total_high_carry : total_high, total_low[5:0]};
  integer     k;

  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      digit_one[k] <= (total_sum[2*k +: 2] == 2'd1);
      digit_two[k] <= (total_sum[2*k +: 2] == 2'd2);
      digit_three[k] <= (total_sum[2*k +: 2] == 2'd3);
    end
    digit_top <= total_sum[10];
  end

  // STAGE 10: PRODUCT ROWS
  // Each digit selects 0, 1, 2 or 3 times the reciprocal, and the six rows are reduced to two
  // vectors with full-adder rows. Only bits 21:14 are kept at the end, and the product stays
  // below 2^22 because the sum is at most 63 times the count, so every row is cut to 22 bits.
  reg  [21:0] row [0:5];
  reg  [21:0] level_sum [0:3];
  reg  [21:0] level_carry [0:3];
  reg  [21:0] product_sum;
  reg  [21:0] product_carry;

  always @(*) begin
    for (k = 0; k < 5; k = k + 1) begin
      row[k] = (({5'd0, recip} & {22{digit_one[k]}}) | ({4'd0, recip, 1'b0} & {22{digit_two[k]}})
               | ({4'd0, recip_triple} & {22{digit_three[k]}})) << (2*k);
    end
    row[5] = digit_top ? {recip_rounded, 10'd0} : 22'd8192;
    level_sum[0] = row[0] ^ row[1] ^ row[2];
    level_carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    level_sum[1] = row[3] ^ row[4] ^ row[5];
    level_carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    level_sum[2] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    level_carry[2] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_sum[1]) | (level_carry[0] & level_sum[1])) << 1;
    level_sum[3] = level_sum[2] ^ level_carry[2] ^ level_carry[1];
    level_carry[3] = ((level_sum[2] & level_carry[2]) | (level_sum[2] & level_carry[1]) | (level_carry[2] & level_carry[1])) << 1;
  end

  always @(posedge clk) begin
    product_sum <= level_sum[3];
    product_carry <= level_carry[3];
  end

  // STAGE 11: FINAL ADD
  // The add is cut in three: bits 6:0 give a carry, bits 13:7 a carry for either carry in, and
  // bits 21:14 the result for either carry in. The output register picks the result.
  reg        low_carry;
  reg        middle_carry;
  reg        middle_carry_one;
  reg  [7:0] result;
  reg  [7:0] result_one;
  wire [7:0] low_add = {1'd0, product_sum[6:0]} + {1'd0, product_carry[6:0]};
  wire [7:0] middle_add = {1'd0, product_sum[13:7]} + {1'd0, product_carry[13:7]};
  wire [7:0] middle_add_one = {1'd0, product_sum[13:7]} + {1'd0, product_carry[13:7]} + 8'd1;

  always @(posedge clk) begin
    low_carry <= low_add[7];
    middle_carry <= middle_add[7];
    middle_carry_one <= middle_add_one[7];
    result <= product_sum[21:14] + product_carry[21:14];
    result_one <= product_sum[21:14] + product_carry[21:14] + 8'd1;
  end

  wire result_carry = low_carry ? middle_carry_one : middle_carry;

  // OUTPUT
  // The next slot reloads the window at stage 7 and these fields again at stage 11, so the
  // pixel's own fields are taken at stage 7 and once more at stage 10.
  reg        late_valid;
  reg [8:0]  late_x;
  reg [11:0] late_y;
  reg        late_ctx;
  reg [7:0]  late_conf;
  reg        late_first;
  reg        late_last_col;
  reg        late_last;
  reg        tail_valid;
  reg [8:0]  tail_x;
  reg [11:0] tail_y;
  reg        tail_ctx;
  reg [7:0]  tail_conf;
  reg        tail_first;
  reg        tail_last_col;
  reg        tail_last;

  always @(posedge clk) begin
    if (core_rst) begin
      late_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (slot_stage[7]) begin
        late_valid <= win_valid;
      end
      if (slot_stage[10]) begin
        tail_valid <= late_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (slot_stage[7]) begin
      late_x <= win_x;
      late_y <= win_y;
      late_ctx <= win_ctx;
      late_conf <= centre_conf[2];
      late_first <= win_first;
      late_last_col <= win_last_col;
      late_last <= win_last;
    end
    if (slot_stage[10]) begin
      tail_x <= late_x;
      tail_y <= late_y;
      tail_ctx <= late_ctx;
      tail_conf <= late_conf;
      tail_first <= late_first;
      tail_last_col <= late_last_col;
      tail_last <= late_last;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      fl_valid <= 1'b0;
      fl_first <= 1'b0;
      fl_last_col <= 1'b0;
      fl_last <= 1'b0;
    end else if (slot_stage[12]) begin
      fl_valid <= tail_valid;
      fl_first <= tail_first;
      fl_last_col <= tail_last_col;
      fl_last <= tail_last;
    end
  end

  always @(posedge clk) begin
    if (slot_stage[12]) begin
      fl_x <= tail_x;
      fl_y <= tail_y;
      fl_ctx <= tail_ctx;
      fl_disp <= result_carry ? result_one : result;
      fl_conf <= tail_conf;
    end
  end

endmodule
