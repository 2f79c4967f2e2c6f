// Coarse matching costs of one pixel over 32 disparities.
module dpd_coarse_cost (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,

  // CENSUS IN
  input  wire         c5_go,
  input  wire         c5_valid,
  input  wire [7:0]   c5_x,
  input  wire [10:0]  c5_y,
  input  wire [23:0]  c5_census_left,
  input  wire [23:0]  c5_census_right,
  input  wire [28:0]  c5_side,

  // COSTS OUT
  output reg          cc_go,
  output reg          cc_valid,
  output reg  [7:0]   cc_x,
  output reg  [10:0]  cc_y,
  output reg  [159:0] cc_cost,            // disparity d in bits 5d+4:5d
  output reg  [28:0]  cc_side
);

  // SLOT CAPTURE
  // Entry k of the history holds the right code of column x-k, entry 0 the
  // current one. It shifts on every slot, valid or not, and entries of the
  // previous row are masked by x below.
  wire         capture_clk;
  reg  [767:0] history;
  reg  [7:0]   slot_x;
  reg  [10:0]  slot_y;
  reg  [28:0]  slot_side;
  reg          slot_valid;
  reg          cost_go;

  dpd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (c5_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    history <= {history[743:0], c5_census_right};
    slot_x <= c5_x;
    slot_y <= c5_y;
    slot_side <= c5_side;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      slot_valid <= 1'b0;
      cost_go <= 1'b0;
    end else begin
      cost_go <= c5_go;
      if (c5_go) begin
        slot_valid <= c5_valid;
      end
    end
  end

  // HAMMING DISTANCES
  // Each 24-bit count is taken as four six-bit group counts with a register between, and the
  // left code is copied for every eight disparities to keep its fan-out low.
  wire         group_clk;
  reg  [23:0]  code_copy [0:3];
  reg  [383:0] group_count;               // group g of d in bits 12d+3g+2:12d+3g
  reg  [383:0] group_count_next;
  reg  [23:0]  difference;
  reg  [2:0]   ones;
  reg          group_go;
  integer      d;
  integer      g;
  integer      k;

  always @(posedge capture_clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      code_copy[k] <= c5_census_left;
    end
  end

  dpd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (cost_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @* begin
    for (d = 0; d < 32; d = d + 1) begin
      difference = code_copy[d / 8] ^ history[24*d +: 24];
      for (g = 0; g < 4; g = g + 1) begin
        ones = 3'd0;
        for (k = 0; k < 6; k = k + 1) begin
          ones = ones + {2'd0, difference[6*g+k]};
        end
        group_count_next[12*d+3*g +: 3] = ones;
      end
    end
  end

  always @(posedge group_clk) begin
    group_count <= group_count_next;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      group_go <= 1'b0;
    end else begin
      group_go <= cost_go;
    end
  end

  // COSTS
  // The slot registers still hold this slot, because the next c5_go is at
  // least four cycles after the last one. A right column left of 0 costs
  // the maximum.
  reg  [159:0] cost;

  always @* begin
    for (d = 0; d < 32; d = d + 1) begin
      cost[5*d +: 5] = ({2'd0, group_count[12*d +: 3]} + {2'd0, group_count[12*d+3 +: 3]}
                      + {2'd0, group_count[12*d+6 +: 3]} + {2'd0, group_count[12*d+9 +: 3]}) | {5{d > slot_x}};
    end
  end

  // OUTPUT REGISTERS
  wire         output_clk;

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (group_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge clk) begin
    if (core_rst) begin
      cc_go <= 1'b0;
      cc_valid <= 1'b0;
    end else begin
      cc_go <= group_go;
      if (group_go) begin
        cc_valid <= slot_valid;
      end
    end
  end

  always @(posedge output_clk) begin
    cc_x <= slot_x;
    cc_y <= slot_y;
    cc_cost <= cost;
    cc_side <= slot_side;
  end

endmodule
