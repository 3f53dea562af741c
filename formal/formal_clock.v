// Formal clock wrapper

module formal_clock;

  reg clk = 1'b0;

  // Toggle the clock on every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Leave every other harness input open
  // Sby drives an open input with a free value at every step, so data inputs may change between clock edges.
  `HARNESS u_harness (
    .clk (clk)
  );

endmodule
