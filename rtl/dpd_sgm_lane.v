// One disparity lane of the four-path aggregation, four stages deep.
module dpd_sgm_lane (
  input  wire       clk,

  // STAGE 1
  input  wire       left_next,     // left path enters stage 1 next cycle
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
  input  wire [7:0] path_min,
  input  wire [7:0] path_step,     // P2 or P2_EDGE of the path
  input  wire       path_has,      // predecessor exists

  // STAGE 4
  input  wire [5:0] cost,
  input  wire       left_load,
  input  wire       sum_first,
  input  wire       sum_last,

  output reg  [7:0] left_cost,
  output reg  [7:0] path_cost,
  output reg  [9:0] sum
);

  // PREDECESSOR TERMS
  reg        use_left;

  always @(posedge clk) begin
    use_left <= left_next;
  end

  wire [7:0] pick_own;
  wire [7:0] pick_minus;
  wire [7:0] pick_plus;
  wire [7:0] q_own;
  wire [7:0] q_minus;
  wire [7:0] q_plus;
  wire [7:0] q_side;

  assign pick_own = use_left ? left_cost : word_own;
  assign pick_minus = use_left ? left_minus : word_minus;
  assign pick_plus = use_left ? left_plus : word_plus;

  assign q_own = pick_own | {8{mask_own}};
  assign q_minus = pick_minus | {8{mask_minus}};
  assign q_plus = pick_plus | {8{mask_plus}};

  assign q_side = (q_minus < q_plus) ? q_minus : q_plus;

  reg [7:0] s1_own;
  reg [8:0] s1_side;

  always @(posedge clk) begin
    s1_own <= q_own;
    s1_side <= {1'b0, q_side} + {1'b0, p1};
  end

  // LEAST TERM
  // The own term never exceeds 255, so the least term fits in 8 bits.
  reg [7:0] s2_least;

  always @(posedge clk) begin
    if (s1_side[8] || s1_own < s1_side[7:0])
      s2_least <= s1_own;
    else
      s2_least <= s1_side[7:0];
  end

  // NORMALISE AND CAP AT P2
  wire [7:0] excess;
  reg  [7:0] s3_step;

  assign excess = s2_least - path_min;

  always @(posedge clk) begin
    if (!path_has)
      s3_step <= 8'd0;
    else if (excess < path_step)
      s3_step <= excess;
    else
      s3_step <= path_step;
  end

  // PATH COST AND SUM
  // Both running sums are formed beside the cap so that the cap select comes last.
  wire [8:0] total;
  wire [7:0] capped;
  reg  [9:0] partial;
  wire [9:0] base_sum;
  wire [9:0] plain_sum;
  wire [9:0] capped_sum;
  wire [9:0] next_sum;

  assign total = {3'b000, cost} + {1'b0, s3_step};
  assign capped = total[8] ? 8'd255 : total[7:0];
  assign base_sum = sum_first ? 10'd0 : partial;
  assign plain_sum = base_sum + {4'b0000, cost} + {2'b00, s3_step};
  assign capped_sum = base_sum + 10'd255;
  assign next_sum = total[8] ? capped_sum : plain_sum;

  always @(posedge clk) begin
    path_cost <= capped;
    if (left_load)
      left_cost <= capped;
    partial <= next_sum;
    if (sum_last)
      sum <= next_sum;
  end

endmodule
