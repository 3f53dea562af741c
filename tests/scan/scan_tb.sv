// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 40.0;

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

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failed_chains;

  tabby_pwu dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // Pattern bit of a chain
  // A walking 1 at a position of the chain's own, alternating bits in the chain's own phase, then a word
  // of the chain's own that no shift of a few bits maps onto itself.
  function automatic logic pattern_bit(int chain, int bit_index);
    logic [23:0] word;
    word = 24'h3a5c96 ^ (24'(chain) * 24'h0b1d27);
    if (bit_index < 16) begin
      return bit_index == chain + 4;
    end
    if (bit_index < 40) begin
      return ((bit_index + chain) % 2) == 1;
    end
    if (bit_index < PATTERN_BITS) begin
      return word[bit_index - 40];
    end
    return 1'b0;
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $error("scan: no length for chain %0d (+length%0d=N)", i, i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      checked[i] = 0;
      mismatches[i] = 0;
    end
    $display("scan: shifting %0d pattern bits through %0d chains at %0.1f ns, longest chain %0d",
             PATTERN_BITS, CHAINS, PERIOD_NS, longest);

    // Hold shift mode with idle functional inputs
    rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // Sample each output, then drive the next input bit
    // Bit n enters at the rising edge after negedge n, so it must appear at negedge n + length.
    for (int n = 0; n < longest + PATTERN_BITS; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i] && n - length[i] < PATTERN_BITS) begin
          checked[i]++;
          if (scan_out[i] !== pattern_bit(i, n - length[i])) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $display("scan: chain %0d bit %0d expected %b, scan_out %b at %0t",
                       i, n - length[i], pattern_bit(i, n - length[i]), scan_out[i], $time);
            end
          end
        end
        scan_in[i] = pattern_bit(i, n);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && checked[i] == PATTERN_BITS) begin
        $display("scan: chain %0d length %0d passed, %0d bits out after exactly %0d cycles",
                 i, length[i], checked[i], length[i]);
      end else begin
        failed_chains++;
        $display("scan: chain %0d length %0d FAILED, %0d of %0d bits wrong",
                 i, length[i], mismatches[i], checked[i]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL, %0d chains", failed_chains);
    end
    $finish;
  end

endmodule
