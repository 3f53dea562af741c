// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam int MAX_BEATS = 4096;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 1000;
  localparam int MAX_CYCLES = 100000;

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

  logic [67:0] stimulus [MAX_BEATS];
  string       case_file;
  int          beat_count;
  int          next_beat;
  int          cycle;
  int          idle_cycles;
  int          unknown_count;
  int          checked_cycles;
  int          output_beats;
  logic        offer_taken;
  logic [15:0] random_state;

  tabby_pwu dut (.*);

  always #4.1665 clk = ~clk;

  // Step the pattern of gaps and stalls
  function automatic logic [15:0] next_random(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Check the control outputs at a falling edge
  task automatic check_controls(string phase);
    checked_cycles++;
    if ($isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_error})
        || (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast}))) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("xcheck: unknown control output %s at %0t: tready=%b tvalid=%b tuser=%b tlast=%b busy=%b error=%b",
                 phase, $time, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, status_busy,
                 status_error);
      end
    end
  endtask

  // Offer the next input beat, or unknown data in a gap
  task automatic drive_input();
    if (offer_taken) begin
      next_beat++;
    end
    if (s_axis_tvalid === 1'b1 && !offer_taken) begin
      return;
    end
    random_state = next_random(random_state);
    if (next_beat < beat_count && random_state[1:0] != 2'b00) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[next_beat][66:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tuser = 'x;
      s_axis_tlast = 1'bx;
    end
  endtask

  initial begin
    // Load the input case
    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "tests/cases/small.in.hex";
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      stimulus[i] = 'x;
    end
    $readmemh(case_file, stimulus);
    beat_count = 0;
    while (beat_count < MAX_BEATS && stimulus[beat_count][67] === 1'b0) begin
      beat_count++;
    end
    if (beat_count == 0 || stimulus[beat_count][67] !== 1'b1) begin
      $error("xcheck: %s has no closing line", case_file);
      $finish;
    end
    $display("xcheck: %0d input beats from %s", beat_count, case_file);

    // Hold idle inputs and unknown data in reset
    rst_n = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    unknown_count = 0;
    checked_cycles = 0;
    output_beats = 0;
    next_beat = 0;
    offer_taken = 1'b0;
    random_state = 16'hace1;

    // Check from the third edge after the first low sample of a minimum-length reset
    $display("xcheck: reset held for %0d cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_controls("in reset");
    rst_n = 1'b1;
    $display("xcheck: reset released, playing the case with gaps and output stalls");

    // Play the case, then drain
    cycle = 0;
    idle_cycles = 0;
    while (idle_cycles < DRAIN_CYCLES && cycle < MAX_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_controls("after reset");
      drive_input();
      random_state = next_random(random_state);
      m_axis_tready = random_state[2:0] != 3'b000;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beats++;
      end
      offer_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      if (next_beat >= beat_count) begin
        idle_cycles++;
      end
    end

    // Report
    $display("xcheck: %0d of %0d input beats taken, %0d output beats, %0d cycles checked",
             next_beat, beat_count, output_beats, checked_cycles);
    if (unknown_count == 0 && next_beat == beat_count && output_beats > 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end else if (unknown_count != 0) begin
      $error("xcheck: FAIL, %0d cycles with an unknown control output", unknown_count);
    end else begin
      $error("xcheck: FAIL, the case did not run through (%0d beats in, %0d out)", next_beat, output_beats);
    end
    $finish;
  end

endmodule
