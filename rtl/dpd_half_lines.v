// Half-resolution line buffer holding the four input rows above the entering pixel.
module dpd_half_lines (
  input  wire        clk,
  input  wire        core_rst,

  // COARSE SLOT
  input  wire        hs_go,
  input  wire [7:0]  hs_x_in,
  input  wire [9:0]  hs_left,
  input  wire [9:0]  hs_right,

  // COLUMN TO THE CENSUS
  output reg         hl_go,
  output reg  [49:0] hl_left,             // age k in bits 10k+9:10k, age 0 is the entering pixel
  output reg  [49:0] hl_right
);

  // SLOT SEQUENCE
  reg        read_wait;
  reg        read_done;

  always @(posedge clk) begin
    if (core_rst) begin
      read_wait <= 1'b0;
      read_done <= 1'b0;
      hl_go <= 1'b0;
    end else begin
      read_wait <= hs_go;
      read_done <= read_wait;
      hl_go <= read_done;
    end
  end

  // ENTERING PIXEL
  reg [9:0]  pixel_left;
  reg [9:0]  pixel_right;

  always @(posedge clk) begin
    if (hs_go) begin
      pixel_left <= hs_left;
      pixel_right <= hs_right;
    end
  end

  // MACRO PINS
  // Word layout per row: {right, left}, 20 bits. Ages 1 and 2 sit in u_ram_lo,
  // ages 3 and 4 in u_ram_hi, so the write-back shifts each row up by 20 bits.
  reg        ram_ce;
  reg        ram_we;
  reg [7:0]  ram_addr;
  reg [39:0] ram_wdata_lo;
  reg [39:0] ram_wdata_hi;
  wire [63:0] ram_rdata_lo;
  wire [63:0] ram_rdata_hi;

  always @(posedge clk) begin
    if (core_rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= hs_go | read_done;
      ram_we <= read_done;
    end
  end

  always @(posedge clk) begin
    if (hs_go) begin
      ram_addr <= hs_x_in;
    end
  end

  // The write data is taken straight from the read data, which is a plain
  // rewiring, so the write lands in the cycle after the read data arrives.
  always @(posedge clk) begin
    if (read_done) begin
      ram_wdata_lo <= {ram_rdata_lo[19:0], pixel_right, pixel_left};
      ram_wdata_hi <= {ram_rdata_hi[19:0], ram_rdata_lo[39:20]};
    end
  end

  dpd_sram_256x64 u_ram_lo (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({24'd0, ram_wdata_lo}),
    .rdata (ram_rdata_lo)
  );

  dpd_sram_256x64 u_ram_hi (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({24'd0, ram_wdata_hi}),
    .rdata (ram_rdata_hi)
  );

  // READ CAPTURE
  always @(posedge clk) begin
    if (read_done) begin
      hl_left <= {ram_rdata_hi[29:20], ram_rdata_hi[9:0], ram_rdata_lo[29:20], ram_rdata_lo[9:0], pixel_left};
      hl_right <= {ram_rdata_hi[39:30], ram_rdata_hi[19:10], ram_rdata_lo[39:30], ram_rdata_lo[19:10], pixel_right};
    end
  end

endmodule
