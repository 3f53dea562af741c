// Reset pipeline

module pwu_reset_pipe #(
  parameter int REGIONS = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               reset_early,
  output logic [REGIONS-1:0] reset_region
);

  logic rst_n_port;

  // Sample the reset port
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // Invert into the early stage
  always_ff @(posedge clk) begin
    reset_early <= ~rst_n_port;
  end

  // Copy once per region
  // Each region gets a flip-flop of its own, so that the last stage can be placed beside the region it drives.
  always_ff @(posedge clk) begin
    reset_region <= {REGIONS{reset_early}};
  end

endmodule
