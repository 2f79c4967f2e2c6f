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

  localparam GROUPS = LANES / 4;
  localparam EXTRA = 64 / LANES - 4;   // cycles that a slot adds to four

  genvar lane;
  genvar group;
  genvar ram;
  genvar path;

  // SLOT STROBE DELAYS
  reg [12+EXTRA:1] go_delay;

  always @(posedge clk) begin
    if (core_rst) begin
      go_delay <= {(12+EXTRA){1'b0}};
      sg_go <= 1'b0;
    end else begin
      go_delay <= {go_delay[11+EXTRA:1], fc_go};
      sg_go <= go_delay[11+EXTRA];
    end
  end

  // CLOCK GATES
  // Wide banks that load on one strobe are gated rather than enabled, so no strobe fans out to them.
  wire in_clk;
  wire hold_clk;
  wire late_clk;
  wire out_clk;
  wire capture_clk;
  wire word_clk;
  wire lane_clk;
  reg  capture_on;
  reg  word_on;
  reg  lane_on;

  dpd_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (fc_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (go_delay[4] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  dpd_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (go_delay[8+EXTRA] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  dpd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (go_delay[11+EXTRA] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  dpd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_on | core_rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  dpd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_on | core_rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  dpd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_on | core_rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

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

  always @(posedge in_clk) begin
    if (core_rst)
      in_valid <= 1'b0;
    else
      in_valid <= fc_valid;
  end

  always @(posedge in_clk) begin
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

  // STRIPE CONTEXT
  reg [7:0] ctx_p1;
  reg [7:0] ctx_p2;
  reg [7:0] ctx_p2_edge;
  reg [9:0] ctx_thresh;

  always @(posedge clk) begin
    if (go_delay[2]) begin
      ctx_p1 <= in_ctx ? ctx1_p1 : ctx0_p1;
      ctx_p2 <= in_ctx ? ctx1_p2 : ctx0_p2;
      ctx_p2_edge <= in_ctx ? ctx1_p2_edge : ctx0_p2_edge;
      ctx_thresh <= in_ctx ? ctx1_edge_thresh : ctx0_edge_thresh;
    end
  end

  // PATH PENALTIES
  function [9:0] luma_step;
    input [9:0]  centre;
    input [9:0]  neighbour;
    reg   [10:0] forward;
    reg   [9:0]  backward;
    begin
      forward = {1'b0, centre} - {1'b0, neighbour};
      backward = neighbour - centre;
      luma_step = forward[10] ? backward : forward[9:0];
    end
  endfunction

  reg [9:0] luma_step_l;
  reg [9:0] luma_step_u;
  reg [9:0] luma_step_ul;
  reg [9:0] luma_step_ur;
  reg [7:0] step_left;
  reg [7:0] step_up;
  reg [7:0] step_ul;
  reg [7:0] step_ur;
  reg       has_left;
  reg       has_up;
  reg       has_ul;
  reg       has_ur;

  always @(posedge clk) begin
    if (go_delay[2]) begin
      luma_step_l <= luma_step(in_luma_c, in_luma_l);
      luma_step_u <= luma_step(in_luma_c, in_luma_u);
      luma_step_ul <= luma_step(in_luma_c, in_luma_ul);
      luma_step_ur <= luma_step(in_luma_c, in_luma_ur);
    end
    if (go_delay[4]) begin
      step_left <= (luma_step_l > ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_up <= (luma_step_u > ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_ul <= (luma_step_ul > ctx_thresh) ? ctx_p2_edge : ctx_p2;
      step_ur <= (luma_step_ur > ctx_thresh) ? ctx_p2_edge : ctx_p2;
      has_left <= (in_x != 9'd0);
      has_up <= (in_y != 12'd0);
      has_ul <= (in_y != 12'd0) && (in_x != 9'd0);
      has_ur <= (in_y != 12'd0) && (in_x != 9'd511);
    end
  end

  // PREDECESSOR WINDOW MASKS
  // Disparity d belongs to low part d mod 16, which is {high, low} with high base[5:4] plus one when base[3:0] > low.
  // A predecessor term is in its window exactly when the high parts match for the same low part.
  // The predecessor bases shift past the mask logic one a path: left, up, up-left, up-right.
  // Sixteen lanes hold one low part each, and eight lanes hold low parts l and l+8 in turn.
  reg  [5:0]  mask_base;
  reg  [23:0] pred_base;
  wire [47:0] own_high;
  wire [47:0] pred_high;
  wire [15:0] next_mask_own;
  wire [15:0] next_mask_minus;
  wire [15:0] next_mask_plus;
  reg         mask_high;     // eight lanes: the upper low parts load next

  generate
    if (LANES == 16) begin : g_mask_step
      always @(posedge clk) begin
        if (go_delay[2]) begin
          mask_base <= in_base;
          pred_base <= {in_base_ur, in_base_ul, in_base_u, in_base_l};
        end else begin
          pred_base <= {pred_base[23:18], pred_base[23:6]};
        end
      end
    end else begin : g_mask_step_pair
      always @(posedge clk) begin
        if (go_delay[2])
          mask_high <= 1'b0;
        else
          mask_high <= !mask_high;
      end

      always @(posedge clk) begin
        if (go_delay[2]) begin
          mask_base <= in_base;
          pred_base <= {in_base_ur, in_base_ul, in_base_u, in_base_l};
        end else if (mask_high) begin
          pred_base <= {pred_base[23:18], pred_base[23:6]};
        end
      end
    end
  endgenerate

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask
      if (lane == 15) begin : g_top
        assign own_high[3*lane +: 3] = {1'b0, mask_base[5:4]};
        assign pred_high[3*lane +: 3] = {1'b0, pred_base[5:4]};
      end else begin : g_low
        assign own_high[3*lane +: 3] = {1'b0, mask_base[5:4]} + {2'b00, mask_base[3:0] > lane};
        assign pred_high[3*lane +: 3] = {1'b0, pred_base[5:4]} + {2'b00, pred_base[3:0] > lane};
      end
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask_terms
      assign next_mask_own[lane] = own_high[3*lane +: 3] != pred_high[3*lane +: 3];
      assign next_mask_minus[lane] = (own_high[3*lane +: 3] - {2'b00, lane == 0}) != pred_high[3*((lane+15)%16) +: 3];
      assign next_mask_plus[lane] = (own_high[3*lane +: 3] + {2'b00, lane == 15}) != pred_high[3*((lane+1)%16) +: 3];
    end
  endgenerate

  reg [LANES-1:0] mask_own;
  reg [LANES-1:0] mask_minus;
  reg [LANES-1:0] mask_plus;

  generate
    if (LANES == 16) begin : g_mask_load
      always @(posedge clk) begin
        mask_own <= next_mask_own;
        mask_minus <= next_mask_minus;
        mask_plus <= next_mask_plus;
      end
    end else begin : g_mask_load_pair
      always @(posedge clk) begin
        if (mask_high) begin
          mask_own <= next_mask_own[15:8];
          mask_minus <= next_mask_minus[15:8];
          mask_plus <= next_mask_plus[15:8];
        end else begin
          mask_own <= next_mask_own[7:0];
          mask_minus <= next_mask_minus[7:0];
          mask_plus <= next_mask_plus[7:0];
        end
      end
    end
  endgenerate

  // SLOT DATA TO THE OUTPUT
  reg        hold_valid;
  reg [8:0]  hold_x;
  reg [11:0] hold_y;
  reg        hold_ctx;
  reg [5:0]  hold_base;
  reg [9:0]  hold_luma;
  reg [39:0] hold_side;
  reg [95:0] hold_cost;
  reg        late_valid;
  reg [8:0]  late_x;
  reg [11:0] late_y;
  reg        late_ctx;
  reg [5:0]  late_base;
  reg [9:0]  late_luma;
  reg [39:0] late_side;

  always @(posedge hold_clk) begin
    if (core_rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= in_valid;
  end

  always @(posedge hold_clk) begin
    hold_x <= in_x;
    hold_y <= in_y;
    hold_ctx <= in_ctx;
    hold_base <= in_base;
    hold_luma <= in_luma_c;
    hold_side <= in_side;
    hold_cost <= in_cost;
  end

  always @(posedge late_clk) begin
    if (core_rst)
      late_valid <= 1'b0;
    else
      late_valid <= hold_valid;
  end

  always @(posedge late_clk) begin
    late_x <= hold_x;
    late_y <= hold_y;
    late_ctx <= hold_ctx;
    late_base <= hold_base;
    late_luma <= hold_luma;
    late_side <= hold_side;
  end

  always @(posedge out_clk) begin
    if (core_rst)
      sg_valid <= 1'b0;
    else
      sg_valid <= late_valid;
  end

  always @(posedge out_clk) begin
    sg_x <= late_x;
    sg_y <= late_y;
    sg_ctx <= late_ctx;
    sg_base <= late_base;
    sg_luma <= late_luma;
    sg_side <= late_side;
  end

  // PREVIOUS-ROW STORE REQUESTS
  // Pixel x reads word x+1 of every path, so word 0 is read at x = 511 for the next row.
  // Each macro pair gets its own copy of the request registers because the pairs sit apart.
  // A write waits one cycle when the read of a later pixel falls on the same macro.
  // The write data of a path is complete one cycle before its write is due and holds four cycles, which covers the wait.
  reg [2:0]  read_go;
  reg [2:0]  read_odd;
  reg [23:0] read_addr;
  reg [2:0]  write_valid;
  reg [26:0] write_col;
  reg [2:0]  write_wait;
  wire [2:0] write_due;
  wire [2:0] write_clash;
  wire [2:0] write_go;

  generate
    for (path = 0; path < 3; path = path + 1) begin : g_request
      always @(posedge clk) begin
        if (core_rst) begin
          read_go[path] <= 1'b0;
          write_valid[path] <= 1'b0;
          write_wait[path] <= 1'b0;
        end else begin
          read_go[path] <= go_delay[1] & in_valid;
          if (go_delay[9+EXTRA])
            write_valid[path] <= late_valid;
          write_wait[path] <= write_due[path] & write_clash[path];
        end
      end

      always @(posedge clk) begin
        read_odd[path] <= ~in_x[0];
        read_addr[8*path +: 8] <= in_x[8:1] + {7'd0, in_x[0]};
        if (go_delay[9+EXTRA])
          write_col[9*path +: 9] <= late_x;
      end

      assign write_due[path] = go_delay[10+EXTRA+path] & write_valid[path];
      assign write_clash[path] = read_go[path] & (read_odd[path] == write_col[9*path]);
      assign write_go[path] = (write_due[path] & ~write_clash[path]) | write_wait[path];
    end
  endgenerate

  // Macro order: up even, up odd, up-left even, up-left odd, up-right even, up-right odd
  reg [5:0]  ram_ce;
  reg [5:0]  ram_we;
  reg [47:0] ram_addr;
  wire [5:0] read_hit;
  wire [5:0] write_hit;

  generate
    for (ram = 0; ram < 6; ram = ram + 1) begin : g_ram_pins
      assign read_hit[ram] = read_go[ram/2] && read_odd[ram/2] == ram[0];
      assign write_hit[ram] = write_go[ram/2] && write_col[9*(ram/2)] == ram[0];

      always @(posedge clk) begin
        if (core_rst) begin
          ram_ce[ram] <= 1'b0;
          ram_we[ram] <= 1'b0;
        end else begin
          ram_ce[ram] <= read_hit[ram] | write_hit[ram];
          ram_we[ram] <= write_hit[ram];
        end
      end

      always @(posedge clk) begin
        if (read_hit[ram])
          ram_addr[8*ram +: 8] <= read_addr[8*(ram/2) +: 8];
        else
          ram_addr[8*ram +: 8] <= write_col[9*(ram/2)+1 +: 8];
      end
    end
  endgenerate

  // PREVIOUS-ROW STORE
  wire [8*LANES-1:0] path_costs;
  reg  [127:0] up_wdata;
  reg  [127:0] ul_wdata;
  reg  [127:0] ur_wdata;
  wire [767:0] ram_rdata;

  dpd_sram_256x128 u_pc_up_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[7:0]),
    .wdata (up_wdata),
    .rdata (ram_rdata[127:0])
  );

  dpd_sram_256x128 u_pc_up_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[15:8]),
    .wdata (up_wdata),
    .rdata (ram_rdata[255:128])
  );

  dpd_sram_256x128 u_pc_ul_even (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[23:16]),
    .wdata (ul_wdata),
    .rdata (ram_rdata[383:256])
  );

  dpd_sram_256x128 u_pc_ul_odd (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[31:24]),
    .wdata (ul_wdata),
    .rdata (ram_rdata[511:384])
  );

  dpd_sram_256x128 u_pc_ur_even (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[39:32]),
    .wdata (ur_wdata),
    .rdata (ram_rdata[639:512])
  );

  dpd_sram_256x128 u_pc_ur_odd (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[47:40]),
    .wdata (ur_wdata),
    .rdata (ram_rdata[767:640])
  );

  // READ CAPTURE
  // Every macro has its own capture bank, and the parity select comes one stage later.
  reg         read_edge;
  reg [767:0] ram_word;

  always @(posedge clk) begin
    if (core_rst) begin
      read_edge <= 1'b0;
      capture_on <= 1'b0;
    end else begin
      read_edge <= read_go[0];
      capture_on <= read_edge;
    end
  end

  // With eight lanes the up-left path reads the older words until fc_go+8 and the up-right path the new ones from fc_go+9.
  generate
    if (LANES == 16) begin : g_word_on
      always @(posedge clk) begin
        if (core_rst)
          word_on <= 1'b0;
        else
          word_on <= capture_on;
      end
    end else begin : g_word_on_late
      reg [2:0] word_wait;

      always @(posedge clk) begin
        if (core_rst) begin
          word_wait <= 3'd0;
          word_on <= 1'b0;
        end else begin
          word_wait <= {word_wait[1:0], capture_on};
          word_on <= word_wait[2];
        end
      end
    end
  endgenerate

  always @(posedge capture_clk) begin
    ram_word <= ram_rdata;
  end

  // READ WORDS AND DELAYS
  // up uses the word read one pixel earlier, up-left two, up-right its own.
  reg [11:0]  word_odd;          // per path and lane group
  reg [127:0] up_word;
  reg [127:0] ul_word;
  reg [127:0] ur_word;
  reg [127:0] ul_word_delay;

  always @(posedge clk) begin
    if (go_delay[4])
      word_odd <= {12{~in_x[0]}};
  end

  generate
    for (group = 0; group < 4; group = group + 1) begin : g_word
      always @(posedge word_clk) begin
        up_word[32*group +: 32] <= word_odd[group] ? ram_word[128+32*group +: 32] : ram_word[32*group +: 32];
        ul_word[32*group +: 32] <= word_odd[4+group] ? ram_word[384+32*group +: 32] : ram_word[256+32*group +: 32];
        ur_word[32*group +: 32] <= word_odd[8+group] ? ram_word[640+32*group +: 32] : ram_word[512+32*group +: 32];
      end
    end
  endgenerate

  always @(posedge word_clk) begin
    ul_word_delay <= ul_word;
  end

  // PREDECESSOR MINIMA
  wire [7:0]  up_min;
  wire [7:0]  ul_min;
  wire [7:0]  ur_min;
  wire [8*GROUPS-1:0] left_min;
  wire [127:0] left_costs;

  dpd_sgm_min_tree u_up_tree (
    .clk     (clk),
    .word    (up_word),
    .minimum (up_min)
  );

  dpd_sgm_min_tree u_ul_tree (
    .clk     (clk),
    .word    (ul_word_delay),
    .minimum (ul_min)
  );

  dpd_sgm_min_tree u_ur_tree (
    .clk     (clk),
    .word    (ur_word),
    .minimum (ur_min)
  );

  // With sixteen lanes the left tree closes the four-cycle loop: lane stage 4, quarter minima, one copy per lane group.
  dpd_sgm_min_tree #(
    .COPIES (GROUPS)
  ) u_left_tree (
    .clk     (clk),
    .word    (left_costs),
    .minimum (left_min)
  );

  // LANE GROUP BROADCASTS
  // Each group of four lanes has its own strobes and copies of the shared operands.
  // Sixteen lanes take one path a cycle, eight lanes one half of a path a cycle, from fc_go+4 on.
  always @(posedge clk) begin
    if (core_rst)
      lane_on <= 1'b0;
    else
      lane_on <= |go_delay[10+EXTRA:2];
  end

  localparam ONE_LANES = (LANES == 16) ? LANES : 0;    // lanes of one disparity
  localparam PAIR_LANES = (LANES == 8) ? LANES : 0;    // lanes of two disparities
  localparam WINDOW_BYTES = (LANES == 8) ? 10 : 0;

  reg [GROUPS-1:0]   lane_go;
  reg [GROUPS-1:0]   cost_take;
  reg [GROUPS-1:0]   sum_go;
  reg [127:0]        stage_word;
  reg [79:0]         stage_window;   // eight lanes: low parts 8h-1 to 8h+8 of the half h
  reg [95:0]         stage_cost;
  reg [8*GROUPS-1:0] group_p1;
  reg [8*GROUPS-1:0] path_min;
  reg [8*GROUPS-1:0] path_step;
  reg [GROUPS-1:0]   path_has;

  // The stage 3 operands of sixteen lanes load every cycle and are right only in the cycle that reads them.
  generate
    for (group = 0; group < ONE_LANES / 4; group = group + 1) begin : g_group
      reg [2:0] path_take;      // left, up, up-left operands, else up-right
      reg [2:0] write_take;     // up, up-left, up-right write data

      always @(posedge clk) begin
        if (core_rst) begin
          lane_go[group] <= 1'b0;
          cost_take[group] <= 1'b0;
          sum_go[group] <= 1'b0;
          path_take <= 3'd0;
          write_take <= 3'd0;
        end else begin
          lane_go[group] <= go_delay[2];
          cost_take[group] <= go_delay[5];
          sum_go[group] <= go_delay[9];
          path_take <= {path_take[1:0], go_delay[4]};
          write_take <= {write_take[1:0], go_delay[8]};
        end
      end

      always @(posedge clk) begin
        if (lane_go[group])
          group_p1[8*group +: 8] <= ctx_p1;

        if (cost_take[group])
          stage_cost[24*group +: 24] <= hold_cost[24*group +: 24];

        if (path_take[0]) begin
          path_step[8*group +: 8] <= step_left;
          path_has[group] <= has_left;
        end else if (path_take[1]) begin
          path_step[8*group +: 8] <= step_up;
          path_has[group] <= has_up;
        end else if (path_take[2]) begin
          path_step[8*group +: 8] <= step_ul;
          path_has[group] <= has_ul;
        end else begin
          path_step[8*group +: 8] <= step_ur;
          path_has[group] <= has_ur;
        end

        if (path_take[1])
          path_min[8*group +: 8] <= up_min;
        else if (path_take[2])
          path_min[8*group +: 8] <= ul_min;
        else
          path_min[8*group +: 8] <= ur_min;

        if (write_take[0])
          up_wdata[32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[1])
          ul_wdata[32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[2])
          ur_wdata[32*group +: 32] <= path_costs[32*group +: 32];
      end
    end

    // The stage 3 operands of eight lanes load once a path and hold for both halves.
    for (group = 0; group < PAIR_LANES / 4; group = group + 1) begin : g_group_pair
      reg [6:0] path_take;      // left, -, up, -, up-left, -, up-right operands
      reg [5:0] write_take;     // low and high halves of the up, up-left and up-right write data

      always @(posedge clk) begin
        if (core_rst) begin
          lane_go[group] <= 1'b0;
          cost_take[group] <= 1'b0;
          sum_go[group] <= 1'b0;
          path_take <= 7'd0;
          write_take <= 6'd0;
        end else begin
          lane_go[group] <= go_delay[2];
          cost_take[group] <= go_delay[5];
          sum_go[group] <= go_delay[12];
          path_take <= {path_take[5:0], go_delay[4]};
          write_take <= {write_take[4:0], go_delay[9]};
        end
      end

      always @(posedge clk) begin
        if (lane_go[group])
          group_p1[8*group +: 8] <= ctx_p1;

        if (cost_take[group]) begin
          stage_cost[24*group +: 24] <= hold_cost[24*group +: 24];
          stage_cost[48+24*group +: 24] <= hold_cost[48+24*group +: 24];
        end

        if (path_take[0]) begin
          path_step[8*group +: 8] <= step_left;
          path_has[group] <= has_left;
          path_min[8*group +: 8] <= left_min[8*group +: 8];
        end else if (path_take[2]) begin
          path_step[8*group +: 8] <= step_up;
          path_has[group] <= has_up;
          path_min[8*group +: 8] <= up_min;
        end else if (path_take[4]) begin
          path_step[8*group +: 8] <= step_ul;
          path_has[group] <= has_ul;
          path_min[8*group +: 8] <= ul_min;
        end else if (path_take[6]) begin
          path_step[8*group +: 8] <= step_ur;
          path_has[group] <= has_ur;
          path_min[8*group +: 8] <= ur_min;
        end

        if (write_take[0])
          up_wdata[32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[1])
          up_wdata[64+32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[2])
          ul_wdata[32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[3])
          ul_wdata[64+32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[4])
          ur_wdata[32*group +: 32] <= path_costs[32*group +: 32];
        if (write_take[5])
          ur_wdata[64+32*group +: 32] <= path_costs[32*group +: 32];
      end
    end
  endgenerate

  // STAGE WORD
  // Each pair of lanes has its own one-hot picks, so that no pick drives more than 16 bits.
  // The word is zero outside the three cycles that load it.
  generate
    for (lane = 0; lane < ONE_LANES; lane = lane + 2) begin : g_word_pick
      reg [2:0] word_pick;      // up, up-left, up-right word

      always @(posedge clk) begin
        if (core_rst)
          word_pick <= 3'd0;
        else
          word_pick <= {word_pick[1:0], go_delay[3]};
      end

      always @(posedge clk) begin
        stage_word[8*lane +: 16] <= ({16{word_pick[0]}} & up_word[8*lane +: 16])
                                  | ({16{word_pick[1]}} & ul_word_delay[8*lane +: 16])
                                  | ({16{word_pick[2]}} & ur_word[8*lane +: 16]);
      end
    end
  endgenerate

  // STAGE WINDOW
  // Eight lanes take every stage 1 operand from a window of ten low parts, the left path's too.
  // Byte i of the window holds low part 8h-1+i (mod 16) of the half h, so lane l finds its own term at i = l+1.
  // Each pair of window bytes has its own one-hot picks: left, up, up-left and up-right, each low then high.
  generate
    for (lane = 0; lane < WINDOW_BYTES; lane = lane + 2) begin : g_window_pick
      reg [7:0] window_pick;

      always @(posedge clk) begin
        if (core_rst)
          window_pick <= 8'd0;
        else
          window_pick <= {window_pick[6:0], go_delay[2]};
      end

      for (path = 0; path < 2; path = path + 1) begin : g_byte
        localparam LOW = (lane + path + 15) % 16;
        localparam HIGH = (lane + path + 7) % 16;

        always @(posedge clk) begin
          stage_window[8*(lane+path) +: 8] <= ({8{window_pick[0]}} & left_costs[8*LOW +: 8])
                                            | ({8{window_pick[1]}} & left_costs[8*HIGH +: 8])
                                            | ({8{window_pick[2]}} & up_word[8*LOW +: 8])
                                            | ({8{window_pick[3]}} & up_word[8*HIGH +: 8])
                                            | ({8{window_pick[4]}} & ul_word_delay[8*LOW +: 8])
                                            | ({8{window_pick[5]}} & ul_word_delay[8*HIGH +: 8])
                                            | ({8{window_pick[6]}} & ur_word[8*LOW +: 8])
                                            | ({8{window_pick[7]}} & ur_word[8*HIGH +: 8]);
        end
      end
    end
  endgenerate

  // LANES
  generate
    for (lane = 0; lane < ONE_LANES; lane = lane + 1) begin : u_lane
      dpd_sgm_lane u_path (
        .clk         (lane_clk),
        .core_rst    (core_rst),
        .left_next   (lane_go[lane/4]),
        .pixel_valid (in_valid),
        .sum_next    (sum_go[lane/4]),
        .left_minus  (left_costs[8*((lane+15)%16) +: 8]),
        .left_plus   (left_costs[8*((lane+1)%16) +: 8]),
        .word_own    (stage_word[8*lane +: 8]),
        .word_minus  (stage_word[8*((lane+15)%16) +: 8]),
        .word_plus   (stage_word[8*((lane+1)%16) +: 8]),
        .mask_own    (mask_own[lane]),
        .mask_minus  (mask_minus[lane]),
        .mask_plus   (mask_plus[lane]),
        .p1          (group_p1[8*(lane/4) +: 8]),
        .left_min    (left_min[8*(lane/4) +: 8]),
        .path_min    (path_min[8*(lane/4) +: 8]),
        .path_step   (path_step[8*(lane/4) +: 8]),
        .path_has    (path_has[lane/4]),
        .cost        (stage_cost[6*lane +: 6]),
        .left_cost   (left_costs[8*lane +: 8]),
        .path_cost   (path_costs[8*lane +: 8]),
        .sum         (sg_sum[10*lane +: 10])
      );
    end

    for (lane = 0; lane < PAIR_LANES; lane = lane + 1) begin : u_lane_pair
      dpd_sgm_lane_pair u_path (
        .clk         (lane_clk),
        .core_rst    (core_rst),
        .left_next   (lane_go[lane/4]),
        .pixel_valid (in_valid),
        .sum_next    (sum_go[lane/4]),
        .word_own    (stage_window[8*(lane+1) +: 8]),
        .word_minus  (stage_window[8*lane +: 8]),
        .word_plus   (stage_window[8*(lane+2) +: 8]),
        .mask_own    (mask_own[lane]),
        .mask_minus  (mask_minus[lane]),
        .mask_plus   (mask_plus[lane]),
        .p1          (group_p1[8*(lane/4) +: 8]),
        .path_min    (path_min[8*(lane/4) +: 8]),
        .path_step   (path_step[8*(lane/4) +: 8]),
        .path_has    (path_has[lane/4]),
        .cost        ({stage_cost[6*(lane+8) +: 6], stage_cost[6*lane +: 6]}),
        .left_cost   ({left_costs[8*(lane+8) +: 8], left_costs[8*lane +: 8]}),
        .path_cost   (path_costs[8*lane +: 8]),
        .sum         ({sg_sum[10*(lane+8) +: 10], sg_sum[10*lane +: 10]})
      );
    end
  endgenerate

endmodule
