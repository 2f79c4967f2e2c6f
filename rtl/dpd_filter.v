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
  reg [10:1] slot_stage;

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
      slot_stage <= 10'd0;
      fl_go <= 1'b0;
    end else begin
      slot_stage <= {slot_stage[9:1], se_go};
      fl_go <= slot_stage[10];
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

  always @(*) begin
    column[0] = raw_up2;
    if (fcap_top[0] == 2'd0) begin
      column[0] = raw_mid;
    end else if (fcap_top[0] == 2'd1) begin
      column[0] = raw_up1;
    end
    column[1] = (fcap_top[1] == 2'd0) ? raw_mid : raw_up1;
    column[2] = raw_mid;
    column[3] = (fcap_bottom[1] == 2'd0) ? raw_mid : raw_down1;
    column[4] = raw_down2;
    if (fcap_bottom[0] == 2'd0) begin
      column[4] = raw_mid;
    end else if (fcap_bottom[0] == 2'd1) begin
      column[4] = raw_down1;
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
  reg  [9:0]  luma_low;
  reg  [10:0] luma_high;
  reg  [9:0]  filt_edge;
  wire [9:0]  next_centre_luma = win_luma[7];
  wire [12:0] flt_rows = {1'b0, flt_y} + 13'd1;
  wire        bottom_row = flt_ctx ? (flt_rows == ctx1_h) : (flt_rows == ctx0_h);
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
      win_conf0[r] <= (column[r][17:10] >= ctx0_filt_conf);
      win_conf1[r] <= (column[r][17:10] >= ctx1_filt_conf);
    end
    centre_conf[2] <= centre_conf[1];
    centre_conf[1] <= centre_conf[0];
    centre_conf[0] <= raw_mid[17:10];
  end

  always @(posedge clk) begin
    if (se_go) begin
      filt_edge <= flt_ctx ? ctx1_filt_edge : ctx0_filt_edge;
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
    win_last <= (flt_x == 9'd511) && bottom_row;
    clamp_left2 <= (flt_x == 9'd0);
    clamp_left1 <= (flt_x == 9'd1);
    clamp_right1 <= (flt_x == 9'd510);
    luma_low <= (next_centre_luma > filt_edge) ? next_centre_luma - filt_edge : 10'd0;
    luma_high <= {1'b0, next_centre_luma} + {1'b0, filt_edge};
  end

  // STAGE A1: NEIGHBOUR TEST
  reg        taken [0:24];
  integer    n;

  always @(posedge clk) begin
    for (n = 0; n < 25; n = n + 1) begin
      taken[n] <= (win_luma[n] >= luma_low) && ({1'b0, win_luma[n]} <= luma_high) && (win_ctx ? win_conf1[n] : win_conf0[n]);
    end
  end

  // STAGE A2: COLUMN SUMS
  // Copies of the centre column beyond the stripe edge are neighbours, so the centre column is
  // also summed without forcing its centre in.
  reg  [5:0] taken_disp [0:24];
  reg  [8:0] column_sum [0:4];
  reg  [2:0] column_count [0:4];
  reg  [8:0] copy_sum;
  reg  [2:0] copy_count;
  integer    c;

  always @(*) begin
    for (n = 0; n < 25; n = n + 1) begin
      taken_disp[n] = taken[n] ? win_disp[n] : 6'd0;
    end
  end

  always @(posedge clk) begin
    for (c = 0; c < 5; c = c + 1) begin
      if (c == 2) begin
        column_sum[c] <= {3'd0, taken_disp[10]} + {3'd0, taken_disp[11]} + {3'd0, win_disp[12]} + {3'd0, taken_disp[13]} + {3'd0, taken_disp[14]};
        column_count[c] <= {2'd0, taken[10]} + {2'd0, taken[11]} + 3'd1 + {2'd0, taken[13]} + {2'd0, taken[14]};
      end else begin
        column_sum[c] <= {3'd0, taken_disp[5*c]} + {3'd0, taken_disp[5*c+1]} + {3'd0, taken_disp[5*c+2]} + {3'd0, taken_disp[5*c+3]} + {3'd0, taken_disp[5*c+4]};
        column_count[c] <= {2'd0, taken[5*c]} + {2'd0, taken[5*c+1]} + {2'd0, taken[5*c+2]} + {2'd0, taken[5*c+3]} + {2'd0, taken[5*c+4]};
      end
    end
    copy_sum <= {3'd0, taken_disp[10]} + {3'd0, taken_disp[11]} + {3'd0, taken_disp[12]} + {3'd0, taken_disp[13]} + {3'd0, taken_disp[14]};
    copy_count <= {2'd0, taken[10]} + {2'd0, taken[11]} + {2'd0, taken[12]} + {2'd0, taken[13]} + {2'd0, taken[14]};
  end

  // STAGE B1: COLUMN CLAMPS AND PART SUMS
  // Columns beyond the stripe edge repeat the edge column, so their sums are reused.
  reg  [8:0]  edge_sum [0:4];
  reg  [2:0]  edge_count [0:4];
  reg  [9:0]  near_sum;                   // columns 0 to 2
  reg  [9:0]  far_sum;                    // columns 3 and 4
  reg  [4:0]  total_count;

  always @(*) begin
    edge_sum[0] = column_sum[0];
    edge_count[0] = column_count[0];
    if (win_last_col) begin
      edge_sum[0] = copy_sum;
      edge_count[0] = copy_count;
    end else if (clamp_right1) begin
      edge_sum[0] = column_sum[1];
      edge_count[0] = column_count[1];
    end
    edge_sum[1] = win_last_col ? copy_sum : column_sum[1];
    edge_count[1] = win_last_col ? copy_count : column_count[1];
    edge_sum[2] = column_sum[2];
    edge_count[2] = column_count[2];
    edge_sum[3] = clamp_left2 ? copy_sum : column_sum[3];
    edge_count[3] = clamp_left2 ? copy_count : column_count[3];
    edge_sum[4] = column_sum[4];
    edge_count[4] = column_count[4];
    if (clamp_left2) begin
      edge_sum[4] = copy_sum;
      edge_count[4] = copy_count;
    end else if (clamp_left1) begin
      edge_sum[4] = column_sum[3];
      edge_count[4] = column_count[3];
    end
  end

  always @(posedge clk) begin
    near_sum <= {1'd0, edge_sum[0]} + {1'd0, edge_sum[1]} + {1'd0, edge_sum[2]};
    far_sum <= {1'd0, edge_sum[3]} + {1'd0, edge_sum[4]};
    total_count <= {2'd0, edge_count[0]} + {2'd0, edge_count[1]} + {2'd0, edge_count[2]} + {2'd0, edge_count[3]} + {2'd0, edge_count[4]};
  end

  // STAGE B2: TOTAL AND RECIPROCAL
  // RECIP[n] = floor((131072 + n) / (2n))
  reg  [10:0] total_sum;
  reg  [16:0] recip;
  reg  [16:0] recip_table;

  always @(*) begin
    case (total_count)
      5'd1:    recip_table = 17'd65536;
      5'd2:    recip_table = 17'd32768;
      5'd3:    recip_table = 17'd21845;
      5'd4:    recip_table = 17'd16384;
      5'd5:    recip_table = 17'd13107;
      5'd6:    recip_table = 17'd10923;
      5'd7:    recip_table = 17'd9362;
      5'd8:    recip_table = 17'd8192;
      5'd9:    recip_table = 17'd7282;
      5'd10:   recip_table = 17'd6554;
      5'd11:   recip_table = 17'd5958;
      5'd12:   recip_table = 17'd5461;
      5'd13:   recip_table = 17'd5041;
      5'd14:   recip_table = 17'd4681;
      5'd15:   recip_table = 17'd4369;
      5'd16:   recip_table = 17'd4096;
      5'd17:   recip_table = 17'd3855;
      5'd18:   recip_table = 17'd3641;
      5'd19:   recip_table = 17'd3449;
      5'd20:   recip_table = 17'd3277;
      5'd21:   recip_table = 17'd3121;
      5'd22:   recip_table = 17'd2979;
      5'd23:   recip_table = 17'd2849;
      5'd24:   recip_table = 17'd2731;
      5'd25:   recip_table = 17'd2621;
      default: recip_table = 17'd0;
    endcase
  end

  always @(posedge clk) begin
    total_sum <= {1'd0, near_sum} + {1'd0, far_sum};
    recip <= recip_table;
  end

  // STAGE C1: PARTIAL PRODUCTS
  // The 11 x 17 product is taken in four-bit slices of the reciprocal and summed over two more
  // stages, because even an 11 x 8 product does not close in one cycle after placement.
  reg [14:0] slice_product [0:3];
  reg [10:0] top_product;                 // recip[16] is set only for a count of 1

  always @(posedge clk) begin
    slice_product[0] <= total_sum * recip[3:0];
    slice_product[1] <= total_sum * recip[7:4];
    slice_product[2] <= total_sum * recip[11:8];
    slice_product[3] <= total_sum * recip[15:12];
    top_product <= recip[16] ? total_sum : 11'd0;
  end

  // STAGE C2: BYTE PRODUCTS
  reg [18:0] low_product;
  reg [18:0] high_product;
  reg [10:0] top_delayed;

  always @(posedge clk) begin
    low_product <= {4'd0, slice_product[0]} + {slice_product[1], 4'd0};
    high_product <= {4'd0, slice_product[2]} + {slice_product[3], 4'd0};
    top_delayed <= top_product;
  end

  // STAGE C3: ROUNDING AND OUTPUT
  // The product stays below 2^22 because the sum is at most 63 times the count.
  wire [21:0] product = {3'd0, low_product} + {high_product[13:0], 8'd0} + {top_delayed[5:0], 16'd0} + 22'd8192;

  // The next slot can reload the window at stage 7, so the pixel's own fields are taken there,
  // before the reload, and kept until the output.
  reg        late_valid;
  reg [8:0]  late_x;
  reg [11:0] late_y;
  reg        late_ctx;
  reg [7:0]  late_conf;
  reg        late_first;
  reg        late_last_col;
  reg        late_last;

  always @(posedge clk) begin
    if (core_rst) begin
      late_valid <= 1'b0;
    end else if (slot_stage[7]) begin
      late_valid <= win_valid;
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
  end

  always @(posedge clk) begin
    if (core_rst) begin
      fl_valid <= 1'b0;
      fl_first <= 1'b0;
      fl_last_col <= 1'b0;
      fl_last <= 1'b0;
    end else if (slot_stage[10]) begin
      fl_valid <= late_valid;
      fl_first <= late_first;
      fl_last_col <= late_last_col;
      fl_last <= late_last;
    end
  end

  always @(posedge clk) begin
    if (slot_stage[10]) begin
      fl_x <= late_x;
      fl_y <= late_y;
      fl_ctx <= late_ctx;
      fl_disp <= product[21:14];
      fl_conf <= late_conf;
    end
  end

endmodule
