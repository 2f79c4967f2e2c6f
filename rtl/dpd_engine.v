// Dual-pixel depth and bokeh-mask engine, top level.
module dpd_engine #(
  parameter LANES = 16
) (
  // CLOCKS AND RESETS
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  // FULL-RESOLUTION STREAM
  input  wire        fr_valid,
  output wire        fr_ready,
  input  wire [9:0]  fr_left,
  input  wire [9:0]  fr_right,
  input  wire        fr_sos,
  input  wire [1:0]  fr_stripe,

  // HALF-RESOLUTION STREAM
  input  wire        hr_valid,
  output wire        hr_ready,
  input  wire [9:0]  hr_left,
  input  wire [9:0]  hr_right,
  input  wire        hr_sos,
  input  wire [1:0]  hr_stripe,

  // OUTPUT STREAM
  output wire        out_valid,
  input  wire        out_ready,
  output wire [31:0] out_data,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // SCAN
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
