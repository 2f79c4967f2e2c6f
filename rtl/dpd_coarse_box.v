// Coarse 5x5 box filter of the matching costs and the winning disparity.
module dpd_coarse_box (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,

  // COSTS IN
  input  wire         cc_go,
  input  wire [7:0]   cc_x,
  input  wire [159:0] cc_cost,
  input  wire [28:0]  cc_side,

  // WINNER OUT
  output reg          cb_go,
  output reg          cb_valid,
  output reg  [7:0]   cb_x,
  output reg  [2:0]   cb_field,
  output reg          cb_parity,
  output reg  [4:0]   cb_winner
);

  // STAGE STROBES
  // stage[i] is high i cycles after cc_go. Slots are at least four cycles
  // apart, so every group of four stages holds one slot at a time, and the
  // datapath takes eight disparities a cycle from stage 3 on.
  reg [13:1] stage;

  always @(posedge clk) begin
    if (core_rst) begin
      stage <= 13'd0;
      cb_go <= 1'b0;
    end else begin
      stage <= {stage[12:1], cc_go};
      cb_go <= stage[13];
    end
  end

  // BAND ROTATION
  // oldest names the pair holding the row four rows above the entering one.
  // It advances at cost column 0 whether the row is valid or not.
  reg [1:0]  oldest;

  always @(posedge clk) begin
    if (core_rst) begin
      oldest <= 2'd0;
    end else if (cc_go && cc_x == 8'd0) begin
      oldest <= oldest + 2'd1;
    end
  end

  // SLOT CAPTURE
  reg [7:0]  slot_column;
  reg [1:0]  slot_top;
  reg [1:0]  slot_bottom;
  reg [12:0] slot_box;                    // {box_valid, box_x, box_field, box_parity}

  always @(posedge clk) begin
    if (cc_go) begin
      slot_column <= cc_x;
      slot_top <= cc_side[16:15];
      slot_bottom <= cc_side[14:13];
      slot_box <= cc_side[12:0];
    end
  end

  // BAND MACRO PINS
  // Every pair is read in the cycle after cc_go. The oldest pair is written
  // two cycles later from the entering row, which is captured with the read
  // data and so stays in place for the four cycles of the vertical sums.
  reg [3:0]    band_ce;
  reg [3:0]    band_we;
  reg [7:0]    band_addr [0:3];
  reg [159:0]  enter_cost;
  wire [127:0] wide_rdata [0:3];
  wire [31:0]  narrow_rdata [0:3];
  integer      p;

  always @(posedge clk) begin
    if (core_rst) begin
      band_ce <= 4'd0;
      band_we <= 4'd0;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        band_ce[p] <= cc_go | (stage[2] && oldest == p[1:0]);
        band_we[p] <= stage[2] && oldest == p[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (cc_go) begin
      for (p = 0; p < 4; p = p + 1) begin
        band_addr[p] <= cc_x;
      end
    end
  end

  dpd_sram_256x128 u_band0_wide (
    .clk   (clk),
    .ce    (band_ce[0]),
    .we    (band_we[0]),
    .addr  (band_addr[0]),
    .wdata (enter_cost[127:0]),
    .rdata (wide_rdata[0])
  );

  dpd_sram_256x32 u_band0_narrow (
    .clk   (clk),
    .ce    (band_ce[0]),
    .we    (band_we[0]),
    .addr  (band_addr[0]),
    .wdata (enter_cost[159:128]),
    .rdata (narrow_rdata[0])
  );

  dpd_sram_256x128 u_band1_wide (
    .clk   (clk),
    .ce    (band_ce[1]),
    .we    (band_we[1]),
    .addr  (band_addr[1]),
    .wdata (enter_cost[127:0]),
    .rdata (wide_rdata[1])
  );

  dpd_sram_256x32 u_band1_narrow (
    .clk   (clk),
    .ce    (band_ce[1]),
    .we    (band_we[1]),
    .addr  (band_addr[1]),
    .wdata (enter_cost[159:128]),
    .rdata (narrow_rdata[1])
  );

  dpd_sram_256x128 u_band2_wide (
    .clk   (clk),
    .ce    (band_ce[2]),
    .we    (band_we[2]),
    .addr  (band_addr[2]),
    .wdata (enter_cost[127:0]),
    .rdata (wide_rdata[2])
  );

  dpd_sram_256x32 u_band2_narrow (
    .clk   (clk),
    .ce    (band_ce[2]),
    .we    (band_we[2]),
    .addr  (band_addr[2]),
    .wdata (enter_cost[159:128]),
    .rdata (narrow_rdata[2])
  );

  dpd_sram_256x128 u_band3_wide (
    .clk   (clk),
    .ce    (band_ce[3]),
    .we    (band_we[3]),
    .addr  (band_addr[3]),
    .wdata (enter_cost[127:0]),
    .rdata (wide_rdata[3])
  );

  dpd_sram_256x32 u_band3_narrow (
    .clk   (clk),
    .ce    (band_ce[3]),
    .we    (band_we[3]),
    .addr  (band_addr[3]),
    .wdata (enter_cost[159:128]),
    .rdata (narrow_rdata[3])
  );

  // ROW CAPTURE AND TERM SELECTS
  // Term k of the vertical sum is window row k - 2. Each term picks one of
  // the four pairs by a one-hot select, and the last term may also pick the
  // entering row. The selects are kept twice, one copy for each half of a
  // chunk, to halve their load.
  wire         rows_clk;
  wire         band_clk;
  reg  [159:0] band_row [0:3];
  reg  [3:0]   term_select [0:4];
  reg  [3:0]   term_select_copy [0:4];
  reg  [3:0]   term_select_next [0:4];
  reg  [1:0]   enter_select;
  reg  [2:0]   term_age [0:4];
  integer      k;

  dpd_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (stage[2] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  dpd_clock_gate u_band_gate (
    .clk         (clk),
    .enable      ((|stage[5:2]) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always @* begin
    term_age[0] = 3'd2 + {1'b0, slot_top};
    term_age[1] = (slot_top != 2'd0) ? 3'd3 : 3'd2;
    term_age[2] = 3'd2;
    term_age[3] = (slot_bottom != 2'd0) ? 3'd1 : 3'd2;
    term_age[4] = 3'd2 - {1'b0, slot_bottom};
    for (k = 0; k < 5; k = k + 1) begin
      term_select_next[k] = 4'd0;
      if (term_age[k] != 3'd0) begin
        term_select_next[k][oldest - term_age[k][1:0]] = 1'b1;
      end
    end
  end

  // The rows shift down one chunk a cycle after the capture, so the pick
  // reads a fixed 40 bits and needs no chunk mux behind the macros. The
  // entering row is written in the cycle after its capture, before it first
  // shifts.
  always @(posedge band_clk) begin
    if (stage[2]) begin
      for (p = 0; p < 4; p = p + 1) begin
        band_row[p] <= {narrow_rdata[p], wide_rdata[p]};
      end
      enter_cost <= cc_cost;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        band_row[p] <= {40'd0, band_row[p][159:40]};
      end
      enter_cost <= {40'd0, enter_cost[159:40]};
    end
  end

  always @(posedge rows_clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      term_select[k] <= term_select_next[k];
      term_select_copy[k] <= term_select_next[k];
    end
    enter_select <= {2{term_age[4] == 3'd0}};
  end

  // TERM PICK
  // Chunk q holds disparities 8q to 8q+7, 40 bits of every row.
  wire         pick_clk;
  wire         pick_go = |stage[6:3];
  reg  [39:0]  term [0:4];
  reg  [39:0]  term_next [0:4];

  dpd_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @* begin
    for (k = 0; k < 5; k = k + 1) begin
      term_next[k] = 40'd0;
      for (p = 0; p < 4; p = p + 1) begin
        term_next[k][19:0] = term_next[k][19:0] | (band_row[p][19:0] & {20{term_select[k][p]}});
        term_next[k][39:20] = term_next[k][39:20] | (band_row[p][39:20] & {20{term_select_copy[k][p]}});
      end
    end
    term_next[4][19:0] = term_next[4][19:0] | (enter_cost[19:0] & {20{enter_select[0]}});
    term_next[4][39:20] = term_next[4][39:20] | (enter_cost[39:20] & {20{enter_select[1]}});
  end

  always @(posedge pick_clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      term[k] <= term_next[k];
    end
  end

  // VERTICAL SUMS AND COLUMN HISTORY
  // The chain shifts one chunk per vertical sum, so the same chunk of the
  // column sum i columns back sits at chain entry 4i - 1.
  wire         sum_clk;
  wire         sum_go = |stage[7:4];
  reg  [63:0]  column_sum;
  reg  [63:0]  column_sum_next;
  reg  [63:0]  column_chain [0:15];
  reg  [7:0]   total;
  integer      d;
  integer      i;

  dpd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @* begin
    for (d = 0; d < 8; d = d + 1) begin
      total = 8'd0;
      for (k = 0; k < 5; k = k + 1) begin
        total = total + {3'd0, term[k][5*d +: 5]};
      end
      column_sum_next[8*d +: 8] = total;
    end
  end

  always @(posedge sum_clk) begin
    column_sum <= column_sum_next;
    column_chain[0] <= column_sum;
    for (i = 1; i < 16; i = i + 1) begin
      column_chain[i] <= column_chain[i-1];
    end
  end

  // COLUMN CLAMPS
  // Term i of the box sum reads the column sum of age 2 - clamp(i - 2).
  // Bit 0 of a flag pair is a margin of 1 or more, bit 1 a margin of 2.
  reg  [1:0]   span_low;
  reg  [1:0]   span_high;
  reg  [12:0]  box_slot;
  wire [7:0]   box_column = slot_column - 8'd2;

  always @(posedge clk) begin
    if (stage[4]) begin
      span_low <= {box_column > 8'd1, box_column != 8'd0};
      span_high <= {box_column < 8'd254, box_column != 8'd255};
      box_slot <= slot_box;
    end
  end

  // BOX SUMS
  // The five spans are added in two stages, three and two, and then joined.
  wire         box_clk;
  wire         box_go = |stage[9:5];
  reg  [63:0]  column_tap [0:4];
  reg  [63:0]  span [0:4];
  reg  [79:0]  near_box;
  reg  [79:0]  near_box_next;
  reg  [71:0]  far_box;
  reg  [71:0]  far_box_next;
  reg  [79:0]  box_sum;

  dpd_clock_gate u_box_gate (
    .clk         (clk),
    .enable      (box_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always @* begin
    column_tap[0] = column_sum;
    column_tap[1] = column_chain[3];
    column_tap[2] = column_chain[7];
    column_tap[3] = column_chain[11];
    column_tap[4] = column_chain[15];
    span[0] = span_low[1] ? column_tap[4] : (span_low[0] ? column_tap[3] : column_tap[2]);
    span[1] = span_low[0] ? column_tap[3] : column_tap[2];
    span[2] = column_tap[2];
    span[3] = span_high[0] ? column_tap[1] : column_tap[2];
    span[4] = span_high[1] ? column_tap[0] : (span_high[0] ? column_tap[1] : column_tap[2]);
    for (d = 0; d < 8; d = d + 1) begin
      near_box_next[10*d +: 10] = {2'd0, span[0][8*d +: 8]} + {2'd0, span[1][8*d +: 8]} + {2'd0, span[2][8*d +: 8]};
      far_box_next[9*d +: 9] = {1'd0, span[3][8*d +: 8]} + {1'd0, span[4][8*d +: 8]};
    end
  end

  always @(posedge box_clk) begin
    near_box <= near_box_next;
    far_box <= far_box_next;
    for (d = 0; d < 8; d = d + 1) begin
      box_sum[10*d +: 10] <= near_box[10*d +: 10] + {1'd0, far_box[9*d +: 9]};
    end
  end

  // WINNER
  // Candidates are {cost, index} and come in rising index order. Every
  // minimum keeps the lower index among equal sums, so ties go to the
  // smallest d. The eight sums of a chunk are reduced by pairs over three
  // stages.
  function [14:0] pick2;
    input [14:0] first;
    input [14:0] second;
    begin
      pick2 = (second[14:5] < first[14:5]) ? second : first;
    end
  endfunction

  wire         duel_go = |stage[10:7];
  wire [1:0]   duel_chunk = {stage[9] | stage[10], stage[8] | stage[10]};
  reg  [14:0]  candidate [0:7];
  reg  [14:0]  duel_best [0:3];
  reg  [12:0]  late_slot;
  reg  [12:0]  final_slot;
  integer      m;

  always @* begin
    for (m = 0; m < 8; m = m + 1) begin
      candidate[m] = {box_sum[10*m +: 10], duel_chunk, m[2:0]};
    end
  end

  always @(posedge clk) begin
    if (duel_go) begin
      for (m = 0; m < 4; m = m + 1) begin
        duel_best[m] <= pick2(candidate[2*m], candidate[2*m+1]);
      end
    end
    if (stage[8]) begin
      late_slot <= box_slot;
    end
    if (stage[12]) begin
      final_slot <= late_slot;
    end
  end

  // PAIR BEST
  wire         pair_go = |stage[11:8];
  reg  [14:0]  pair_best [0:1];

  always @(posedge clk) begin
    if (pair_go) begin
      pair_best[0] <= pick2(duel_best[0], duel_best[1]);
      pair_best[1] <= pick2(duel_best[2], duel_best[3]);
    end
  end

  // CHUNK BEST
  wire         chunk_go = |stage[12:9];
  reg  [14:0]  chunk_best;

  always @(posedge clk) begin
    if (chunk_go) begin
      chunk_best <= pick2(pair_best[0], pair_best[1]);
    end
  end

  // RUNNING BEST
  // The running best holds the lower disparities, so it is kept on a tie.
  // The first chunk of a slot replaces it whatever it holds.
  wire         run_go = |stage[13:10];
  reg  [14:0]  run_best;
  wire [14:0]  run_next = (stage[10] || chunk_best[14:5] < run_best[14:5]) ? chunk_best : run_best;

  always @(posedge clk) begin
    if (run_go) begin
      run_best <= run_next;
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (core_rst) begin
      cb_valid <= 1'b0;
    end else if (stage[13]) begin
      cb_valid <= final_slot[12];
    end
  end

  always @(posedge clk) begin
    if (stage[13]) begin
      cb_x <= final_slot[11:4];
      cb_field <= final_slot[3:1];
      cb_parity <= final_slot[0];
      cb_winner <= run_next[4:0];
    end
  end

endmodule
