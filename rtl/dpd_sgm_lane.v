// One disparity lane of the four-path aggregation, four stages deep with a fifth stage for the sum.
module dpd_sgm_lane (
  input  wire       clk,
  input  wire       core_rst,

  // CONTROL
  input  wire       left_next,     // left path enters stage 1 next cycle
  input  wire       pixel_valid,   // sampled with left_next
  input  wire       sum_next,      // last path reaches the sum stage next cycle

  // STAGE 1
  input  wire [7:0] left_minus,
  input  wire [7:0] left_plus,
  input  wire [7:0] word_own,
  input  wire [7:0] word_minus,
  input  wire [7:0] word_plus,
  input  wire       mask_own,      // 1: disparity outside the predecessor window
  input  wire       mask_minus,
  input  wire       mask_plus,
  input  wire [7:0] p1,

  // STAGE 3
  input  wire [7:0] left_min,
  input  wire [7:0] path_min,      // up, up-left and up-right paths
  input  wire [7:0] path_step,     // P2 or P2_EDGE of the path
  input  wire       path_has,      // predecessor exists

  // STAGE 4
  input  wire [5:0] cost,

  output reg  [7:0] left_cost,
  output reg  [7:0] path_cost,
  output reg  [9:0] sum
);

  // LEFT PATH STAGE FLAGS
  // left_stage[5] marks the left path in the sum stage, which starts each pixel's sum.
  // Each stage 1 operand has its own copy of the left select.
  reg [5:1] left_stage;
  reg [2:0] left_pick;
  reg       left_keep;
  reg       left_load;
  reg       sum_last;

  always @(posedge clk) begin
    if (core_rst) begin
      left_stage <= 5'd0;
      left_pick <= 3'd0;
      left_keep <= 1'b0;
      left_load <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      left_stage <= {left_stage[4:1], left_next};
      left_pick <= {3{left_next}};
      left_load <= left_stage[3] & left_keep;
      sum_last <= sum_next;
      if (left_next)
        left_keep <= pixel_valid;
    end
  end

  // PREDECESSOR TERMS
  // P1 is added to both neighbour terms before the compare, so that stage 1 holds one adder.
  wire [7:0] pick_own;
  wire [7:0] pick_minus;
  wire [7:0] pick_plus;

  assign pick_own = left_pick[0] ? left_cost : word_own;
  assign pick_minus = left_pick[1] ? left_minus : word_minus;
  assign pick_plus = left_pick[2] ? left_plus : word_plus;

  reg [7:0] s1_own;
  reg [8:0] s1_minus;
  reg [8:0] s1_plus;

  always @(posedge clk) begin
    s1_own <= pick_own | {8{mask_own}};
    s1_minus <= {1'b0, pick_minus | {8{mask_minus}}} + {1'b0, p1};
    s1_plus <= {1'b0, pick_plus | {8{mask_plus}}} + {1'b0, p1};
  end

  // LEAST TERM
  // The own term never exceeds 255, so the least term fits in 8 bits.
  wire own_above_minus;
  wire own_above_plus;
  wire minus_above_plus;
  reg  [7:0] s2_least;

  assign own_above_minus = s1_minus < {1'b0, s1_own};
  assign own_above_plus = s1_plus < {1'b0, s1_own};
  assign minus_above_plus = s1_plus < s1_minus;

  always @(posedge clk) begin
    if (own_above_minus && !minus_above_plus)
      s2_least <= s1_minus[7:0];
    else if (own_above_plus && minus_above_plus)
      s2_least <= s1_plus[7:0];
    else
      s2_least <= s1_own;
  end

  // NORMALISE AND CAP AT P2
  // The cap test subtracts the minimum and the step in one sum beside the plain subtract,
  // so that no compare waits for the difference. The least term never lies below the minimum.
  wire [7:0] least_min;
  wire [7:0] excess;
  wire [9:0] over;
  reg  [7:0] s3_step;

  assign least_min = left_stage[3] ? left_min : path_min;
  assign excess = s2_least - least_min;
  assign over = {2'b00, s2_least} - {2'b00, least_min} - {2'b00, path_step};

  always @(posedge clk) begin
    if (!path_has)
      s3_step <= 8'd0;
    else if (over[9])
      s3_step <= excess;
    else
      s3_step <= path_step;
  end

  // PATH COST
  wire [8:0] total;
  wire [7:0] capped;

  assign total = {3'b000, cost} + {1'b0, s3_step};
  assign capped = total[8] ? 8'd255 : total[7:0];

  always @(posedge clk) begin
    path_cost <= capped;
    if (left_load)
      left_cost <= capped;
  end

  // SUM OF THE FOUR PATHS
  reg  [9:0] partial;
  wire [9:0] next_sum;

  assign next_sum = (left_stage[5] ? 10'd0 : partial) + {2'b00, path_cost};

  always @(posedge clk) begin
    partial <= next_sum;
    if (sum_last)
      sum <= next_sum;
  end

endmodule
