// Output stage equivalence miter

module lp_equiv_outbuf #(
  parameter int RESET_CYCLES = 4
) (
  input logic        clk,
  input logic        rst_next,
  input logic        m_axis_tready,
  input logic        sample_valid,
  input logic        sample_first,
  input logic        sample_row_last,
  input logic        sample_view_last,
  input logic [63:0] result
);

  logic        rst = 1'b1;
  logic [3:0]  clock_edges = 4'd0;

  logic [63:0] m_axis_tdata_1_1;
  logic [63:0] m_axis_tdata_1_3;
  logic        m_axis_tuser_1_1;
  logic        m_axis_tuser_1_3;
  logic        m_axis_tlast_1_1;
  logic        m_axis_tlast_1_3;
  logic        m_axis_tvalid_1_1;
  logic        m_axis_tvalid_1_3;
  logic        advance_1_1;
  logic        advance_1_3;
  logic        deliver_1_1;
  logic        deliver_1_3;
  logic [3:0]  views_delivered_1_1;
  logic [3:0]  views_delivered_1_3;
  logic        output_empty_1_1;
  logic        output_empty_1_3;

  // Count clock edges up to the end of the reset
  always_ff @(posedge clk) begin
    if (clock_edges < 4'(RESET_CYCLES)) begin
      clock_edges <= clock_edges + 4'd1;
    end
  end

  // Hold reset for the first edges
  // rst comes from the reset pipeline in the design, so it changes only at clock edges. After the reset it
  // is free, and a later reset may have any length.
  always_ff @(posedge clk) begin
    rst <= (clock_edges < 4'(RESET_CYCLES - 1)) | rst_next;
  end

  // Release 1.1
  pwu_outbuf u_old (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .m_axis_tready    (m_axis_tready),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_row_last  (sample_row_last),
    .sample_view_last (sample_view_last),
    .result           (result),
    .m_axis_tdata     (m_axis_tdata_1_1),
    .m_axis_tuser     (m_axis_tuser_1_1),
    .m_axis_tlast     (m_axis_tlast_1_1),
    .m_axis_tvalid    (m_axis_tvalid_1_1),
    .advance          (advance_1_1),
    .deliver          (deliver_1_1),
    .views_delivered  (views_delivered_1_1),
    .output_empty     (output_empty_1_1)
  );

  // Release 1.3
  pwu_outbuf_lp u_new (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .m_axis_tready    (m_axis_tready),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_row_last  (sample_row_last),
    .sample_view_last (sample_view_last),
    .result           (result),
    .m_axis_tdata     (m_axis_tdata_1_3),
    .m_axis_tuser     (m_axis_tuser_1_3),
    .m_axis_tlast     (m_axis_tlast_1_3),
    .m_axis_tvalid    (m_axis_tvalid_1_3),
    .advance          (advance_1_3),
    .deliver          (deliver_1_3),
    .views_delivered  (views_delivered_1_3),
    .output_empty     (output_empty_1_3)
  );

  // Start both copies in one power-up state
  // Registers without a reset value hold that state until they load. Each 1.1 register and its namesake in
  // 1.3 start equal, and the registers that only 1.3 has start free.
  always_comb begin
    if (clock_edges == 4'd0) begin
      `include "lp_equiv_outbuf_start.svh"
    end
  end

  // Check every output
  // These are the claims.
  always_comb begin
    assert (m_axis_tdata_1_1 == m_axis_tdata_1_3);
    assert (m_axis_tuser_1_1 == m_axis_tuser_1_3);
    assert (m_axis_tlast_1_1 == m_axis_tlast_1_3);
    assert (m_axis_tvalid_1_1 == m_axis_tvalid_1_3);
    assert (advance_1_1 == advance_1_3);
    assert (deliver_1_1 == deliver_1_3);
    assert (views_delivered_1_1 == views_delivered_1_3);
    assert (output_empty_1_1 == output_empty_1_3);
  end

  // Check every register pair
  // These assertions are proven as well and make the induction short.
  always_comb begin
    `include "lp_equiv_outbuf_pairs.svh"
  end

endmodule
