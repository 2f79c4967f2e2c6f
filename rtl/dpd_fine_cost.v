// Sixteen fine matching costs around twice the coarse disparity, with the window bases of the pixel and its predecessors.
module dpd_fine_cost (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,

  // CENSUS INPUT
  input  wire         c7_go,
  input  wire         c7_valid,
  input  wire [8:0]   c7_x,
  input  wire [11:0]  c7_y,
  input  wire         c7_ctx,
  input  wire [47:0]  c7_census_left,
  input  wire [47:0]  c7_census_right,
  input  wire [9:0]   c7_luma_c,
  input  wire [9:0]   c7_luma_l,
  input  wire [9:0]   c7_luma_ul,
  input  wire [9:0]   c7_luma_u,
  input  wire [9:0]   c7_luma_ur,
  input  wire [2:0]   c7_field,
  input  wire [2:0]   c7_field_up,
  input  wire         c7_parity,
  input  wire [39:0]  c7_side,

  // COARSE DISPARITY READ PORT
  output reg          cd_rd_req,
  output reg  [7:0]   cd_rd_col,
  input  wire [29:0]  cd_rd_word,
  input  wire [5:0]   cd_rd_parity,

  // COST OUTPUT
  output reg          fc_go,
  output reg          fc_valid,
  output reg  [8:0]   fc_x,
  output reg  [11:0]  fc_y,
  output reg          fc_ctx,
  output reg  [95:0]  fc_cost,
  output reg  [5:0]   fc_base,
  output reg  [5:0]   fc_base_l,
  output reg  [5:0]   fc_base_ul,
  output reg  [5:0]   fc_base_u,
  output reg  [5:0]   fc_base_ur,
  output reg  [9:0]   fc_luma_c,
  output reg  [9:0]   fc_luma_l,
  output reg  [9:0]   fc_luma_ul,
  output reg  [9:0]   fc_luma_u,
  output reg  [9:0]   fc_luma_ur,
  output reg  [39:0]  fc_side,
  output reg          err_parity
);

  // HELPERS
  function [4:0] field_value;
    input [29:0] word;
    input [2:0]  field;
    begin
      case (field)
        3'd0:    field_value = word[4:0];
        3'd1:    field_value = word[9:5];
        3'd2:    field_value = word[14:10];
        3'd3:    field_value = word[19:15];
        3'd4:    field_value = word[24:20];
        default: field_value = word[29:25];
      endcase
    end
  endfunction

  function field_parity;
    input [5:0] parity;
    input [2:0] field;
    begin
      case (field)
        3'd0:    field_parity = parity[0];
        3'd1:    field_parity = parity[1];
        3'd2:    field_parity = parity[2];
        3'd3:    field_parity = parity[3];
        3'd4:    field_parity = parity[4];
        default: field_parity = parity[5];
      endcase
    end
  endfunction

  function [5:0] window_base;
    input [4:0] coarse;
    begin
      if (coarse < 5'd4) begin
        window_base = 6'd0;
      end else if (coarse > 5'd27) begin
        window_base = 6'd48;
      end else begin
        window_base = {coarse, 1'b0} - 6'd8;
      end
    end
  endfunction

  // Lane l holds the window disparity base + ((l - base) mod 16).
  function [5:0] lane_disparity;
    input [5:0] base;
    input [3:0] lane;
    begin
      lane_disparity = base + {2'd0, lane - base[3:0]};
    end
  endfunction

  function [3:0] ones8;
    input [7:0] bits;
    integer i;
    begin
      ones8 = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        ones8 = ones8 + {3'd0, bits[i]};
      end
    end
  endfunction

  // SLOT SEQUENCE
  // phase[n] is high n cycles after c7_go. The history takes the new column
  // in phase 2, the four lane groups are read from it in phases 3 to 6, and
  // fc_go follows phase 9.
  reg [9:1] phase;
  reg [1:0] group;

  always @(posedge clk) begin
    if (core_rst) begin
      phase <= 9'd0;
      fc_go <= 1'b0;
    end else begin
      phase <= {phase[8:1], c7_go};
      fc_go <= phase[9];
    end
  end

  // group names the lanes whose taps are selected in this cycle.
  always @(posedge clk) begin
    if (phase[1]) begin
      group <= 2'd0;
    end else begin
      group <= group + 2'd1;
    end
  end

  // SLOT CAPTURE
  // The census outputs are held for at least four cycles, so they are taken
  // one cycle after c7_go. The slot is kept again in phase 5, before the next
  // slot's capture, for the output in phase 9.
  reg        slot_valid;
  reg [8:0]  slot_x;
  reg [11:0] slot_y;
  reg        slot_ctx;
  reg [2:0]  slot_field;
  reg [2:0]  slot_field_up;
  reg        slot_parity;
  reg [49:0] slot_luma;
  reg [39:0] slot_side;

  always @(posedge clk) begin
    if (phase[1]) begin
      slot_valid <= c7_valid;
      slot_x <= c7_x;
      slot_y <= c7_y;
      slot_ctx <= c7_ctx;
      slot_field <= c7_field;
      slot_field_up <= c7_field_up;
      slot_parity <= c7_parity;
      slot_luma <= {c7_luma_ur, c7_luma_u, c7_luma_ul, c7_luma_l, c7_luma_c};
      slot_side <= c7_side;
    end
  end

  // CD READS
  // Column floor((x+1)/2) is read when it is new, at x = 0 and at every odd x.
  // At x = 511 the read is clamped to column 255 so that the two kept words
  // stay in step.
  reg        cd_wait;
  reg        cd_arrive;
  reg [29:0] word_old;
  reg [29:0] word_new;
  reg [5:0]  parity_old;
  reg [5:0]  parity_new;

  always @(posedge clk) begin
    if (core_rst) begin
      cd_rd_req <= 1'b0;
      cd_wait <= 1'b0;
      cd_arrive <= 1'b0;
    end else begin
      cd_rd_req <= c7_go & c7_valid & (c7_x[0] | (c7_x == 9'd0));
      cd_wait <= cd_rd_req;
      cd_arrive <= cd_wait;
    end
  end

  always @(posedge clk) begin
    if (c7_go) begin
      cd_rd_col <= (c7_x[8:1] == 8'd255) ? 8'd255 : c7_x[8:1] + {7'd0, c7_x[0]};
    end
  end

  always @(posedge clk) begin
    if (cd_arrive) begin
      word_old <= word_new;
      word_new <= cd_rd_word;
      parity_old <= parity_new;
      parity_new <= cd_rd_parity;
    end
  end

  // TAP BLOCKS
  // Lane l takes history tap 16*block+l. The block is chosen from the newer
  // CD word and the field of the slot before, which is the same row. That
  // word already holds column floor(x/2) for every x but 0, and at x = 0
  // every lane but lane 0 reads 63 anyway, so block 0 is forced there. The
  // base is registered in the c7_go cycle and the blocks in phase 1.
  reg  [5:0]  early_base;
  reg         early_zero;
  wire [31:0] early_block;
  reg  [31:0] lane_block;

  always @(posedge clk) begin
    if (c7_go) begin
      early_base <= window_base(field_value(word_new, slot_field));
      early_zero <= (c7_x == 9'd0);
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_block
      localparam [3:0] LANE = lane;
      wire [5:0] disparity;
      assign disparity = lane_disparity(early_base, LANE);
      assign early_block[2*lane +: 2] = early_zero ? 2'd0 : disparity[5:4];
    end
  endgenerate

  // Lanes 4g to 4g+3 sit in the low byte when group is g.
  always @(posedge clk) begin
    if (phase[1]) begin
      lane_block <= early_block;
    end else begin
      lane_block <= {8'd0, lane_block[31:8]};
    end
  end

  // RIGHT CENSUS HISTORY
  // Tap d in bits 48d+47:48d holds the right census of column x-d.
  wire         history_clk;
  reg  [3071:0] history;
  reg  [47:0]  census_left;

  dpd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (phase[2] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // The gated registers load on every edge that their gate lets through, so
  // they need no enable of their own.
  always @(posedge history_clk) begin
    history <= {history[3023:0], c7_census_right};
  end

  always @(posedge clk) begin
    if (phase[2]) begin
      census_left <= c7_census_left;
    end
  end

  // POPCOUNT UNITS
  // Four units serve the sixteen lanes, lanes 4g to 4g+3 in group g. Each
  // unit registers a one-hot tap select, three copies for the three 16-bit
  // thirds of the code, then the selected difference, the byte counts, the
  // counts of the three 16-bit thirds and the total. Group g reaches the
  // total in phase 6+g.
  wire [23:0] counts;                     // unit u in bits 6u+5:6u

  genvar unit;
  genvar third;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
      reg  [15:0] tap_select [0:2];
      reg  [15:0] tap_select_next;
      reg  [47:0] difference;
      reg  [23:0] partial;
      reg  [14:0] third_count;
      integer     part;
      integer     copy;

      always @(*) begin
        tap_select_next = 16'd0;
        tap_select_next[{lane_block[2*unit +: 2], group}] = 1'b1;
      end

      always @(posedge clk) begin
        for (copy = 0; copy < 3; copy = copy + 1) begin
          tap_select[copy] <= tap_select_next;
        end
      end

      for (third = 0; third < 3; third = third + 1) begin : g_third
        reg [15:0] picked;
        integer    choice;

        always @(*) begin
          picked = 16'd0;
          for (choice = 0; choice < 16; choice = choice + 1) begin
            picked = picked | (history[48*(4*choice+unit)+16*third +: 16] & {16{tap_select[third][choice]}});
          end
        end

        always @(posedge clk) begin
          difference[16*third +: 16] <= picked ^ census_left[16*third +: 16];
        end
      end

      always @(posedge clk) begin
        for (part = 0; part < 6; part = part + 1) begin
          partial[4*part +: 4] <= ones8(difference[8*part +: 8]);
        end
        for (part = 0; part < 3; part = part + 1) begin
          third_count[5*part +: 5] <= {1'd0, partial[8*part +: 4]} + {1'd0, partial[8*part+4 +: 4]};
        end
      end

      assign counts[6*unit +: 6] = {1'd0, third_count[4:0]} + {1'd0, third_count[9:5]} + {1'd0, third_count[14:10]};
    end
  endgenerate

  reg [71:0] staged;

  always @(posedge clk) begin
    if (phase[6]) begin
      staged[23:0] <= counts;
    end
    if (phase[7]) begin
      staged[47:24] <= counts;
    end
    if (phase[8]) begin
      staged[71:48] <= counts;
    end
  end

  // WINDOW BASES
  // For even x the words hold columns x/2-1 and x/2, for odd x columns
  // (x-1)/2 and (x+1)/2. They hold this slot's columns from phase 4 to
  // phase 7. The fields are selected in phase 4, and the bases and the
  // parity check are taken from them in phase 5.
  wire [29:0] word_own;
  wire [5:0]  parity_own;
  wire        parity_error;
  reg  [4:0]  coarse_own;
  reg  [4:0]  coarse_left;
  reg  [4:0]  coarse_up;
  reg  [4:0]  coarse_up_left;
  reg  [4:0]  coarse_up_right;
  reg         parity_field;
  reg         parity_field_up;
  reg  [3:0]  hold_enable;                // copies of phase 5
  reg         held_valid;
  reg  [8:0]  held_x;
  reg  [11:0] held_y;
  reg         held_ctx;
  reg  [49:0] held_luma;
  reg  [39:0] held_side;
  reg  [5:0]  held_base;
  reg  [5:0]  held_base_left;
  reg  [5:0]  held_base_up;
  reg  [5:0]  held_base_up_left;
  reg  [5:0]  held_base_up_right;
  reg         held_error;

  assign word_own = slot_x[0] ? word_old : word_new;
  assign parity_own = slot_x[0] ? parity_old : parity_new;
  assign parity_error = slot_valid & ((parity_field != slot_parity) | ((slot_y != 12'd0) & (parity_field_up != slot_parity)));

  always @(posedge clk) begin
    if (phase[4]) begin
      coarse_own <= field_value(word_own, slot_field);
      coarse_left <= field_value(word_old, slot_field);
      coarse_up <= field_value(word_own, slot_field_up);
      coarse_up_left <= field_value(word_old, slot_field_up);
      coarse_up_right <= field_value(word_new, slot_field_up);
      parity_field <= field_parity(parity_own, slot_field);
      parity_field_up <= field_parity(parity_own, slot_field_up);
    end
  end

  // The held registers take about 150 enables, so phase 5 is copied for
  // them in four groups.
  always @(posedge clk) begin
    if (core_rst) begin
      hold_enable <= 4'd0;
    end else begin
      hold_enable <= {4{phase[4]}};
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
      held_side <= 40'd0;
      held_error <= 1'b0;
    end else if (hold_enable[0]) begin
      held_valid <= slot_valid;
      held_side <= slot_side;
      held_error <= parity_error;
    end
  end

  always @(posedge clk) begin
    if (hold_enable[1]) begin
      held_x <= slot_x;
      held_y <= slot_y;
      held_ctx <= slot_ctx;
    end
    if (hold_enable[2]) begin
      held_luma <= slot_luma;
    end
    if (hold_enable[3]) begin
      held_base <= window_base(coarse_own);
      held_base_left <= window_base(coarse_left);
      held_base_up <= window_base(coarse_up);
      held_base_up_left <= window_base(coarse_up_left);
      held_base_up_right <= window_base(coarse_up_right);
    end
  end

  // BORDER MASK
  // The mask is sampled on every cycle and holds this slot from phase 7.
  reg [15:0] beyond_edge;

  integer mask_lane;

  always @(posedge clk) begin
    for (mask_lane = 0; mask_lane < 16; mask_lane = mask_lane + 1) begin
      beyond_edge[mask_lane] <= held_x < {3'd0, lane_disparity(held_base, mask_lane[3:0])};
    end
  end

  wire [95:0] cost_raw;
  wire [95:0] cost;

  assign cost_raw = {counts, staged};

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_cost
      assign cost[6*lane +: 6] = cost_raw[6*lane +: 6] | {6{beyond_edge[lane]}};
    end
  endgenerate

  // PARITY CHECK
  always @(posedge clk) begin
    if (core_rst) begin
      err_parity <= 1'b0;
    end else begin
      err_parity <= phase[9] & held_error;
    end
  end

  // OUTPUT REGISTERS
  wire output_clk;

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (phase[9] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (core_rst) begin
      fc_valid <= 1'b0;
      fc_side <= 40'd0;
    end else begin
      fc_valid <= held_valid;
      fc_side <= held_side;
    end
  end

  always @(posedge output_clk) begin
    fc_x <= held_x;
    fc_y <= held_y;
    fc_ctx <= held_ctx;
    fc_cost <= cost;
    fc_base <= held_base;
    fc_base_l <= held_base_left;
    fc_base_ul <= held_base_up_left;
    fc_base_u <= held_base_up;
    fc_base_ur <= held_base_up_right;
    fc_luma_c <= held_luma[9:0];
    fc_luma_l <= held_luma[19:10];
    fc_luma_ul <= held_luma[29:20];
    fc_luma_u <= held_luma[39:30];
    fc_luma_ur <= held_luma[49:40];
  end

endmodule
