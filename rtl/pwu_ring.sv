// Row ring

module pwu_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        flag_write,
  input  logic [2:0]  flag_slot,
  input  logic        flag_value,
  input  logic [3:0]  write_row,

  input  logic        read_even,
  input  logic        read_odd,
  input  logic [8:0]  read_even_address,
  input  logic [8:0]  read_odd_address,
  input  logic        read_row_done,

  output logic [63:0] even_data,
  output logic [63:0] odd_data,
  output logic [7:0]  last_flags,
  output logic        row_free,

  output logic        read_enable_even,
  output logic        read_enable_odd,
  output logic        write_enable_even,
  output logic        write_enable_odd
);

  logic        gate_enable;
  logic        even_lo_clk;
  logic        even_hi_clk;
  logic        odd_lo_clk;
  logic        odd_hi_clk;
  logic        account_clk;

  logic [31:0] even_lo_raw;
  logic [31:0] even_hi_raw;
  logic [31:0] odd_lo_raw;
  logic [31:0] odd_hi_raw;
  logic [31:0] even_lo_q;
  logic [31:0] even_hi_q;
  logic [31:0] odd_lo_q;
  logic [31:0] odd_hi_q;

  logic [3:0]  rows_read;
  logic [3:0]  rows_ahead;

  // Enable the macros only with advance
  assign read_enable_even = advance & read_even;
  assign read_enable_odd = advance & read_odd;
  assign write_enable_even = advance & write_valid & ~write_bank;
  assign write_enable_odd = advance & write_valid & write_bank;

  // Even bank, columns 4g and 4g+1
  pwu_sram_2p512x32 u_ring_even_lo (
    .clk     (clk),
    .rd_en   (read_enable_even),
    .rd_addr (read_even_address),
    .rd_data (even_lo_raw),
    .wr_en   (write_enable_even),
    .wr_addr (write_address),
    .wr_data (write_data[31:0])
  );

  // Even bank, columns 4g+2 and 4g+3
  pwu_sram_2p512x32 u_ring_even_hi (
    .clk     (clk),
    .rd_en   (read_enable_even),
    .rd_addr (read_even_address),
    .rd_data (even_hi_raw),
    .wr_en   (write_enable_even),
    .wr_addr (write_address),
    .wr_data (write_data[63:32])
  );

  // Odd bank, columns 4g and 4g+1
  pwu_sram_2p512x32 u_ring_odd_lo (
    .clk     (clk),
    .rd_en   (read_enable_odd),
    .rd_addr (read_odd_address),
    .rd_data (odd_lo_raw),
    .wr_en   (write_enable_odd),
    .wr_addr (write_address),
    .wr_data (write_data[31:0])
  );

  // Odd bank, columns 4g+2 and 4g+3
  pwu_sram_2p512x32 u_ring_odd_hi (
    .clk     (clk),
    .rd_en   (read_enable_odd),
    .rd_addr (read_odd_address),
    .rd_data (odd_hi_raw),
    .wr_en   (write_enable_odd),
    .wr_addr (write_address),
    .wr_data (write_data[63:32])
  );

  // Gate one register group beside each macro
  assign gate_enable = advance | rst;

  pwu_clock_gate u_even_lo_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (even_lo_clk)
  );

  pwu_clock_gate u_even_hi_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (even_hi_clk)
  );

  pwu_clock_gate u_odd_lo_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_lo_clk)
  );

  pwu_clock_gate u_odd_hi_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_hi_clk)
  );

  pwu_clock_gate u_account_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (account_clk)
  );

  // Register the read data
  // No logic sits between a macro output and its register, because the macro's clock-to-output leaves about
  // 0.6 ns of the cycle at the slow corner.
  always_ff @(posedge even_lo_clk) begin
    even_lo_q <= even_lo_raw;
  end

  always_ff @(posedge even_hi_clk) begin
    even_hi_q <= even_hi_raw;
  end

  always_ff @(posedge odd_lo_clk) begin
    odd_lo_q <= odd_lo_raw;
  end

  always_ff @(posedge odd_hi_clk) begin
    odd_hi_q <= odd_hi_raw;
  end

  assign even_data = {even_hi_q, even_lo_q};
  assign odd_data = {odd_hi_q, odd_lo_q};

  // Keep the last-row flags
  always_ff @(posedge account_clk) begin
    if (rst) begin
      last_flags <= 8'd0;
    end else if (flag_write) begin
      last_flags[flag_slot] <= flag_value;
    end
  end

  // Count the output rows that finished their reads
  always_ff @(posedge account_clk) begin
    if (rst) begin
      rows_read <= 4'd0;
    end else if (read_row_done) begin
      rows_read <= rows_read + 4'd1;
    end
  end

  // Free a slot once no output row still needs it
  // Row G overwrites row G-8, which output rows up to G-6 read, so row G may be written once rows_read
  // has reached G-5.
  assign rows_ahead = write_row - rows_read;
  assign row_free = rows_ahead <= 4'd5;

endmodule
