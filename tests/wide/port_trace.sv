// Port trace of tabby_pwu
`timescale 1ns / 1ps

`ifndef PORT_TRACE_DUT
`define PORT_TRACE_DUT tabby_pwu_tb.dut
`endif

module port_trace;

  // Ports as the rising edge samples them
  wire        clk = `PORT_TRACE_DUT.clk;
  wire        rst_n = `PORT_TRACE_DUT.rst_n;
  wire [63:0] s_axis_tdata = `PORT_TRACE_DUT.s_axis_tdata;
  wire [1:0]  s_axis_tuser = `PORT_TRACE_DUT.s_axis_tuser;
  wire        s_axis_tlast = `PORT_TRACE_DUT.s_axis_tlast;
  wire        s_axis_tvalid = `PORT_TRACE_DUT.s_axis_tvalid;
  wire        s_axis_tready = `PORT_TRACE_DUT.s_axis_tready;
  wire [63:0] m_axis_tdata = `PORT_TRACE_DUT.m_axis_tdata;
  wire [0:0]  m_axis_tuser = `PORT_TRACE_DUT.m_axis_tuser;
  wire        m_axis_tlast = `PORT_TRACE_DUT.m_axis_tlast;
  wire        m_axis_tvalid = `PORT_TRACE_DUT.m_axis_tvalid;
  wire        m_axis_tready = `PORT_TRACE_DUT.m_axis_tready;
  wire        scan_en = `PORT_TRACE_DUT.scan_en;
  wire [7:0]  scan_in = `PORT_TRACE_DUT.scan_in;
  wire [7:0]  scan_out = `PORT_TRACE_DUT.scan_out;
  wire        status_busy = `PORT_TRACE_DUT.status_busy;
  wire        status_error = `PORT_TRACE_DUT.status_error;

  wire [164:0] ports = {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata, m_axis_tready, scan_en,
                        scan_in, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                        status_busy, status_error, scan_out};

  // Trace state
  integer      file = 0;
  string       path;
  longint      cycle = 0;
  longint      input_beats = 0;
  longint      output_beats = 0;
  logic [164:0] last_ports;
  bit          written = 1'b0;

  // Open the trace and name its columns
  initial begin
    if (!$value$plusargs("port_trace=%s", path)) path = "port_trace.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("port_trace: cannot open %s", path);
      $fatal(1);
    end
    $fwrite(file, "ports cycle rst_n s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata m_axis_tready scan_en scan_in");
    $fwrite(file, " | s_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata status_busy status_error scan_out\n");
  end

  // Write a line at every edge where a port has changed
  // The values read here are those from before the edge, as the edge samples them, because the block's
  // registers change only in the nonblocking region of this edge.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) input_beats++;
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_beats++;
    if (!written || ports !== last_ports) begin
      $fwrite(file, "%0d %b %b %b %b %h %b %b %h | %b %b %b %b %h %b %b %h\n", cycle, rst_n, s_axis_tvalid,
              s_axis_tuser, s_axis_tlast, s_axis_tdata, m_axis_tready, scan_en, scan_in, s_axis_tready,
              m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, status_busy, status_error, scan_out);
      last_ports = ports;
      written = 1'b1;
    end
  end

  // Close with the totals, so that a cut trace is seen
  final begin
    if (file != 0) begin
      $fwrite(file, "end cycles %0d input_beats %0d output_beats %0d\n", cycle, input_beats, output_beats);
      $fclose(file);
    end
  end

endmodule
