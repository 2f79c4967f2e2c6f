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

  // Keys are {sum, k} with k = d - base, so the least key is the smallest disparity of the least sum.
  function [13:0] least_key;
    input [13:0] first;
    input [13:0] second;
    begin
      least_key = (second < first) ? second : first;
    end
  endfunction

  function [9:0] least_sum;
    input [9:0] first;
    input [9:0] second;
    begin
      least_sum = (second < first) ? second : first;
    end
  endfunction

  // SLOT STROBE DELAYS
  reg [6:1] go_delay;

  always @(posedge clk) begin
    if (core_rst) begin
      go_delay <= 6'd0;
      se_go <= 1'b0;
    end else begin
      go_delay <= {go_delay[5:1], sg_go};
      se_go <= go_delay[6];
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

  // LANE OFFSETS IN THE WINDOW
  wire [63:0] offset;
  wire [223:0] key;

  genvar lane;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_key
      assign offset[4*lane +: 4] = lane[3:0] - in_base[3:0];
      assign key[14*lane +: 14] = {in_sum[10*lane +: 10], offset[4*lane +: 4]};
    end
  endgenerate

  // WINNER, FIRST HALF
  reg [55:0] quarter_key;

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 4; group = group + 1) begin
      quarter_key[14*group +: 14] <= least_key(least_key(key[56*group +: 14], key[56*group+14 +: 14]),
                                               least_key(key[56*group+28 +: 14], key[56*group+42 +: 14]));
    end
  end

  // WINNER, SECOND HALF
  reg [13:0] best_key;

  always @(posedge clk) begin
    best_key <= least_key(least_key(quarter_key[13:0], quarter_key[27:14]),
                          least_key(quarter_key[41:28], quarter_key[55:42]));
  end

  // RUNNER-UP AWAY FROM THE WINNER
  wire [4:0]   best_offset;
  wire [159:0] far_sum;

  assign best_offset = {1'b0, best_key[3:0]};

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_far
      wire [4:0] lane_offset;
      wire       near;

      assign lane_offset = {1'b0, offset[4*lane +: 4]};
      assign near = (lane_offset == best_offset) || (lane_offset == best_offset + 5'd1) || (lane_offset + 5'd1 == best_offset);
      assign far_sum[10*lane +: 10] = near ? 10'h3ff : in_sum[10*lane +: 10];
    end
  endgenerate

  reg [79:0] pair_sum;
  reg [9:0]  best_c;
  reg [5:0]  disp_c;

  integer pair;

  always @(posedge clk) begin
    for (pair = 0; pair < 8; pair = pair + 1) begin
      pair_sum[10*pair +: 10] <= least_sum(far_sum[20*pair +: 10], far_sum[20*pair+10 +: 10]);
    end
    best_c <= best_key[13:4];
    disp_c <= in_base + {2'b00, best_key[3:0]};
  end

  reg [19:0] half_sum;
  reg [9:0]  best_d;
  reg [5:0]  disp_d;

  always @(posedge clk) begin
    half_sum[9:0] <= least_sum(least_sum(pair_sum[9:0], pair_sum[19:10]),
                               least_sum(pair_sum[29:20], pair_sum[39:30]));
    half_sum[19:10] <= least_sum(least_sum(pair_sum[49:40], pair_sum[59:50]),
                                 least_sum(pair_sum[69:60], pair_sum[79:70]));
    best_d <= best_c;
    disp_d <= disp_c;
  end

  // CONFIDENCE
  reg [9:0] margin;
  reg [5:0] disp_e;

  always @(posedge clk) begin
    margin <= least_sum(half_sum[9:0], half_sum[19:10]) - best_d;
    disp_e <= disp_d;
  end

  reg        hold_valid;
  reg [8:0]  hold_x;
  reg [11:0] hold_y;
  reg        hold_ctx;
  reg [7:0]  hold_gain;
  reg [9:0]  hold_luma;
  reg [39:0] hold_side;

  wire [17:0] product;
  wire [7:0]  conf;

  assign product = margin * hold_gain;
  assign conf = (product > 18'd4095) ? 8'd255 : product[11:4];

  // OUTPUT
  always @(posedge clk) begin
    if (core_rst) begin
      hold_valid <= 1'b0;
      se_valid <= 1'b0;
    end else begin
      if (go_delay[4])
        hold_valid <= in_valid;
      if (go_delay[6])
        se_valid <= hold_valid;
    end
  end

  always @(posedge clk) begin
    if (go_delay[4]) begin
      hold_x <= in_x;
      hold_y <= in_y;
      hold_ctx <= in_ctx;
      hold_gain <= in_ctx ? ctx1_conf_gain : ctx0_conf_gain;
      hold_luma <= in_luma;
      hold_side <= in_side;
    end
    if (go_delay[6]) begin
      se_x <= hold_x;
      se_y <= hold_y;
      se_ctx <= hold_ctx;
      se_disp <= disp_e;
      se_conf <= conf;
      se_luma <= hold_luma;
      se_side <= hold_side;
    end
  end

endmodule
