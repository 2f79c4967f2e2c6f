// Four-path semi-global aggregation in the fine lanes, with the previous-row path cost store.
module dpd_sgm #(
  parameter LANES = 16
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,

  // FINE COST
  input  wire         fc_go,
  input  wire         fc_valid,
  input  wire [8:0]   fc_x,
  input  wire [11:0]  fc_y,
  input  wire         fc_ctx,
  input  wire [95:0]  fc_cost,
  input  wire [5:0]   fc_base,
  input  wire [5:0]   fc_base_l,
  input  wire [5:0]   fc_base_ul,
  input  wire [5:0]   fc_base_u,
  input  wire [5:0]   fc_base_ur,
  input  wire [9:0]   fc_luma_c,
  input  wire [9:0]   fc_luma_l,
  input  wire [9:0]   fc_luma_ul,
  input  wire [9:0]   fc_luma_u,
  input  wire [9:0]   fc_luma_ur,
  input  wire [39:0]  fc_side,

  // STRIPE CONTEXTS
  input  wire [7:0]   ctx0_p1,
  input  wire [7:0]   ctx0_p2,
  input  wire [7:0]   ctx0_p2_edge,
  input  wire [9:0]   ctx0_edge_thresh,
  input  wire [7:0]   ctx1_p1,
  input  wire [7:0]   ctx1_p2,
  input  wire [7:0]   ctx1_p2_edge,
  input  wire [9:0]   ctx1_edge_thresh,

  // AGGREGATED COSTS
  output reg          sg_go,
  output reg          sg_valid,
  output reg  [8:0]   sg_x,
  output reg  [11:0]  sg_y,
  output reg          sg_ctx,
  output wire [159:0] sg_sum,
  output reg  [5:0]   sg_base,
  output reg  [9:0]   sg_luma,
  output reg  [39:0]  sg_side
);

  // SLOT STROBE DELAYS
  reg [8:1] go_delay;

  always @(posedge clk) begin
    if (core_rst) begin
      go_delay <= 8'd0;
      sg_go <= 1'b0;
    end else begin
      go_delay <= {go_delay[7:1], fc_go};
      sg_go <= go_delay[8];
    end
  end

  // INPUT CAPTURE
  reg        in_valid;
  reg [8:0]  in_x;
  reg [11:0] in_y;
  reg        in_ctx;
  reg [95:0] in_cost;
  reg [5:0]  in_base;
  reg [5:0]  in_base_l;
  reg [5:0]  in_base_ul;
  reg [5:0]  in_base_u;
  reg [5:0]  in_base_ur;
  reg [9:0]  in_luma_c;
  reg [9:0]  in_luma_l;
  reg [9:0]  in_luma_ul;
  reg [9:0]  in_luma_u;
  reg [9:0]  in_luma_ur;
  reg [39:0] in_side;

  always @(posedge clk) begin
    if (core_rst)
      in_valid <= 1'b0;
    else if (fc_go)
      in_valid <= fc_valid;
  end

  always @(posedge clk) begin
    if (fc_go) begin
      in_x <= fc_x;
      in_y <= fc_y;
      in_ctx <= fc_ctx;
      in_cost <= fc_cost;
      in_base <= fc_base;
      in_base_l <= fc_base_l;
      in_base_ul <= fc_base_ul;
      in_base_u <= fc_base_u;
      in_base_ur <= fc_base_ur;
      in_luma_c <= fc_luma_c;
      in_luma_l <= fc_luma_l;
      in_luma_ul <= fc_luma_ul;
      in_luma_u <= fc_luma_u;
      in_luma_ur <= fc_luma_ur;
      in_side <= fc_side;
    end
  end

  // PATH PENALTIES
  function luma_edge;
    input [9:0] centre;
    input [9:0] neighbour;
    input [9:0] threshold;
    reg   [9:0] step;
    begin
      step = (centre > neighbour) ? centre - neighbour : neighbour - centre;
      luma_edge = step > threshold;
    end
  endfunction

  wire [7:0] ctx_p1;
  wire [7:0] ctx_p2;
  wire [7:0] ctx_p2_edge;
  wire [9:0] ctx_thresh;
  wire       first_row;

  assign ctx_p1 = in_ctx ? ctx1_p1 : ctx0_p1;
  assign ctx_p2 = in_ctx ? ctx1_p2 : ctx0_p2;
  assign ctx_p2_edge = in_ctx ? ctx1_p2_edge : ctx0_p2_edge;
  assign ctx_thresh = in_ctx ? ctx1_edge_thresh : ctx0_edge_thresh;
  assign first_row = (in_y == 12'd0);

  reg [7:0] p1;
  reg [7:0] step_left;
  reg [7:0] step_up;
  reg [7:0] step_ul;
  reg [7:0] step_ur;
  reg       has_left;
  reg       has_up;
  reg       has_ul;
  reg       has_ur;

  always @(posedge clk) begin
    if (go_delay[1])
      p1 <= ctx_p1;
    if (go_delay[2]) begin
      step_left <= luma_edge(in_luma_c, in_luma_l, ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_up <= luma_edge(in_luma_c, in_luma_u, ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_ul <= luma_edge(in_luma_c, in_luma_ul, ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_ur <= luma_edge(in_luma_c, in_luma_ur, ctx_thresh) ? ctx_p2_edge : ctx_p2;
      has_left <= (in_x != 9'd0);
      has_up <= !first_row;
      has_ul <= !first_row && (in_x != 9'd0);
      has_ur <= !first_row && (in_x != 9'd511);
    end
  end

  // PREDECESSOR WINDOW MASKS
  // Lane l holds disparity {high, l}, where high is base[5:4] plus one when base[3:0] > l.
  // A predecessor term is in its window exactly when the high parts match for the same low part.
  reg  [5:0]  pred_base;
  wire [47:0] own_high;
  wire [47:0] pred_high;
  wire [15:0] next_mask_own;
  wire [15:0] next_mask_minus;
  wire [15:0] next_mask_plus;

  always @(*) begin
    if (go_delay[1])
      pred_base = in_base_l;
    else if (go_delay[2])
      pred_base = in_base_u;
    else if (go_delay[3])
      pred_base = in_base_ul;
    else
      pred_base = in_base_ur;
  end

  genvar lane;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask
      if (lane == 15) begin : g_top
        assign own_high[3*lane +: 3] = {1'b0, in_base[5:4]};
        assign pred_high[3*lane +: 3] = {1'b0, pred_base[5:4]};
      end else begin : g_low
        assign own_high[3*lane +: 3] = {1'b0, in_base[5:4]} + {2'b00, in_base[3:0] > lane};
        assign pred_high[3*lane +: 3] = {1'b0, pred_base[5:4]} + {2'b00, pred_base[3:0] > lane};
      end
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask_terms
      assign next_mask_own[lane] = own_high[3*lane +: 3] != pred_high[3*lane +: 3];
      assign next_mask_minus[lane] = (own_high[3*lane +: 3] - {2'b00, lane == 0}) != pred_high[3*((lane+15)%16) +: 3];
      assign next_mask_plus[lane] = (own_high[3*lane +: 3] + {2'b00, lane == 15}) != pred_high[3*((lane+1)%16) +: 3];
    end
  endgenerate

  reg [15:0] mask_own;
  reg [15:0] mask_minus;
  reg [15:0] mask_plus;

  always @(posedge clk) begin
    if (|go_delay[4:1]) begin
      mask_own <= next_mask_own;
      mask_minus <= next_mask_minus;
      mask_plus <= next_mask_plus;
    end
  end

  // PREVIOUS-ROW STORE CONTROL
  // Pixel x reads word x+1 of every path, so word 0 is read at x = 511 for the next row.
  // A write waits one cycle when a read of the next pixel falls on the same macros.
  wire [8:0] read_col;
  wire       read_go;
  wire       write_due;
  wire       write_clash;
  wire       write_go;
  reg        write_wait;

  assign read_col = in_x + 9'd1;
  assign read_go = go_delay[1] & in_valid;
  assign write_due = sg_go & sg_valid;
  assign write_clash = read_go & (read_col[0] == sg_x[0]);
  assign write_go = (write_due & ~write_clash) | write_wait;

  always @(posedge clk) begin
    if (core_rst)
      write_wait <= 1'b0;
    else
      write_wait <= write_due & write_clash;
  end

  // Macro order: up even, up odd, up-left even, up-left odd, up-right even, up-right odd
  reg [5:0]  ram_ce;
  reg [5:0]  ram_we;
  reg [47:0] ram_addr;

  genvar ram;

  generate
    for (ram = 0; ram < 6; ram = ram + 1) begin : g_ram_pins
      always @(posedge clk) begin
        if (core_rst) begin
          ram_ce[ram] <= 1'b0;
          ram_we[ram] <= 1'b0;
        end else begin
          ram_ce[ram] <= (read_go && read_col[0] == ram[0]) || (write_go && sg_x[0] == ram[0]);
          ram_we[ram] <= write_go && sg_x[0] == ram[0];
        end
      end

      always @(posedge clk) begin
        if (read_go && read_col[0] == ram[0])
          ram_addr[8*ram +: 8] <= read_col[8:1];
        else if (write_go && sg_x[0] == ram[0])
          ram_addr[8*ram +: 8] <= sg_x[8:1];
      end
    end
  endgenerate

  wire [127:0] path_costs;
  reg  [127:0] up_wdata;
  reg  [127:0] ul_wdata;
  reg  [127:0] ur_wdata;

  always @(posedge clk) begin
    if (go_delay[7])
      up_wdata <= path_costs;
    if (go_delay[8])
      ul_wdata <= path_costs;
    if (sg_go)
      ur_wdata <= path_costs;
  end

  // PREVIOUS-ROW STORE
  wire [127:0] up_even_rdata;
  wire [127:0] up_odd_rdata;
  wire [127:0] ul_even_rdata;
  wire [127:0] ul_odd_rdata;
  wire [127:0] ur_even_rdata;
  wire [127:0] ur_odd_rdata;

  dpd_sram_256x128 u_pc_up_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[7:0]),
    .wdata (up_wdata),
    .rdata (up_even_rdata)
  );

  dpd_sram_256x128 u_pc_up_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[15:8]),
    .wdata (up_wdata),
    .rdata (up_odd_rdata)
  );

  dpd_sram_256x128 u_pc_ul_even (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[23:16]),
    .wdata (ul_wdata),
    .rdata (ul_even_rdata)
  );

  dpd_sram_256x128 u_pc_ul_odd (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[31:24]),
    .wdata (ul_wdata),
    .rdata (ul_odd_rdata)
  );

  dpd_sram_256x128 u_pc_ur_even (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[39:32]),
    .wdata (ur_wdata),
    .rdata (ur_even_rdata)
  );

  dpd_sram_256x128 u_pc_ur_odd (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[47:40]),
    .wdata (ur_wdata),
    .rdata (ur_odd_rdata)
  );

  // READ WORDS AND DELAYS
  // up uses the word read one pixel earlier, up-left two, up-right its own.
  reg [127:0] up_word;
  reg [127:0] ul_word;
  reg [127:0] ur_word;
  reg [127:0] ul_word_delay;

  always @(posedge clk) begin
    if (go_delay[3] & in_valid) begin
      up_word <= read_col[0] ? up_odd_rdata : up_even_rdata;
      ul_word <= read_col[0] ? ul_odd_rdata : ul_even_rdata;
      ur_word <= read_col[0] ? ur_odd_rdata : ur_even_rdata;
      ul_word_delay <= ul_word;
    end
  end

  // PREDECESSOR MINIMA
  wire [7:0] up_tree_min;
  wire [7:0] ul_tree_min;
  wire [7:0] ur_tree_min;
  wire [7:0] left_min;
  wire [127:0] left_costs;
  reg  [7:0] up_min;
  reg  [7:0] ul_min;
  reg  [7:0] ur_min;
  reg  [7:0] ul_min_delay;

  dpd_sgm_min_tree u_up_tree (
    .clk     (clk),
    .word    (up_word),
    .minimum (up_tree_min)
  );

  dpd_sgm_min_tree u_ul_tree (
    .clk     (clk),
    .word    (ul_word),
    .minimum (ul_tree_min)
  );

  dpd_sgm_min_tree u_ur_tree (
    .clk     (clk),
    .word    (ur_word),
    .minimum (ur_tree_min)
  );

  // The left tree sits inside the four-cycle loop: its final level feeds the stage 3 register directly.
  dpd_sgm_min_tree u_left_tree (
    .clk     (clk),
    .word    (left_costs),
    .minimum (left_min)
  );

  always @(posedge clk) begin
    up_min <= up_tree_min;
    ul_min <= ul_tree_min;
    ur_min <= ur_tree_min;
  end

  // SLOT DATA TO THE OUTPUT
  reg        hold_valid;
  reg [8:0]  hold_x;
  reg [11:0] hold_y;
  reg        hold_ctx;
  reg [5:0]  hold_base;
  reg [9:0]  hold_luma;
  reg [39:0] hold_side;
  reg [95:0] stage_cost;

  always @(posedge clk) begin
    if (core_rst) begin
      hold_valid <= 1'b0;
      sg_valid <= 1'b0;
    end else begin
      if (go_delay[4])
        hold_valid <= in_valid;
      if (go_delay[8])
        sg_valid <= hold_valid;
    end
  end

  always @(posedge clk) begin
    if (go_delay[4]) begin
      hold_x <= in_x;
      hold_y <= in_y;
      hold_ctx <= in_ctx;
      hold_base <= in_base;
      hold_luma <= in_luma_c;
      hold_side <= in_side;
      stage_cost <= in_cost;
    end
    if (go_delay[5] & hold_valid)
      ul_min_delay <= ul_min;
    if (go_delay[8]) begin
      sg_x <= hold_x;
      sg_y <= hold_y;
      sg_ctx <= hold_ctx;
      sg_base <= hold_base;
      sg_luma <= hold_luma;
      sg_side <= hold_side;
    end
  end

  // LANE BROADCASTS
  // Stage 1 of the left, up, up-left and up-right paths falls 2, 3, 4 and 5 cycles after fc_go.
  reg [127:0] stage_word;
  reg [7:0]   path_min;
  reg [7:0]   path_step;
  reg         path_has;

  always @(posedge clk) begin
    if (go_delay[2])
      stage_word <= up_word;
    else if (go_delay[3])
      stage_word <= ul_word_delay;
    else if (go_delay[4])
      stage_word <= ur_word;
  end

  always @(posedge clk) begin
    if (go_delay[3]) begin
      path_min <= left_min;
      path_step <= step_left;
      path_has <= has_left;
    end else if (go_delay[4]) begin
      path_min <= up_min;
      path_step <= step_up;
      path_has <= has_up;
    end else if (go_delay[5]) begin
      path_min <= ul_min_delay;
      path_step <= step_ul;
      path_has <= has_ul;
    end else if (go_delay[6]) begin
      path_min <= ur_min;
      path_step <= step_ur;
      path_has <= has_ur;
    end
  end

  // LANES
  wire lane_enable;
  wire lane_clk;
  wire left_load;

  assign lane_enable = core_rst | (|go_delay[8:1]);
  assign left_load = go_delay[5] & hold_valid;

  dpd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
      dpd_sgm_lane u_path (
        .clk        (lane_clk),
        .left_next  (go_delay[1]),
        .left_minus (left_costs[8*((lane+15)%16) +: 8]),
        .left_plus  (left_costs[8*((lane+1)%16) +: 8]),
        .word_own   (stage_word[8*lane +: 8]),
        .word_minus (stage_word[8*((lane+15)%16) +: 8]),
        .word_plus  (stage_word[8*((lane+1)%16) +: 8]),
        .mask_own   (mask_own[lane]),
        .mask_minus (mask_minus[lane]),
        .mask_plus  (mask_plus[lane]),
        .p1         (p1),
        .path_min   (path_min),
        .path_step  (path_step),
        .path_has   (path_has),
        .cost       (stage_cost[6*lane +: 6]),
        .left_load  (left_load),
        .sum_first  (go_delay[5]),
        .sum_last   (go_delay[8]),
        .left_cost  (left_costs[8*lane +: 8]),
        .path_cost  (path_costs[8*lane +: 8]),
        .sum        (sg_sum[10*lane +: 10])
      );
    end
  endgenerate

endmodule
