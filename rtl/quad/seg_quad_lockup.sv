module seg_quad_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the receiving flop sees the bit half a cycle late
  always_latch begin
    if (!clk)
      q <= d;
  end

endmodule
