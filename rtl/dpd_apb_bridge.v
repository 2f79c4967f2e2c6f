// APB3 slave that carries every access into the core clock by a four-phase request and acknowledge.
module dpd_apb_bridge (
  input  wire        pclk,
  input  wire        prst_n,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  // CORE REQUEST
  output reg         req,
  output reg         req_write,
  output reg  [11:0] req_addr,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        ack_err,
  input  wire        core_active
);

  // SYNCHRONISERS
  wire ack_sync;
  wire active_sync;

  dpd_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  dpd_sync u_active_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (core_active),
    .sync_out (active_sync)
  );

  // The synchronisers read 0 for two edges after reset, so no access is answered until they hold real values.
  reg [1:0] settle;
  wire      settled = (settle == 2'd3);

  always @(posedge pclk) begin
    if (!prst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // ACCESS
  wire access = apb_psel & apb_penable & !apb_pready;
  wire start = access & !req & settled & !ack_sync;
  wire finish = req & (ack_sync | !active_sync);

  always @(posedge pclk) begin
    if (!prst_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (finish) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= !ack_sync | ack_err;
        apb_prdata <= ack_sync ? ack_rdata : 32'd0;
      end else if (start & !active_sync) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (start) begin
        req <= 1'b1;
      end
    end
  end

  // Address and data have no reset, so a request that the core has already sampled keeps them.
  always @(posedge pclk) begin
    if (start & active_sync) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
