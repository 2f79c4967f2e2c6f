// Ring of coarse disparity rows shared by the coarse writes and the fine reads.
module dpd_coarse_rows (
  input  wire        clk,
  input  wire        core_rst,

  // WINNERS IN
  input  wire        cb_go,
  input  wire        cb_valid,
  input  wire [7:0]  cb_x,
  input  wire [2:0]  cb_field,
  input  wire        cb_parity,
  input  wire [4:0]  cb_winner,

  // FINE READ PORT
  input  wire        cd_rd_req,
  input  wire [7:0]  cd_rd_col,
  output wire [29:0] cd_rd_word,          // field f in bits 5f+4:5f
  output wire [5:0]  cd_rd_parity,

  output reg         cd_row_done
);

  // WINNER WAITING FOR ITS READ
  reg        request_pending;
  reg [7:0]  request_column;
  reg [2:0]  request_field;
  reg [4:0]  request_winner;
  reg        request_parity;

  // PORT SCHEDULE
  // A fine read always takes the port, then a pending write, then the read of
  // the next winner. Reads of winners are at least two cycles apart and fine
  // reads at least four, so the write of one winner is issued before the
  // read data of the next arrives.
  reg        write_pending;
  reg        read_stage_1;
  reg        read_stage_2;
  wire       fine_now = cd_rd_req;
  wire       write_now = write_pending & ~fine_now;
  wire       read_now = request_pending & ~fine_now & ~write_now & ~read_stage_1;

  always @(posedge clk) begin
    if (core_rst) begin
      request_pending <= 1'b0;
    end else if (cb_go && cb_valid) begin
      request_pending <= 1'b1;
    end else if (read_now) begin
      request_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cb_go && cb_valid) begin
      request_column <= cb_x;
      request_field <= cb_field;
      request_winner <= cb_winner;
      request_parity <= cb_parity;
    end
  end

  // READ IN FLIGHT
  reg [16:0] tag_1;                       // {column, field, winner, parity}
  reg [16:0] tag_2;

  always @(posedge clk) begin
    if (core_rst) begin
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
    end else begin
      read_stage_1 <= read_now;
      read_stage_2 <= read_stage_1;
    end
  end

  always @(posedge clk) begin
    if (read_now) begin
      tag_1 <= {request_column, request_field, request_winner, request_parity};
    end
    if (read_stage_1) begin
      tag_2 <= tag_1;
    end
  end

  // MERGE
  wire [31:0] ram_rdata;
  reg  [29:0] merged_word;
  reg  [29:0] write_word;
  reg  [7:0]  write_column;
  reg  [2:0]  write_field;
  reg         write_parity;
  integer     f;

  always @* begin
    merged_word = ram_rdata[29:0];
    for (f = 0; f < 6; f = f + 1) begin
      if (tag_2[8:6] == f[2:0]) begin
        merged_word[5*f +: 5] = tag_2[5:1];
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      write_pending <= 1'b0;
    end else if (read_stage_2) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_stage_2) begin
      write_word <= merged_word;
      write_column <= tag_2[16:9];
      write_field <= tag_2[8:6];
      write_parity <= tag_2[0];
    end
  end

  // MACRO PINS
  reg         ram_ce;
  reg         ram_we;
  reg  [7:0]  ram_addr;
  reg  [29:0] ram_wdata;
  reg         write_last;

  // The fine request enters only the last select of each pin, because it
  // comes from the fine pass late in the cycle. The address of an idle
  // cycle does not matter.
  always @(posedge clk) begin
    if (core_rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      write_last <= 1'b0;
      cd_row_done <= 1'b0;
    end else begin
      ram_ce <= fine_now | write_pending | (request_pending & ~read_stage_1);
      ram_we <= write_now;
      write_last <= write_now && write_column == 8'd255;
      cd_row_done <= write_last;
    end
  end

  always @(posedge clk) begin
    ram_addr <= fine_now ? cd_rd_col : (write_pending ? write_column : request_column);
    if (write_pending) begin
      ram_wdata <= write_word;
    end
  end

  dpd_sram_256x32 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({2'b00, ram_wdata}),
    .rdata (ram_rdata)
  );

  // STRIPE PARITY
  // Every write of a field sets its flop, so it changes at the first column
  // of a new row, when the fine pass has released the row it replaces.
  reg [5:0]  parity;

  always @(posedge clk) begin
    if (core_rst) begin
      parity <= 6'd0;
    end else if (write_now) begin
      parity[write_field] <= write_parity;
    end
  end

  // FINE READ DATA
  // The read data goes out straight from the macro, so the fine pass
  // captures it beside the macro two cycles after its request.
  assign cd_rd_word = ram_rdata[29:0];
  assign cd_rd_parity = parity;

endmodule
