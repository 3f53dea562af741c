// Piecewise-linear reciprocal square root

module pwu_rsqrt (
  input  logic        clk,
  input  logic [19:0] sum,
  output logic [15:0] cosine_weight
);

  logic        saturated;
  logic [5:0]  index;
  logic [11:0] fraction;
  logic [15:0] next_base;
  logic [9:0]  drop;
  logic [11:0] adjust;
  logic [27:0] addend;

  // Split the sum into segment and fraction
  // Sums of 4.0 and above take entry 48, whose drop is zero and whose next base is 16384.
  assign saturated = |sum[19:18];
  assign index = saturated ? 6'd48 : {sum[17:16] - 2'd1, sum[15:12]};
  assign fraction = sum[11:0];

  // Look up the segment
  pwu_rsqrt_table u_table (
    .index     (index),
    .next_base (next_base),
    .drop      (drop)
  );

  // Interpolate up from the next base
  // base - ((drop * f + 2048) >> 12) equals (next_base * 4096 + 2047 + drop + drop * ~f) >> 12,
  // which keeps the segment product unsigned and leaves one addend for the second stage.
  assign adjust = 12'(drop) + 12'd2047;

  always_ff @(posedge clk) begin
    addend <= {next_base, adjust};
  end

  pwu_multiplier #(
    .A_WIDTH   (10),
    .B_WIDTH   (12),
    .SPLIT     (6),
    .SUM_WIDTH (28),
    .OUT_LSB   (12),
    .OUT_WIDTH (16)
  ) u_segment (
    .clk     (clk),
    .a       (drop),
    .b       (~fraction),
    .addend  (addend),
    .product (cosine_weight)
  );

endmodule
