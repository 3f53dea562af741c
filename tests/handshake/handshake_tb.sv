// Output handshake and busy flag testbench
`timescale 1ns / 1ps

module handshake_tb;

  // Receiver behaviour
  localparam int RECEIVER_HIGH = 0;
  localparam int RECEIVER_WAIT_VALID = 1;
  localparam int RECEIVER_WAIT_DELAY = 2;
  localparam int RECEIVER_RANDOM = 3;

  localparam int WAIT_LIMIT = 20000;
  localparam longint EDGE_LIMIT = 2000000;
  localparam int RISE_LIMIT = 2;
  localparam int RISE_EDGES = 0;
  localparam int FALL_LIMIT = 8;
  localparam int QUIET_EDGES = 64;
  localparam int PASS_MIN_EDGES = 20;

  // Beat marks of the hand-over cases
  localparam int MARK_B = 200;
  localparam int MARK_C = 300;
  localparam int MARK_VIEW = 1000;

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

  // Clock
  real period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Bench state
  string case_name = "";
  string run_name = "";
  longint edge_count = 0;
  int case_errors = 0;
  int total_errors = 0;
  int cases_failed = 0;
  int cases_run = 0;
  bit stuck = 1'b0;

  // Input stream, each entry {tuser, tlast, tdata} with its mark and the idle cycles before it
  logic [66:0] beat_queue [$];
  int mark_queue [$];
  int gap_queue [$];
  bit presenting = 1'b0;
  int presenting_mark = 0;
  int gap_left = -1;
  longint accepted_beats = 0;
  longint mark_edge [int];
  logic [1:0] mark_user [int];

  // Output side
  int receiver = RECEIVER_HIGH;
  int valid_age = 0;
  int wait_target = 0;
  int low_mark = 0;
  int low_from = 0;
  int low_to = -1;
  bit stall_first_output = 1'b0;
  int stall_edges_left = 0;
  longint output_beats = 0;
  longint hold_checks = 0;
  longint last_output_edge = -1;
  longint last_progress_edge = 0;
  bit output_seen = 1'b0;
  logic [65:0] output_log [$];
  logic [65:0] reference_log [$];
  logic [65:0] first_log [$];

  // Busy window of the hand-over cases
  bit window_active = 1'b0;
  int window_mark = 0;
  int window_low_edges = 0;
  bit packet_end_taken = 1'b0;
  longint idle_take_edge = -1;
  int gap_edges = 0;
  int gap_closed_edges = 0;
  int idle_gap_count = 0;
  int idle_gap_max = 0;

  // Busy figures
  bit rise_pending = 1'b0;
  longint rise_take_edge = 0;
  int rise_count = 0;
  int rise_min = 0;
  int rise_max = 0;
  int rise_at_take = 0;
  longint busy_outputs = 0;
  int fall_count = 0;
  int fall_min = 0;
  int fall_max = 0;
  bit error_seen = 1'b0;

  // Random numbers
  int unsigned random_state = 32'h7A3C_19E5;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  // Report a failed check
  task automatic fail(string message);
    case_errors++;
    total_errors++;
    if (case_errors <= 10) $display("[%0d] %s: ERROR %s", edge_count, case_name, message);
  endtask

  // Record a busy rise after a first beat
  task automatic note_rise(int delay);
    if (rise_count == 0 || delay < rise_min) rise_min = delay;
    if (rise_count == 0 || delay > rise_max) rise_max = delay;
    if (delay == 0) rise_at_take++;
    rise_count++;
  endtask

  task automatic note_fall(int delay);
    if (fall_count == 0 || delay < fall_min) fall_min = delay;
    if (fall_count == 0 || delay > fall_max) fall_max = delay;
    fall_count++;
  endtask

  // Check the busy window after an edge
  // The block is idle once a packet that ended with tlast has had its pass and no beat has been taken since: the
  // port stays closed through the pass and opens at the edge after the pass ends, so at most one low edge may
  // have the port closed. The flag may then stay low until the next first beat is taken and, as for B's first
  // beat, for one edge after that. Every other low edge in the window fails.
  task automatic check_window();
    bit idle;
    idle = packet_end_taken || (idle_take_edge >= 0 && edge_count <= idle_take_edge + RISE_LIMIT - 1);
    if (status_busy !== 1'b1) begin
      if (idle && status_busy === 1'b0) begin
        gap_edges++;
        if (s_axis_tready !== 1'b1 && packet_end_taken) gap_closed_edges++;
        if (gap_closed_edges > 1) begin
          window_low_edges++;
          fail($sformatf("status_busy low at edge %0d with s_axis_tready still low, %0d edges after a packet's pass",
                         edge_count, gap_edges));
        end
      end else begin
        window_low_edges++;
        fail($sformatf("status_busy %b at edge %0d, %0d edges after B's first beat", status_busy, edge_count,
                       edge_count - mark_edge[window_mark]));
      end
    end else if (gap_edges > 0) begin
      $display("[%0d] %s: idle after a packet's pass, status_busy low at %0d edges (%0d with s_axis_tready low)",
               edge_count, case_name, gap_edges, gap_closed_edges);
      idle_gap_count++;
      if (gap_edges > idle_gap_max) idle_gap_max = gap_edges;
      gap_edges = 0;
      gap_closed_edges = 0;
    end
  endtask

  // Choose m_axis_tready for the next edge
  function automatic bit receiver_ready(longint next_edge);
    bit ready;
    ready = 1'b1;
    if (receiver == RECEIVER_WAIT_VALID || receiver == RECEIVER_WAIT_DELAY) begin
      ready = (m_axis_tvalid === 1'b1) && (valid_age >= wait_target);
    end
    if (receiver == RECEIVER_RANDOM) ready = random_below(3) != 0;
    if (low_mark != 0 && mark_edge.exists(low_mark)) begin
      if (next_edge >= mark_edge[low_mark] + low_from && next_edge <= mark_edge[low_mark] + low_to) ready = 1'b0;
    end
    if (stall_edges_left > 0) ready = 1'b0;
    return ready;
  endfunction

  // Run one clock cycle
  // Inputs change at the falling edge. The block's handshake outputs are registers, so the values read there
  // decide the transfers of the next rising edge.
  task automatic tick();
    bit input_transfer;
    bit output_transfer;
    bit output_waits;
    bit busy_before;
    logic [1:0] taken_user;
    logic taken_last;
    logic [65:0] held_beat;
    logic [66:0] next_beat;

    input_transfer = s_axis_tvalid && (s_axis_tready === 1'b1);
    taken_user = s_axis_tuser;
    taken_last = s_axis_tlast;
    output_transfer = m_axis_tready && (m_axis_tvalid === 1'b1);
    output_waits = (m_axis_tvalid === 1'b1) && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    busy_before = (status_busy === 1'b1);
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    if (edge_count > EDGE_LIMIT) begin
      $display("[%0d] %s: ERROR no end within %0d edges", edge_count, case_name, EDGE_LIMIT);
      $display("BENCH FAIL");
      $error("handshake_tb stopped by its watchdog");
      $finish;
    end

    // Record the input transfer of this edge
    if (input_transfer) begin
      accepted_beats++;
      presenting = 1'b0;
      if (presenting_mark != 0) begin
        mark_edge[presenting_mark] = edge_count;
        mark_user[presenting_mark] = taken_user;
      end
      if (taken_user[1] && !busy_before && rst_n && !rise_pending) begin
        rise_pending = 1'b1;
        rise_take_edge = edge_count;
      end
    end

    // Record the output transfer
    if (output_transfer) begin
      if ($isunknown(held_beat)) fail("unknown output beat taken");
      output_log.push_back(held_beat);
      output_beats++;
      busy_outputs++;
      last_output_edge = edge_count;
      last_progress_edge = edge_count;
      valid_age = 0;
      wait_target = (receiver == RECEIVER_WAIT_DELAY) ? random_below(4) : 0;
    end

    // Check that a waiting beat holds
    if (rst_n && output_waits) begin
      hold_checks++;
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell while a beat waited");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat) fail("output beat changed while it waited");
    end

    // Check the control outputs
    if (rst_n && $isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_error})) fail("unknown control output");
    if (rst_n && m_axis_tvalid === 1'b1 && status_busy !== 1'b1) fail("m_axis_tvalid high with status_busy low");
    if (status_error === 1'b1) error_seen = 1'b1;
    if (m_axis_tvalid === 1'b1) output_seen = 1'b1;

    // Measure the busy flag
    if (rise_pending && status_busy === 1'b1) begin
      rise_pending = 1'b0;
      note_rise(int'(edge_count - rise_take_edge));
      if (edge_count - rise_take_edge != RISE_EDGES) begin
        fail($sformatf("status_busy high %0d edges after a first beat taken at edge %0d, not at that edge",
                       edge_count - rise_take_edge, rise_take_edge));
      end
      busy_outputs = output_transfer;
    end else if (rise_pending && edge_count - rise_take_edge > 200) begin
      rise_pending = 1'b0;
      fail($sformatf("status_busy stayed low after a first beat taken at edge %0d", rise_take_edge));
    end
    if (busy_before && status_busy === 1'b0 && rst_n) begin
      if (busy_outputs > 0) note_fall(int'(edge_count - last_output_edge));
      busy_outputs = 0;
    end
    if (input_transfer) begin
      if (packet_end_taken && taken_user[1]) idle_take_edge = edge_count;
      packet_end_taken = taken_user[0] && taken_last;
    end
    if (window_active && mark_edge.exists(window_mark) && edge_count >= mark_edge[window_mark] + 2) begin
      check_window();
    end

    // Choose the next ready
    if (stall_edges_left > 0) stall_edges_left--;
    if (stall_first_output && m_axis_tvalid === 1'b1) begin
      stall_first_output = 1'b0;
      stall_edges_left = 20;
      $display("[%0d] %s: first beat of the last view waits 20 edges with m_axis_tready low", edge_count, case_name);
    end
    if (m_axis_tvalid === 1'b1) valid_age++;
    m_axis_tready = receiver_ready(edge_count + 1);

    // Choose the next input beat
    if (!presenting && beat_queue.size() > 0) begin
      if (gap_left < 0) gap_left = gap_queue[0];
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        gap_left = -1;
        next_beat = beat_queue.pop_front();
        presenting_mark = mark_queue.pop_front();
        void'(gap_queue.pop_front());
        s_axis_tuser = next_beat[66:65];
        s_axis_tlast = next_beat[64];
        s_axis_tdata = next_beat[63:0];
        presenting = 1'b1;
      end
    end
    s_axis_tvalid = presenting;
  endtask

  // Queue beats
  task automatic push_beat(logic [1:0] tuser, bit tlast, logic [63:0] tdata, int mark, int gap);
    beat_queue.push_back({tuser, tlast, tdata});
    mark_queue.push_back(mark);
    gap_queue.push_back(gap);
  endtask

  // Queue a configuration packet
  // Only the first sent beats are queued, or all when sent is negative. The packet's own last beat has tlast
  // unless drop_tlast is set. Beat k carries the mark mark_base + k when mark_base is not zero.
  task automatic push_packet(int groups, int rows, bit arm, bit with_table, bit gain, int sent, bit drop_tlast,
                             int mark_base);
    logic [63:0] words [$];
    logic [23:0] u_step;
    logic [23:0] v_step;
    logic [23:0] u0;
    logic [23:0] v0;
    logic [19:0] tilt_offset;
    logic [19:0] tilt_slope;
    logic [15:0] ra;
    logic [15:0] rb;
    int count;

    u_step = 24'd8389;
    v_step = 24'd9437;
    u0 = 24'(-((4 * groups - 1) * 8389) / 2);
    v0 = 24'(-((rows - 1) * 9437) / 2);
    tilt_offset = 20'(16384 + 4096 * rows);
    tilt_slope = 20'(-1500);
    words.push_back(64'(arm) | (64'(with_table) << 1) | (64'(gain) << 2) | (64'(groups - 1) << 8) |
                    (64'(rows - 1) << 16));
    words.push_back({16'd27034, 24'd104858, 24'(209715 + 52429 * rows)});
    words.push_back({16'h0, u_step, u0});
    words.push_back({16'h0, v_step, v0});
    words.push_back({24'h0, tilt_slope, tilt_offset});
    if (with_table) begin
      for (int column = 0; column < 4 * groups; column++) begin
        ra = 16'(16'h1400 + 53 * column);
        rb = 16'(16'h3000 - 41 * column);
        words.push_back({32'h0, rb, ra});
      end
    end
    count = (sent < 0 || sent > words.size()) ? words.size() : sent;
    for (int index = 0; index < count; index++) begin
      push_beat({index == 0, 1'b1}, index == words.size() - 1 && !drop_tlast, words[index],
                (mark_base != 0) ? mark_base + index : 0, 0);
    end
  endtask

  // Queue a view
  // The first beat follows gap idle cycles. Beat k carries the mark mark_base + k when mark_base is not zero.
  task automatic push_view(int groups, int rows, int gap, int mark_base);
    logic [63:0] data;
    int index;
    index = 0;
    for (int row = 0; row < rows; row++) begin
      for (int group = 0; group < groups; group++) begin
        data = {next_random(), next_random()} & 64'h7FFF_7FFF_7FFF_7FFF;
        push_beat({row == 0 && group == 0, 1'b0}, group == groups - 1, data,
                  (mark_base != 0) ? mark_base + index : 0, (index == 0) ? gap : 0);
        index++;
      end
    end
  endtask

  // Wait helpers
  // Each gives up after WAIT_LIMIT edges without progress and marks the run stuck, so later waits return at once.
  task automatic wait_queue_empty();
    longint start;
    longint taken;
    start = edge_count;
    taken = accepted_beats;
    while (!stuck && (beat_queue.size() > 0 || presenting)) begin
      tick();
      if (accepted_beats != taken) begin
        taken = accepted_beats;
        start = edge_count;
      end
      if (edge_count - start > WAIT_LIMIT) begin
        fail($sformatf("%s: no input beat taken within %0d edges, %0d beats left, s_axis_tready %b", run_name,
                       WAIT_LIMIT, beat_queue.size() + presenting, s_axis_tready));
        stuck = 1'b1;
      end
    end
  endtask

  task automatic wait_outputs(longint wanted);
    last_progress_edge = edge_count;
    while (!stuck && output_beats < wanted) begin
      tick();
      if (edge_count - last_progress_edge > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d output beats of %0d, none within %0d edges, m_axis_tvalid %b%s", run_name,
                       output_beats, wanted, WAIT_LIMIT, m_axis_tvalid, output_seen ? "" : ", never high"));
        stuck = 1'b1;
      end
    end
  endtask

  // Wait for the block to drain, then check that the flag stays low
  task automatic wait_idle();
    int count;
    if (stuck) return;
    wait_queue_empty();
    count = 0;
    while (!stuck && (status_busy !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      tick();
      if (++count > WAIT_LIMIT) begin
        fail($sformatf("%s: status_busy never fell", run_name));
        stuck = 1'b1;
      end
    end
    repeat (QUIET_EDGES) begin
      tick();
      if (status_busy !== 1'b0) fail($sformatf("%s: status_busy %b after the block drained", run_name, status_busy));
    end
  endtask

  // Apply a reset
  // rst_n is held low for 4 cycles, the minimum, then the bench waits for s_axis_tready.
  task automatic reset_block();
    int released;
    rst_n = 1'b0;
    repeat (4) tick();
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || status_busy !== 1'b0) begin
      fail($sformatf("in reset: s_axis_tready %b m_axis_tvalid %b status_busy %b", s_axis_tready, m_axis_tvalid,
                     status_busy));
    end
    rst_n = 1'b1;
    released = 0;
    while (s_axis_tready !== 1'b1) begin
      tick();
      released++;
      if (released > 50) begin
        fail("s_axis_tready never rose after the reset");
        stuck = 1'b1;
        return;
      end
    end
  endtask

  // Start a run of a stream
  task automatic begin_run(string name, int behaviour, bit apply_reset);
    run_name = name;
    receiver = behaviour;
    valid_age = 0;
    wait_target = 0;
    low_mark = 0;
    low_to = -1;
    stall_first_output = 1'b0;
    stall_edges_left = 0;
    beat_queue.delete();
    mark_queue.delete();
    gap_queue.delete();
    mark_edge.delete();
    mark_user.delete();
    presenting = 1'b0;
    s_axis_tvalid = 1'b0;
    gap_left = -1;
    output_beats = 0;
    hold_checks = 0;
    output_seen = 1'b0;
    output_log.delete();
    rise_pending = 1'b0;
    busy_outputs = 0;
    window_active = 1'b0;
    packet_end_taken = 1'b0;
    idle_take_edge = -1;
    accepted_beats = 0;
    gap_edges = 0;
    gap_closed_edges = 0;
    stuck = 1'b0;
    m_axis_tready = receiver_ready(edge_count + 1);
    $display("[%0d] %s: run %s", edge_count, case_name, name);
    if (apply_reset) reset_block();
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    cases_run++;
    rise_count = 0;
    rise_at_take = 0;
    fall_count = 0;
    window_low_edges = 0;
    idle_gap_count = 0;
    idle_gap_max = 0;
    random_state = 32'h7A3C_19E5;
    $display("[%0d] case %s", edge_count, name);
  endtask

  task automatic end_case();
    window_active = 1'b0;
    receiver = RECEIVER_HIGH;
    m_axis_tready = 1'b1;
    if (rise_count > 0) begin
      $display("[%0d] %s: busy rise, %0d first beats taken while idle, %0d to %0d edges after the taking edge, %0d at it",
               edge_count, case_name, rise_count, rise_min, rise_max, rise_at_take);
    end else begin
      $display("[%0d] %s: busy rise, no first beat taken while idle", edge_count, case_name);
    end
    if (fall_count > 0) begin
      $display("[%0d] %s: busy fall, %0d falls, %0d to %0d edges after the last output beat taken", edge_count,
               case_name, fall_count, fall_min, fall_max);
    end else begin
      $display("[%0d] %s: busy fall, none after an output beat", edge_count, case_name);
    end
    if (idle_gap_count > 0) begin
      $display("[%0d] %s: %0d idle stretches after a packet's pass, at most %0d edges", edge_count, case_name,
               idle_gap_count, idle_gap_max);
    end
    if (case_errors == 0) begin
      $display("[%0d] case %s: PASS", edge_count, case_name);
    end else begin
      $display("[%0d] case %s: FAIL, %0d errors", edge_count, case_name, case_errors);
      cases_failed++;
    end
  endtask

  // Compare a run with the reference run
  task automatic compare_runs();
    int mismatches;
    if (output_log.size() != reference_log.size()) begin
      fail($sformatf("%s: %0d output beats, the reference run gave %0d", run_name, output_log.size(),
                     reference_log.size()));
    end
    mismatches = 0;
    for (int index = 0; index < output_log.size() && index < reference_log.size(); index++) begin
      if (output_log[index] !== reference_log[index]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: output beat %0d is %h, reference %h", run_name, index, output_log[index],
                         reference_log[index]));
        end
      end
    end
    $display("[%0d] %s: %s, %0d output beats compared with the reference, %0d differ", edge_count, case_name,
             run_name, output_log.size(), mismatches);
  endtask

  // Play a stream and collect its output beats
  task automatic play(longint wanted);
    wait_queue_empty();
    wait_outputs(wanted);
    wait_idle();
    if (!stuck && output_beats != wanted) fail($sformatf("%s: %0d output beats, expected %0d", run_name, output_beats,
                                                         wanted));
    $display("[%0d] %s: %s ends with %0d beats taken, %0d output beats, %0d edges with a waiting beat held", edge_count,
             case_name, run_name, accepted_beats, output_beats, hold_checks);
  endtask

  // Streams of the receiver cases
  // Each returns the number of output beats it must give.
  task automatic stream_reset(output longint wanted);
    push_packet(2, 2, 1'b1, 1'b1, 1'b0, -1, 1'b0, 0);
    push_view(2, 2, 0, 0);
    wanted = 4;
  endtask

  task automatic stream_views(output longint wanted);
    push_packet(6, 5, 1'b1, 1'b1, 1'b0, -1, 1'b0, 0);
    push_view(6, 5, 0, 0);
    push_view(6, 5, 0, 0);
    push_view(6, 5, 0, 0);
    push_view(6, 5, 40, 0);
    push_view(6, 5, 3, 0);
    push_view(6, 5, 1, 0);
    push_view(6, 5, 400, 0);
    push_view(6, 5, 0, 0);
    wanted = 8 * 30;
  endtask

  task automatic stream_packet(output longint wanted);
    push_packet(4, 3, 1'b1, 1'b1, 1'b0, -1, 1'b0, 0);
    push_view(4, 3, 0, 0);
    push_packet(8, 3, 1'b0, 1'b1, 1'b1, -1, 1'b0, 0);
    push_view(8, 3, 0, 0);
    push_view(8, 3, 0, 0);
    push_packet(5, 4, 1'b1, 1'b1, 1'b0, -1, 1'b0, 0);
    push_view(5, 4, 300, 0);
    push_packet(3, 2, 1'b0, 1'b0, 1'b0, -1, 1'b0, 0);
    push_view(3, 2, 0, 0);
    wanted = 12 + 48 + 20 + 6;
  endtask

  task automatic load_stream(string name, output longint wanted);
    random_state = 32'h1F2E_3D4C;
    if (name == "reset") stream_reset(wanted);
    else if (name == "views") stream_views(wanted);
    else stream_packet(wanted);
  endtask

  // Play a stream with each receiver and compare the outputs
  // The run from power-up plays first; the other cases play the reference first.
  task automatic receiver_case(string name, string stream, bit from_power_up);
    longint wanted;
    begin_case(name);
    if (from_power_up) begin
      begin_run("power-up with m_axis_tready = m_axis_tvalid", RECEIVER_WAIT_VALID, 1'b1);
      load_stream(stream, wanted);
      play(wanted);
      if (!output_seen) $display("[%0d] %s: m_axis_tvalid never rose", edge_count, case_name);
      first_log = output_log;
      begin_run("reference with m_axis_tready high", RECEIVER_HIGH, 1'b1);
      load_stream(stream, wanted);
      play(wanted);
      reference_log = output_log;
      output_log = first_log;
      run_name = "power-up with m_axis_tready = m_axis_tvalid";
      compare_runs();
    end else begin
      begin_run("reference with m_axis_tready high", RECEIVER_HIGH, 1'b1);
      load_stream(stream, wanted);
      play(wanted);
      reference_log = output_log;
      begin_run("m_axis_tready = m_axis_tvalid", RECEIVER_WAIT_VALID, 1'b1);
      load_stream(stream, wanted);
      play(wanted);
      compare_runs();
    end
    begin_run("m_axis_tready after m_axis_tvalid and 0 to 3 more cycles", RECEIVER_WAIT_DELAY, 1'b1);
    load_stream(stream, wanted);
    play(wanted);
    compare_runs();

    // Fill the output skid entry too
    // A receiver that waits for m_axis_tvalid never leaves a beat on its way to a full output register, so the
    // last run lowers m_axis_tready at random regardless of m_axis_tvalid.
    begin_run("m_axis_tready low at random in one cycle of three", RECEIVER_RANDOM, 1'b1);
    load_stream(stream, wanted);
    play(wanted);
    compare_runs();
    end_case();
  endtask

  // Common part of the hand-over cases
  // An arming packet with its table and one view of the given size leave the block, which then goes idle.
  task automatic arm_and_drain(int groups, int rows);
    push_packet(groups, rows, 1'b1, 1'b1, 1'b0, -1, 1'b0, 0);
    push_view(groups, rows, 0, 0);
    wait_queue_empty();
    wait_outputs(groups * rows);
    wait_idle();
    error_seen = 1'b0;
    $display("[%0d] %s: arming packet and its view have left, status_busy %b", edge_count, run_name, status_busy);
  endtask

  // Check the edge and tuser of a marked beat
  task automatic check_taken(int mark, longint expected_edge, logic [1:0] expected_user, string what);
    if (!mark_edge.exists(mark)) begin
      fail($sformatf("%s was never taken", what));
    end else begin
      if (mark_edge[mark] != expected_edge) begin
        fail($sformatf("%s taken at edge %0d, expected %0d", what, mark_edge[mark], expected_edge));
      end
      if (mark_user[mark] !== expected_user) begin
        fail($sformatf("%s taken with tuser %b, expected %b", what, mark_user[mark], expected_user));
      end
    end
  endtask

  function automatic longint taken_at(int mark);
    return mark_edge.exists(mark) ? mark_edge[mark] : -1;
  endfunction

  // Check the pause of the port while a Parker pass runs with the next first beat inside
  task automatic check_pass_pause(int before_mark, int after_mark, string what);
    longint pause;
    pause = taken_at(after_mark) - taken_at(before_mark);
    if (taken_at(before_mark) < 0 || taken_at(after_mark) < 0 || pause < PASS_MIN_EDGES) begin
      fail($sformatf("%s: s_axis_tready paused %0d edges, expected a Parker pass of at least %0d", what, pause,
                     PASS_MIN_EDGES));
    end
    $display("[%0d] %s: %s, port paused from edge %0d to edge %0d (%0d edges)", edge_count, case_name, what,
             taken_at(before_mark), taken_at(after_mark), pause);
  endtask

  // Finish a hand-over case
  // The window is checked up to and including the edge that takes the last view beat at the output.
  task automatic finish_handover(longint wanted, bit error_expected);
    wait_queue_empty();
    wait_outputs(wanted);
    $display("[%0d] %s: last view beat taken at the output, status_busy low at %0d edges of the window", edge_count,
             case_name, window_low_edges);
    window_active = 1'b0;
    if (error_expected && !error_seen) fail("status_error never rose although B was cut");
    wait_idle();
    if (!stuck && last_output_edge >= 0) begin
      $display("[%0d] %s: block idle, %0d output beats", edge_count, case_name, output_beats);
    end
  endtask

  // Case a: a packet's first beat cuts B's table, B's pass runs with it inside
  task automatic case_pass_end(string name, bit ready_low);
    longint calibrated;
    longint calibrated_c1;
    longint pass_end;
    longint wanted;
    begin_case(name);
    calibrated = -1;
    for (int pass = (ready_low ? 0 : 1); pass < 2; pass++) begin
      begin_run(pass == 0 ? "calibration with m_axis_tready high" : "hand-over", RECEIVER_HIGH, 1'b1);
      arm_and_drain(15, 4);
      if (pass == 1 && ready_low && calibrated > 0) begin
        low_mark = MARK_B;
        low_from = int'(calibrated);
        low_to = int'(calibrated) + 40;
        stall_first_output = 1'b1;
        $display("[%0d] %s: m_axis_tready low from %0d to %0d edges after B's first beat", edge_count, case_name,
                 low_from, low_to);
      end
      window_mark = MARK_B;
      window_active = (pass == 1);
      push_packet(15, 4, 1'b1, 1'b1, 1'b0, 5, 1'b0, MARK_B);
      push_packet(4, 2, 1'b1, 1'b1, 1'b0, -1, 1'b0, MARK_C);
      push_view(4, 2, 0, MARK_VIEW);
      wanted = 60 + 8;
      finish_handover(wanted, 1'b1);

      // Check the hand-over
      for (int beat = 0; beat < 5; beat++) begin
        check_taken(MARK_B + beat, taken_at(MARK_B) + beat, {beat == 0, 1'b1}, $sformatf("B beat %0d", beat));
      end
      check_taken(MARK_C, taken_at(MARK_B) + 5, 2'b11, "C beat 0");
      check_pass_pause(MARK_C + 1, MARK_C + 2, "B's pass with C beat 0 inside and C beat 1 in the skid entry");
      if (status_error !== 1'b0) fail("status_error high after C, an arming packet that passed its tilt check");
      if (pass == 0) begin
        calibrated = taken_at(MARK_C + 2) - 2 - taken_at(MARK_B);
        calibrated_c1 = taken_at(MARK_C + 1) - taken_at(MARK_B);
      end
      $display("[%0d] %s: B's first beat at edge %0d, C beat 0 at edge %0d, port reopened %0d edges after B's first beat",
               edge_count, case_name, taken_at(MARK_B), taken_at(MARK_C), taken_at(MARK_C + 2) - taken_at(MARK_B));

      // Check that the run followed the calibration up to the hand-over
      // Both runs see the same inputs up to the pass end, so C beat 1 is taken at the same offset. A block that
      // holds while m_axis_tready is low resumes later, so only a lower bound holds for the port's reopening.
      if (pass == 1 && ready_low) begin
        pass_end = taken_at(MARK_C + 2) - 2 - taken_at(MARK_B);
        if (taken_at(MARK_C + 1) - taken_at(MARK_B) != calibrated_c1 || pass_end < calibrated) begin
          fail($sformatf("C beat 1 taken %0d edges after B's first beat and the port reopened at %0d, calibration %0d and %0d",
                         taken_at(MARK_C + 1) - taken_at(MARK_B), pass_end + 2, calibrated_c1, calibrated + 2));
        end else begin
          $display("[%0d] %s: m_axis_tready was low at edge %0d, where B's pass ended", edge_count, case_name,
                   taken_at(MARK_B) + calibrated);
        end
      end
    end
    end_case();
  endtask

  // Case b: B's last geometry word lacks tlast and C follows
  task automatic case_no_tlast();
    begin_case("busy_no_tlast");
    begin_run("hand-over", RECEIVER_HIGH, 1'b1);
    arm_and_drain(8, 3);
    window_mark = MARK_B;
    window_active = 1'b1;
    push_packet(8, 3, 1'b0, 1'b1, 1'b0, -1, 1'b1, MARK_B);
    push_packet(4, 3, 1'b1, 1'b1, 1'b0, -1, 1'b0, MARK_C);
    push_view(4, 3, 0, MARK_VIEW);
    finish_handover(24 + 12, 1'b1);
    check_taken(MARK_C, taken_at(MARK_B + 36) + 1, 2'b11, "C beat 0 right after B's last word");
    check_taken(MARK_C + 1, taken_at(MARK_C) + 1, 2'b01, "C beat 1");
    check_pass_pause(MARK_C + 1, MARK_C + 2, "B's pass with C beat 0 inside and C beat 1 in the skid entry");
    end_case();
  endtask

  // Case c: a view's first beat cuts B before its tilt beat
  task automatic case_view_cut();
    begin_case("busy_view_cut");
    begin_run("hand-over", RECEIVER_HIGH, 1'b1);
    arm_and_drain(4, 3);
    window_mark = MARK_B;
    window_active = 1'b1;
    push_packet(4, 3, 1'b0, 1'b1, 1'b0, 3, 1'b0, MARK_B);
    push_view(4, 3, 0, MARK_VIEW);
    finish_handover(12 + 12, 1'b1);
    check_taken(MARK_B + 2, taken_at(MARK_B) + 2, 2'b01, "B beat 2");
    check_taken(MARK_VIEW, taken_at(MARK_B) + 3, 2'b10, "view beat 0");
    check_taken(MARK_VIEW + 1, taken_at(MARK_B) + 4, 2'b00, "view beat 1");
    end_case();
  endtask

  // Case d: a sample beat cuts B's table, the view's first beat waits behind it
  task automatic case_sample_cut();
    begin_case("busy_sample_cut");
    begin_run("hand-over", RECEIVER_HIGH, 1'b1);
    arm_and_drain(8, 3);
    window_mark = MARK_B;
    window_active = 1'b1;
    push_packet(8, 3, 1'b0, 1'b1, 1'b0, 10, 1'b0, MARK_B);
    push_beat(2'b00, 1'b0, 64'h0123_4567_0123_4567, MARK_C, 0);
    push_view(8, 3, 0, MARK_VIEW);
    finish_handover(24 + 24, 1'b1);
    check_taken(MARK_C, taken_at(MARK_B + 9) + 1, 2'b00, "sample beat right after B's fifth word");
    check_taken(MARK_VIEW, taken_at(MARK_C) + 1, 2'b10, "view beat 0");
    check_pass_pause(MARK_VIEW, MARK_VIEW + 1, "B's pass with the sample beat inside and the view's first beat in the skid entry");
    end_case();
  endtask

  // Main
  initial begin
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    $display("handshake_tb: period %0.3f ns", period_ns);
    if (only == "" || only == "wait_valid_reset") receiver_case("wait_valid_reset", "reset", 1'b1);
    if (only == "" || only == "wait_valid_views") receiver_case("wait_valid_views", "views", 1'b0);
    if (only == "" || only == "wait_valid_packet") receiver_case("wait_valid_packet", "packet", 1'b0);
    if (only == "" || only == "busy_pass_end") case_pass_end("busy_pass_end", 1'b0);
    if (only == "" || only == "busy_no_tlast") case_no_tlast();
    if (only == "" || only == "busy_view_cut") case_view_cut();
    if (only == "" || only == "busy_sample_cut") case_sample_cut();
    if (only == "" || only == "busy_ready_low") case_pass_end("busy_ready_low", 1'b1);
    if (cases_run == 0) begin
      $display("no case named %s", only);
      cases_failed++;
    end
    $display("%0d cases, %0d failed, %0d errors, %0d edges", cases_run, cases_failed, total_errors, edge_count);
    if (cases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("handshake_tb failed");
    end
    $finish;
  end

endmodule
