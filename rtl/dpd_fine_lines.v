// Full-resolution line buffer holding the six input rows above the entering pixel.
module dpd_fine_lines (
  input  wire         clk,
  input  wire         core_rst,

  // FINE SLOT
  input  wire         fs_go,
  input  wire [8:0]   fs_x_in,
  input  wire [9:0]   fs_left,
  input  wire [9:0]   fs_right,

  // STORED ROWS TO THE CENSUS
  output reg          lines_go,           // three cycles after fs_go
  output reg  [119:0] lines_rows          // age a in bits 20a-1:20a-20 as {right, left}, age 1 newest
);

  // SLOT SEQUENCE
  reg        read_wait;
  reg        read_done;
  reg        bank_odd;

  always @(posedge clk) begin
    if (core_rst) begin
      read_wait <= 1'b0;
      read_done <= 1'b0;
      lines_go <= 1'b0;
    end else begin
      read_wait <= fs_go;
      read_done <= read_wait;
      lines_go <= read_done;
    end
  end

  always @(posedge clk) begin
    if (fs_go) begin
      bank_odd <= fs_x_in[0];
    end
  end

  // MACRO PINS
  // The pair shares the address and write data flops, which sit in the channel
  // between the two macros. Only the chip enables are per bank.
  reg         ram_ce_even;
  reg         ram_ce_odd;
  reg         ram_we;
  reg [7:0]   ram_addr;
  reg [119:0] ram_wdata;
  wire [127:0] ram_rdata_even;
  wire [127:0] ram_rdata_odd;

  always @(posedge clk) begin
    if (core_rst) begin
      ram_ce_even <= 1'b0;
      ram_ce_odd <= 1'b0;
      ram_we <= 1'b0;
    end else if (fs_go) begin
      ram_ce_even <= ~fs_x_in[0];
      ram_ce_odd <= fs_x_in[0];
      ram_we <= 1'b0;
    end else if (lines_go) begin
      ram_ce_even <= ~bank_odd;
      ram_ce_odd <= bank_odd;
      ram_we <= 1'b1;
    end else begin
      ram_ce_even <= 1'b0;
      ram_ce_odd <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fs_go) begin
      ram_addr <= fs_x_in[8:1];
    end
  end

  // Flush slots without a pixel write whatever fs_left and fs_right hold. Those
  // rows are always replaced by the vertical clamp before they are used.
  always @(posedge clk) begin
    if (lines_go) begin
      ram_wdata <= {lines_rows[99:0], fs_right, fs_left};
    end
  end

  // READ CAPTURE
  always @(posedge clk) begin
    if (read_done) begin
      lines_rows <= bank_odd ? ram_rdata_odd[119:0] : ram_rdata_even[119:0];
    end
  end

  // MACROS
  dpd_sram_256x128 u_ram_even (
    .clk   (clk),
    .ce    (ram_ce_even),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({8'd0, ram_wdata}),
    .rdata (ram_rdata_even)
  );

  dpd_sram_256x128 u_ram_odd (
    .clk   (clk),
    .ce    (ram_ce_odd),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({8'd0, ram_wdata}),
    .rdata (ram_rdata_odd)
  );

endmodule
