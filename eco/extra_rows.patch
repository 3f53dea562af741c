--- a/rtl/pwu_packet.sv
+++ b/rtl/pwu_packet.sv
@@ -120,6 +120,8 @@
   logic               skip_next;
   logic               armed;
   logic               armed_next;
+  logic               after_view;
+  logic               after_view_next;
   logic [3:0]         write_row_next;
   logic [6:0]         write_groups_next;
   logic [6:0]         view_row;
@@ -136,6 +138,7 @@
   logic               geometry_write_now;
   logic               error_set;
   logic               error_clear;
+  logic               view_done;
   logic               load_config;
   logic               capture_control;
   logic               capture_field;
@@ -288,6 +291,7 @@
     flag_value = 1'b0;
     error_set = 1'b0;
     error_clear = 1'b0;
+    view_done = 1'b0;
     load_config = 1'b0;
     capture_control = 1'b0;
     capture_field = 1'b0;
@@ -338,6 +342,11 @@
             end
           end else begin
             consume = 1'b1;
+            // A sample beat between the end of a view and the next beat with tuser[1] lies beyond the
+            // configured rows, so it sets the error flag as it is dropped.
+            if (after_view & ~in_first & ~in_config) begin
+              error_set = 1'b1;
+            end
           end
         end
 
@@ -352,6 +361,7 @@
               flag_slot = write_row[2:0] - 3'd1;
               flag_value = 1'b1;
               views_ended_next = views_ended + 4'd1;
+              view_done = 1'b1;
               view_row_next = 7'd0;
               skip_next = 1'b0;
               state_next = WAIT_FIRST;
@@ -462,6 +472,7 @@
         fill_active_next = 1'b0;
         if (row_ends_view) begin
           views_ended_next = views_ended + 4'd1;
+          view_done = 1'b1;
           view_row_next = 7'd0;
           skip_next = 1'b0;
           state_next = WAIT_FIRST;
@@ -483,6 +494,11 @@
         end
       end
     end
+
+    // Remember the end of a view until the next beat with tuser[1]
+    // The end wins over a first beat in the same cycle, since a view of one row of one group ends on its first
+    // beat. A view that a first beat ends early keeps that beat in the input register, which then clears it.
+    after_view_next = view_done | (after_view & ~(in_valid & in_first));
   end
 
   // Update the control state
@@ -496,6 +512,7 @@
       fill_ends_view <= 1'b0;
       skip_to_tlast <= 1'b0;
       armed <= 1'b0;
+      after_view <= 1'b0;
       write_row <= 4'd0;
       write_groups <= 7'd0;
       view_row <= 7'd0;
@@ -509,6 +526,7 @@
       fill_ends_view <= fill_ends_view_next;
       skip_to_tlast <= skip_next;
       armed <= armed_next;
+      after_view <= after_view_next;
       write_row <= write_row_next;
       write_groups <= write_groups_next;
       view_row <= view_row_next;
--- a/model/pwu_model.py
+++ b/model/pwu_model.py
@@ -184,6 +184,7 @@
         self.view = None
         self.output = []
         self.views_out = 0
+        self.after_view = False
         self.log = []
 
     # Classify beat
@@ -199,6 +200,10 @@
         if first:
             if self.state == VIEW:
                 self._end_view_early()
+
+            # Clear after an early end
+            # A view of one row of one group ends on this beat below, which sets the flag again.
+            self.after_view = False
             if config:
                 self._start_packet(tdata, tlast)
             elif self.registers.armed:
@@ -210,6 +215,8 @@
 
         if self.state == VIEW and not config:
             self._sample_beat(tdata, tlast)
+        elif self.state == WAIT_FIRST and not config and self.after_view:
+            self._error("sample beat after the last row")
 
     def finish(self):
         return self.output, self.status_error
@@ -402,6 +409,7 @@
         self.views_out += 1
         self.view = None
         self.state = WAIT_FIRST
+        self.after_view = True
 
     @property
     def view_open(self):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,9 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import pwu_model as model  # noqa: E402
-from gen_vectors import config_packet, row_beats, view_beats  # noqa: E402
+from gen_vectors import beat, config_packet, row_beats, view_beats  # noqa: E402
+
+EXTRA_ROW = "sample beat after the last row"
 
 
 def flat_table(columns, ra=0xFFFF, rb=0xFFFF):
@@ -200,8 +202,98 @@
         beats += constant_view(3, rows=4)
         instance = run_model(beats)
         self.assertEqual(len(instance.output), 6)
+        self.assertEqual(instance.status_error, 1)
+        self.assertEqual(instance.log[-1], EXTRA_ROW)
+
+        # Clear with an arming packet
+        for beat in small_packet() + constant_view(3):
+            instance.feed(*beat)
+        self.assertEqual(len(instance.output), 12)
+        self.assertEqual(instance.status_error, 0)
+
+    def test_extra_rows_set_error(self):
+        instance = run_model(small_packet(table=flat_table(8)) + constant_view(3))
+        self.assertEqual(instance.status_error, 0)
+
+        # Flag on the first extra beat
+        extra = row_beats([4] * 8) + row_beats([5] * 8)
+        instance.feed(*extra[0])
+        self.assertEqual(instance.status_error, 1)
+        for beat in extra[1:]:
+            instance.feed(*beat)
+        self.assertEqual(len(instance.output), 6)
+        self.assertEqual(instance.log.count(EXTRA_ROW), 4)
+
+    def test_config_beats_after_view_stay_clear(self):
+        beats = small_packet(table=flat_table(8)) + constant_view(3)
+        beats += [beat(0x4444, config=1), beat(0x5555, config=1, last=1)]
+        instance = run_model(beats)
+        self.assertEqual(instance.status_error, 0)
+
+        # Show the flag still works after them
+        instance.feed(*row_beats([4] * 8)[0])
+        self.assertEqual(instance.status_error, 1)
+
+    def test_discard_before_arming_stays_clear(self):
+        beats = constant_view(3) + small_packet(arm=0, table=flat_table(8)) + constant_view(3)
+        instance = run_model(beats)
+        self.assertEqual(instance.output, [])
         self.assertEqual(instance.status_error, 0)
 
+        # Arm, then end on an extra row
+        beats = small_packet() + constant_view(3) + row_beats([4] * 8)
+        for item in beats:
+            instance.feed(*item)
+        self.assertEqual(len(instance.output), 6)
+        self.assertEqual(instance.status_error, 1)
+
+    def test_rejected_packet_then_samples(self):
+        beats = small_packet(table=flat_table(8)) + constant_view(3)
+        beats += small_packet(tilt_offset=3 << 17) + row_beats([4] * 8) + row_beats([5] * 8)
+        instance = run_model(beats)
+        self.assertEqual(instance.status_error, 1)
+        self.assertNotIn(EXTRA_ROW, instance.log)
+
+        # Clear, then end on an extra row
+        beats = small_packet() + constant_view(3)
+        for item in beats:
+            instance.feed(*item)
+        self.assertEqual(instance.status_error, 0)
+        instance.feed(*row_beats([4] * 8)[0])
+        self.assertEqual(instance.status_error, 1)
+
+    def test_rows_after_packet_that_ends_view(self):
+        beats = small_packet(table=flat_table(8)) + row_beats([3] * 8, first=True)
+        beats += small_packet() + row_beats([4] * 8) + row_beats([5] * 8)
+        instance = run_model(beats)
+        self.assertEqual(len(instance.output), 2)
+        self.assertEqual(instance.status_error, 0)
+
+    def test_one_group_one_row_view(self):
+        beats = small_packet(table=flat_table(4), groups=1, rows=1)
+        beats += constant_view(3, groups=1, rows=1)
+        instance = run_model(beats)
+        self.assertEqual(len(instance.output), 1)
+        self.assertEqual(instance.status_error, 0)
+
+        # Extra beat after the view
+        instance.feed(*row_beats([4] * 4)[0])
+        self.assertEqual(len(instance.output), 1)
+        self.assertEqual(instance.status_error, 1)
+
+    def test_one_beat_views_in_a_row(self):
+        beats = small_packet(table=flat_table(4), groups=1, rows=2)
+        beats += row_beats([3] * 4, first=True)
+        beats += small_packet(rows=1, groups=1)
+        beats += constant_view(5, groups=1, rows=1) + row_beats([6] * 4, first=True)
+        instance = run_model(beats)
+        self.assertEqual(len(instance.output), 3)
+        self.assertEqual(instance.status_error, 0)
+
+        # Extra beat after a view of one beat
+        instance.feed(*row_beats([4] * 4)[0])
+        self.assertEqual(instance.status_error, 1)
+
     def test_discard_before_arming(self):
         beats = constant_view(3) + small_packet(arm=0, table=flat_table(8)) + constant_view(3)
         self.assertEqual(run_model(beats).output, [])
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -498,6 +498,124 @@
     write_case(directory, "preload", beats, "24 x 3, packets before arming, one-beat packet")
 
 
+def case_extra_rows(directory):
+    generator = random.Random(1010)
+    columns, rows = 32, 4
+    geometry = Geometry(source_distance=160.0, column_pitch=1.0, row_pitch=1.0,
+                        columns=columns, rows=rows)
+
+    def view(count=rows):
+        return view_beats(random_rows(generator, count, columns))
+
+    beats = geometry_packet(geometry, arm=1, beta0=0.3, beta_step=0.1, tilt=(0.5, -0.5))
+    beats += view()
+
+    # Two whole rows too many
+    beats += view(rows + 2)
+    beats += view()
+
+    # Extra row cut short by tlast on group 3
+    beats += view()
+    beats += row_beats(random_rows(generator, 1, columns)[0], last_group=3)
+    beats += view()
+
+    # Three rows too many at the end
+    beats += view(rows + 3)
+    write_case(directory, "extra_rows", beats, "32 x 4, rows beyond the configured count")
+
+
+def case_extra_rows_cleared(directory):
+    generator = random.Random(1011)
+    columns, rows = 24, 3
+    geometry = Geometry(source_distance=120.0, column_pitch=1.0, row_pitch=1.0,
+                        columns=columns, rows=rows)
+
+    def view(count=rows, width=columns):
+        return view_beats(random_rows(generator, count, width))
+
+    # Extra rows, then an arming packet clears the flag
+    beats = geometry_packet(geometry, arm=1, beta0=0.2, beta_step=0.15, tilt=(-0.5, 0.5))
+    beats += view(rows + 1)
+    beats += geometry_packet(geometry, arm=1, beta0=0.6, beta_step=0.15, table=False)
+    beats += view() + view()
+
+    # Views of one beat, then one extra beat
+    # The non-arming packet keeps the table, so columns 0 to 3 keep their words.
+    beats += config_packet(1, 1, beta_step=angle(0.05), scan_end=geometry.scan_end,
+                           u0=geometry.u0, u_step=geometry.u_step, v0=geometry.v0,
+                           v_step=geometry.v_step)
+    for _ in range(3):
+        beats += view(1, 4)
+    beats += [beat(pwu_model.pack_samples(random_rows(generator, 1, 4)[0]))]
+    write_case(directory, "extra_rows_cleared", beats, "24 x 3 and 4 x 1, cleared, then one extra beat")
+
+
+def case_discard_clear(directory):
+    generator = random.Random(1012)
+    columns, rows = 16, 4
+    geometry = Geometry(source_distance=140.0, column_pitch=1.0, row_pitch=1.0,
+                        columns=columns, rows=rows)
+
+    def view(count=rows):
+        return view_beats(random_rows(generator, count, columns))
+
+    # Stray beats and a view before any scan is armed
+    beats = [beat(0x1111), beat(0x2222, last=1), beat(0x3333, config=1)]
+    beats += view()
+    beats += geometry_packet(geometry, arm=0, beta0=0.4, tilt=(0.25, -0.25))
+    beats += view() + view(2)
+
+    # Armed view, then configuration beats without tuser[1]
+    beats += geometry_packet(geometry, arm=1, beta0=0.4, beta_step=0.1, table=False)
+    beats += view()
+    beats += [beat(0x4444, config=1), beat(0x5555, config=1, last=1)]
+    beats += view()
+
+    # Rejected packet after a view, then sample rows
+    beats += geometry_packet(geometry, arm=1, beta0=2.0, tilt=(3.0, 3.0), table=False)
+    beats += view(2)[columns // 4:]
+    beats += view()
+
+    # Clean scan that ends with one row too many
+    beats += geometry_packet(geometry, arm=1, beta0=0.5, beta_step=0.1, table=False)
+    beats += view() + view(rows + 1)
+    write_case(directory, "discard_clear", beats, "16 x 4, discards that keep the flag, extra row last")
+
+
+def case_discard_quiet(directory):
+    generator = random.Random(1013)
+    columns, rows = 16, 4
+    geometry = Geometry(source_distance=140.0, column_pitch=1.0, row_pitch=1.0,
+                        columns=columns, rows=rows, centre_column=6.0)
+
+    def view(count=rows):
+        return view_beats(random_rows(generator, count, columns))
+
+    # Discards before arming
+    beats = [beat(0x1111), beat(0x2222, last=1)]
+    beats += view()
+    beats += geometry_packet(geometry, arm=1, beta0=0.3, beta_step=0.1, tilt=(0.5, 0.0))
+    beats += view()
+
+    # Old rows after an arming packet that ends a view early
+    # The packet clears the error that its first beat raises. Every check below comes after the last
+    # arming packet, so that an error raised there stays visible in the final flag.
+    beats += view(2)
+    beats += geometry_packet(geometry, arm=1, beta0=0.8, beta_step=0.1, table=False)
+    beats += view(2)[columns // 4:]
+    beats += view()
+
+    # Configuration beats without tuser[1] after a view
+    beats += [beat(0x4444, config=1), beat(0x5555, config=1, last=1)]
+    beats += view()
+
+    # Sample rows after a non-arming packet that follows a view
+    beats += geometry_packet(geometry, arm=0, beta_step=0.12, tilt=(-0.5, 0.5), table=False)
+    beats += view(2)[columns // 4:]
+    beats += view()
+    write_case(directory, "discard_quiet", beats, "16 x 4, discards that leave the flag clear")
+
+
 def random_tilt(generator, groups):
     offset = generator.randint(-(1 << 18), 1 << 18)
     if groups == 1:
@@ -598,6 +716,10 @@
     case_preload(directory)
     case_random_physical(directory, "random_1", 2001, 5, 1400)
     case_random_raw(directory, "random_2", 2002, 5, 1400)
+    case_extra_rows(directory)
+    case_extra_rows_cleared(directory)
+    case_discard_clear(directory)
+    case_discard_quiet(directory)
 
     total = sum(os.path.getsize(os.path.join(directory, name))
                 for name in os.listdir(directory) if name.endswith(".hex"))
--- a/tests/fix/extra_rows_tb.sv
+++ b/tests/fix/extra_rows_tb.sv
@@ -0,0 +1,681 @@
+// Extra-row error flag testbench
+`timescale 1ns / 1ps
+
+module extra_rows_tb;
+
+  // Flag rules
+  localparam int RULE_NONE = 0;
+  localparam int RULE_LOW = 1;
+  localparam int RULE_HIGH = 2;
+  localparam int RULE_RISE = 3;
+  localparam int RULE_FALL = 4;
+
+  // Beat marks
+  localparam int MARK_NONE = 0;
+  localparam int MARK_EXTRA = 1;
+  localparam int MARK_TILT = 2;
+
+  localparam int WAIT_LIMIT = 5000;
+
+  // Ports
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic [63:0] s_axis_tdata = '0;
+  logic [1:0] s_axis_tuser = '0;
+  logic s_axis_tlast = 1'b0;
+  logic s_axis_tvalid = 1'b0;
+  logic s_axis_tready;
+  logic [63:0] m_axis_tdata;
+  logic [0:0] m_axis_tuser;
+  logic m_axis_tlast;
+  logic m_axis_tvalid;
+  logic m_axis_tready = 1'b0;
+  logic scan_en = 1'b0;
+  logic [7:0] scan_in = '0;
+  logic [7:0] scan_out;
+  logic status_busy;
+  logic status_error;
+
+  tabby_pwu dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tuser(s_axis_tuser),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tready(s_axis_tready),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tuser(m_axis_tuser),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tready(m_axis_tready),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out),
+    .status_busy(status_busy),
+    .status_error(status_error)
+  );
+
+  // Clock
+  real period_ns = 8.333;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  // Bench state
+  string case_name = "";
+  longint edge_count = 0;
+  int case_errors = 0;
+  int total_errors = 0;
+  int cases_failed = 0;
+  int cases_run = 0;
+
+  // Input queue, each entry {tuser, tlast, tdata}
+  logic [66:0] beat_queue [$];
+  int mark_queue [$];
+  bit presenting = 1'b0;
+  int presenting_mark = MARK_NONE;
+  int gap_percent = 0;
+  longint accepted_beats = 0;
+
+  // Output side
+  int ready_low_percent = 0;
+  bit ready_force_low = 1'b0;
+  longint output_beats = 0;
+
+  // Advance history: the block holds at an edge when m_axis_tvalid is high before it and m_axis_tready was low
+  // at the edge before; it advances at every other edge
+  bit ready_sampled_previous = 1'b0;
+  bit ready_sampled_current = 1'b0;
+
+  // Marks and flag checks
+  int flag_rule = RULE_NONE;
+  longint extra_accept_edge = -1;
+  longint tilt_accept_edge = -1;
+  longint rise_edge = -1;
+  longint fall_edge = -1;
+  int advance_count = 0;
+
+  // Random numbers
+  int unsigned random_state = 32'h2545_F491;
+
+  function automatic int unsigned next_random();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  function automatic int random_below(int limit);
+    return int'(next_random() % $unsigned(limit));
+  endfunction
+
+  // Report a failed check
+  task automatic fail(string message);
+    case_errors++;
+    total_errors++;
+    if (case_errors <= 10) $display("[%0d] %s: ERROR %s", edge_count, case_name, message);
+  endtask
+
+  // Check the flag after an edge
+  task automatic check_flag(bit advance_now);
+    case (flag_rule)
+      RULE_LOW: begin
+        if (status_error !== 1'b0) fail($sformatf("status_error %b, expected low", status_error));
+      end
+      RULE_HIGH: begin
+        if (status_error !== 1'b1) fail($sformatf("status_error %b, expected high", status_error));
+      end
+      RULE_RISE: begin
+        // Count advancing edges from the accepting edge on
+        // The beat enters the input register at the first advancing edge and is discarded at the second.
+        if (extra_accept_edge >= 0 && rise_edge < 0) begin
+          if (edge_count == extra_accept_edge) advance_count = advance_now;
+          else if (advance_now) advance_count++;
+          if (advance_count >= 2) rise_edge = edge_count;
+        end
+        if (rise_edge >= 0) begin
+          if (status_error !== 1'b1) begin
+            fail($sformatf("status_error %b at edge %0d, expected high from edge %0d (extra beat accepted at %0d)",
+                           status_error, edge_count, rise_edge, extra_accept_edge));
+          end
+        end else if (status_error !== 1'b0) begin
+          if (extra_accept_edge < 0) fail("status_error high before the extra beat was accepted");
+          else fail($sformatf("status_error high early, %0d edges after the extra beat was accepted at %0d",
+                              edge_count - extra_accept_edge, extra_accept_edge));
+        end
+      end
+      RULE_FALL: begin
+        if (fall_edge < 0 && status_error === 1'b0) fall_edge = edge_count;
+        if (fall_edge >= 0 && status_error !== 1'b0) fail("status_error high again after it was cleared");
+        if (fall_edge < 0 && status_error !== 1'b1) fail($sformatf("status_error %b before the clear", status_error));
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Run one clock cycle
+  // Inputs change at the falling edge. The block's handshake outputs are registers, so the values read there
+  // decide the transfers of the next rising edge.
+  task automatic tick();
+    bit input_transfer;
+    bit output_transfer;
+    bit advance_now;
+    bit output_waits;
+    logic [66:0] next_beat;
+
+    input_transfer = s_axis_tvalid && (s_axis_tready === 1'b1);
+    output_transfer = m_axis_tready && (m_axis_tvalid === 1'b1);
+    output_waits = (m_axis_tvalid === 1'b1);
+    @(posedge clk);
+    edge_count++;
+    ready_sampled_previous = ready_sampled_current;
+    ready_sampled_current = m_axis_tready;
+    advance_now = ready_sampled_previous || !output_waits;
+    @(negedge clk);
+
+    // Record the transfers of this edge
+    if (input_transfer) begin
+      accepted_beats++;
+      presenting = 1'b0;
+      if (presenting_mark == MARK_EXTRA && extra_accept_edge < 0) extra_accept_edge = edge_count;
+      if (presenting_mark == MARK_TILT) tilt_accept_edge = edge_count;
+    end
+    if (output_transfer) output_beats++;
+    if (rst_n && $isunknown({s_axis_tready, m_axis_tvalid, status_busy, status_error})) begin
+      fail("unknown control output");
+    end
+    check_flag(advance_now);
+
+    // Choose the next ready and input beat
+    m_axis_tready = !ready_force_low && (random_below(100) >= ready_low_percent);
+    if (!presenting && beat_queue.size() > 0 && random_below(100) >= gap_percent) begin
+      next_beat = beat_queue.pop_front();
+      presenting_mark = mark_queue.pop_front();
+      s_axis_tuser = next_beat[66:65];
+      s_axis_tlast = next_beat[64];
+      s_axis_tdata = next_beat[63:0];
+      presenting = 1'b1;
+    end
+    s_axis_tvalid = presenting;
+  endtask
+
+  // Queue beats
+  task automatic push_beat(logic [1:0] tuser, bit tlast, logic [63:0] tdata, int mark);
+    beat_queue.push_back({tuser, tlast, tdata});
+    mark_queue.push_back(mark);
+  endtask
+
+  // Queue a configuration packet
+  // Every geometry word has ra = rb = 0xFFFF, so the Parker weight is flat.
+  task automatic push_packet(int groups, int rows, bit arm, bit with_table, int tilt_offset, int tilt_mark);
+    logic [63:0] control;
+    logic [19:0] tilt_field;
+
+    control = 64'(arm) | (64'(with_table) << 1) | (64'(groups - 1) << 8) | (64'(rows - 1) << 16);
+    tilt_field = tilt_offset[19:0];
+    push_beat(2'b11, 1'b0, control, MARK_NONE);
+    push_beat(2'b01, 1'b0, {16'hFFFF, 24'h000100, 24'h400000}, MARK_NONE);
+    push_beat(2'b01, 1'b0, 64'h0, MARK_NONE);
+    push_beat(2'b01, 1'b0, 64'h0, MARK_NONE);
+    push_beat(2'b01, !with_table, {44'h0, tilt_field}, tilt_mark);
+    if (with_table) begin
+      for (int column = 0; column < 4 * groups; column++) begin
+        push_beat(2'b01, column == 4 * groups - 1, 64'h0000_0000_FFFF_FFFF, MARK_NONE);
+      end
+    end
+  endtask
+
+  // Queue sample rows
+  // short_row ends that row with tlast on group 0; first_mark marks the first beat.
+  task automatic push_rows(int groups, int rows, bit first, int short_row, int first_mark);
+    logic [63:0] data;
+    int last_group;
+    for (int row = 0; row < rows; row++) begin
+      last_group = (row == short_row) ? 0 : groups - 1;
+      for (int group = 0; group <= last_group; group++) begin
+        data = {16'(row + 1), 16'(group + 1), 16'h1000, 16'h2000};
+        push_beat({first && row == 0 && group == 0, 1'b0}, group == last_group, data,
+                  (row == 0 && group == 0) ? first_mark : MARK_NONE);
+      end
+    end
+  endtask
+
+  // Wait helpers
+  task automatic wait_queue_empty();
+    int count = 0;
+    while (beat_queue.size() > 0 || presenting) begin
+      tick();
+      if (++count > WAIT_LIMIT) begin
+        fail($sformatf("input stuck with %0d beats left", beat_queue.size()));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_outputs(longint wanted);
+    int count = 0;
+    while (output_beats < wanted) begin
+      tick();
+      if (++count > WAIT_LIMIT) begin
+        fail($sformatf("%0d output beats, expected %0d", output_beats, wanted));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_idle();
+    int count = 0;
+    wait_queue_empty();
+    while (status_busy !== 1'b0 || m_axis_tvalid !== 1'b0) begin
+      tick();
+      if (++count > WAIT_LIMIT) begin
+        fail("status_busy never fell");
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_flag(bit value);
+    int count = 0;
+    while (status_error !== value) begin
+      tick();
+      if (++count > WAIT_LIMIT) begin
+        fail($sformatf("status_error never became %b", value));
+        return;
+      end
+    end
+  endtask
+
+  // Expect a rise from the next marked beat
+  task automatic arm_rise();
+    extra_accept_edge = -1;
+    rise_edge = -1;
+    advance_count = 0;
+    flag_rule = RULE_RISE;
+  endtask
+
+  task automatic wait_rise(int limit);
+    int count = 0;
+    while (rise_edge < 0) begin
+      tick();
+      if (++count > limit) begin
+        fail($sformatf("status_error did not rise within %0d cycles (extra beat accepted at %0d)", limit,
+                       extra_accept_edge));
+        return;
+      end
+    end
+    $display("[%0d] %s: extra beat accepted at edge %0d, status_error high from edge %0d", edge_count, case_name,
+             extra_accept_edge, rise_edge);
+  endtask
+
+  // Apply a reset
+  // rst_n is held low for 4 cycles, the minimum. The outputs must be low from the third edge after the first
+  // edge that samples rst_n low, and s_axis_tready must stay low for 3 edges after the reset.
+  task automatic reset_block(bit check_ports);
+    int released;
+    flag_rule = RULE_NONE;
+    rst_n = 1'b0;
+    for (int low_edge = 1; low_edge <= 4; low_edge++) begin
+      tick();
+      if (check_ports && low_edge >= 4 && (s_axis_tready !== 1'b0 || status_error !== 1'b0)) begin
+        fail($sformatf("reset edge %0d: s_axis_tready %b status_error %b, expected low", low_edge, s_axis_tready,
+                       status_error));
+      end
+    end
+    rst_n = 1'b1;
+    released = 0;
+    while (s_axis_tready !== 1'b1) begin
+      tick();
+      released++;
+      if (released <= 3 && s_axis_tready !== 1'b0) fail("s_axis_tready high within 3 edges of the reset end");
+      if (check_ports && status_error !== 1'b0) fail("status_error high after the reset");
+      if (released > 50) begin
+        fail("s_axis_tready never rose after the reset");
+        return;
+      end
+    end
+  endtask
+
+  task automatic begin_case(string name);
+    case_name = name;
+    case_errors = 0;
+    cases_run++;
+    beat_queue.delete();
+    mark_queue.delete();
+    presenting = 1'b0;
+    s_axis_tvalid = 1'b0;
+    gap_percent = 0;
+    ready_low_percent = 0;
+    ready_force_low = 1'b0;
+    output_beats = 0;
+    $display("[%0d] case %s", edge_count, name);
+    reset_block(1'b0);
+    flag_rule = RULE_LOW;
+  endtask
+
+  task automatic end_case();
+    flag_rule = RULE_NONE;
+    if (case_errors == 0) begin
+      $display("[%0d] case %s: PASS", edge_count, case_name);
+    end else begin
+      $display("[%0d] case %s: FAIL, %0d errors", edge_count, case_name, case_errors);
+      cases_failed++;
+    end
+  endtask
+
+  // Check that discarded rows left no output
+  task automatic check_no_output(longint wanted);
+    repeat (40) tick();
+    if (output_beats != wanted) fail($sformatf("%0d output beats, expected %0d", output_beats, wanted));
+  endtask
+
+  // Case: extra rows with m_axis_tready held high
+  task automatic case_ready_high();
+    begin_case("ready_high");
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    wait_outputs(6);
+    wait_idle();
+    repeat (5) tick();
+
+    // Two extra rows
+    arm_rise();
+    push_rows(2, 2, 1'b0, -1, MARK_EXTRA);
+    wait_rise(20);
+    if (rise_edge != extra_accept_edge + 1) fail("status_error did not rise at the first edge after acceptance");
+    wait_queue_empty();
+    flag_rule = RULE_HIGH;
+    check_no_output(6);
+    end_case();
+  endtask
+
+  // Case: extra beats under stalls on both sides
+  task automatic case_stalls();
+    begin_case("stalls");
+    random_state = 32'h5BD1_E995;
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+    for (int trial = 0; trial < 16; trial++) begin
+      longint expected;
+      bit back_to_back;
+
+      // Clear with an arming packet after the first trial
+      gap_percent = 30;
+      ready_low_percent = (trial % 4 + 1) * 15;
+      back_to_back = trial >= 12;
+      if (trial > 0) begin
+        flag_rule = RULE_NONE;
+        push_packet(2, 3, 1'b1, 1'b0, 0, MARK_NONE);
+        wait_queue_empty();
+        wait_flag(1'b0);
+        flag_rule = RULE_LOW;
+      end
+
+      // View under stalls
+      expected = output_beats + 6;
+      push_rows(2, 3, 1'b1, -1, MARK_NONE);
+      if (back_to_back) begin
+        // The rise is only bounded here: the last beat may still wait for ring room.
+        flag_rule = RULE_NONE;
+        extra_accept_edge = -1;
+        push_rows(2, 1, 1'b0, -1, MARK_EXTRA);
+        while (extra_accept_edge < 0) begin
+          if (status_error !== 1'b0) fail("status_error high before the extra beat was accepted");
+          tick();
+        end
+        if (status_error !== 1'b0) fail("status_error high at the edge that accepted the extra beat");
+        wait_flag(1'b1);
+        $display("[%0d] %s: trial %0d back to back, extra beat accepted at edge %0d, status_error high after %0d edges",
+                 edge_count, case_name, trial, extra_accept_edge, edge_count - extra_accept_edge);
+        wait_outputs(expected);
+      end else begin
+        wait_outputs(expected);
+        wait_queue_empty();
+        repeat (random_below(6)) tick();
+
+        // One extra row with the input register free
+        arm_rise();
+        push_rows(2, 1, 1'b0, -1, MARK_EXTRA);
+        wait_rise(200);
+        $display("[%0d] %s: trial %0d, m_axis_tready low %0d%%, rise %0d edges after acceptance", edge_count,
+                 case_name, trial, ready_low_percent, rise_edge - extra_accept_edge);
+      end
+      wait_queue_empty();
+      flag_rule = RULE_HIGH;
+      repeat (10) tick();
+      if (output_beats != expected) fail($sformatf("%0d output beats, expected %0d", output_beats, expected));
+    end
+    gap_percent = 0;
+    ready_low_percent = 0;
+    wait_idle();
+    end_case();
+  endtask
+
+  // Case: extra beat in the first cycle after the last beat
+  task automatic case_first_cycle();
+    begin_case("first_cycle");
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+
+    // Extra row right behind the view
+    arm_rise();
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    push_rows(2, 1, 1'b0, -1, MARK_EXTRA);
+    wait_rise(100);
+    if (rise_edge != extra_accept_edge + 1) fail("status_error did not rise at the first edge after acceptance");
+    wait_queue_empty();
+    flag_rule = RULE_HIGH;
+    check_no_output(6);
+
+    // View of one beat, extra beat right behind
+    // The view ends on its own first beat, and that end must not be lost to the beat's tuser[1].
+    flag_rule = RULE_NONE;
+    push_packet(1, 1, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+    wait_flag(1'b0);
+    wait_idle();
+    arm_rise();
+    push_rows(1, 1, 1'b1, -1, MARK_NONE);
+    push_rows(1, 1, 1'b0, -1, MARK_EXTRA);
+    wait_rise(100);
+    if (rise_edge != extra_accept_edge + 1) fail("status_error did not rise at the first edge after acceptance");
+    flag_rule = RULE_HIGH;
+    check_no_output(7);
+    end_case();
+  endtask
+
+  // Measure the clear of an arming packet
+  task automatic measure_clear(output longint offset);
+    flag_rule = RULE_FALL;
+    fall_edge = -1;
+    tilt_accept_edge = -1;
+    push_packet(2, 3, 1'b1, 1'b0, 0, MARK_TILT);
+    wait_flag(1'b0);
+    offset = fall_edge - tilt_accept_edge;
+    $display("[%0d] %s: tilt beat accepted at edge %0d, status_error low from edge %0d (%0d edges)", edge_count,
+             case_name, tilt_accept_edge, fall_edge, offset);
+    wait_queue_empty();
+    flag_rule = RULE_LOW;
+  endtask
+
+  // Case: extra rows, then an arming packet clears the flag
+  task automatic case_clear();
+    longint reference;
+    longint offset;
+
+    begin_case("clear");
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+
+    // Reference: the clear of an error from a short row
+    flag_rule = RULE_NONE;
+    push_rows(2, 3, 1'b1, 1, MARK_NONE);
+    wait_outputs(6);
+    wait_idle();
+    if (status_error !== 1'b1) fail("short row did not set status_error");
+    measure_clear(reference);
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    wait_outputs(12);
+    wait_idle();
+
+    // Extra rows, then the same packet
+    arm_rise();
+    push_rows(2, 2, 1'b0, -1, MARK_EXTRA);
+    wait_rise(20);
+    wait_idle();
+    flag_rule = RULE_HIGH;
+    repeat (5) tick();
+    measure_clear(offset);
+    if (offset != reference) fail($sformatf("clear %0d edges after the tilt beat, expected %0d", offset, reference));
+
+    // Next view leaves it clear
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    wait_outputs(18);
+    wait_idle();
+    repeat (20) tick();
+    end_case();
+  endtask
+
+  // Case: discards that leave the flag clear, then extra rows
+  task automatic case_discards();
+    begin_case("discards");
+
+    // Stray beats and a view before any scan is armed
+    push_beat(2'b00, 1'b0, 64'h1111, MARK_NONE);
+    push_beat(2'b00, 1'b1, 64'h2222, MARK_NONE);
+    push_beat(2'b01, 1'b0, 64'h3333, MARK_NONE);
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    push_packet(2, 3, 1'b0, 1'b1, 0, MARK_NONE);
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    wait_idle();
+    if (output_beats != 0) fail("output before any scan was armed");
+
+    // Armed view, then configuration beats without tuser[1]
+    push_packet(2, 3, 1'b1, 1'b0, 0, MARK_NONE);
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    push_beat(2'b01, 1'b0, 64'h4444, MARK_NONE);
+    push_beat(2'b01, 1'b1, 64'h5555, MARK_NONE);
+    wait_outputs(6);
+    wait_idle();
+
+    // Rows after a non-arming packet that follows a view
+    push_packet(2, 3, 1'b0, 1'b0, 0, MARK_NONE);
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    wait_idle();
+
+    // Rows after an arming packet that ends a view early
+    // The packet's first beat raises the error and its tilt beat clears it, so the flag is not checked inside.
+    push_rows(2, 2, 1'b1, -1, MARK_NONE);
+    flag_rule = RULE_NONE;
+    push_packet(2, 3, 1'b1, 1'b0, 0, MARK_NONE);
+    wait_queue_empty();
+    wait_flag(1'b0);
+    flag_rule = RULE_LOW;
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    wait_outputs(10);
+    wait_idle();
+
+    // Rejected packet, rows, then a clearing arming packet
+    // The rejection itself sets the flag, so the rows behind it cannot show a new error at the ports.
+    flag_rule = RULE_NONE;
+    push_packet(2, 3, 1'b1, 1'b0, 3 << 17, MARK_NONE);
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    wait_idle();
+    if (status_error !== 1'b1) fail("rejected packet did not set status_error");
+    push_packet(2, 3, 1'b1, 1'b0, 0, MARK_NONE);
+    wait_queue_empty();
+    wait_flag(1'b0);
+    flag_rule = RULE_LOW;
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    wait_outputs(16);
+    wait_idle();
+
+    // Extra rows at the end
+    arm_rise();
+    push_rows(2, 2, 1'b0, -1, MARK_EXTRA);
+    wait_rise(20);
+    if (rise_edge != extra_accept_edge + 1) fail("status_error did not rise at the first edge after acceptance");
+    flag_rule = RULE_HIGH;
+    check_no_output(16);
+    end_case();
+  endtask
+
+  // Case: reset during extra rows
+  task automatic case_reset();
+    int sent;
+
+    begin_case("reset");
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    wait_queue_empty();
+
+    // Extra rows right behind a view
+    arm_rise();
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    push_rows(2, 6, 1'b0, -1, MARK_EXTRA);
+    wait_rise(100);
+
+    // Reset while extra rows are still offered
+    repeat (3) tick();
+    if (beat_queue.size() == 0) fail("extra rows ended before the reset");
+    sent = beat_queue.size();
+    $display("[%0d] %s: reset with %0d extra beats left", edge_count, case_name, sent);
+    reset_block(1'b1);
+
+    // Rest of the rows, a packet, more discards, then a view
+    flag_rule = RULE_LOW;
+    wait_queue_empty();
+    repeat (10) tick();
+    push_packet(2, 3, 1'b1, 1'b1, 0, MARK_NONE);
+    push_rows(2, 2, 1'b0, -1, MARK_NONE);
+    wait_idle();
+    output_beats = 0;
+    push_rows(2, 3, 1'b1, -1, MARK_NONE);
+    wait_outputs(6);
+    wait_idle();
+
+    // The flag rises again only after the new view
+    arm_rise();
+    push_rows(2, 1, 1'b0, -1, MARK_EXTRA);
+    wait_rise(20);
+    if (rise_edge != extra_accept_edge + 1) fail("status_error did not rise at the first edge after acceptance");
+    flag_rule = RULE_HIGH;
+    check_no_output(6);
+    end_case();
+  endtask
+
+  // Main
+  initial begin
+    string only;
+    only = "";
+    void'($value$plusargs("case=%s", only));
+    $display("extra_rows_tb: period %0.3f ns", period_ns);
+    if (only == "" || only == "ready_high") case_ready_high();
+    if (only == "" || only == "stalls") case_stalls();
+    if (only == "" || only == "first_cycle") case_first_cycle();
+    if (only == "" || only == "clear") case_clear();
+    if (only == "" || only == "discards") case_discards();
+    if (only == "" || only == "reset") case_reset();
+    if (cases_run == 0) begin
+      $display("no case named %s", only);
+      cases_failed++;
+    end
+    $display("%0d cases, %0d failed, %0d errors, %0d edges", cases_run, cases_failed, total_errors, edge_count);
+    if (cases_failed == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("extra_rows_tb failed");
+    end
+    $finish;
+  end
+
+endmodule
