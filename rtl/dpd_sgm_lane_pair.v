// One lane of the eight-lane aggregation, holding two disparities that take the stages in turn.
module dpd_sgm_lane_pair (
  input  wire        clk,
  input  wire        core_rst,

  // CONTROL
  input  wire        left_next,     // low half of the left path enters stage 1 next cycle
  input  wire        pixel_valid,   // sampled with left_next
  input  wire        sum_next,      // low half of the last path reaches the sum stage next cycle

  // STAGE 1
  input  wire [7:0]  word_own,
  input  wire [7:0]  word_minus,
  input  wire [7:0]  word_plus,
  input  wire        mask_own,      // 1: disparity outside the predecessor window
  input  wire        mask_minus,
  input  wire        mask_plus,
  input  wire [7:0]  p1,

  // STAGE 3
  input  wire [7:0]  path_min,      // every path, the left one included
  input  wire [7:0]  path_step,     // P2 or P2_EDGE of the path
  input  wire        path_has,      // predecessor exists

  // STAGE 4
  input  wire [11:0] cost,          // high half in the top bits

  output reg  [15:0] left_cost,     // high half in the top bits
  output reg  [7:0]  path_cost,
  output reg  [19:0] sum            // high half in the top bits
);

  // STAGE FLAGS
  // stage[5] and stage[6] mark the two halves of the left path in the sum stage.
  reg [6:1] stage;
  reg       left_keep;
  reg       cost_high;
  reg       sum_low;
  reg       sum_high;

  always @(posedge clk) begin
    if (core_rst) begin
      stage <= 6'd0;
      left_keep <= 1'b0;
      cost_high <= 1'b0;
      sum_low <= 1'b0;
      sum_high <= 1'b0;
    end else begin
      stage <= {stage[5:1], left_next};
      cost_high <= !stage[3] & !cost_high;
      sum_low <= sum_next;
      sum_high <= sum_low;
      if (left_next)
        left_keep <= pixel_valid;
    end
  end

  // PREDECESSOR TERMS
  reg [7:0] s1_own;
  reg [8:0] s1_minus;
  reg [8:0] s1_plus;

  always @(posedge clk) begin
    s1_own <= word_own | {8{mask_own}};
    s1_minus <= {1'b0, word_minus | {8{mask_minus}}} + {1'b0, p1};
    s1_plus <= {1'b0, word_plus | {8{mask_plus}}} + {1'b0, p1};
  end

  // LEAST TERM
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
  wire [7:0] excess;
  wire [9:0] over;
  reg  [7:0] s3_step;

  assign excess = s2_least - path_min;
  assign over = {2'b00, s2_least} - {2'b00, path_min} - {2'b00, path_step};

  always @(posedge clk) begin
    if (!path_has)
      s3_step <= 8'd0;
    else if (over[9])
      s3_step <= excess;
    else
      s3_step <= path_step;
  end

  // PATH COST
  wire [5:0] half_cost;
  wire [8:0] total;

  assign half_cost = cost_high ? cost[11:6] : cost[5:0];
  assign total = {3'b000, half_cost} + {1'b0, s3_step};

  always @(posedge clk) begin
    path_cost <= total[8] ? 8'd255 : total[7:0];
  end

  // LEFT PATH COSTS FOR THE NEXT PIXEL
  always @(posedge clk) begin
    if (stage[5] & left_keep)
      left_cost[7:0] <= path_cost;
    if (stage[6] & left_keep)
      left_cost[15:8] <= path_cost;
  end

  // SUM OF THE FOUR PATHS
  // The halves alternate every cycle, so each partial sum comes back two cycles later.
  reg  [9:0] partial;
  reg  [9:0] partial_other;
  wire [9:0] next_sum;

  assign next_sum = ((stage[5] | stage[6]) ? 10'd0 : partial_other) + {2'b00, path_cost};

  always @(posedge clk) begin
    partial <= next_sum;
    partial_other <= partial;
    if (sum_low)
      sum[9:0] <= next_sum;
    if (sum_high)
      sum[19:10] <= next_sum;
  end

endmodule
