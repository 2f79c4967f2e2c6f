`timescale 1ns / 1ps
// Four-state reset check: after each reset no control output of the engine may be unknown.
module dpd_reset_x_tb;

  localparam real CLK_HALF_NS = 0.3448;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCH_CYCLES = 200;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        fr_valid = 1'b0;
  logic        hr_valid = 1'b0;
  logic        out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  wire         fr_ready;
  wire         hr_ready;
  wire         out_valid;
  wire  [31:0] out_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;
  int          errors = 0;

  dpd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_left     (10'd0),
    .fr_right    (10'd0),
    .fr_sos      (1'b0),
    .fr_stripe   (2'd0),
    .hr_valid    (hr_valid),
    .hr_ready    (hr_ready),
    .hr_left     (10'd0),
    .hr_right    (10'd0),
    .hr_sos      (1'b0),
    .hr_stripe   (2'd0),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  // CONTROL OUTPUTS
  task automatic watch(input string phase);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown({fr_ready, hr_ready, out_valid, apb_pready, apb_pslverr, scan_out})) begin
        $display("ERROR: %s: unknown control output fr_ready=%b hr_ready=%b out_valid=%b pready=%b pslverr=%b",
                 phase, fr_ready, hr_ready, out_valid, apb_pready, apb_pslverr);
        errors++;
      end
    end
  endtask

  initial begin
    // both resets from power-up
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watch("power-up reset");

    // core reset alone, streams offered
    fr_valid = 1'b1;
    hr_valid = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watch("core reset");

    // APB reset alone
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watch("APB reset");

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
