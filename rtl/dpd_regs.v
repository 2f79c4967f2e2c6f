// Registers, settings queue, stripe contexts and the double-buffered focus table.
module dpd_regs #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        core_rst,

  // APB REQUEST
  input  wire        req,
  input  wire        req_write,
  input  wire [11:0] req_addr,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg  [31:0] ack_rdata,
  output reg         ack_err,
  output reg         core_active,

  // INTAKE
  output wire        enable,
  input  wire        push_go,
  input  wire [1:0]  push_stripe,
  input  wire [13:0] push_base,
  output wire [12:0] push_h,
  output reg  [1:0]  q_count,
  output wire [1:0]  q_stripe,
  output wire [13:0] q_base,
  output wire [12:0] q_h,
  input  wire        pair_go,
  input  wire        pair_ctx,
  input  wire        drop_go,
  input  wire        fine_active,
  input  wire        coarse_active,
  input  wire        err_fr_dropped,
  input  wire        err_hr_dropped,
  input  wire        err_sos_misplaced,

  // FINE COST
  input  wire        err_parity,

  // OUTPUT STAGE
  input  wire        stripe_start,
  input  wire        stripe_start_table,
  input  wire        stripe_done,
  input  wire        tab_sel,
  input  wire [5:0]  tab_index,
  output reg  [7:0]  tab_lo,
  output reg  [7:0]  tab_hi,

  // STRIPE CONTEXTS
  output wire [12:0] ctx0_h,
  output wire [7:0]  ctx0_p1,
  output wire [7:0]  ctx0_p2,
  output wire [7:0]  ctx0_p2_edge,
  output wire [9:0]  ctx0_edge_thresh,
  output wire [7:0]  ctx0_conf_gain,
  output wire [9:0]  ctx0_filt_edge,
  output wire [7:0]  ctx0_filt_conf,
  output wire        ctx0_table,
  output wire [12:0] ctx1_h,
  output wire [7:0]  ctx1_p1,
  output wire [7:0]  ctx1_p2,
  output wire [7:0]  ctx1_p2_edge,
  output wire [9:0]  ctx1_edge_thresh,
  output wire [7:0]  ctx1_conf_gain,
  output wire [9:0]  ctx1_filt_edge,
  output wire [7:0]  ctx1_filt_conf,
  output wire        ctx1_table
);

  localparam [7:0]  LANE_COUNT = LANES;
  localparam [31:0] CAPABILITY = {24'h012040, LANE_COUNT};

  // Settings set: {table, h, p1, p2, p2_edge, edge_thresh, conf_gain, filt_edge, filt_conf}
  localparam SET_W = 74;
  localparam ENTRY_W = SET_W + 16; // set, stripe, coarse base

  // REQUEST HANDSHAKE
  // The request synchroniser keeps sampling through core_rst, so that its first value after the reset is the
  // request itself. A cleared synchroniser would arm the core on a stale request that the bridge has not yet dropped.
  wire req_sync;

  dpd_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (req),
    .sync_out (req_sync)
  );

  reg         armed;  // request seen low since reset
  reg         op_valid;
  reg         op_write;
  reg  [11:0] op_addr;
  reg  [12:0] op_wdata; // widest written field

  wire op_start = armed & req_sync & !ack & !op_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      op_valid <= 1'b0;
      ack <= 1'b0;
      core_active <= 1'b0;
    end else begin
      // Stay inactive while a request from before the reset is high, so that the bridge ends it with an error.
      core_active <= armed | !req_sync;
      if (!req_sync) begin
        armed <= 1'b1;
      end
      op_valid <= op_start;
      if (op_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Address and data are stable while the request is high, so one capture suffices.
  always @(posedge clk) begin
    if (op_start) begin
      op_write <= req_write;
      op_addr <= req_addr;
      op_wdata <= req_wdata[12:0];
    end
  end

  // ADDRESS DECODE
  wire       aligned = (op_addr[1:0] == 2'b00);
  wire       is_focus = aligned & (op_addr[11:8] == 4'h1);
  wire       is_low = aligned & (op_addr[11:8] == 4'h0) & (op_addr[7:2] <= 6'd12);
  wire [3:0] low_index = op_addr[5:2];
  wire [5:0] focus_index = op_addr[7:2];

  wire is_ctrl = is_low & (low_index == 4'd1);
  wire is_error = is_low & (low_index == 4'd3);
  wire is_height = is_low & (low_index == 4'd4);
  wire is_read_only = is_low & ((low_index == 4'd0) | (low_index == 4'd2) | (low_index == 4'd12));

  wire [12:0] height_value = op_wdata[12:0];
  wire        height_ok = !height_value[0] & (height_value >= 13'd16) & (height_value <= 13'd4096);

  // STAGED SETTINGS
  reg  [12:0] staged_h;
  reg  [7:0]  staged_p1;
  reg  [7:0]  staged_p2;
  reg  [7:0]  staged_p2_edge;
  reg  [9:0]  staged_edge_thresh;
  reg  [7:0]  staged_conf_gain;
  reg  [9:0]  staged_filt_edge;
  reg  [7:0]  staged_filt_conf;
  reg         ctrl_enable;
  reg         commit_pending;
  reg         table_written; // a FOCUS write since the last commit
  reg         table_busy;
  reg  [4:0]  errors;
  reg  [15:0] stripes_done;

  // FOCUS TABLE COPIES
  reg  [7:0]  focus0 [0:63];
  reg  [7:0]  focus1 [0:63];

  // ACTIVE SET
  reg  [SET_W-1:0] active_set;
  wire active_table = active_set[SET_W-1];

  wire op_exec = op_valid;
  wire op_wr = op_exec & op_write;
  wire focus_reject = op_wr & is_focus & table_busy;
  wire focus_write = op_wr & is_focus & !table_busy;
  wire bad_access = !(is_low | is_focus) | (op_write & is_read_only) | (op_write & is_height & !height_ok);
  wire op_error = bad_access | (op_write & is_focus & table_busy);
  wire write_ok = op_wr & !op_error;

  wire take = push_go & commit_pending;

  always @(posedge clk) begin
    if (core_rst) begin
      staged_h <= 13'd64;
      staged_p1 <= 8'd8;
      staged_p2 <= 8'd32;
      staged_p2_edge <= 8'd16;
      staged_edge_thresh <= 10'd64;
      staged_conf_gain <= 8'd16;
      staged_filt_edge <= 10'd32;
      staged_filt_conf <= 8'd8;
      ctrl_enable <= 1'b0;
    end else if (write_ok & is_low) begin
      case (low_index)
        4'd1: ctrl_enable <= op_wdata[0];
        4'd4: staged_h <= height_value;
        4'd5: staged_p1 <= op_wdata[7:0];
        4'd6: staged_p2 <= op_wdata[7:0];
        4'd7: staged_p2_edge <= op_wdata[7:0];
        4'd8: staged_edge_thresh <= op_wdata[9:0];
        4'd9: staged_conf_gain <= op_wdata[7:0];
        4'd10: staged_filt_edge <= op_wdata[9:0];
        4'd11: staged_filt_conf <= op_wdata[7:0];
        default: ;
      endcase
    end
  end

  assign enable = ctrl_enable;

  // COMMIT AND TABLE OWNERSHIP
  wire switch_table = take & table_written;
  wire commit_write = write_ok & is_ctrl & op_wdata[1];

  always @(posedge clk) begin
    if (core_rst) begin
      commit_pending <= 1'b0;
      table_written <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (take) begin
        commit_pending <= 1'b0;
      end
      // A FOCUS write in the cycle of a switching commit lands in the copy being taken, so it is not counted again.
      if (take) begin
        table_written <= table_written ? 1'b0 : focus_write;
      end else if (focus_write) begin
        table_written <= 1'b1;
      end
      if (switch_table) begin
        table_busy <= 1'b1;
      end else if (stripe_start & (stripe_start_table == active_table)) begin
        table_busy <= 1'b0;
      end
    end
  end

  wire [SET_W-1:0] staged_set = {
    active_table ^ table_written,
    staged_h,
    staged_p1,
    staged_p2,
    staged_p2_edge,
    staged_edge_thresh,
    staged_conf_gain,
    staged_filt_edge,
    staged_filt_conf
  };

  wire [SET_W-1:0] push_set = commit_pending ? staged_set : active_set;

  assign push_h = push_set[SET_W-2 -: 13];

  always @(posedge clk) begin
    if (core_rst) begin
      active_set <= {1'b0, 13'd64, 8'd8, 8'd32, 8'd16, 10'd64, 8'd16, 10'd32, 8'd8};
    end else if (take) begin
      active_set <= staged_set;
    end
  end

  // SETTINGS QUEUE
  reg  [ENTRY_W-1:0] entry0;
  reg  [ENTRY_W-1:0] entry1;

  wire             pop = pair_go | drop_go;
  wire [ENTRY_W-1:0] push_entry = {push_set, push_stripe, push_base};
  wire [1:0]       count_after_pop = q_count - {1'b0, pop};

  always @(posedge clk) begin
    if (core_rst) begin
      q_count <= 2'd0;
    end else begin
      q_count <= count_after_pop + {1'b0, push_go};
    end
  end

  always @(posedge clk) begin
    if (push_go & (count_after_pop == 2'd0)) begin
      entry0 <= push_entry;
    end else if (pop) begin
      entry0 <= entry1;
    end
    if (push_go & (count_after_pop == 2'd1)) begin
      entry1 <= push_entry;
    end
  end

  assign q_base = entry0[13:0];
  assign q_stripe = entry0[15:14];
  assign q_h = entry0[ENTRY_W-2 -: 13];

  // STRIPE CONTEXTS
  reg  [SET_W-1:0] context0;
  reg  [SET_W-1:0] context1;

  always @(posedge clk) begin
    if (core_rst) begin
      context0 <= {SET_W{1'b0}};
      context1 <= {SET_W{1'b0}};
    end else if (pair_go) begin
      if (pair_ctx) begin
        context1 <= entry0[ENTRY_W-1:16];
      end else begin
        context0 <= entry0[ENTRY_W-1:16];
      end
    end
  end

  assign {ctx0_table, ctx0_h, ctx0_p1, ctx0_p2, ctx0_p2_edge, ctx0_edge_thresh, ctx0_conf_gain, ctx0_filt_edge, ctx0_filt_conf} = context0;
  assign {ctx1_table, ctx1_h, ctx1_p1, ctx1_p2, ctx1_p2_edge, ctx1_edge_thresh, ctx1_conf_gain, ctx1_filt_edge, ctx1_filt_conf} = context1;

  // FOCUS TABLE WRITES
  // Software writes the copy that the active set does not name.
  integer entry;

  always @(posedge clk) begin
    if (core_rst) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        focus0[entry] <= 8'd0;
        focus1[entry] <= 8'd0;
      end
    end else if (focus_write) begin
      if (active_table) begin
        focus0[focus_index] <= op_wdata[7:0];
      end else begin
        focus1[focus_index] <= op_wdata[7:0];
      end
    end
  end

  // FOCUS TABLE READ PORT
  wire [5:0] tab_index_next = (tab_index == 6'd63) ? 6'd63 : tab_index + 6'd1;

  always @(posedge clk) begin
    tab_lo <= tab_sel ? focus1[tab_index] : focus0[tab_index];
    tab_hi <= tab_sel ? focus1[tab_index_next] : focus0[tab_index_next];
  end

  // ERRORS AND COUNTERS
  wire [4:0] error_events = {focus_reject, err_parity, err_sos_misplaced, err_hr_dropped, err_fr_dropped};
  wire [4:0] error_clear = (write_ok & is_error) ? op_wdata[4:0] : 5'd0;

  always @(posedge clk) begin
    if (core_rst) begin
      errors <= 5'd0;
      stripes_done <= 16'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
      if (stripe_done) begin
        stripes_done <= stripes_done + 16'd1;
      end
    end
  end

  // READ DATA
  wire [7:0] focus_read = active_table ? focus0[focus_index] : focus1[focus_index];
  reg  [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (is_focus) begin
      read_value = {24'd0, focus_read};
    end else if (is_low) begin
      case (low_index)
        4'd0: read_value = CAPABILITY;
        4'd1: read_value = {30'd0, commit_pending, ctrl_enable};
        4'd2: read_value = {26'd0, q_count, coarse_active, fine_active, table_busy, commit_pending};
        4'd3: read_value = {27'd0, errors};
        4'd4: read_value = {19'd0, staged_h};
        4'd5: read_value = {24'd0, staged_p1};
        4'd6: read_value = {24'd0, staged_p2};
        4'd7: read_value = {24'd0, staged_p2_edge};
        4'd8: read_value = {22'd0, staged_edge_thresh};
        4'd9: read_value = {24'd0, staged_conf_gain};
        4'd10: read_value = {22'd0, staged_filt_edge};
        4'd11: read_value = {24'd0, staged_filt_conf};
        4'd12: read_value = {16'd0, stripes_done};
        default: read_value = 32'd0;
      endcase
    end
  end

  // The answer has no reset, because the bridge can still take it for two pclk edges after a core reset has
  // cleared ack. It changes only when the next request executes, after the bridge has dropped this one.
  always @(posedge clk) begin
    if (op_exec) begin
      ack_rdata <= (op_write | op_error) ? 32'd0 : read_value;
      ack_err <= op_error;
    end
  end

endmodule
