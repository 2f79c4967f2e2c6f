// Input register, stripe positions and slot start_go of one pass of the intake.
module dpd_intake_pass #(
  parameter XW    = 9,  // column bits
  parameter YW    = 13, // row counter bits
  parameter FLUSH = 6,  // flush rows after the last input row
  parameter HALF  = 1,  // coarse row index steps every second row
  parameter SLOT  = 4   // cycles between slots, 4 or 8
) (
  input  wire          clk,
  input  wire          core_rst,

  // STREAM
  input  wire          in_valid,
  output reg           in_ready_q,
  input  wire [9:0]    in_left,
  input  wire [9:0]    in_right,
  input  wire          in_sos,
  input  wire [1:0]    in_stripe,
  input  wire          enable,
  input  wire          partner_started, // other stream has a stripe started that this one has not
  output wire          sos_misplaced,

  // STRIPE START
  output wire          start_held,
  output wire [1:0]    start_stripe,
  input  wire          start_claim,
  input  wire          start_discard,
  input  wire [YW-1:0] claim_h,
  input  wire [13:0]   claim_base,
  input  wire [13:0]   claim_end,
  input  wire          claim_ctx,

  // SLOT
  input  wire          slot_ok,
  output wire          go,
  output wire          consume,
  output wire [9:0]    pix_left,
  output wire [9:0]    pix_right,
  output reg  [XW-1:0] x,
  output wire          active,
  output wire          idle,
  output wire          pending,
  output wire [13:0]   pending_base,
  output reg           discarding,
  output wire          spaced,   // one slot spacing since the last slot

  // CURRENT STRIPE
  output reg           cur_valid,
  output reg  [YW-1:0] cur_row,
  output reg  [YW:0]   cur_left,
  output reg  [13:0]   cur_global,
  output reg  [2:0]    cur_mod6,
  output reg  [13:0]   cur_base,
  output reg  [13:0]   cur_end,
  output reg           cur_parity,
  output reg           cur_ctx,

  // PREVIOUS STRIPE
  output reg           prev_valid,
  output reg  [YW-1:0] prev_row,
  output reg  [YW:0]   prev_left,
  output reg  [13:0]   prev_global,
  output reg  [2:0]    prev_mod6,
  output reg  [13:0]   prev_base,
  output reg  [13:0]   prev_end,
  output reg           prev_parity,
  output reg           prev_ctx
);

  localparam [XW-1:0] LAST_X    = {XW{1'b1}};
  localparam [YW:0]   LAST_LEFT = -FLUSH;

  // INPUT REGISTER
  reg          ibuf_valid;
  reg          ibuf_start; // sos beat of a new stripe
  reg  [9:0]   ibuf_left;
  reg  [9:0]   ibuf_right;
  reg  [1:0]   ibuf_stripe;

  // PENDING STRIPE
  reg          pend_valid;
  reg  [YW-1:0] pend_h;
  reg  [13:0]  pend_base;
  reg  [13:0]  pend_end;
  reg  [2:0]   pend_mod6;
  reg          pend_ctx;

  localparam GW = (SLOT > 4) ? 3 : 2;
  localparam [GW-1:0] GAP_LAST = SLOT - 1;

  reg  [GW-1:0] gap;

  // SLOT DECISION
  wire cur_input = cur_valid & !cur_left[YW];
  wire cur_flush = cur_valid & cur_left[YW];
  wire row_end = (x == LAST_X);
  wire gap_ok = (gap == GAP_LAST);
  assign spaced = gap_ok;
  wire has_pixel = ibuf_valid & !ibuf_start;

  assign go = gap_ok & slot_ok & (cur_valid ? (!cur_input | has_pixel) : pend_valid);

  wire start_go = go & !cur_valid;
  wire join_go = go & cur_flush & (x == {XW{1'b0}}) & pend_valid;
  assign consume = go & (cur_input | start_go | join_go);
  wire advance = go & !start_go & !join_go;

  wire cur_last_input = (cur_left == {(YW+1){1'b0}});
  wire cur_last_flush = (cur_left == LAST_LEFT);
  wire prev_last_flush = (prev_left == LAST_LEFT);

  assign pix_left = ibuf_left;
  assign pix_right = ibuf_right;
  assign active = cur_valid | prev_valid | pend_valid;
  assign idle = !cur_valid;
  assign pending = pend_valid;
  assign pending_base = pend_base;

  // STREAM ACCEPTANCE
  wire accept = in_valid & in_ready_q;
  wire take_pixel = accept & cur_input;
  wire take_start = accept & !cur_input & in_sos;
  wire ibuf_load = take_pixel | take_start;
  wire ibuf_free = consume | start_discard;
  wire ibuf_valid_next = ibuf_load | (ibuf_valid & !ibuf_free);
  wire expect_pixel_next = start_go | join_go | (cur_input & !(advance & row_end & cur_last_input));

  assign sos_misplaced = take_pixel & in_sos;

  // DISCARDED BODY
  // Set once a beat of a stripe whose start was lost is dropped, cleared by the next start.
  wire drop_beat = accept & !cur_input & !in_sos;

  always @(posedge clk) begin
    if (core_rst) begin
      discarding <= 1'b0;
    end else if (take_start) begin
      discarding <= 1'b0;
    end else if (drop_beat) begin
      discarding <= 1'b1;
    end
  end
  assign start_held = ibuf_valid & ibuf_start & !pend_valid;
  assign start_stripe = ibuf_stripe;

  always @(posedge clk) begin
    if (core_rst) begin
      ibuf_valid <= 1'b0;
      ibuf_start <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      ibuf_valid <= ibuf_valid_next;
      if (ibuf_load) begin
        ibuf_start <= take_start;
      end
      in_ready_q <= !ibuf_valid_next & (expect_pixel_next | enable | partner_started);
    end
  end

  always @(posedge clk) begin
    if (ibuf_load) begin
      ibuf_left <= in_left;
      ibuf_right <= in_right;
      ibuf_stripe <= in_stripe;
    end
  end

  // BASE MODULO 6
  // The digits of base 4 sum to the value modulo 3, and bit 0 picks between r and r+3.
  reg [4:0] digit_sum;
  reg [4:0] base_mod3;
  integer   digit;

  always @(*) begin
    digit_sum = 5'd0;
    for (digit = 0; digit < 7; digit = digit + 1) begin
      digit_sum = digit_sum + {3'd0, claim_base[2*digit +: 2]};
    end
    base_mod3 = digit_sum % 5'd3;
  end

  wire [2:0] claim_mod6 = (base_mod3[0] == claim_base[0]) ? base_mod3[2:0] : base_mod3[2:0] + 3'd3;

  // PENDING STRIPE
  always @(posedge clk) begin
    if (core_rst) begin
      pend_valid <= 1'b0;
    end else if (start_claim) begin
      pend_valid <= 1'b1;
    end else if (start_go | join_go) begin
      pend_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_claim) begin
      pend_h <= claim_h;
      pend_base <= claim_base;
      pend_end <= claim_end;
      pend_mod6 <= claim_mod6;
      pend_ctx <= claim_ctx;
    end
  end

  // SLOT SPACING
  always @(posedge clk) begin
    if (core_rst) begin
      gap <= {GW{1'b0}};
    end else if (go) begin
      gap <= {GW{1'b0}};
    end else if (!gap_ok) begin
      gap <= gap + 1'b1;
    end
  end

  // NEXT COARSE ROW OF A STRIPE
  wire cur_step = (HALF == 0) | cur_row[0];
  wire prev_step = (HALF == 0) | prev_row[0];
  wire [2:0] cur_mod6_next = (cur_mod6 == 3'd5) ? 3'd0 : cur_mod6 + 3'd1;
  wire [2:0] prev_mod6_next = (prev_mod6 == 3'd5) ? 3'd0 : prev_mod6 + 3'd1;

  // POSITIONS
  always @(posedge clk) begin
    if (core_rst) begin
      x <= {XW{1'b0}};
      cur_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else if (start_go | join_go) begin
      x <= {{(XW-1){1'b0}}, 1'b1};
      cur_valid <= 1'b1;
      prev_valid <= join_go;
    end else if (advance) begin
      x <= x + {{(XW-1){1'b0}}, 1'b1};
      if (row_end & cur_last_flush) begin
        cur_valid <= 1'b0;
      end
      if (row_end & prev_last_flush) begin
        prev_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start_go | join_go) begin
      cur_row <= {YW{1'b0}};
      cur_left <= {1'b0, pend_h} - {{YW{1'b0}}, 1'b1};
      cur_global <= pend_base;
      cur_mod6 <= pend_mod6;
      cur_base <= pend_base;
      cur_end <= pend_end;
      cur_parity <= ibuf_stripe[0];
      cur_ctx <= pend_ctx;
    end else if (advance & row_end) begin
      cur_row <= cur_row + {{(YW-1){1'b0}}, 1'b1};
      cur_left <= cur_left - {{YW{1'b0}}, 1'b1};
      if (cur_step) begin
        cur_global <= cur_global + 14'd1;
        cur_mod6 <= cur_mod6_next;
      end
    end
  end

  always @(posedge clk) begin
    if (join_go) begin
      prev_row <= cur_row;
      prev_left <= cur_left;
      prev_global <= cur_global;
      prev_mod6 <= cur_mod6;
      prev_base <= cur_base;
      prev_end <= cur_end;
      prev_parity <= cur_parity;
      prev_ctx <= cur_ctx;
    end else if (advance & row_end) begin
      prev_row <= prev_row + {{(YW-1){1'b0}}, 1'b1};
      prev_left <= prev_left - {{YW{1'b0}}, 1'b1};
      if (prev_step) begin
        prev_global <= prev_global + 14'd1;
        prev_mod6 <= prev_mod6_next;
      end
    end
  end

endmodule
