// Lane row term harness

module lane_range #(
  parameter int RESET_CYCLES = 4,
  parameter int INPUT_BOUND = 262144
) (
  input logic        clk,
  input logic        rst_next,
  input logic        advance_next,
  input logic        cfg_gain,
  input logic [23:0] cfg_u_offset,
  input logic [23:0] token_u,
  input logic [18:0] token_vsq,
  input logic [15:0] weight_raw,
  input logic [7:0]  sample_fraction,
  input logic        sample_select0,
  input logic        sample_select1,
  input logic [15:0] ring_even,
  input logic [15:0] ring_odd
);

  localparam int ROW_TERM_BOUND = INPUT_BOUND + 65536;

  logic        rst = 1'b1;
  logic        advance;
  logic [3:0]  clock_edges = 4'd0;
  logic        input_bounded;
  logic [1:0]  weight_edges = 2'd0;
  logic        operand_loaded = 1'b0;
  logic        row_term_loaded = 1'b0;
  logic        row_term_delayed_loaded = 1'b0;
  logic [15:0] result;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // rst and advance come from flip-flops in the design, so they change only at clock edges.
  always_ff @(posedge clk) begin
    rst <= (clock_edges < 4'(RESET_CYCLES - 1)) | rst_next;
    advance <= advance_next;
  end

  // Take lane 0
  // The lane number changes only the column offset, which is outside the row term.
  pwu_lane #(
    .LANE (0)
  ) u_lane (
    .clk             (clk),
    .rst             (rst),
    .advance         (advance),
    .scan_en         (1'b0),
    .cfg_gain        (cfg_gain),
    .cfg_u_offset    (cfg_u_offset),
    .token_u         (token_u),
    .token_vsq       (token_vsq),
    .weight_raw      (weight_raw),
    .sample_fraction (sample_fraction),
    .sample_select0  (sample_select0),
    .sample_select1  (sample_select1),
    .ring_even       (ring_even),
    .ring_odd        (ring_odd),
    .result          (result)
  );

  // Bound the input from the last reset edge on
  // The resampler proof shows this bound on its token_vsq from that edge on.
  assign input_bounded = clock_edges >= 4'(RESET_CYCLES - 1);

  always_comb begin
    if (input_bounded) begin
      assume (token_vsq <= 19'(INPUT_BOUND));
    end
  end

  // Mark each register once it holds a value from the bounded input
  // These flags and the counter are state of the harness alone and constrain nothing in the design.
  always_ff @(posedge u_lane.weight_clk) begin
    operand_loaded <= input_bounded;
    row_term_loaded <= operand_loaded;
    row_term_delayed_loaded <= row_term_loaded;
  end

  // Count weight clock edges after the reset
  always_ff @(posedge u_lane.weight_clk) begin
    if (clock_edges >= 4'(RESET_CYCLES) && weight_edges != 2'd3) begin
      weight_edges <= weight_edges + 2'd1;
    end
  end

  // Check bit 19 of the row term and its delayed copy
  // These are the claims. The assertions below them are proven as well and strengthen the induction.
  always_comb begin
    if (row_term_loaded) begin
      assert (!u_lane.vsq_plus_one[19]);
      assert (u_lane.vsq_plus_one <= 20'(ROW_TERM_BOUND));
    end
    if (row_term_delayed_loaded) begin
      assert (!u_lane.vsq_plus_one_q[19]);
      assert (u_lane.vsq_plus_one_q <= 20'(ROW_TERM_BOUND));
    end
  end

  // Check when each register is loaded
  // The last reset edge loads token_vsq_q. The first and second weight clock edges after the reset, which
  // are the first two advance cycles unless the reset comes again, load the row term and its copy.
  always_comb begin
    if (clock_edges >= 4'(RESET_CYCLES)) begin
      assert (operand_loaded);
    end
    if (weight_edges >= 2'd1) begin
      assert (row_term_loaded);
    end
    if (weight_edges >= 2'd2) begin
      assert (row_term_delayed_loaded);
    end
  end

  // Bound the registered input
  always_comb begin
    if (operand_loaded) begin
      assert (u_lane.token_vsq_q <= 19'(INPUT_BOUND));
    end
  end

  // Tie the counters to the reset
  always_comb begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      assert (rst);
      assert (weight_edges == 2'd0);
    end
  end

endmodule
