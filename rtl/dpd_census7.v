// Seven-by-seven census of the full-resolution left and right images.
module dpd_census7 (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,

  // FINE SLOT, HELD UNTIL THE NEXT FS_GO
  input  wire [9:0]   fs_left,
  input  wire [9:0]   fs_right,
  input  wire [1:0]   fs_cap_top,
  input  wire [1:0]   fs_cap_bottom,
  input  wire         fs_cen_valid,
  input  wire [8:0]   fs_cen_x,
  input  wire [11:0]  fs_cen_y,
  input  wire         fs_cen_ctx,
  input  wire [2:0]   fs_cen_field,
  input  wire [2:0]   fs_cen_field_up,
  input  wire         fs_cen_parity,
  input  wire         fs_fcap_valid,
  input  wire [11:0]  fs_fcap_y,
  input  wire [1:0]   fs_fcap_top,
  input  wire [1:0]   fs_fcap_bottom,
  input  wire         fs_flt_valid,
  input  wire [8:0]   fs_flt_x,
  input  wire [11:0]  fs_flt_y,
  input  wire         fs_flt_ctx,

  // STORED ROWS
  input  wire         lines_go,
  input  wire [119:0] lines_rows,

  // CENSUS OUTPUT
  output reg          c7_go,
  output reg          c7_valid,
  output reg  [8:0]   c7_x,
  output reg  [11:0]  c7_y,
  output reg          c7_ctx,
  output reg  [47:0]  c7_census_left,
  output reg  [47:0]  c7_census_right,
  output reg  [9:0]   c7_luma_c,
  output reg  [9:0]   c7_luma_l,
  output reg  [9:0]   c7_luma_ul,
  output reg  [9:0]   c7_luma_u,
  output reg  [9:0]   c7_luma_ur,
  output reg  [2:0]   c7_field,
  output reg  [2:0]   c7_field_up,
  output reg          c7_parity,
  output reg  [39:0]  c7_side
);

  // The window moves on lines_go, three cycles after fs_go. The slot
  // descriptor is still held then, because fs_go strobes are at least four
  // cycles apart, and it is captured with the window. The census is taken
  // from the window registers one cycle later.

  // CLAMP CONTROLS
  // The clamp distances and the border flags are sampled on every cycle, so by
  // lines_go they hold the current slot and reach the muxes straight from flops.
  reg [1:0] cap_top;
  reg [1:0] cap_bottom;
  reg [1:0] column_low;                   // first real window column, 0 to 3
  reg [1:0] column_high;                  // last real window column less 3
  reg       first_column;
  reg       last_column;

  always @(posedge clk) begin
    cap_top <= fs_cap_top;
    cap_bottom <= fs_cap_bottom;
    column_low <= (fs_cen_x < 9'd3) ? (2'd3 - fs_cen_x[1:0]) : 2'd0;
    column_high <= (fs_cen_x > 9'd508) ? ~fs_cen_x[1:0] : 2'd3;
    first_column <= fs_cen_x == 9'd0;
    last_column <= fs_cen_x == 9'd511;
  end

  // ENTERING COLUMN WITH VERTICAL CLAMP
  // Row r of a column is image row y+r-3. Row 6 is the entering pixel and rows
  // 0 to 5 come from the line buffer, oldest first.
  wire [69:0] raw_left;
  wire [69:0] raw_right;
  wire [2:0]  row_low;
  wire [2:0]  row_high;
  wire [69:0] column_left;
  wire [69:0] column_right;

  assign row_low = 3'd3 - {1'b0, cap_top};
  assign row_high = 3'd3 + {1'b0, cap_bottom};

  genvar row;
  generate
    for (row = 0; row < 6; row = row + 1) begin : g_raw
      assign raw_left[10*row +: 10] = lines_rows[20*(5-row) +: 10];
      assign raw_right[10*row +: 10] = lines_rows[20*(5-row)+10 +: 10];
    end
  endgenerate

  assign raw_left[69:60] = fs_left;
  assign raw_right[69:60] = fs_right;

  generate
    for (row = 0; row < 7; row = row + 1) begin : g_clamp
      localparam [2:0] ROW = row;
      wire [2:0] source;
      if (row < 3) begin : g_top
        assign source = (ROW < row_low) ? row_low : ROW;
      end else if (row > 3) begin : g_bottom
        assign source = (ROW > row_high) ? row_high : ROW;
      end else begin : g_middle
        assign source = 3'd3;
      end
      assign column_left[10*row +: 10] = raw_left[10*source +: 10];
      assign column_right[10*row +: 10] = raw_right[10*source +: 10];
    end
  endgenerate

  // WINDOW
  // Column k of the window holds image column x+k-3 of the output pixel.
  // The centre is copied four times, one copy for every twelve comparisons.
  wire        window_clk;
  reg  [489:0] window_left;
  reg  [489:0] window_right;
  reg  [9:0]  centre_left_copy [0:3];
  reg  [9:0]  centre_right_copy [0:3];
  wire [489:0] next_left;
  wire [489:0] next_right;
  integer     q;

  dpd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (lines_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  assign next_left = {column_left, window_left[489:70]};
  assign next_right = {column_right, window_right[489:70]};

  // The gated registers load on every edge that their gate lets through, so
  // they need no enable of their own.
  always @(posedge window_clk) begin
    window_left <= next_left;
    window_right <= next_right;
    for (q = 0; q < 4; q = q + 1) begin
      centre_left_copy[q] <= next_left[3*70+30 +: 10];
      centre_right_copy[q] <= next_right[3*70+30 +: 10];
    end
  end

  // SLOT CAPTURE
  reg        slot_valid;
  reg [8:0]  slot_x;
  reg [11:0] slot_y;
  reg        slot_ctx;
  reg [2:0]  slot_field;
  reg [2:0]  slot_field_up;
  reg        slot_parity;
  reg [39:0] slot_side;

  always @(posedge window_clk) begin
    if (core_rst) begin
      slot_valid <= 1'b0;
      slot_side <= 40'd0;
    end else begin
      slot_valid <= fs_cen_valid;
      slot_side <= {fs_fcap_valid, fs_fcap_y, fs_fcap_top, fs_fcap_bottom, fs_flt_valid, fs_flt_x, fs_flt_y, fs_flt_ctx};
    end
  end

  always @(posedge window_clk) begin
    slot_x <= fs_cen_x;
    slot_y <= fs_cen_y;
    slot_ctx <= fs_cen_ctx;
    slot_field <= fs_cen_field;
    slot_field_up <= fs_cen_field_up;
    slot_parity <= fs_cen_parity;
  end

  // COMPARISONS
  wire [48:0] less_left;                  // bit 7r+k: window row r, column k below the centre
  wire [48:0] less_right;

  genvar column;
  generate
    for (column = 0; column < 7; column = column + 1) begin : g_column
      for (row = 0; row < 7; row = row + 1) begin : g_row
        if (column == 3 && row == 3) begin : g_centre
          assign less_left[7*row+column] = 1'b0;
          assign less_right[7*row+column] = 1'b0;
        end else begin : g_compare
          assign less_left[7*row+column] = window_left[70*column+10*row +: 10] < centre_left_copy[(7*row+column)/13];
          assign less_right[7*row+column] = window_right[70*column+10*row +: 10] < centre_right_copy[(7*row+column)/13];
        end
      end
    end
  endgenerate

  // CENSUS BITS
  // Window columns beyond the row ends read the columns of 0 or 511. Comparing
  // first and then choosing among the comparison bits keeps the 10-bit muxes
  // off the census path.
  wire [47:0] census_left;
  wire [47:0] census_right;

  generate
    for (row = 0; row < 7; row = row + 1) begin : g_bit_row
      for (column = 0; column < 7; column = column + 1) begin : g_bit_column
        if (!(column == 3 && row == 3)) begin : g_bit
          localparam integer INDEX = 7*row + column;
          localparam integer BIT = (INDEX < 24) ? INDEX : INDEX - 1;
          if (column < 3) begin : g_low
            localparam [1:0] COLUMN = column;
            assign census_left[BIT] = (COLUMN < column_low) ? less_left[7*row+column_low] : less_left[INDEX];
            assign census_right[BIT] = (COLUMN < column_low) ? less_right[7*row+column_low] : less_right[INDEX];
          end else if (column > 3) begin : g_high
            localparam [2:0] COLUMN = column;
            assign census_left[BIT] = (COLUMN > 3'd3 + column_high) ? less_left[7*row+3+column_high] : less_left[INDEX];
            assign census_right[BIT] = (COLUMN > 3'd3 + column_high) ? less_right[7*row+3+column_high] : less_right[INDEX];
          end else begin : g_middle
            assign census_left[BIT] = less_left[INDEX];
            assign census_right[BIT] = less_right[INDEX];
          end
        end
      end
    end
  endgenerate

  // NEIGHBOUR LUMA
  wire [19:0] left_rows;                  // rows 2 and 3 of column x-1
  wire [9:0]  up_right;

  assign left_rows = first_column ? window_left[3*70+20 +: 20] : window_left[2*70+20 +: 20];
  assign up_right = last_column ? window_left[3*70+20 +: 10] : window_left[4*70+20 +: 10];

  // OUTPUT REGISTERS
  reg  census_go;
  wire output_clk;

  always @(posedge clk) begin
    if (core_rst) begin
      census_go <= 1'b0;
      c7_go <= 1'b0;
    end else begin
      census_go <= lines_go;
      c7_go <= census_go;
    end
  end

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (census_go | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (core_rst) begin
      c7_valid <= 1'b0;
      c7_side <= 40'd0;
    end else begin
      c7_valid <= slot_valid;
      c7_side <= slot_side;
    end
  end

  always @(posedge output_clk) begin
    c7_x <= slot_x;
    c7_y <= slot_y;
    c7_ctx <= slot_ctx;
    c7_field <= slot_field;
    c7_field_up <= slot_field_up;
    c7_parity <= slot_parity;
    c7_census_left <= census_left;
    c7_census_right <= census_right;
    c7_luma_c <= window_left[3*70+30 +: 10];
    c7_luma_l <= left_rows[19:10];
    c7_luma_ul <= left_rows[9:0];
    c7_luma_u <= window_left[3*70+20 +: 10];
    c7_luma_ur <= up_right;
  end

endmodule
