// Winner disparity and confidence from the sixteen aggregated costs of a pixel.
module dpd_select (
  input  wire         clk,
  input  wire         core_rst,

  // AGGREGATED COSTS
  input  wire         sg_go,
  input  wire         sg_valid,
  input  wire [8:0]   sg_x,
  input  wire [11:0]  sg_y,
  input  wire         sg_ctx,
  input  wire [159:0] sg_sum,
  input  wire [5:0]   sg_base,
  input  wire [9:0]   sg_luma,
  input  wire [39:0]  sg_side,

  // STRIPE CONTEXTS
  input  wire [7:0]   ctx0_conf_gain,
  input  wire [7:0]   ctx1_conf_gain,

  // WINNER
  output reg          se_go,
  output reg          se_valid,
  output reg  [8:0]   se_x,
  output reg  [11:0]  se_y,
  output reg          se_ctx,
  output reg  [5:0]   se_disp,
  output reg  [7:0]   se_conf,
  output reg  [9:0]   se_luma,
  output reg  [39:0]  se_side
);

  // Keys are {sum, wrapped, lane}, where wrapped marks a lane below base[3:0] and so at the top of the window.
  // The least key is then the smallest disparity of the least sum, without a subtract ahead of the compares.
  // All six compares of a four-way minimum run side by side, and a one-hot pick follows.
  function [14:0] least4;
    input [59:0] value;
    reg   [14:0] v0;
    reg   [14:0] v1;
    reg   [14:0] v2;
    reg   [14:0] v3;
    reg          lt10;
    reg          lt20;
    reg          lt30;
    reg          lt21;
    reg          lt31;
    reg          lt32;
    begin
      v0 = value[14:0];
      v1 = value[29:15];
      v2 = value[44:30];
      v3 = value[59:45];
      lt10 = v1 < v0;
      lt20 = v2 < v0;
      lt30 = v3 < v0;
      lt21 = v2 < v1;
      lt31 = v3 < v1;
      lt32 = v3 < v2;
      least4 = ({15{!lt10 && !lt20 && !lt30}} & v0)
             | ({15{lt10 && !lt21 && !lt31}} & v1)
             | ({15{lt20 && lt21 && !lt32}} & v2)
             | ({15{lt30 && lt31 && lt32}} & v3);
    end
  endfunction

  function [9:0] least4_sum;
    input [39:0] value;
    reg   [9:0]  v0;
    reg   [9:0]  v1;
    reg   [9:0]  v2;
    reg   [9:0]  v3;
    reg          lt10;
    reg          lt20;
    reg          lt30;
    reg          lt21;
    reg          lt31;
    reg          lt32;
    begin
      v0 = value[9:0];
      v1 = value[19:10];
      v2 = value[29:20];
      v3 = value[39:30];
      lt10 = v1 < v0;
      lt20 = v2 < v0;
      lt30 = v3 < v0;
      lt21 = v2 < v1;
      lt31 = v3 < v1;
      lt32 = v3 < v2;
      least4_sum = ({10{!lt10 && !lt20 && !lt30}} & v0)
                 | ({10{lt10 && !lt21 && !lt31}} & v1)
                 | ({10{lt20 && lt21 && !lt32}} & v2)
                 | ({10{lt30 && lt31 && lt32}} & v3);
    end
  endfunction

  // SLOT STROBE DELAYS
  reg [9:1] go_delay;
  reg [2:0] hold_take;
  reg [2:0] late_take;
  reg [3:0] out_take;

  always @(posedge clk) begin
    if (core_rst) begin
      go_delay <= 9'd0;
      hold_take <= 3'd0;
      late_take <= 3'd0;
      out_take <= 4'd0;
      se_go <= 1'b0;
    end else begin
      go_delay <= {go_delay[8:1], sg_go};
      hold_take <= {3{go_delay[3]}};
      late_take <= {3{go_delay[7]}};
      out_take <= {4{go_delay[8]}};
      se_go <= go_delay[9];
    end
  end

  // INPUT CAPTURE
  reg         in_valid;
  reg [8:0]   in_x;
  reg [11:0]  in_y;
  reg         in_ctx;
  reg [159:0] in_sum;
  reg [5:0]   in_base;
  reg [9:0]   in_luma;
  reg [39:0]  in_side;

  always @(posedge clk) begin
    if (core_rst)
      in_valid <= 1'b0;
    else if (sg_go)
      in_valid <= sg_valid;
  end

  always @(posedge clk) begin
    if (sg_go) begin
      in_x <= sg_x;
      in_y <= sg_y;
      in_ctx <= sg_ctx;
      in_sum <= sg_sum;
      in_base <= sg_base;
      in_luma <= sg_luma;
      in_side <= sg_side;
    end
  end

  // WINNER
  // The datapath runs every cycle. in_sum holds its pixel until the far minimum has read it, four cycles after sg_go.
  wire [239:0] key;
  reg  [59:0]  quarter_key;
  reg  [14:0]  best_key;

  genvar lane;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_key
      assign key[15*lane +: 15] = {in_sum[10*lane +: 10], lane[3:0] < in_base[3:0], lane[3:0]};
    end
  endgenerate

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 4; group = group + 1) begin
      quarter_key[15*group +: 15] <= least4(key[60*group +: 60]);
    end
    best_key <= least4(quarter_key);
  end

  // RUNNER-UP AWAY FROM THE WINNER
  // A lane is near when it is the winner's lane or a lane beside it, unless the pair straddles
  // base[3:0], where the window wraps from its last disparity to its first.
  wire [15:0]  best_lane;
  wire [15:0]  base_lane;
  wire [15:0]  next_near;
  wire [159:0] far_sum;
  reg  [15:0]  near;
  reg  [5:0]   disp_c;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_far
      assign best_lane[lane] = best_key[3:0] == lane;
      assign base_lane[lane] = in_base[3:0] == lane;
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_near
      assign next_near[lane] = best_lane[lane]
                             || (best_lane[(lane+15)%16] && !base_lane[lane])
                             || (best_lane[(lane+1)%16] && !base_lane[(lane+1)%16]);
      assign far_sum[10*lane +: 10] = in_sum[10*lane +: 10] | {10{near[lane]}};
    end
  endgenerate

  always @(posedge clk) begin
    near <= next_near;
    if (go_delay[3])
      disp_c <= in_base + {2'b00, best_key[3:0] - in_base[3:0]};
  end

  reg  [39:0] far_quarter;
  reg  [9:0]  second;
  reg  [9:0]  best_sum;

  always @(posedge clk) begin
    for (group = 0; group < 4; group = group + 1) begin
      far_quarter[10*group +: 10] <= least4_sum(far_sum[40*group +: 40]);
    end
    second <= least4_sum(far_quarter);
    best_sum <= best_key[14:5];
  end

  // CONFIDENCE
  // The product is formed from four two-bit slices of the gain, summed over the next two stages.
  reg  [9:0]  margin;
  reg  [7:0]  hold_gain;
  reg  [47:0] gain_slice;
  reg  [13:0] gain_low;
  reg  [13:0] gain_high;
  reg  [5:0]  disp_d;
  wire [17:0] product;
  wire [7:0]  conf;

  assign product = {4'd0, gain_low} + {gain_high, 4'd0};
  assign conf = (product > 18'd4095) ? 8'd255 : product[11:4];

  integer slice;

  always @(posedge clk) begin
    margin <= second - best_sum;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      gain_slice[12*slice +: 12] <= {2'd0, margin} * hold_gain[2*slice +: 2];
    end
    gain_low <= {2'd0, gain_slice[11:0]} + {gain_slice[23:12], 2'd0};
    gain_high <= {2'd0, gain_slice[35:24]} + {gain_slice[47:36], 2'd0};
    if (go_delay[6])
      disp_d <= disp_c;
  end

  // OUTPUT
  reg        hold_valid;
  reg [8:0]  hold_x;
  reg [11:0] hold_y;
  reg        hold_ctx;
  reg [9:0]  hold_luma;
  reg [39:0] hold_side;
  reg        late_valid;
  reg [8:0]  late_x;
  reg [11:0] late_y;
  reg        late_ctx;
  reg [9:0]  late_luma;
  reg [39:0] late_side;

  always @(posedge clk) begin
    if (core_rst) begin
      hold_valid <= 1'b0;
      late_valid <= 1'b0;
      se_valid <= 1'b0;
    end else begin
      if (hold_take[0])
        hold_valid <= in_valid;
      if (late_take[0])
        late_valid <= hold_valid;
      if (out_take[0])
        se_valid <= late_valid;
    end
  end

  always @(posedge clk) begin
    if (hold_take[0]) begin
      hold_x <= in_x;
      hold_y <= in_y;
      hold_ctx <= in_ctx;
      hold_gain <= in_ctx ? ctx1_conf_gain : ctx0_conf_gain;
    end
    if (hold_take[1])
      hold_luma <= in_luma;
    if (hold_take[2])
      hold_side <= in_side;

    if (late_take[0]) begin
      late_x <= hold_x;
      late_y <= hold_y;
      late_ctx <= hold_ctx;
    end
    if (late_take[1])
      late_luma <= hold_luma;
    if (late_take[2])
      late_side <= hold_side;

    if (out_take[0]) begin
      se_x <= late_x;
      se_y <= late_y;
      se_ctx <= late_ctx;
      se_disp <= disp_d;
    end
    if (out_take[1])
      se_conf <= conf;
    if (out_take[2])
      se_luma <= late_luma;
    if (out_take[3])
      se_side <= late_side;
  end

endmodule
