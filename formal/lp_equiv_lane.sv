// Lane equivalence miter

module lp_equiv_lane #(
  parameter int LANE = 0,
  parameter int RESET_CYCLES = 4,
  parameter bit ROW_GROUP = 1'b0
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

  logic        rst = 1'b1;
  logic        advance;
  logic [3:0]  clock_edges = 4'd0;
  logic [15:0] result_1_1;
  logic [15:0] result_1_3;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // rst and advance come from flip-flops in the design, so they change only at clock edges. After the reset
  // both are free, and a later reset may have any length.
  always_ff @(posedge clk) begin
    rst <= (clock_edges < 4'(RESET_CYCLES - 1)) | rst_next;
    advance <= advance_next;
  end

  // Release 1.1
  pwu_lane #(
    .LANE (LANE)
  ) u_old (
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
    .result          (result_1_1)
  );

  // Release 1.3
  pwu_lane_lp #(
    .LANE (LANE)
  ) u_new (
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
    .result          (result_1_3)
  );

  // Start both copies in one power-up state
  // Registers without a reset value hold that state until they load. Each 1.1 register and its namesake in
  // 1.3 start equal, and the registers that only 1.3 has start free.
  always_comb begin
    if (clock_edges == 4'd0) begin
      `include "lp_equiv_lane_start.svh"
    end
  end

  // Check the row-term registers alone
  // Only these three registers have a new clock gate. The other tasks drive the 1.3 copies of them from their
  // 1.1 namesakes, which this check justifies.
  if (ROW_GROUP) begin : g_row_group
    always_comb begin
      assert (u_old.token_vsq_q == u_new.token_vsq_q);
      assert (u_old.vsq_plus_one == u_new.vsq_plus_one);
      assert (u_old.vsq_plus_one_q == u_new.vsq_plus_one_q);
    end
  end else begin : g_lane
    // Check the output
    // This is the claim.
    always_comb begin
      assert (result_1_1 == result_1_3);
    end

    // Check every register pair
    always_comb begin
      `include "lp_equiv_lane_pairs.svh"
    end
  end

endmodule
