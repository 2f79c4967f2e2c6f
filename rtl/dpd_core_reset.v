// Core reset: synchronised, then held for a fixed number of clock cycles after release.
module dpd_core_reset #(
  parameter HOLD_CYCLES = 24
) (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_sync_n,
  output reg  core_rst
);

  localparam COUNT_BITS = 5;

  reg [COUNT_BITS-1:0] hold_count;

  dpd_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  // HOLD COUNTER
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_count <= {COUNT_BITS{1'b0}};
      core_rst <= 1'b1;
    end else if (hold_count != HOLD_CYCLES[COUNT_BITS-1:0]) begin
      hold_count <= hold_count + 1'b1;
      core_rst <= 1'b1;
    end else begin
      core_rst <= 1'b0;
    end
  end

endmodule
