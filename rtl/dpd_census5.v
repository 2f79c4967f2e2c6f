// 5x5 census of the half-resolution left and right images with clamped borders.
module dpd_census5 (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        scan_en,

  // COARSE SLOT
  input  wire        hs_go,
  input  wire [7:0]  hs_x_in,
  input  wire [1:0]  hs_cap_top,
  input  wire [1:0]  hs_cap_bottom,
  input  wire        hs_cen_valid,
  input  wire [10:0] hs_cen_y,
  input  wire        hs_bcap_valid,
  input  wire [10:0] hs_bcap_y,
  input  wire [1:0]  hs_bcap_top,
  input  wire [1:0]  hs_bcap_bottom,
  input  wire        hs_box_valid,
  input  wire [7:0]  hs_box_x,
  input  wire [2:0]  hs_box_field,
  input  wire        hs_box_parity,

  // COLUMN FROM THE LINE BUFFER
  input  wire        hl_go,
  input  wire [49:0] hl_left,
  input  wire [49:0] hl_right,

  // CENSUS OUT
  output reg         c5_go,
  output reg         c5_valid,
  output reg  [7:0]  c5_x,
  output reg  [10:0] c5_y,
  output reg  [23:0] c5_census_left,
  output reg  [23:0] c5_census_right,
  output reg  [28:0] c5_side
);

  // CLAMP FLAGS
  // Window row or column i reads age 2 - clamp(i - 2, -low, high) of its
  // axis, where age 0 is the entering row or column. Bit 0 of a flag pair
  // is a margin of 1 or more, bit 1 a margin of 2.
  wire [7:0] centre_x = hs_x_in - 8'd2;
  reg  [1:0] row_low;
  reg  [1:0] row_high;
  reg  [1:0] column_low;
  reg  [1:0] column_high;

  always @(posedge clk) begin
    if (hs_go) begin
      row_low <= {hs_cap_top[1], |hs_cap_top};
      row_high <= {hs_cap_bottom[1], |hs_cap_bottom};
      column_low <= {centre_x > 8'd1, centre_x != 8'd0};
      column_high <= {centre_x < 8'd254, centre_x != 8'd255};
    end
  end

  // SLOT DESCRIPTOR
  reg  [7:0] slot_x;                      // census column, x_in - 2 on every slot
  reg        slot_valid;
  reg [10:0] slot_y;
  reg [28:0] slot_side;

  always @(posedge clk) begin
    if (hs_go) begin
      slot_x <= centre_x;
      slot_valid <= hs_cen_valid;
      slot_y <= hs_cen_y;
      slot_side <= {hs_bcap_valid, hs_bcap_y, hs_bcap_top, hs_bcap_bottom, hs_box_valid, hs_box_x, hs_box_field, hs_box_parity};
    end
  end

  // ENTERING COLUMN
  // Each image holds five rows of 10 bits, window row 0 (dv = -2) lowest.
  function [49:0] clamp_rows;
    input [49:0] age;                     // age k in bits 10k+9:10k
    input [1:0]  low;
    input [1:0]  high;
    begin
      clamp_rows[9:0] = low[1] ? age[49:40] : (low[0] ? age[39:30] : age[29:20]);
      clamp_rows[19:10] = low[0] ? age[39:30] : age[29:20];
      clamp_rows[29:20] = age[29:20];
      clamp_rows[39:30] = high[0] ? age[19:10] : age[29:20];
      clamp_rows[49:40] = high[1] ? age[9:0] : (high[0] ? age[19:10] : age[29:20]);
    end
  endfunction

  wire [49:0] enter_left = clamp_rows(hl_left, row_low, row_high);
  wire [49:0] enter_right = clamp_rows(hl_right, row_low, row_high);

  // WINDOW HISTORY
  // Only the last four columns are kept, the entering one is used as it arrives.
  wire       window_clk;
  reg [49:0] window_left [1:4];
  reg [49:0] window_right [1:4];

  dpd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (hl_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    window_left[1] <= enter_left;
    window_right[1] <= enter_right;
    window_left[2] <= window_left[1];
    window_right[2] <= window_right[1];
    window_left[3] <= window_left[2];
    window_right[3] <= window_right[2];
    window_left[4] <= window_left[3];
    window_right[4] <= window_right[3];
  end

  // CENSUS BITS
  reg [49:0] column_left [0:4];
  reg [49:0] column_right [0:4];
  reg [23:0] code_left;
  reg [23:0] code_right;
  reg [9:0]  centre_left;
  reg [9:0]  centre_right;
  integer    bit_index;
  integer    i;
  integer    j;

  always @* begin
    column_left[0] = column_low[1] ? window_left[4] : (column_low[0] ? window_left[3] : window_left[2]);
    column_left[1] = column_low[0] ? window_left[3] : window_left[2];
    column_left[2] = window_left[2];
    column_left[3] = column_high[0] ? window_left[1] : window_left[2];
    column_left[4] = column_high[1] ? enter_left : (column_high[0] ? window_left[1] : window_left[2]);
    column_right[0] = column_low[1] ? window_right[4] : (column_low[0] ? window_right[3] : window_right[2]);
    column_right[1] = column_low[0] ? window_right[3] : window_right[2];
    column_right[2] = window_right[2];
    column_right[3] = column_high[0] ? window_right[1] : window_right[2];
    column_right[4] = column_high[1] ? enter_right : (column_high[0] ? window_right[1] : window_right[2]);
    centre_left = window_left[2][29:20];
    centre_right = window_right[2][29:20];
    code_left = 24'd0;
    code_right = 24'd0;
    bit_index = 0;
    for (j = 0; j < 5; j = j + 1) begin
      for (i = 0; i < 5; i = i + 1) begin
        if (!(i == 2 && j == 2)) begin
          code_left[bit_index] = column_left[i][10*j +: 10] < centre_left;
          code_right[bit_index] = column_right[i][10*j +: 10] < centre_right;
          bit_index = bit_index + 1;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (core_rst) begin
      c5_go <= 1'b0;
      c5_valid <= 1'b0;
    end else begin
      c5_go <= hl_go;
      if (hl_go) begin
        c5_valid <= slot_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (hl_go) begin
      c5_x <= slot_x;
      c5_y <= slot_y;
      c5_census_left <= code_left;
      c5_census_right <= code_right;
      c5_side <= slot_side;
    end
  end

endmodule
