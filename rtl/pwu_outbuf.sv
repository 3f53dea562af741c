// Output stage

module pwu_outbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,

  output logic        advance,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_row_last,
  input  logic        sample_view_last,
  input  logic [63:0] result,

  output logic        deliver,
  output logic [3:0]  views_delivered,
  output logic        output_empty
);

  localparam int DEPTH = 7;

  logic             advance_q;
  logic             output_idle_next;
  logic             gate_enable;
  logic             delay_clk;

  logic [DEPTH-1:0] pipe_valid;
  logic [DEPTH-1:0] pipe_first;
  logic [DEPTH-1:0] pipe_row_last;
  logic [DEPTH-1:0] pipe_view_last;

  logic             load_output;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_first;
  logic             skid_last;

  // Register the global enable
  // The block advances in the cycle after one in which the downstream ready was high or in which the output
  // register and the skid entry are empty after the edge, so no beat waits for the ready to reach the output
  // register. After a cycle in which a beat waits at the output with the ready low, the block holds. The
  // register sits at the south port and holds low in reset, so that no SRAM is enabled then.
  assign output_idle_next = ~m_axis_tvalid & ~skid_valid & ~deliver;

  always_ff @(posedge clk) begin
    advance_q <= ~rst & (m_axis_tready | output_idle_next);
  end

  assign advance = advance_q;

  // Gate the control delay line
  assign gate_enable = advance | rst;

  pwu_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Delay the beat flags to the output load
  // The flags leave the ring read stage and reach the output register seven advance cycles later, with the
  // lane results.
  always_ff @(posedge delay_clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], sample_valid};
    end
  end

  always_ff @(posedge delay_clk) begin
    pipe_first <= {pipe_first[DEPTH-2:0], sample_first};
    pipe_row_last <= {pipe_row_last[DEPTH-2:0], sample_row_last};
    pipe_view_last <= {pipe_view_last[DEPTH-2:0], sample_view_last};
  end

  assign deliver = advance & pipe_valid[DEPTH-1];

  // Count the views handed to the output
  always_ff @(posedge delay_clk) begin
    if (rst) begin
      views_delivered <= 4'd0;
    end else if (pipe_valid[DEPTH-1] & pipe_view_last[DEPTH-1]) begin
      views_delivered <= views_delivered + 4'd1;
    end
  end

  // Load the output register or the skid entry
  // A beat delivered while the port holds its beat goes into the skid entry. The skid entry is full only after a
  // cycle in which a beat waited with the downstream ready low, so no beat is delivered while it is full.
  assign load_output = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= skid_valid | deliver;
      if (skid_valid) begin
        m_axis_tuser <= skid_first;
        m_axis_tlast <= skid_last;
      end else if (deliver) begin
        m_axis_tuser <= pipe_first[DEPTH-1];
        m_axis_tlast <= pipe_row_last[DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output & skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (load_output & deliver) begin
      m_axis_tdata <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (load_output) begin
      skid_valid <= 1'b0;
    end else if (deliver) begin
      skid_valid <= 1'b1;
      skid_first <= pipe_first[DEPTH-1];
      skid_last <= pipe_row_last[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (~load_output & deliver) begin
      skid_data <= result;
    end
  end

  assign output_empty = ~m_axis_tvalid & ~skid_valid;

endmodule
