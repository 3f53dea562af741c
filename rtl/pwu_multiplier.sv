// Two-stage unsigned multiplier

module pwu_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int SPLIT     = B_WIDTH / 2,
  parameter int SUM_WIDTH = A_WIDTH + B_WIDTH,
  parameter int OUT_LSB   = 0,
  parameter int OUT_WIDTH = SUM_WIDTH - OUT_LSB
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  input  logic [SUM_WIDTH-1:0] addend,
  output logic [OUT_WIDTH-1:0] product
);

  localparam int LOW_WIDTH  = A_WIDTH + SPLIT;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

  logic [LOW_WIDTH-1:0]  low_product;
  logic [HIGH_WIDTH-1:0] high_product;
  logic [SUM_WIDTH-1:0]  sum;

  // Multiply by each half of b
  always_ff @(posedge clk) begin
    low_product <= LOW_WIDTH'(a) * LOW_WIDTH'(b[SPLIT-1:0]);
    high_product <= HIGH_WIDTH'(a) * HIGH_WIDTH'(b[B_WIDTH-1:SPLIT]);
  end

  // Add the halves and the addend
  // The addend joins in the second stage, so it comes one cycle after a and b.
  assign sum = SUM_WIDTH'(low_product) + (SUM_WIDTH'(high_product) << SPLIT) + addend;

  always_ff @(posedge clk) begin
    product <= OUT_WIDTH'(sum >> OUT_LSB);
  end

endmodule
