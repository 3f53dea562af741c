// Tabby-PWU wide derivative testbench
`timescale 1ns / 1ps

module tabby_pwu_wide_tb;

  // Limits
  localparam int DEPTH = 262144;
  localparam int IDLE_LIMIT = 20000;
  localparam int MAX_ERRORS = 10;
  localparam int BUSY_LIMIT = 1200;
  localparam real SAMPLES_PER_CYCLE_MIN = 3.9;
  localparam int VIEW_CYCLES_NARROW_MAX = 16800;
  localparam int VIEW_CYCLES_WIDE_MAX = 33568;

  // Stream sources
  localparam int FIRST = 0;
  localparam int SECOND = 1;

  // Stall profiles
  localparam int STEADY = 0;
  localparam int LIGHT = 1;
  localparam int HEAVY = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [0:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic status_busy;
  logic status_error;

  tabby_pwu dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .status_busy(status_busy),
    .status_error(status_error)
  );

  // Vector memories
  // Input lines are {0, tuser[1:0], tlast, tdata}, expected lines {00, tuser[0], tlast, tdata}. Both end on
  // a line with bit 67 set, and bit 0 of the expected one is the final status_error.
  logic [67:0] input_first [DEPTH];
  logic [67:0] expect_first [DEPTH];
  logic [67:0] input_second [DEPTH];
  logic [67:0] expect_second [DEPTH];
  int input_count [2];
  int expect_count [2];
  logic expect_error [2];
  string stream_name [2];

  // Run settings
  string test_name = "wide_workload";
  string cases_dir = "build/wide/tests/cases";
  int unsigned seed = 1;
  real period_ns = 8.333;
  longint max_cycles = 4000000;
  int quiet_cycles = 600;
  bit trace = 1'b0;
  event never;

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Bench state
  longint cycle = 0;
  int error_count = 0;
  bit finished = 1'b0;
  bit judging = 1'b0;
  int items_played = 0;

  // Reset bookkeeping
  int reset_left = 0;
  int reset_low_edges = 0;
  int release_edges = 0;
  int reset_count = 0;
  bit hold_off_in_reset = 1'b0;
  int pending_source = SECOND;
  bit old_beat_guard = 1'b0;
  int samples_since_reset = 0;
  bit first_cycle = 1'b0;
  int first_cycle_accesses = 0;

  // Output monitor state
  int ready_profile = STEADY;
  bit ready_force_low = 1'b0;
  int ready_kind = 0;
  int ready_left = 0;
  int ready_low_percent = 0;
  bit ready_toggle = 1'b0;
  int expect_source = FIRST;
  int expect_index = 0;
  bit expect_active = 1'b0;
  int out_view = -1;
  int out_row = 0;
  int out_group = 0;
  bit out_waiting = 1'b0;
  logic [65:0] out_waiting_beat;
  longint last_progress = 0;

  // Stall rule state
  bit ready_before = 1'b0;
  bit holds_next = 1'b0;
  int stall_accepts = 0;
  int stall_accepts_most = 0;

  // Register output check
  logic [69:0] outputs_at_fall;
  bit outputs_compare = 1'b0;

  // Input driver state
  int gap_profile = STEADY;
  int gap_kind = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_hold = 0;
  bit presenting = 1'b0;
  bit no_gap_next = 1'b0;
  int drive_source = FIRST;
  int drive_position = 0;
  int drive_end = 0;
  bit drive_active = 1'b0;
  int queue_source [$];
  int queue_first [$];
  int queue_end [$];
  bit queue_counts [$];
  bit drive_counts = 1'b0;

  // Measurements
  longint first_sample_edge = -1;
  longint last_output_edge = -1;
  longint measured_beats = 0;
  longint view_start_edge [$];
  longint view_end_edge [$];

  // Full-rate checks of a regular stream
  // A regular stream is one packet and whole views of its size, so input view k gives output view k.
  bit rate_checks = 1'b0;
  int rate_groups = 1;
  int rate_rows = 1;
  longint sample_edge [DEPTH];
  int samples_taken = 0;
  longint last_sample_edge = -1;
  longint packet_end_edge = -1;
  longint parker_gap = -1;
  longint rate_output_edge = -1;

  // Vector access
  function automatic logic [67:0] input_beat(int source, int index);
    if (source == FIRST) return input_first[index];
    return input_second[index];
  endfunction

  function automatic logic [67:0] expect_beat(int source, int index);
    if (source == FIRST) return expect_first[index];
    return expect_second[index];
  endfunction

  // Finish
  task automatic finish_fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0d] %s: %s", cycle, test_name, message);
      $display("BENCH FAIL");
      $error("tabby_pwu_wide_tb %s failed: %s", test_name, message);
      $finish;
    end
    @(never);
  endtask

  task automatic report_error(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("[%0d] ERROR %s", cycle, message);
    if (error_count >= MAX_ERRORS) finish_fail("too many errors");
  endtask

  task automatic finish_pass();
    if (error_count != 0) finish_fail($sformatf("%0d errors", error_count));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
    @(never);
  endtask

  // Load vectors
  task automatic load_case(int source, string name);
    string input_path;
    string expect_path;
    logic [67:0] line;

    input_path = {cases_dir, "/", name, ".in.hex"};
    expect_path = {cases_dir, "/", name, ".out.hex"};

    // Clear the memories
    // A file shorter than the last one must not find that one's closing line.
    for (int i = 0; i < DEPTH; i++) begin
      if (source == FIRST) begin
        input_first[i] = '0;
        expect_first[i] = '0;
      end else begin
        input_second[i] = '0;
        expect_second[i] = '0;
      end
    end
    if (source == FIRST) begin
      $readmemh(input_path, input_first);
      $readmemh(expect_path, expect_first);
    end else begin
      $readmemh(input_path, input_second);
      $readmemh(expect_path, expect_second);
    end

    // Find the closing lines
    input_count[source] = -1;
    for (int i = 0; i < DEPTH; i++) begin
      line = input_beat(source, i);
      if ($isunknown(line)) finish_fail($sformatf("%s line %0d unreadable", input_path, i));
      if (line[67]) begin
        input_count[source] = i;
        break;
      end
    end
    expect_count[source] = -1;
    for (int i = 0; i < DEPTH; i++) begin
      line = expect_beat(source, i);
      if ($isunknown(line)) finish_fail($sformatf("%s line %0d unreadable", expect_path, i));
      if (line[67]) begin
        expect_count[source] = i;
        expect_error[source] = line[0];
        break;
      end
    end

    // Fail on a missing file, which reads as zeros
    if (input_count[source] < 0) finish_fail({"missing file or no closing line: ", input_path});
    if (expect_count[source] < 0) finish_fail({"missing file or no closing line: ", expect_path});
    stream_name[source] = name;
    $display("[%0d] loaded %s: %0d input beats, %0d output beats, final status_error %0d",
             cycle, name, input_count[source], expect_count[source], expect_error[source]);
  endtask

  // Tilt-limit view
  // Unity weights (u = v = 0, ra = rb = 0xFFFF, beta in the flat part, gain 0) make every output sample
  // equal to the interpolated input, so the bench computes the expected view itself.
  function automatic logic [15:0] limit_sample(int row, int column);
    int unsigned hash;
    hash = row * 1021 + column * 7919 + 4242;
    hash = hash ^ (hash << 13);
    hash = hash ^ (hash >> 17);
    hash = hash ^ (hash << 5);
    return hash[15:0];
  endfunction

  // Build a 128-row view whose filter line runs from about -2.0 rows to exactly +2.0 rows
  task automatic build_tilt_limit(int source, int groups, int offset, int slope);
    int count;
    int rows;
    logic [19:0] offset_field;
    logic [19:0] slope_field;
    logic [63:0] control;
    logic [31:0] reserved;
    logic [63:0] data;

    rows = 128;
    offset_field = offset[19:0];
    slope_field = slope[19:0];
    control = 64'h3 | (64'(groups - 1) << 8) | (64'(rows - 1) << 16);

    // Arming packet with table
    // The reserved upper half of every geometry word is nonzero, and release 1.8 must ignore it.
    count = 0;
    input_second[count++] = {1'b0, 2'b11, 1'b0, control};
    input_second[count++] = {1'b0, 2'b01, 1'b0, 64'hFFFF_0000_0010_0000};
    input_second[count++] = {1'b0, 2'b01, 1'b0, 64'h0};
    input_second[count++] = {1'b0, 2'b01, 1'b0, 64'h0};
    input_second[count++] = {1'b0, 2'b01, 1'b0, 24'h0, slope_field, offset_field};
    for (int column = 0; column < 4 * groups; column++) begin
      reserved = (groups > 128) ? {16'hA5C3, 6'h0, 10'(column)} : 32'h0;
      input_second[count++] = {1'b0, 2'b01, column == 4 * groups - 1, reserved, 32'hFFFF_FFFF};
    end

    // One view
    for (int row = 0; row < rows; row++) begin
      for (int group = 0; group < groups; group++) begin
        for (int k = 0; k < 4; k++) data[16 * k +: 16] = limit_sample(row, 4 * group + k);
        input_second[count++] = {1'b0, row == 0 && group == 0, 1'b0, group == groups - 1, data};
      end
    end
    input_second[count] = {1'b1, 67'h0};
    input_count[source] = count;

    // Expected view
    count = 0;
    for (int row = 0; row < rows; row++) begin
      for (int group = 0; group < groups; group++) begin
        int position;
        int base_row;
        int fraction;
        int row0;
        int row1;
        int mixed;
        position = offset + group * slope;
        base_row = row + (position >>> 17);
        fraction = (position >>> 9) & 255;
        row0 = (base_row < 0) ? 0 : (base_row > rows - 1) ? rows - 1 : base_row;
        row1 = (base_row + 1 < 0) ? 0 : (base_row + 1 > rows - 1) ? rows - 1 : base_row + 1;
        for (int k = 0; k < 4; k++) begin
          mixed = (int'(limit_sample(row0, 4 * group + k)) * (256 - fraction)
                   + int'(limit_sample(row1, 4 * group + k)) * fraction + 128) >>> 8;
          data[16 * k +: 16] = mixed[15:0];
        end
        expect_second[count++] = {2'b00, row == 0 && group == 0, group == groups - 1, data};
      end
    end
    expect_second[count] = {1'b1, 67'h0};
    expect_count[source] = count;
    expect_error[source] = 1'b0;
    stream_name[source] = $sformatf("tilt limit view %0d x 128", 4 * groups);
    $display("[%0d] built %s: tilt %0d to %0d (Q3.17 rows), %0d input beats", cycle, stream_name[source],
             offset, offset + (groups - 1) * slope, input_count[source]);
  endtask

  // Profile names
  function automatic string profile_name(int profile);
    case (profile)
      STEADY: return "steady";
      LIGHT: return "light random";
      default: return "heavy random";
    endcase
  endfunction

  // Choose m_axis_tready
  function automatic logic choose_ready();
    logic ready;
    if (ready_force_low) return 1'b0;
    if (ready_profile == STEADY) return 1'b1;

    // Pick the next burst
    if (ready_left <= 0) begin
      int pick;
      pick = random_below(100);
      if (ready_profile == LIGHT) begin
        ready_kind = (pick < 70) ? 3 : 0;
        ready_low_percent = 15;
        ready_left = random_range(20, 200);
      end else if (pick < 35) begin
        ready_kind = 0;
        ready_low_percent = (random_below(4) + 1) * 20;
        ready_left = random_range(20, 300);
      end else if (pick < 50) begin
        ready_kind = 1;
        ready_left = random_range(10, 120);
      end else if (pick < 75) begin
        ready_kind = 2;
        ready_left = random_range(8, 160);
      end else begin
        ready_kind = 3;
        ready_left = random_range(10, 300);
      end
    end
    ready_left--;

    // Draw this cycle's ready
    case (ready_kind)
      0: ready = random_below(100) >= ready_low_percent;
      1: begin
        ready_toggle = ~ready_toggle;
        ready = ready_toggle;
      end
      2: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // Decide an input gap
  function automatic bit choose_gap();
    if (no_gap_next) return 1'b0;
    if (gap_profile == STEADY) return 1'b0;
    if (gap_hold > 0) begin
      gap_hold--;
      return 1'b1;
    end
    if (gap_left <= 0) begin
      int pick;
      pick = random_below(100);
      gap_kind = (gap_profile == LIGHT) ? ((pick < 80) ? 0 : 1) : ((pick < 40) ? 0 : (pick < 85) ? 1 : 2);
      gap_percent = (random_below(3) + 1) * 20;
      gap_left = random_range(10, 200);
    end
    gap_left--;
    case (gap_kind)
      0: return 1'b0;
      1: return random_below(100) < gap_percent;
      default: begin
        gap_hold = random_range(4, 80);
        gap_kind = 0;
        return 1'b1;
      end
    endcase
  endfunction

  // Expected stream control
  task automatic begin_expect(int source);
    expect_source = source;
    expect_index = 0;
    expect_active = 1'b1;
    out_view = -1;
    out_row = 0;
    out_group = 0;
  endtask

  function automatic bit expect_done();
    return expect_index >= expect_count[expect_source];
  endfunction

  // Driver queue control
  task automatic queue_stream(int source, int first, int last, bit counts);
    queue_source.push_back(source);
    queue_first.push_back(first);
    queue_end.push_back(last);
    queue_counts.push_back(counts);
  endtask

  task automatic clear_driver();
    queue_source.delete();
    queue_first.delete();
    queue_end.delete();
    queue_counts.delete();
    drive_active = 1'b0;
    presenting = 1'b0;
  endtask

  function automatic bit driver_idle();
    return !presenting && !drive_active && queue_source.size() == 0;
  endfunction

  function automatic int next_first_beat(int source, int position);
    int index;
    index = position + 1;
    while (index < input_count[source] && !input_beat(source, index)[66]) index++;
    return (position >= input_count[source]) ? input_count[source] : index;
  endfunction

  // Clear the measurements
  task automatic clear_measurements();
    first_sample_edge = -1;
    last_output_edge = -1;
    measured_beats = 0;
    view_start_edge.delete();
    view_end_edge.delete();
    samples_taken = 0;
    last_sample_edge = -1;
    packet_end_edge = -1;
    parker_gap = -1;
    rate_output_edge = -1;
  endtask

  // Check an output beat at full rate
  // Output row i leaves only after input row min(i + 3, rows - 1) has reached the same group, and inside a
  // view one beat leaves every cycle.
  task automatic check_output_rate(logic [67:0] wanted);
    int source_row;
    int needed;

    source_row = (out_row + 3 < rate_rows - 1) ? out_row + 3 : rate_rows - 1;
    needed = (out_view * rate_rows + source_row) * rate_groups + out_group;
    if (needed >= samples_taken) begin
      report_error($sformatf("output view %0d row %0d group %0d left before input row %0d group %0d was accepted",
                             out_view, out_row, out_group, source_row, out_group));
    end else if (sample_edge[needed] >= cycle) begin
      report_error($sformatf("output view %0d row %0d group %0d left at the edge that accepted input row %0d",
                             out_view, out_row, out_group, source_row));
    end
    if (!wanted[65] && rate_output_edge >= 0 && cycle != rate_output_edge + 1) begin
      report_error($sformatf("output view %0d row %0d group %0d: gap of %0d cycles inside a view at full rate",
                             out_view, out_row, out_group, cycle - rate_output_edge - 1));
    end
    rate_output_edge = cycle;
  endtask

  // Take one output beat
  task automatic take_output();
    logic [67:0] wanted;
    logic [65:0] got;

    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    last_progress = cycle;
    if (trace) $display("[%0d] out %h", cycle, got);
    if (!expect_active) begin
      report_error($sformatf("output beat %h while none is expected", got));
      return;
    end
    if (old_beat_guard && samples_since_reset == 0) begin
      report_error($sformatf("old beat %h left after reset %0d, before any new sample beat was accepted",
                             got, reset_count));
      return;
    end
    if ($isunknown(got)) report_error($sformatf("output beat %h has unknown bits", got));
    if (expect_done()) begin
      report_error($sformatf("extra output beat %h after the %0d expected beats of %s",
                             got, expect_count[expect_source], stream_name[expect_source]));
      return;
    end

    // Track the expected position
    wanted = expect_beat(expect_source, expect_index);
    if (wanted[65]) begin
      out_view++;
      out_row = 0;
      out_group = 0;
    end
    if (got !== wanted[65:0]) begin
      report_error($sformatf("%s output beat %0d (view %0d row %0d group %0d): got %b %b %h, expected %b %b %h",
                             stream_name[expect_source], expect_index, out_view, out_row, out_group,
                             got[65], got[64], got[63:0], wanted[65], wanted[64], wanted[63:0]));
    end
    if (rate_checks) check_output_rate(wanted);

    // Check status_busy inside a view
    if (!expect_beat(expect_source, expect_index + 1)[67] && !expect_beat(expect_source, expect_index + 1)[65]
        && status_busy !== 1'b1) begin
      report_error($sformatf("status_busy %b in the middle of output view %0d", status_busy, out_view));
    end
    if (wanted[64]) begin
      out_row++;
      out_group = 0;
    end else begin
      out_group++;
    end
    expect_index++;

    // Measure
    if (m_axis_tuser[0]) view_end_edge.push_back(cycle);
    if (view_end_edge.size() > 0) view_end_edge[view_end_edge.size() - 1] = cycle;
    last_output_edge = cycle;
    measured_beats++;
    if (expect_index % 8192 == 0 || expect_done()) begin
      $display("[%0d] %s: %0d of %0d output beats checked", cycle, stream_name[expect_source],
               expect_index, expect_count[expect_source]);
    end
  endtask

  // Record an accepted input beat of a regular stream
  task automatic note_rate_input();
    if (s_axis_tuser[0]) begin
      if (s_axis_tlast) packet_end_edge = cycle;
      return;
    end
    if (samples_taken == 0 && packet_end_edge >= 0) parker_gap = cycle - packet_end_edge;
    if (!s_axis_tuser[1] && last_sample_edge >= 0 && cycle != last_sample_edge + 1) begin
      report_error($sformatf("input sample beat %0d: gap of %0d cycles inside a view at full rate", samples_taken,
                             cycle - last_sample_edge - 1));
    end
    last_sample_edge = cycle;
    if (samples_taken < DEPTH) sample_edge[samples_taken] = cycle;
    samples_taken++;
  endtask

  // Run one clock cycle
  // Every decision is made at the falling edge for the next rising edge. The block's handshake outputs are
  // registers, so the values read here are the ones that the next rising edge samples.
  task automatic cycle_step();
    logic [67:0] beat;
    bit gap;
    bit hold_now;

    cycle++;
    if (cycle > max_cycles) finish_fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    outputs_at_fall = {s_axis_tready, m_axis_tvalid, status_busy, status_error, m_axis_tuser, m_axis_tlast,
                       m_axis_tdata};
    outputs_compare = judging && rst_n;

    // Count the rising edge just passed
    if (!rst_n) begin
      if (release_edges > 0) begin
        reset_low_edges = 0;
        release_edges = 0;
      end
      reset_low_edges++;
      if (reset_low_edges == 1) reset_count++;
      last_progress = cycle;
    end else if (reset_low_edges > 0) begin
      release_edges++;
    end

    // Check the ports during reset
    if (!rst_n && reset_low_edges >= 4) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0) begin
        report_error($sformatf("reset %0d edge %0d: s_axis_tready %b m_axis_tvalid %b busy %b error %b, not all low",
                               reset_count, reset_low_edges, s_axis_tready, m_axis_tvalid, status_busy,
                               status_error));
      end
    end
    if (rst_n && reset_low_edges >= 4 && release_edges >= 1 && release_edges <= 3) begin
      if (s_axis_tready !== 1'b0) begin
        report_error($sformatf("s_axis_tready %b %0d edges after reset %0d was released, must stay low for 3",
                               s_axis_tready, release_edges, reset_count));
      end
    end
    if (judging && (rst_n || reset_low_edges < 4)) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_error})) begin
        report_error($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b busy %b error %b",
                               s_axis_tready, m_axis_tvalid, status_busy, status_error));
      end
    end

    // Check a waiting output beat
    // A reset may drop the beat, so the check stops while rst_n is low.
    if (out_waiting && rst_n) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_waiting_beat) begin
        report_error($sformatf("output beat %h changed to valid %b beat %h while waiting for m_axis_tready",
                               out_waiting_beat, m_axis_tvalid, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
    end

    // Start the expected stream once the reset has acted
    if (!rst_n && reset_low_edges == 4) begin
      judging = 1'b1;
      begin_expect(pending_source);
      old_beat_guard = 1'b1;
      samples_since_reset = 0;
      out_waiting = 1'b0;
      $display("[%0d] reset %0d has acted, expecting %s", cycle, reset_count, stream_name[pending_source]);
    end

    // Drive reset for the next edge
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      first_cycle = !rst_n && judging;
      rst_n = 1'b1;
    end

    // Output port
    ready_before = m_axis_tready;
    holds_next = !ready_before && m_axis_tvalid === 1'b1;
    m_axis_tready = judging ? choose_ready() : 1'b0;
    out_waiting = 1'b0;
    if (judging && m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) take_output();
      else begin
        out_waiting = 1'b1;
        out_waiting_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      end
    end

    // Next driver segment
    if (!drive_active && !presenting && queue_source.size() > 0) begin
      drive_source = queue_source.pop_front();
      drive_position = queue_first.pop_front();
      drive_end = queue_end.pop_front();
      drive_counts = queue_counts.pop_front();
      drive_active = drive_position < drive_end;
    end

    // Input port
    if (first_cycle) no_gap_next = 1'b1;
    hold_now = hold_off_in_reset && !rst_n;
    if (!presenting && drive_active && judging && !hold_now) begin
      gap = choose_gap();
      if (!gap) begin
        beat = input_beat(drive_source, drive_position);
        s_axis_tdata = beat[63:0];
        s_axis_tlast = beat[64];
        s_axis_tuser = beat[66:65];
        presenting = 1'b1;
        no_gap_next = 1'b0;
      end
    end
    s_axis_tvalid = presenting && !hold_now;
    if (first_cycle && s_axis_tvalid) first_cycle_accesses++;
    first_cycle = 1'b0;

    // Accept an input beat
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      last_progress = cycle;
      presenting = 1'b0;
      if (trace) begin
        $display("[%0d] in %0d:%0d %b %b %h", cycle, drive_source, drive_position, s_axis_tuser, s_axis_tlast,
                 s_axis_tdata);
      end
      if (drive_counts && !s_axis_tuser[0]) samples_since_reset++;
      if (s_axis_tuser == 2'b10) begin
        view_start_edge.push_back(cycle);
        if (first_sample_edge < 0) first_sample_edge = cycle;
      end
      if (rate_checks) note_rate_input();
      drive_position++;
      if (drive_position >= drive_end) drive_active = 1'b0;

      // Count beats taken while the pipeline holds
      // The pipeline holds at an edge when m_axis_tvalid is high before it and m_axis_tready was low at the
      // edge before. Then only the one input skid entry can take a beat, so a stall takes at most one.
      if (holds_next && rst_n && judging && release_edges > 8) begin
        stall_accepts++;
        if (stall_accepts > stall_accepts_most) stall_accepts_most = stall_accepts;
        if (stall_accepts > 1) begin
          report_error($sformatf("input beat %0d is the %0d-th taken while the pipeline holds for m_axis_tready",
                                 drive_position - 1, stall_accepts));
        end
      end
    end
    if (!holds_next) stall_accepts = 0;

    // Watchdog on progress
    if (cycle - last_progress > IDLE_LIMIT && (!driver_idle() || (expect_active && !expect_done()))) begin
      $display("[%0d] input beat %0d of %0d of %s, output beat %0d of %0d of %s, s_axis_tready %b status_busy %b",
               cycle, drive_position, input_count[drive_source], stream_name[drive_source], expect_index,
               expect_count[expect_source], stream_name[expect_source], s_axis_tready, status_busy);
      finish_fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
    end
  endtask

  // Cycle engine
  event cycle_done;

  always @(negedge clk) begin
    cycle_step();
    ->cycle_done;
  end

  // Check that no output follows the inputs
  // Every output is a register or comes from one, so nothing that the bench drives at the falling edge may
  // change an output before the next rising edge.
  always @(cycle_done) begin
    #(period_ns / 4.0);
    if (outputs_compare && {s_axis_tready, m_axis_tvalid, status_busy, status_error, m_axis_tuser, m_axis_tlast,
                            m_axis_tdata} !== outputs_at_fall) begin
      report_error($sformatf("outputs changed between edges, after the inputs changed: %h to %h", outputs_at_fall,
                             {s_axis_tready, m_axis_tvalid, status_busy, status_error, m_axis_tuser, m_axis_tlast,
                              m_axis_tdata}));
    end
  end

  // Wait one cycle
  task automatic tick();
    @(cycle_done);
  endtask

  // Apply a reset
  // The reset is held for length cycles, and hold_valid keeps the current beat offered through it.
  task automatic apply_reset(int length, bit hold_valid, int next_source);
    pending_source = next_source;
    hold_off_in_reset = !hold_valid;
    no_gap_next = 1'b1;
    reset_left = length;
    if (hold_valid) $display("[%0d] reset %0d of %0d cycles, input beat held valid", cycle, reset_count + 1, length);
    else $display("[%0d] reset %0d of %0d cycles, input valid low", cycle, reset_count + 1, length);
    repeat (length) tick();
    hold_off_in_reset = 1'b0;
  endtask

  // Wait for a stream to complete
  task automatic finish_stream(bit check_status);
    int saved_profile;
    int waited;
    while (!driver_idle() || !expect_done()) tick();

    // Look for extra beats with ready high
    saved_profile = ready_profile;
    ready_profile = STEADY;
    repeat (quiet_cycles) tick();

    // Wait for the Parker pass of the next view
    // A view shorter than a pass ends while the pass for the view after it still runs, and a pass of 1,024
    // columns takes about 1,040 cycles, longer than the quiet time.
    waited = quiet_cycles;
    while (check_status && status_busy === 1'b1 && waited < BUSY_LIMIT) begin
      tick();
      waited++;
    end
    if (waited > quiet_cycles) begin
      $display("[%0d] %s: status_busy fell %0d cycles after the last output beat", cycle,
               stream_name[expect_source], waited);
    end
    ready_profile = saved_profile;
    if (check_status) begin
      if (status_error !== expect_error[expect_source]) begin
        report_error($sformatf("%s: final status_error %b, expected %b", stream_name[expect_source],
                               status_error, expect_error[expect_source]));
      end
      if (status_busy !== 1'b0) begin
        report_error($sformatf("%s: status_busy %b after the stream completed", stream_name[expect_source],
                               status_busy));
      end
    end
    $display("[%0d] %s complete: %0d output beats checked, status_error %b, status_busy %b",
             cycle, stream_name[expect_source], expect_index, status_error, status_busy);
  endtask

  // Play one whole stream
  task automatic play(int source);
    $display("[%0d] playing %s", cycle, stream_name[source]);
    begin_expect(source);
    clear_measurements();
    queue_stream(source, 0, input_count[source], 1'b1);
    finish_stream(1'b1);
  endtask

  // Play a regular stream at full rate with the rate checks
  task automatic play_full_rate(int source);
    logic [67:0] control;

    control = input_beat(source, 0);
    if (control[66:65] != 2'b11) finish_fail({stream_name[source], " does not open with a configuration packet"});
    rate_groups = int'(control[15:8]) + 1;
    rate_rows = int'(control[22:16]) + 1;
    ready_profile = STEADY;
    gap_profile = STEADY;
    rate_checks = 1'b1;
    play(source);
    rate_checks = 1'b0;
    if (samples_taken != expect_count[source]) begin
      report_error($sformatf("%s: %0d sample beats accepted for %0d output beats, not one regular view each",
                             stream_name[source], samples_taken, expect_count[source]));
    end

    // Check the Parker pass before view 0
    // The Parker unit writes one column a cycle and finishes before a sample beat is accepted.
    $display("[%0d] %s: %0d x %0d, %0d cycles from the last packet beat to the first sample beat", cycle,
             stream_name[source], 4 * rate_groups, rate_rows, parker_gap);
    if (parker_gap < 4 * rate_groups) begin
      report_error($sformatf("%s: first sample beat %0d cycles after the packet, less than a pass of %0d columns",
                             stream_name[source], parker_gap, 4 * rate_groups));
    end
  endtask

  // Largest view time
  task automatic view_cycles(output longint largest);
    int views;
    longint span;
    largest = 0;
    views = (view_start_edge.size() < view_end_edge.size()) ? view_start_edge.size() : view_end_edge.size();
    if (views == 0) finish_fail("no view was measured");
    for (int v = 0; v < views; v++) begin
      span = view_end_edge[v] - view_start_edge[v] + 1;
      $display("[%0d] view %0d: %0d cycles from first accepted input beat to last output beat", cycle, v, span);
      if (span > largest) largest = span;
    end
  endtask

  // Start of an item
  // The first item of a run starts from the initial reset, whose first edge is already one of its 4 cycles,
  // and watches the idle ports. Later items start after a minimum-length reset.
  task automatic start_item(int source);
    if (items_played == 0) begin
      no_gap_next = 1'b1;
      reset_left = 3;
      pending_source = source;
      repeat (3) tick();
      idle_after_reset(40);
    end else begin
      apply_reset(4, 1'b0, source);
    end
    items_played++;
  endtask

  // Idle after a reset
  // With no input offered, status_busy, status_error and m_axis_tvalid stay low, and s_axis_tready rises.
  task automatic idle_after_reset(int cycles);
    int saved_profile;
    saved_profile = ready_profile;
    ready_profile = STEADY;
    $display("[%0d] idle for %0d cycles after reset %0d", cycle, cycles, reset_count);
    for (int i = 0; i < cycles; i++) begin
      tick();
      if (status_busy !== 1'b0 || status_error !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("idle after reset %0d: status_busy %b status_error %b m_axis_tvalid %b, not all low",
                               reset_count, status_busy, status_error, m_axis_tvalid));
      end
    end
    if (s_axis_tready !== 1'b1) begin
      report_error($sformatf("idle after reset %0d: s_axis_tready %b after %0d cycles", reset_count, s_axis_tready,
                             cycles));
    end
    ready_profile = saved_profile;
  endtask

  // Play a leading case, a reset and a workload case at full rate, and measure the workload
  task automatic play_workload(string leading, string workload, output real samples_per_cycle,
                               output longint largest);
    load_case(FIRST, leading);
    load_case(SECOND, workload);
    ready_profile = STEADY;
    gap_profile = STEADY;
    start_item(FIRST);
    play(FIRST);
    apply_reset(4, 1'b0, SECOND);
    play_full_rate(SECOND);
    if (last_output_edge < 0 || first_sample_edge < 0) finish_fail({workload, " produced no output"});
    samples_per_cycle = real'(4 * measured_beats) / real'(last_output_edge - first_sample_edge + 1);
    view_cycles(largest);
  endtask

  // Release 1.5 workload
  // Same as the release 1.5 bench, but its figures are printed as plain lines, since the bench figures of
  // release 1.8 come from the wide workload.
  task automatic run_narrow_workload();
    longint largest;
    real samples_per_cycle;

    play_workload("small", "workload", samples_per_cycle, largest);
    $display("[%0d] workload 512 x 128: samples_per_cycle %0.4f, view_cycles %0d", cycle, samples_per_cycle,
             largest);
    if (samples_per_cycle < SAMPLES_PER_CYCLE_MIN) begin
      report_error($sformatf("workload samples_per_cycle %0.4f below %0.1f", samples_per_cycle,
                             SAMPLES_PER_CYCLE_MIN));
    end
    if (largest > VIEW_CYCLES_NARROW_MAX) begin
      report_error($sformatf("workload view_cycles %0d above %0d", largest, VIEW_CYCLES_NARROW_MAX));
    end
  endtask

  // Wide workload
  // wide_geometry first leaves weights of another 1,024-column scan in both halves of the weight buffer, so
  // a view 0 that reads weights before the Parker unit writes them fails the comparison.
  task automatic run_wide_workload();
    longint largest;
    real samples_per_cycle;

    play_workload("wide_geometry", "wide_workload", samples_per_cycle, largest);
    $display("FIGURE workload_start_ns %0.1f", real'(first_sample_edge) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(last_output_edge) * period_ns);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE view_cycles %0d", largest);
    if (samples_per_cycle < SAMPLES_PER_CYCLE_MIN) begin
      report_error($sformatf("samples_per_cycle %0.4f below %0.1f", samples_per_cycle, SAMPLES_PER_CYCLE_MIN));
    end
    if (largest > VIEW_CYCLES_WIDE_MAX) begin
      report_error($sformatf("view_cycles %0d above %0d", largest, VIEW_CYCLES_WIDE_MAX));
    end
  endtask

  // Tilt case, then the tilt-limit view at full rate
  task automatic run_tilt(string name, int groups, int offset, int slope, int view_limit);
    longint largest;

    load_case(FIRST, name);
    ready_profile = LIGHT;
    gap_profile = LIGHT;
    start_item(FIRST);
    play(FIRST);

    // Full-size view at the tilt limit
    build_tilt_limit(SECOND, groups, offset, slope);
    apply_reset(4, 1'b0, SECOND);
    play_full_rate(SECOND);
    view_cycles(largest);
    $display("[%0d] %s: view_cycles %0d", cycle, stream_name[SECOND], largest);
    if (largest > view_limit) begin
      report_error($sformatf("%s: view_cycles %0d above %0d", stream_name[SECOND], largest, view_limit));
    end
  endtask

  // One case under the stall profile its name calls for
  task automatic run_case(string name);
    case (name)
      // full rate: views shorter than a Parker pass, and the geometry load
      "small", "wide_geometry", "wide_groups_128", "wide_groups_129", "wide_groups_256": begin
        ready_profile = STEADY;
        gap_profile = STEADY;
      end
      // light stalls
      "unity", "wide_extra_rows": begin
        ready_profile = LIGHT;
        gap_profile = LIGHT;
      end
      // stalls, short views, packets and random scans
      default: begin
        ready_profile = HEAVY;
        gap_profile = HEAVY;
      end
    endcase
    $display("[%0d] case %s, m_axis_tready %s, input gaps %s", cycle, name, profile_name(ready_profile),
             profile_name(gap_profile));
    load_case(FIRST, name);
    start_item(FIRST);
    play(FIRST);
  endtask

  // Reset trial
  // The interrupted stream goes on up to its next first beat, then the whole post-reset stream follows from
  // the first cycle after the reset. ready_low_after keeps m_axis_tready low for that many cycles.
  task automatic reset_then_post(int length, bit hold_valid, int remainder_source, int remainder_first,
                                 int ready_low_after);
    $display("[%0d] reset at input beat %0d of %0d of %s, output beat %0d of %0d of %s, m_axis_tvalid %b",
             cycle, remainder_first, input_count[remainder_source], stream_name[remainder_source], expect_index,
             expect_count[expect_source], stream_name[expect_source], m_axis_tvalid);
    clear_driver();
    if (remainder_first < input_count[remainder_source]) begin
      queue_stream(remainder_source, remainder_first, next_first_beat(remainder_source, remainder_first), 1'b0);
    end
    apply_reset(length, hold_valid, SECOND);
    queue_stream(SECOND, 0, input_count[SECOND], 1'b1);
    repeat (ready_low_after) tick();
    ready_force_low = 1'b0;
    finish_stream(1'b1);
  endtask

  // Position of the interrupted stream at a reset
  function automatic int interrupted_position();
    if (drive_active || presenting) return drive_position;
    if (queue_source.size() > 0) return queue_first[0];
    return input_count[drive_source];
  endfunction

  // Reset trials
  // Minimum-length resets alone, in mid-traffic from random states, with the output skid full, and ending
  // at beats of a configuration packet. A packet of up to 64 beats is cut at every beat; a longer one at
  // each beat up to the first geometry words, at random words, at the middle and at the end.
  task automatic run_reset(string pre_name, string post_name);
    int packet_length;
    int source;
    int threshold;
    int resets_before;
    int accesses_before;
    int cuts [$];
    int saved_quiet;

    load_case(FIRST, pre_name);
    load_case(SECOND, post_name);
    ready_profile = HEAVY;
    gap_profile = HEAVY;
    saved_quiet = quiet_cycles;
    quiet_cycles = 150;
    start_item(SECOND);
    play(SECOND);
    resets_before = reset_count;
    accesses_before = first_cycle_accesses;

    // Reset alone
    $display("[%0d] trial: reset alone after %s", cycle, post_name);
    reset_then_post(4, 1'b0, SECOND, input_count[SECOND], 0);

    // Longer reset in mid-traffic
    $display("[%0d] trial: 7-cycle reset in mid-traffic", cycle);
    begin_expect(FIRST);
    queue_stream(FIRST, 0, input_count[FIRST], 1'b1);
    repeat (random_range(50, 400)) tick();
    reset_then_post(7, 1'b1, FIRST, interrupted_position(), 0);

    // Resets in mid-traffic at random instants
    for (int trial = 0; trial < 8; trial++) begin
      source = (random_below(100) < 70) ? FIRST : SECOND;
      $display("[%0d] trial: reset in mid-traffic of %s", cycle, stream_name[source]);
      begin_expect(source);
      queue_stream(source, 0, input_count[source], 1'b1);
      repeat (random_range(0, 3 * input_count[source])) tick();
      reset_then_post(4, random_below(2) == 1, source, interrupted_position(), 0);
    end

    // Resets with the output skid full
    for (int trial = 0; trial < 3; trial++) begin
      $display("[%0d] trial: reset with m_axis_tready held low until the output skid is full", cycle);
      begin_expect(FIRST);
      queue_stream(FIRST, 0, input_count[FIRST], 1'b1);
      threshold = random_range(1, expect_count[FIRST] / 4);
      while (expect_index < threshold) tick();
      while (m_axis_tvalid !== 1'b1) tick();

      // Hold ready low with a beat waiting and input still offered
      ready_force_low = 1'b1;
      repeat (random_range(20, 80)) tick();

      // Step the pipeline until a beat waits at the port
      while (m_axis_tvalid !== 1'b1) begin
        ready_force_low = 1'b0;
        ready_profile = STEADY;
        tick();
        ready_force_low = 1'b1;
        ready_profile = HEAVY;
        repeat (4) tick();
      end
      reset_then_post(4, random_below(2) == 1, FIRST, interrupted_position(), random_below(4));
    end

    // Reset ending at beats of a configuration packet
    packet_length = 0;
    while (packet_length < input_count[FIRST] && !input_beat(FIRST, packet_length)[64]) packet_length++;
    packet_length++;
    if (packet_length <= 64) begin
      for (int k = 0; k <= packet_length; k++) cuts.push_back(k);
    end else begin
      for (int k = 0; k <= 9; k++) cuts.push_back(k);
      for (int k = 0; k < 6; k++) cuts.push_back(random_range(10, packet_length - 3));
      cuts.push_back(5 + (packet_length - 5) / 2);
      for (int k = packet_length - 2; k <= packet_length; k++) cuts.push_back(k);
    end
    foreach (cuts[i]) begin
      $display("[%0d] trial: reset ending at beat %0d of a %0d-beat configuration packet", cycle, cuts[i],
               packet_length);
      begin_expect(FIRST);
      queue_stream(FIRST, 0, cuts[i], 1'b1);
      while (!driver_idle()) tick();
      repeat (random_below(4)) tick();
      reset_then_post(4, 1'b0, FIRST, cuts[i], 0);
    end
    $display("[%0d] %0d reset trials of %s, %0d with s_axis_tvalid high in the first cycle after the reset",
             cycle, reset_count - resets_before, pre_name, first_cycle_accesses - accesses_before);
    if (first_cycle_accesses - accesses_before != reset_count - resets_before) begin
      report_error("a reset trial had no access in its first cycle after the reset");
    end
    quiet_cycles = saved_quiet;
  endtask

  // Main
  initial begin
    string name;
    int start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    $display("tabby_pwu_wide_tb: test %s, seed %0d, period %0.3f ns, cases %s", test_name, seed, period_ns,
             cases_dir);

    // Play the items joined by '+'
    // Every case of the release 1.5 bench runs here unchanged. Its packets clear bit 15 of beat 0, which
    // configures release 1.8 exactly as release 1.5, so no case of it is left out.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        name = test_name.substr(start, i - 1);
        start = i + 1;
        case (name)
          "workload": run_narrow_workload();
          "wide_workload": run_wide_workload();
          "tilt": run_tilt("tilt", 128, -262112, 4128, VIEW_CYCLES_NARROW_MAX);
          "wide_tilt": run_tilt("wide_tilt", 256, -262136, 2056, VIEW_CYCLES_WIDE_MAX);
          "reset": run_reset("reset_pre", "reset_post");
          "wide_reset": run_reset("wide_reset_pre", "wide_reset_post");
          "packets": begin
            run_case("packets");
            run_case("preload");
          end
          default: run_case(name);
        endcase
      end
    end
    $display("[%0d] most input beats taken while the pipeline held: %0d", cycle, stall_accepts_most);
    finish_pass();
  end

endmodule
