// Weighting lane

module pwu_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        cfg_gain,
  input  logic [23:0] cfg_u_offset,
  input  logic [23:0] token_u,
  input  logic [18:0] token_vsq,
  input  logic [15:0] weight_raw,
  input  logic [7:0]  sample_fraction,
  input  logic        sample_select0,
  input  logic        sample_select1,
  input  logic [15:0] ring_even,
  input  logic [15:0] ring_odd,
  output logic [15:0] result
);

  logic        weight_gate_enable;
  logic        sample_gate_enable;
  logic        weight_clk;
  logic        sample_clk;

  logic [23:0] token_u_q;
  logic [18:0] token_vsq_q;
  logic [23:0] u_column;
  logic [15:0] u_short;
  logic [15:0] u_magnitude;
  logic [15:0] u_magnitude_q;
  logic [19:0] vsq_plus_one;
  logic [19:0] vsq_plus_one_q;
  logic [7:0]  u_high;
  logic [7:0]  u_low;
  logic [15:0] high_square;
  logic [15:0] low_square;
  logic [15:0] cross_product;
  logic [31:0] square_sum;
  logic [15:0] weight_1;
  logic [15:0] weight_2;
  logic [15:0] weight_3;
  logic [15:0] weight_4;
  logic [15:0] weight_5;
  logic [19:0] sum;
  logic [15:0] cosine_weight;
  logic [15:0] combined_weight;
  logic [15:0] combined_weight_q;

  logic [7:0]  fraction_4;
  logic        select0_4;
  logic        select1_4;
  logic [7:0]  fraction_5;
  logic        select0_5;
  logic        select1_5;
  logic [7:0]  fraction_6;
  logic [15:0] row0;
  logic [15:0] row1;
  logic [15:0] row0_7;
  logic [16:0] difference_7;
  logic [7:0]  fraction_7;
  logic [25:0] difference_product;
  logic [25:0] blend;
  logic [15:0] interpolated;
  logic [31:0] rounding;
  logic [16:0] scaled;

  // Gate the weight path and the sample path
  assign weight_gate_enable = advance | rst;
  assign sample_gate_enable = advance | rst;

  pwu_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  pwu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Register the broadcast operands
  always_ff @(posedge weight_clk) begin
    token_u_q <= token_u;
    token_vsq_q <= token_vsq;
  end

  // Offset u to the lane's column
  // Lane 0 is the group's base column, so its offset is zero and it needs no adder.
  if (LANE == 0) begin : g_base_column
    assign u_column = token_u_q;
  end else begin : g_offset_column
    assign u_column = token_u_q + cfg_u_offset;
  end

  // Form the column magnitude and the row term
  assign u_short = 16'(u_column >> 8);
  assign u_magnitude = u_short[15] ? 16'd0 - u_short : u_short;

  always_ff @(posedge weight_clk) begin
    u_magnitude_q <= u_magnitude;
    vsq_plus_one <= 20'(token_vsq_q) + 20'd65536;
    weight_1 <= weight_raw;
  end

  // Delay the row term and the Parker weight
  always_ff @(posedge weight_clk) begin
    vsq_plus_one_q <= vsq_plus_one;
    weight_2 <= weight_1;
    weight_3 <= weight_2;
    weight_4 <= weight_3;
    weight_5 <= weight_4;
  end

  // Square u by its halves
  // u^2 = {uh^2, ul^2} + uh * ul * 512 needs three 8x8 products, two of them squares.
  assign u_high = u_magnitude_q[15:8];
  assign u_low = u_magnitude_q[7:0];

  always_ff @(posedge weight_clk) begin
    high_square <= 16'(u_high) * 16'(u_high);
    low_square <= 16'(u_low) * 16'(u_low);
    cross_product <= 16'(u_high) * 16'(u_low);
  end

  // Add the row term and round
  // Adding (vsq + 65536) * 4096 before the shift gives s = 65536 + usq + vsq exactly.
  assign square_sum = {high_square, low_square} + (32'(cross_product) << 9) + {vsq_plus_one_q, 12'd2048};

  always_ff @(posedge weight_clk) begin
    sum <= 20'(square_sum >> 12);
  end

  // Look up the cosine weight
  pwu_rsqrt u_rsqrt (
    .clk           (weight_clk),
    .sum           (sum),
    .cosine_weight (cosine_weight)
  );

  // Combine the cosine and Parker weights
  pwu_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SPLIT     (8),
    .SUM_WIDTH (32),
    .OUT_LSB   (15),
    .OUT_WIDTH (16)
  ) u_combine (
    .clk     (weight_clk),
    .a       (cosine_weight),
    .b       (weight_5),
    .addend  (32'd16384),
    .product (combined_weight)
  );

  // Carry the combined weight over to the sample path
  always_ff @(posedge sample_clk) begin
    combined_weight_q <= combined_weight;
  end

  // Register the group fraction and bank selects
  always_ff @(posedge sample_clk) begin
    fraction_4 <= sample_fraction;
    select0_4 <= sample_select0;
    select1_4 <= sample_select1;
  end

  // Delay the fraction and selects
  always_ff @(posedge sample_clk) begin
    fraction_5 <= fraction_4;
    select0_5 <= select0_4;
    select1_5 <= select1_4;
  end

  // Select the two rows from the banks
  always_ff @(posedge sample_clk) begin
    row0 <= select0_5 ? ring_odd : ring_even;
    row1 <= select1_5 ? ring_odd : ring_even;
    fraction_6 <= fraction_5;
  end

  // Take the row difference
  always_ff @(posedge sample_clk) begin
    row0_7 <= row0;
    difference_7 <= {1'b0, row1} - {1'b0, row0};
    fraction_7 <= fraction_6;
  end

  // Blend the rows and round
  // r0 * (256 - f) + r1 * f is r0 * 256 + (r1 - r0) * f, one signed 17x9 product.
  assign difference_product = 26'($signed(difference_7) * $signed({1'b0, fraction_7}));
  assign blend = {2'b00, row0_7, 8'd128} + difference_product;

  always_ff @(posedge sample_clk) begin
    interpolated <= 16'(blend >> 8);
  end

  // Scale the sample by the combined weight
  assign rounding = cfg_gain ? 32'd8192 : 32'd16384;

  pwu_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SPLIT     (8),
    .SUM_WIDTH (32),
    .OUT_LSB   (14),
    .OUT_WIDTH (17)
  ) u_scale (
    .clk     (sample_clk),
    .a       (interpolated),
    .b       (combined_weight_q),
    .addend  (rounding),
    .product (scaled)
  );

  // Shift by the gain and saturate
  // With the gain at 0 the product stays below 2^31, so only the doubled output can saturate.
  assign result = cfg_gain ? (scaled[16] ? 16'hFFFF : scaled[15:0]) : scaled[16:1];

endmodule
