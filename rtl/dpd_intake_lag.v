// Resolves the stripe, row and clamp distances of one lag class for the next slot.
module dpd_intake_lag #(
  parameter XW = 9,  // column bits
  parameter YW = 13, // row counter bits
  parameter K  = 3,  // row lag
  parameter CX = 0,  // column lag, one more row below it
  parameter R  = 3   // window radius
) (
  input  wire          clk,
  input  wire          core_rst,
  input  wire [XW-1:0] x,

  input  wire          cur_valid,
  input  wire [YW-1:0] cur_row,
  input  wire [YW:0]   cur_left,
  input  wire          prev_valid,
  input  wire [YW-1:0] prev_row,
  input  wire [YW:0]   prev_left,

  output reg           own_valid,
  output reg           own_prev,
  output reg  [2:0]    own_lag,

  output reg           valid,
  output reg  [YW-2:0] y,
  output reg  [1:0]    top,
  output reg  [1:0]    bottom
);

  // OWNER
  wire       wrapped;
  wire [2:0] lag = wrapped ? K + 1 : K;

  generate
    if (CX == 0) begin : g_no_wrap
      assign wrapped = 1'b0;
    end else begin : g_wrap
      assign wrapped = (x < CX);
    end
  endgenerate

  // H-1-y is the stripe's rows left plus the lag, so a negative sum means the row is past the stripe
  wire [YW:0] prev_reach = prev_left + {{(YW-2){1'b0}}, lag};
  wire [YW:0] cur_reach = cur_left + {{(YW-2){1'b0}}, lag};
  wire        prev_owns = prev_valid & !prev_reach[YW];
  wire        cur_owns = cur_valid & (cur_row >= {{(YW-3){1'b0}}, lag}) & !cur_reach[YW];

  always @(posedge clk) begin
    if (core_rst) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= prev_owns | cur_owns;
    end
  end

  always @(posedge clk) begin
    own_prev <= prev_owns;
    own_lag <= lag;
  end

  // ROW AND CLAMPS
  wire [YW-1:0] row = own_prev ? prev_row : cur_row;
  wire [YW:0]   left = own_prev ? prev_left : cur_left;
  wire [YW-1:0] row_out = row - {{(YW-3){1'b0}}, own_lag};
  wire [YW:0]   reach = left + {{(YW-2){1'b0}}, own_lag};

  always @(posedge clk) begin
    if (core_rst) begin
      valid <= 1'b0;
    end else begin
      valid <= own_valid;
    end
  end

  always @(posedge clk) begin
    y <= row_out[YW-2:0];
    top <= (row_out >= R) ? R : row_out[1:0];
    bottom <= (reach[YW-1:0] >= R) ? R : reach[1:0];
  end

endmodule
