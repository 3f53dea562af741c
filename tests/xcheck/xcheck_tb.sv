// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [0:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        status_busy;
  logic        status_error;
  int          unknown_count = 0;

  tabby_pwu dut (.*);

  always #4.1665 clk = ~clk;

  // Drive idle control inputs and unknown data
  initial begin
    rst_n = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    $display("xcheck: reset held for 4 cycles from an unknown state");
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("xcheck: reset released, watching control outputs for 64 cycles");
    repeat (64) begin
      @(negedge clk);
      if ($isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_error})) begin
        unknown_count++;
        $display("xcheck: unknown control output at %0t: tready=%b tvalid=%b busy=%b error=%b",
                 $time, s_axis_tready, m_axis_tvalid, status_busy, status_error);
      end
    end
    if (unknown_count == 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end else begin
      $error("xcheck: FAIL, %0d cycles with an unknown control output", unknown_count);
    end
    $finish;
  end

endmodule
