Release 1.3: clock the registers that load rarely behind gates of their own

--- a/rtl/pwu_lane.sv
+++ b/rtl/pwu_lane.sv
@@ -24,6 +24,8 @@
   logic        sample_gate_enable;
   logic        weight_clk;
   logic        sample_clk;
+  logic        row_gate_enable;
+  logic        row_clk;
 
   logic [23:0] token_u_q;
   logic [18:0] token_vsq_q;
@@ -33,6 +35,9 @@
   logic [15:0] u_magnitude_q;
   logic [18:0] vsq_plus_one;
   logic [18:0] vsq_plus_one_q;
+  logic [18:0] vsq_plus_one_next;
+  logic        row_term_change;
+  logic [1:0]  row_term_primed;
   logic [7:0]  u_high;
   logic [7:0]  u_low;
   logic [15:0] high_square;
@@ -85,9 +90,39 @@
     .gated_clk   (sample_clk)
   );
 
+  // Count the first advance cycles after reset
+  // The row-term registers have no reset. Until each has loaded once after reset, the gate opens in every
+  // advance cycle, so that a four-state simulation does not keep them unknown behind a gate whose enable
+  // compares unknown values.
+  always_ff @(posedge weight_clk) begin
+    if (rst) begin
+      row_term_primed <= 2'd0;
+    end else if (row_term_primed != 2'd3) begin
+      row_term_primed <= row_term_primed + 2'd1;
+    end
+  end
+
+  // Gate the row term on a change
+  // The row term changes once a detector row, so its three registers are clocked only when one of them would
+  // take a new value.
+  assign vsq_plus_one_next = token_vsq_q + 19'd65536;
+  assign row_term_change = (token_vsq != token_vsq_q) | (vsq_plus_one != vsq_plus_one_next)
+    | (vsq_plus_one_q != vsq_plus_one) | (row_term_primed != 2'd3);
+  assign row_gate_enable = (advance & row_term_change) | rst;
+
+  pwu_clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (row_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (row_clk)
+  );
+
   // Register the broadcast operands
   always_ff @(posedge weight_clk) begin
     token_u_q <= token_u;
+  end
+
+  always_ff @(posedge row_clk) begin
     token_vsq_q <= token_vsq;
   end
 
@@ -107,13 +142,19 @@
 
   always_ff @(posedge weight_clk) begin
     u_magnitude_q <= u_magnitude;
-    vsq_plus_one <= token_vsq_q + 19'd65536;
     weight_1 <= weight_raw;
   end
 
+  always_ff @(posedge row_clk) begin
+    vsq_plus_one <= vsq_plus_one_next;
+  end
+
   // Delay the row term and the Parker weight
-  always_ff @(posedge weight_clk) begin
+  always_ff @(posedge row_clk) begin
     vsq_plus_one_q <= vsq_plus_one;
+  end
+
+  always_ff @(posedge weight_clk) begin
     weight_2 <= weight_1;
     weight_3 <= weight_2;
     weight_4 <= weight_3;
--- a/rtl/pwu_outbuf.sv
+++ b/rtl/pwu_outbuf.sv
@@ -30,6 +30,8 @@
   logic             output_idle_next;
   logic             gate_enable;
   logic             delay_clk;
+  logic             views_gate_enable;
+  logic             views_clk;
 
   logic [DEPTH-1:0] pipe_valid;
   logic [DEPTH-1:0] pipe_first;
@@ -79,10 +81,19 @@
   assign deliver = advance & pipe_valid[DEPTH-1];
 
   // Count the views handed to the output
-  always_ff @(posedge delay_clk) begin
+  assign views_gate_enable = (advance & pipe_valid[DEPTH-1] & pipe_view_last[DEPTH-1]) | rst;
+
+  pwu_clock_gate u_views_gate (
+    .clk         (clk),
+    .enable      (views_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (views_clk)
+  );
+
+  always_ff @(posedge views_clk) begin
     if (rst) begin
       views_delivered <= 4'd0;
-    end else if (pipe_valid[DEPTH-1] & pipe_view_last[DEPTH-1]) begin
+    end else begin
       views_delivered <= views_delivered + 4'd1;
     end
   end
--- a/rtl/pwu_packet.sv
+++ b/rtl/pwu_packet.sv
@@ -72,6 +72,17 @@
   logic               control_clk;
   logic               write_clk;
   logic               config_clk;
+  logic               config_gate_enable;
+  logic               beta_clk;
+  logic               beta_gate_enable;
+  logic               control_field_clk;
+  logic               control_field_gate_enable;
+  logic               angle_clk;
+  logic               angle_gate_enable;
+  logic               packet_u_clk;
+  logic               packet_u_gate_enable;
+  logic               packet_v_clk;
+  logic               packet_v_gate_enable;
 
   // Input skid entry and ready
   logic               port_fire;
@@ -176,13 +187,6 @@
     .gated_clk   (write_clk)
   );
 
-  pwu_clock_gate u_config_gate (
-    .clk         (clk),
-    .enable      (gate_enable),
-    .test_enable (scan_en),
-    .gated_clk   (config_clk)
-  );
-
   // Take a beat from the port or the skid entry
   assign port_fire = s_axis_tvalid & s_axis_tready;
   assign take = advance & (~in_valid | consume);
@@ -512,27 +516,61 @@
     end
   end
 
+  // Gate each packet field on its capture
+  // Each enable narrows the control group's enable to the field's load, in reset too, so a closed gate stands for
+  // a cycle in which the field keeps its value.
+  assign control_field_gate_enable = gate_enable & capture_control;
+  assign angle_gate_enable = gate_enable & capture_field & (beat_index == 3'd1);
+  assign packet_u_gate_enable = gate_enable & capture_field & (beat_index == 3'd2);
+  assign packet_v_gate_enable = gate_enable & capture_field & (beat_index == 3'd3);
+
+  pwu_clock_gate u_control_field_gate (
+    .clk         (clk),
+    .enable      (control_field_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (control_field_clk)
+  );
+
+  pwu_clock_gate u_angle_gate (
+    .clk         (clk),
+    .enable      (angle_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (angle_clk)
+  );
+
+  pwu_clock_gate u_packet_u_gate (
+    .clk         (clk),
+    .enable      (packet_u_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (packet_u_clk)
+  );
+
+  pwu_clock_gate u_packet_v_gate (
+    .clk         (clk),
+    .enable      (packet_v_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (packet_v_clk)
+  );
+
   // Capture the packet fields
-  always_ff @(posedge control_clk) begin
-    if (capture_control) begin
-      packet_arm <= in_data[0];
-      packet_table <= in_data[1];
-      packet_gain <= in_data[2];
-      packet_groups_m1 <= in_data[14:8];
-      packet_rows_m1 <= in_data[22:16];
-    end
+  always_ff @(posedge control_field_clk) begin
+    packet_arm <= in_data[0];
+    packet_table <= in_data[1];
+    packet_gain <= in_data[2];
+    packet_groups_m1 <= in_data[14:8];
+    packet_rows_m1 <= in_data[22:16];
   end
 
-  always_ff @(posedge control_clk) begin
-    if (capture_field & (beat_index == 3'd1)) begin
-      packet_angle <= in_data;
-    end
-    if (capture_field & (beat_index == 3'd2)) begin
-      packet_u <= in_data[47:0];
-    end
-    if (capture_field & (beat_index == 3'd3)) begin
-      packet_v <= in_data[47:0];
-    end
+  always_ff @(posedge angle_clk) begin
+    packet_angle <= in_data;
+  end
+
+  always_ff @(posedge packet_u_clk) begin
+    packet_u <= in_data[47:0];
+  end
+
+  always_ff @(posedge packet_v_clk) begin
+    packet_v <= in_data[47:0];
   end
 
   // Pulse the Parker request and the resampler reload
@@ -584,6 +622,25 @@
     geometry_write_address <= word;
   end
 
+  // Gate the configuration on its load
+  // The start angle loads only with an armed packet, so it has a gate of its own.
+  assign config_gate_enable = (advance & load_config) | rst;
+  assign beta_gate_enable = (advance & load_config & packet_arm) | rst;
+
+  pwu_clock_gate u_config_load_gate (
+    .clk         (clk),
+    .enable      (config_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (config_clk)
+  );
+
+  pwu_clock_gate u_beta_gate (
+    .clk         (clk),
+    .enable      (beta_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (beta_clk)
+  );
+
   // Load the configuration registers together
   always_ff @(posedge config_clk) begin
     if (rst) begin
@@ -591,7 +648,6 @@
       cfg_groups <= 8'd1;
       cfg_groups_m1 <= 7'd0;
       cfg_rows_m1 <= 7'd0;
-      cfg_beta0 <= 24'd0;
       cfg_beta_step <= 24'd0;
       cfg_scan_end <= 16'd0;
       cfg_u0 <= 24'd0;
@@ -603,14 +659,11 @@
       cfg_v_step <= 24'd0;
       cfg_tilt_offset <= 20'd0;
       cfg_tilt_slope <= 20'd0;
-    end else if (load_config) begin
+    end else begin
       cfg_gain <= packet_gain;
       cfg_groups <= {1'b0, packet_groups_m1} + 8'd1;
       cfg_groups_m1 <= packet_groups_m1;
       cfg_rows_m1 <= packet_rows_m1;
-      if (packet_arm) begin
-        cfg_beta0 <= packet_angle[23:0];
-      end
       cfg_beta_step <= packet_angle[47:24];
       cfg_scan_end <= packet_angle[63:48];
       cfg_u0 <= packet_u[23:0];
@@ -625,4 +678,12 @@
     end
   end
 
+  always_ff @(posedge beta_clk) begin
+    if (rst) begin
+      cfg_beta0 <= 24'd0;
+    end else begin
+      cfg_beta0 <= packet_angle[23:0];
+    end
+  end
+
 endmodule
--- a/rtl/pwu_resampler.sv
+++ b/rtl/pwu_resampler.sv
@@ -51,6 +51,11 @@
   logic              candidate_clk;
   logic              token_clk;
   logic              delay_clk;
+  logic              row_gate_enable;
+  logic              row_clk;
+  logic              vsq_gate_enable;
+  logic              vsq_clk;
+  logic [1:0]        vsq_primed;
 
   // Candidate group
   logic [6:0]        group;
@@ -115,6 +120,7 @@
   logic signed [2:0] offset0;
   logic signed [2:0] offset1;
   logic [31:0]       v_square;
+  logic [18:0]       vsq_next;
 
   // Token stage T (cycle 0)
   logic              t_valid;
@@ -244,8 +250,6 @@
       need <= 2'd0;
       position <= 20'd0;
       u <= 24'd0;
-      v <= 24'd0;
-      v_magnitude <= 16'd0;
     end else if (config_reload) begin
       group <= 7'd0;
       group_last <= cfg_groups_m1 == 7'd0;
@@ -254,8 +258,6 @@
       need <= need_first_row;
       position <= cfg_tilt_offset;
       u <= cfg_u0;
-      v <= cfg_v0;
-      v_magnitude <= v0_magnitude;
     end else if (admit) begin
       if (group_last) begin
         group <= 7'd0;
@@ -266,14 +268,10 @@
           row_index <= 7'd0;
           remaining <= cfg_rows_m1;
           need <= need_first_row;
-          v <= cfg_v0;
-          v_magnitude <= v0_magnitude;
         end else begin
           row_index <= row_index + 7'd1;
           remaining <= remaining_next_row;
           need <= need_next_row;
-          v <= v_stepped;
-          v_magnitude <= v_stepped_magnitude;
         end
       end else begin
         group <= group_next;
@@ -284,6 +282,30 @@
     end
   end
 
+  // Step v once a row
+  // v and its magnitude change only on a reload and at a row's last group, so they have a gate of their own.
+  assign row_gate_enable = (advance & (config_reload | (admit & group_last))) | rst;
+
+  pwu_clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (row_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
+    if (rst) begin
+      v <= 24'd0;
+      v_magnitude <= 16'd0;
+    end else if (config_reload | row_view_last) begin
+      v <= cfg_v0;
+      v_magnitude <= v0_magnitude;
+    end else begin
+      v <= v_stepped;
+      v_magnitude <= v_stepped_magnitude;
+    end
+  end
+
   // Count output rows and views
   always_ff @(posedge candidate_clk) begin
     if (rst) begin
@@ -369,9 +391,35 @@
     end
   end
 
+  // Count the first advance cycles after reset
+  // The row term has no reset, so its gate opens in every advance cycle until the squares behind it have
+  // settled after reset, as in the lanes.
+  always_ff @(posedge token_clk) begin
+    if (rst) begin
+      vsq_primed <= 2'd0;
+    end else if (vsq_primed != 2'd3) begin
+      vsq_primed <= vsq_primed + 2'd1;
+    end
+  end
+
+  // Gate the row term on a change
+  // The rounded square changes once a row, so its register is clocked only when the new value differs.
+  assign vsq_next = 19'((v_square + 32'd2048) >> 12);
+  assign vsq_gate_enable = (advance & ((vsq_next != token_vsq) | (vsq_primed != 2'd3))) | rst;
+
+  pwu_clock_gate u_vsq_gate (
+    .clk         (clk),
+    .enable      (vsq_gate_enable),
+    .test_enable (scan_en),
+    .gated_clk   (vsq_clk)
+  );
+
+  always_ff @(posedge vsq_clk) begin
+    token_vsq <= vsq_next;
+  end
+
   always_ff @(posedge token_clk) begin
     token_u <= b_u;
-    token_vsq <= 19'((v_square + 32'd2048) >> 12);
     t_group <= b_group;
     t_view <= b_view;
     t_row0 <= b_global_row + offset0;
--- a/rtl/tabby_pwu.sv
+++ b/rtl/tabby_pwu.sv
@@ -460,6 +460,19 @@
   assert property (@(posedge clk) (~checks_off & ~advance) |->
     ~(u_lane3.weight_gate_enable | u_lane3.sample_gate_enable));
   assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_parker.parker_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.control_field_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.angle_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.packet_u_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.packet_v_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.config_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_packet.beta_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_outbuf.views_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_resampler.row_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_resampler.vsq_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_lane0.row_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_lane1.row_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_lane2.row_gate_enable);
+  assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_lane3.row_gate_enable);
 
   // Check the stall rule on every SRAM enable
   assert property (@(posedge clk) (~checks_off & ~advance) |->
