// Least of sixteen 8-bit path costs, quarters registered, final level combinational.
module dpd_sgm_min_tree (
  input  wire         clk,
  input  wire [127:0] word,
  output wire [7:0]   minimum
);

  function [7:0] least;
    input [7:0] first;
    input [7:0] second;
    begin
      least = (second < first) ? second : first;
    end
  endfunction

  // QUARTER MINIMA
  reg [31:0] quarter;

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 4; group = group + 1) begin
      quarter[8*group +: 8] <= least(least(word[32*group +: 8], word[32*group+8 +: 8]),
                                     least(word[32*group+16 +: 8], word[32*group+24 +: 8]));
    end
  end

  assign minimum = least(least(quarter[7:0], quarter[15:8]), least(quarter[23:16], quarter[31:24]));

endmodule
