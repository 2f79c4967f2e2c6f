// Focus-table lookup and output FIFO of the filtered pixel stream.
module dpd_output (
  input  wire        clk,
  input  wire        core_rst,

  // FINE SLOT CREDIT
  input  wire        fs_go,
  output reg         out_space_ok,

  // FILTER OUTPUT
  input  wire        fl_go,
  input  wire        fl_valid,
  input  wire [8:0]  fl_x,
  input  wire [11:0] fl_y,
  input  wire        fl_ctx,
  input  wire [7:0]  fl_disp,
  input  wire [7:0]  fl_conf,
  input  wire        fl_first,
  input  wire        fl_last_col,
  input  wire        fl_last,

  // FOCUS TABLE
  input  wire        ctx0_table,
  input  wire        ctx1_table,
  output reg         tab_sel,
  output reg  [5:0]  tab_index,
  input  wire [7:0]  tab_lo,
  input  wire [7:0]  tab_hi,

  // STRIPE EVENTS
  output reg         stripe_start,
  output reg         stripe_start_table,
  output reg         stripe_done,

  // OUTPUT STREAM
  output reg         out_valid_q,
  input  wire        out_ready,
  output wire [31:0] out_data
);

  // FIFO SIZE
  // A slot holds its credit from fs_go until its beat has left and the pop has been registered,
  // which is FS_TO_FL + 7 cycles. At one slot every 4 cycles that is 16 slots for a latency of
  // 60, so 17 entries are the least that never stalls the intake. Two more cover a registered
  // start decision in the intake.
  localparam FS_TO_FL = 60;
  localparam integer DEPTH_SLOTS = (FS_TO_FL + 7) / 4 + 3;
  localparam [4:0] DEPTH = DEPTH_SLOTS[4:0];
  localparam [4:0] STORE_LAST = DEPTH - 5'd2;

  // SLOT STAGES
  reg [5:1] slot_stage;

  always @(posedge clk) begin
    if (core_rst) begin
      slot_stage <= 5'd0;
    end else begin
      slot_stage <= {slot_stage[4:1], fl_go};
    end
  end

  // TABLE LOOKUP
  reg [1:0] fraction;

  always @(posedge clk) begin
    if (core_rst) begin
      tab_sel <= 1'b0;
      tab_index <= 6'd0;
    end else if (fl_go) begin
      tab_sel <= fl_ctx ? ctx1_table : ctx0_table;
      tab_index <= fl_disp[7:2];
    end
  end

  always @(posedge clk) begin
    if (fl_go) begin
      fraction <= fl_disp[1:0];
    end
  end

  // BLUR RADIUS
  // The table entries come from the register block across the die, so they are captured here
  // first. The two weighted terms are registered, then their sum with the rest of the beat, and
  // the beat is pushed two cycles after the capture.
  reg  [7:0]  table_low;
  reg  [7:0]  table_high;
  reg  [9:0]  low_term;
  reg  [9:0]  high_term;
  reg  [9:0]  low_weighted;
  reg  [9:0]  high_weighted;
  reg         beat_valid;
  reg         beat_table;
  reg  [26:0] push_beat;
  wire [9:0]  blend = low_term + high_term;
  wire        push = slot_stage[5] & beat_valid;

  always @(posedge clk) begin
    if (slot_stage[2]) begin
      table_low <= tab_lo;
      table_high <= tab_hi;
    end
  end

  always @(*) begin
    case (fraction)
      2'd0: begin low_weighted = {table_low, 2'd0}; high_weighted = 10'd0; end
      2'd1: begin low_weighted = {1'd0, table_low, 1'd0} + {2'd0, table_low}; high_weighted = {2'd0, table_high}; end
      2'd2: begin low_weighted = {1'd0, table_low, 1'd0}; high_weighted = {1'd0, table_high, 1'd0}; end
      default: begin low_weighted = {2'd0, table_low}; high_weighted = {1'd0, table_high, 1'd0} + {2'd0, table_high}; end
    endcase
  end

  always @(posedge clk) begin
    if (slot_stage[3]) begin
      low_term <= low_weighted;
      high_term <= high_weighted;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else if (slot_stage[3]) begin
      beat_valid <= fl_valid;
    end
  end

  always @(posedge clk) begin
    if (slot_stage[3]) begin
      push_beat[26:8] <= {fl_last, fl_last_col, fl_first, fl_conf, fl_disp};
      beat_table <= tab_sel;
    end
    if (slot_stage[4]) begin
      push_beat[7:0] <= blend[9:2];
    end
  end

  // CREDITS
  // Pops are counted a cycle late from a flop, so out_ready reaches only the FIFO itself.
  reg  [4:0] reserved;
  reg        pop_seen;
  wire       pop = out_valid_q & out_ready;
  wire [4:0] reserved_next = reserved + {4'd0, fs_go} - {4'd0, slot_stage[5] & ~beat_valid} - {4'd0, pop_seen};

  always @(posedge clk) begin
    if (core_rst) begin
      reserved <= 5'd0;
      pop_seen <= 1'b0;
      out_space_ok <= 1'b0;
    end else begin
      reserved <= reserved_next;
      pop_seen <= pop;
      out_space_ok <= (reserved_next < DEPTH);
    end
  end

  // FIFO
  // A beat goes straight to the output register only when that register is empty, so the
  // store's write enables do not depend on out_ready.
  reg  [26:0] store [0:STORE_LAST];
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [STORE_LAST:0] read_select;        // one-hot copy of read_pointer
  reg  [4:0]  store_count;
  reg  [26:0] head;
  reg  [26:0] store_head;
  reg         store_empty;
  reg         head_from_push;               // copy of store_empty for the head mux
  wire [4:0]  store_count_next;
  wire        bypass = ~out_valid_q & store_empty;
  wire        store_write = push & ~bypass;
  wire        store_read = ~store_empty & (~out_valid_q | pop);
  wire        head_load = (~out_valid_q & (~store_empty | push)) | (pop & ~store_empty);
  wire [26:0] head_next = head_from_push ? push_beat : store_head;

  assign store_count_next = store_count + {4'd0, store_write} - {4'd0, store_read};
  integer     k;

  always @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_beat;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      read_select <= {{STORE_LAST{1'b0}}, 1'b1};
      store_count <= 5'd0;
      store_empty <= 1'b1;
      head_from_push <= 1'b1;
      out_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == STORE_LAST) ? 5'd0 : write_pointer + 5'd1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == STORE_LAST) ? 5'd0 : read_pointer + 5'd1;
        read_select <= {read_select[STORE_LAST-1:0], read_select[STORE_LAST]};
      end
      store_count <= store_count_next;
      store_empty <= (store_count_next == 5'd0);
      head_from_push <= (store_count_next == 5'd0);
      if (out_valid_q) begin
        out_valid_q <= ~out_ready | ~store_empty;
      end else begin
        out_valid_q <= ~store_empty | push;
      end
    end
  end

  always @(*) begin
    store_head = 27'd0;
    for (k = 0; k <= STORE_LAST; k = k + 1) begin
      store_head = store_head | (store[k] & {27{read_select[k]}});
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

  assign out_data = {6'd0, head[25:0]};

  // STRIPE EVENTS
  always @(posedge clk) begin
    if (core_rst) begin
      stripe_start <= 1'b0;
      stripe_start_table <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      stripe_start <= push & push_beat[24];
      if (push & push_beat[24]) begin
        stripe_start_table <= beat_table;
      end
      stripe_done <= pop & head[26];
    end
  end

endmodule
