// Least of sixteen 8-bit path costs in two registered four-way levels.
module dpd_sgm_min_tree #(
  parameter COPIES = 1
) (
  input  wire                  clk,
  input  wire [127:0]          word,
  output reg  [8*COPIES-1:0]   minimum
);

  // All six compares of a four-way minimum run side by side, and a one-hot pick follows.
  function [7:0] least4;
    input [31:0] value;
    reg   [7:0]  v0;
    reg   [7:0]  v1;
    reg   [7:0]  v2;
    reg   [7:0]  v3;
    reg          lt10;
    reg          lt20;
    reg          lt30;
    reg          lt21;
    reg          lt31;
    reg          lt32;
    begin
      v0 = value[7:0];
      v1 = value[15:8];
      v2 = value[23:16];
      v3 = value[31:24];
      lt10 = v1 < v0;
      lt20 = v2 < v0;
      lt30 = v3 < v0;
      lt21 = v2 < v1;
      lt31 = v3 < v1;
      lt32 = v3 < v2;
      least4 = ({8{!lt10 && !lt20 && !lt30}} & v0)
             | ({8{lt10 && !lt21 && !lt31}} & v1)
             | ({8{lt20 && lt21 && !lt32}} & v2)
             | ({8{lt30 && lt31 && lt32}} & v3);
    end
  endfunction

  // QUARTER MINIMA
  reg [31:0] quarter;

  integer group;

  always @(posedge clk) begin
    for (group = 0; group < 4; group = group + 1) begin
      quarter[8*group +: 8] <= least4(word[32*group +: 32]);
    end
  end

  // FINAL LEVEL
  // One register copy per group of readers, so that no copy drives the whole lane array.
  integer copy;

  always @(posedge clk) begin
    for (copy = 0; copy < COPIES; copy = copy + 1) begin
      minimum[8*copy +: 8] <= least4(quarter);
    end
  end

endmodule
