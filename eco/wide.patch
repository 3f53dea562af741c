diff -ruN a/rtl/pwu_packet.sv b/rtl/pwu_packet.sv
--- a/rtl/pwu_packet.sv	2026-12-27 16:30:39.936958172 +0000
+++ b/rtl/pwu_packet.sv	2026-12-27 16:31:29.125842191 +0000
@@ -15,17 +15,17 @@
 
   output logic        ring_write_valid,
   output logic        ring_write_bank,
-  output logic [8:0]  ring_write_address,
+  output logic [9:0]  ring_write_address,
   output logic [63:0] write_data,
   output logic        flag_write,
   output logic [2:0]  flag_slot,
   output logic        flag_value,
   output logic [3:0]  write_row,
-  output logic [6:0]  write_groups,
+  output logic [7:0]  write_groups,
   input  logic        row_free,
 
   output logic        geometry_write,
-  output logic [8:0]  geometry_write_address,
+  output logic [9:0]  geometry_write_address,
 
   input  logic        parker_busy,
   output logic        pass_request,
@@ -35,8 +35,8 @@
   input  logic        output_empty,
 
   output logic        cfg_gain,
-  output logic [7:0]  cfg_groups,
-  output logic [6:0]  cfg_groups_m1,
+  output logic [8:0]  cfg_groups,
+  output logic [7:0]  cfg_groups_m1,
   output logic [6:0]  cfg_rows_m1,
   output logic [23:0] cfg_beta0,
   output logic [23:0] cfg_beta_step,
@@ -66,7 +66,7 @@
     PASS_RUN   = 3'd5
   } state_t;
 
-  localparam logic signed [28:0] TILT_LIMIT = 29'sd262144;
+  localparam logic signed [29:0] TILT_LIMIT = 30'sd262144;
 
   logic               gate_enable;
   logic               control_clk;
@@ -110,8 +110,8 @@
   logic [2:0]         beat_index_next;
   logic [3:0]         tilt_step;
   logic [3:0]         tilt_step_next;
-  logic [8:0]         word;
-  logic [8:0]         word_next;
+  logic [9:0]         word;
+  logic [9:0]         word_next;
   logic               fill_active;
   logic               fill_active_next;
   logic               fill_ends_view;
@@ -123,7 +123,7 @@
   logic               after_view;
   logic               after_view_next;
   logic [3:0]         write_row_next;
-  logic [6:0]         write_groups_next;
+  logic [7:0]         write_groups_next;
   logic [6:0]         view_row;
   logic [6:0]         view_row_next;
   logic [3:0]         views_ended;
@@ -154,7 +154,7 @@
   logic               packet_arm;
   logic               packet_table;
   logic               packet_gain;
-  logic [6:0]         packet_groups_m1;
+  logic [7:0]         packet_groups_m1;
   logic [6:0]         packet_rows_m1;
   logic [63:0]        packet_angle;
   logic [47:0]        packet_u;
@@ -164,10 +164,10 @@
   logic signed [19:0] tilt_offset_in;
   logic signed [19:0] tilt_slope_in;
   logic [6:0]         tilt_bits;
-  logic signed [27:0] tilt_addend;
-  logic signed [27:0] tilt_product;
-  logic signed [28:0] tilt_end;
-  logic signed [28:0] tilt_start;
+  logic signed [28:0] tilt_addend;
+  logic signed [28:0] tilt_product;
+  logic signed [29:0] tilt_end;
+  logic signed [29:0] tilt_start;
   logic               tilt_start_ok;
   logic               tilt_end_ok;
   logic               tilt_ok;
@@ -246,15 +246,16 @@
   // Check the tilt over the configured width
   // The product of groups - 1 and the slope is built by shift and add over seven cycles while the tilt beat
   // waits in the input register, then compared on the next cycle. Packets are rare, so the wait costs no
-  // throughput.
+  // throughput. Bit 0 of the count is taken at the load, so that all eight bits fit in the seven add cycles and
+  // the tilt beat waits exactly as long as in release 1.5.
   assign tilt_offset_in = in_data[19:0];
   assign tilt_slope_in = in_data[39:20];
 
   always_ff @(posedge control_clk) begin
     if (tilt_step == 4'd0) begin
-      tilt_bits <= packet_groups_m1;
-      tilt_addend <= 28'(tilt_slope_in);
-      tilt_product <= 28'sd0;
+      tilt_bits <= packet_groups_m1[7:1];
+      tilt_addend <= 29'(tilt_slope_in) <<< 1;
+      tilt_product <= packet_groups_m1[0] ? 29'(tilt_slope_in) : 29'sd0;
     end else begin
       tilt_bits <= tilt_bits >> 1;
       tilt_addend <= tilt_addend <<< 1;
@@ -268,8 +269,8 @@
     tilt_ok_q <= tilt_ok;
   end
 
-  assign tilt_start = 29'(tilt_offset_in);
-  assign tilt_end = 29'(tilt_offset_in) + 29'(tilt_product);
+  assign tilt_start = 30'(tilt_offset_in);
+  assign tilt_end = 30'(tilt_offset_in) + 30'(tilt_product);
   assign tilt_start_ok = (tilt_start >= -TILT_LIMIT) & (tilt_start <= TILT_LIMIT);
   assign tilt_end_ok = (tilt_end >= -TILT_LIMIT) & (tilt_end <= TILT_LIMIT);
   assign tilt_ok = tilt_start_ok & tilt_end_ok;
@@ -353,7 +354,7 @@
         VIEW: begin
           if (in_first) begin
             error_set = 1'b1;
-            if (write_groups != 7'd0) begin
+            if (write_groups != 8'd0) begin
               fill_active_next = 1'b1;
               fill_ends_view_next = 1'b1;
             end else begin
@@ -399,7 +400,7 @@
                   error_clear = 1'b1;
                 end
                 if (packet_table & ~in_last) begin
-                  word_next = 9'd0;
+                  word_next = 10'd0;
                   state_next = GEOMETRY;
                 end else begin
                   if (packet_table == in_last) begin
@@ -437,7 +438,7 @@
           end else begin
             consume = 1'b1;
             geometry_write_now = 1'b1;
-            word_next = word + 9'd1;
+            word_next = word + 10'd1;
             if (last_word != in_last) begin
               error_set = 1'b1;
             end
@@ -468,7 +469,7 @@
         flag_slot = write_row[2:0];
         flag_value = row_ends_view;
         write_row_next = write_row + 4'd1;
-        write_groups_next = 7'd0;
+        write_groups_next = 8'd0;
         fill_active_next = 1'b0;
         if (row_ends_view) begin
           views_ended_next = views_ended + 4'd1;
@@ -486,7 +487,7 @@
           error_set = 1'b1;
         end
       end else begin
-        write_groups_next = write_groups + 7'd1;
+        write_groups_next = write_groups + 8'd1;
         if (~write_zero & in_last) begin
           error_set = 1'b1;
           fill_active_next = 1'b1;
@@ -507,14 +508,14 @@
       state <= WAIT_FIRST;
       beat_index <= 3'd0;
       tilt_step <= 4'd0;
-      word <= 9'd0;
+      word <= 10'd0;
       fill_active <= 1'b0;
       fill_ends_view <= 1'b0;
       skip_to_tlast <= 1'b0;
       armed <= 1'b0;
       after_view <= 1'b0;
       write_row <= 4'd0;
-      write_groups <= 7'd0;
+      write_groups <= 8'd0;
       view_row <= 7'd0;
       views_ended <= 4'd0;
     end else begin
@@ -575,7 +576,7 @@
     packet_arm <= in_data[0];
     packet_table <= in_data[1];
     packet_gain <= in_data[2];
-    packet_groups_m1 <= in_data[14:8];
+    packet_groups_m1 <= in_data[15:8];
     packet_rows_m1 <= in_data[22:16];
   end
 
@@ -663,8 +664,8 @@
   always_ff @(posedge config_clk) begin
     if (rst) begin
       cfg_gain <= 1'b0;
-      cfg_groups <= 8'd1;
-      cfg_groups_m1 <= 7'd0;
+      cfg_groups <= 9'd1;
+      cfg_groups_m1 <= 8'd0;
       cfg_rows_m1 <= 7'd0;
       cfg_beta_step <= 24'd0;
       cfg_scan_end <= 16'd0;
@@ -679,7 +680,7 @@
       cfg_tilt_slope <= 20'd0;
     end else begin
       cfg_gain <= packet_gain;
-      cfg_groups <= {1'b0, packet_groups_m1} + 8'd1;
+      cfg_groups <= {1'b0, packet_groups_m1} + 9'd1;
       cfg_groups_m1 <= packet_groups_m1;
       cfg_rows_m1 <= packet_rows_m1;
       cfg_beta_step <= packet_angle[47:24];
diff -ruN a/rtl/pwu_parker.sv b/rtl/pwu_parker.sv
--- a/rtl/pwu_parker.sv	2026-12-27 16:30:39.937044654 +0000
+++ b/rtl/pwu_parker.sv	2026-12-27 16:31:11.482986179 +0000
@@ -5,7 +5,7 @@
   input  logic        rst,
   input  logic        advance,
   input  logic        scan_en,
-  input  logic [7:0]  cfg_groups,
+  input  logic [8:0]  cfg_groups,
   input  logic [15:0] cfg_scan_end,
   input  logic [23:0] cfg_beta0,
   input  logic [23:0] cfg_beta_step,
@@ -13,17 +13,17 @@
   input  logic        pass_arm,
   input  logic [1:0]  read_view,
   input  logic        read_started,
-  input  logic [63:0] geometry_data,
+  input  logic [31:0] geometry_data,
   output logic        geometry_enable,
-  output logic [8:0]  geometry_address,
+  output logic [9:0]  geometry_address,
   output logic        weight_wr_en_lo,
   output logic        weight_wr_en_hi,
-  output logic [7:0]  weight_wr_addr,
+  output logic [8:0]  weight_wr_addr,
   output logic [31:0] weight_wr_data,
   output logic [31:0] weight_wr_mask,
   output logic [1:0]  pass_view,
   output logic        pass_done,
-  output logic [7:0]  written_groups,
+  output logic [8:0]  written_groups,
   output logic        busy
 );
 
@@ -40,10 +40,10 @@
 
   logic        running;
   logic [23:0] beta;
-  logic [9:0]  columns;
-  logic [9:0]  read_count;
-  logic [9:0]  write_count;
-  logic [9:0]  write_count_next;
+  logic [10:0] columns;
+  logic [10:0] read_count;
+  logic [10:0] write_count;
+  logic [10:0] write_count_next;
   logic        issuing;
   logic        writing;
   logic        last_write;
@@ -127,19 +127,19 @@
   assign columns = {cfg_groups, 2'b00};
   assign issuing = running & (read_count != columns);
   assign writing = stage_valid[6];
-  assign write_count_next = write_count + 10'd1;
+  assign write_count_next = write_count + 11'd1;
   assign last_write = writing & (write_count_next == columns);
 
   always_ff @(posedge parker_clk) begin
     if (rst) begin
-      read_count <= 10'd0;
-      write_count <= 10'd0;
+      read_count <= 11'd0;
+      write_count <= 11'd0;
     end else if (start) begin
-      read_count <= 10'd0;
-      write_count <= 10'd0;
+      read_count <= 11'd0;
+      write_count <= 11'd0;
     end else begin
       if (issuing) begin
-        read_count <= read_count + 10'd1;
+        read_count <= read_count + 11'd1;
       end
       if (writing) begin
         write_count <= write_count_next;
@@ -158,7 +158,7 @@
 
   // Read the geometry table
   assign geometry_enable = advance & issuing;
-  assign geometry_address = read_count[8:0];
+  assign geometry_address = read_count[9:0];
 
   // Register the falling ramp's distance to the scan end
   always_ff @(posedge parker_clk) begin
@@ -243,9 +243,9 @@
   // Write one column a cycle into the next view's half
   assign weight_wr_en_lo = advance & writing & ~write_count[1];
   assign weight_wr_en_hi = advance & writing & write_count[1];
-  assign weight_wr_addr = {pass_view[0], write_count[8:2]};
+  assign weight_wr_addr = {pass_view[0], write_count[9:2]};
   assign weight_wr_data = {parker_weight, parker_weight};
   assign weight_wr_mask = write_count[0] ? 32'hFFFF0000 : 32'h0000FFFF;
-  assign written_groups = write_count[9:2];
+  assign written_groups = write_count[10:2];
 
 endmodule
diff -ruN a/rtl/pwu_resampler.sv b/rtl/pwu_resampler.sv
--- a/rtl/pwu_resampler.sv	2026-12-27 16:30:39.937098876 +0000
+++ b/rtl/pwu_resampler.sv	2026-12-27 16:31:07.265920063 +0000
@@ -6,7 +6,7 @@
   input  logic        advance,
   input  logic        scan_en,
 
-  input  logic [6:0]  cfg_groups_m1,
+  input  logic [7:0]  cfg_groups_m1,
   input  logic [6:0]  cfg_rows_m1,
   input  logic [19:0] cfg_tilt_offset,
   input  logic [19:0] cfg_tilt_slope,
@@ -18,18 +18,18 @@
   input  logic        scan_restart,
 
   input  logic [3:0]  write_row,
-  input  logic [6:0]  write_groups,
+  input  logic [7:0]  write_groups,
   input  logic [7:0]  last_flags,
 
   input  logic [1:0]  pass_view,
-  input  logic [7:0]  written_groups,
+  input  logic [8:0]  written_groups,
   output logic [1:0]  read_view,
   output logic        read_started,
 
   output logic [23:0] token_u,
   output logic [18:0] token_vsq,
   output logic        weight_read_enable,
-  output logic [7:0]  weight_read_address,
+  output logic [8:0]  weight_read_address,
 
   output logic        sample_valid,
   output logic        sample_first,
@@ -40,8 +40,8 @@
   output logic        sample_select1,
   output logic        ring_read_even,
   output logic        ring_read_odd,
-  output logic [8:0]  ring_even_address,
-  output logic [8:0]  ring_odd_address,
+  output logic [9:0]  ring_even_address,
+  output logic [9:0]  ring_odd_address,
   output logic        row_read_done
 );
 
@@ -58,7 +58,7 @@
   logic [1:0]        vsq_primed;
 
   // Candidate group
-  logic [6:0]        group;
+  logic [7:0]        group;
   logic              group_last;
   logic [6:0]        row_index;
   logic [6:0]        remaining;
@@ -69,7 +69,7 @@
   logic [23:0]       v;
   logic [1:0]        view;
   logic [1:0]        parker_view_q;
-  logic [7:0]        parker_groups_q;
+  logic [8:0]        parker_groups_q;
 
   // Admission
   logic [3:0]        rows_written_ahead;
@@ -85,7 +85,7 @@
   logic [6:0]        remaining_next_row;
   logic [1:0]        need_first_row;
   logic [1:0]        need_next_row;
-  logic [6:0]        group_next;
+  logic [7:0]        group_next;
 
   // Squared v
   logic [23:0]       v_stepped;
@@ -97,7 +97,7 @@
 
   // Token in flight, stage B
   logic              b_valid;
-  logic [6:0]        b_group;
+  logic [7:0]        b_group;
   logic              b_first;
   logic              b_row_last;
   logic              b_view_last;
@@ -124,7 +124,7 @@
 
   // Token stage T (cycle 0)
   logic              t_valid;
-  logic [6:0]        t_group;
+  logic [7:0]        t_group;
   logic [1:0]        t_view;
   logic [2:0]        t_row0;
   logic [2:0]        t_row1;
@@ -138,11 +138,11 @@
   logic [DELAY-1:0]  delay_first;
   logic [DELAY-1:0]  delay_row_last;
   logic [DELAY-1:0]  delay_view_last;
-  logic [6:0]        delay_group [DELAY];
+  logic [7:0]        delay_group [DELAY];
   logic [2:0]        delay_row0 [DELAY];
   logic [2:0]        delay_row1 [DELAY];
   logic [7:0]        delay_fraction [DELAY];
-  logic [6:0]        last_group;
+  logic [7:0]        last_group;
   logic [2:0]        last_row0;
   logic [2:0]        last_row1;
   logic              last_valid;
@@ -176,7 +176,7 @@
   always_ff @(posedge candidate_clk) begin
     if (rst) begin
       parker_view_q <= 2'd0;
-      parker_groups_q <= 8'd0;
+      parker_groups_q <= 9'd0;
     end else begin
       parker_view_q <= pass_view;
       parker_groups_q <= written_groups;
@@ -228,7 +228,7 @@
   assign remaining_next_row = remaining - 7'd1;
   assign need_first_row = (cfg_rows_m1 > 7'd3) ? 2'd3 : cfg_rows_m1[1:0];
   assign need_next_row = (remaining_next_row > 7'd3) ? 2'd3 : remaining_next_row[1:0];
-  assign group_next = group + 7'd1;
+  assign group_next = group + 8'd1;
 
   // Take the magnitude of the next row's v
   // Both candidates for the next row are formed ahead of the admission, so that admit only selects between
@@ -243,7 +243,7 @@
   // The row position accumulator restarts at the tilt offset on every row and steps by the slope on every group.
   always_ff @(posedge candidate_clk) begin
     if (rst) begin
-      group <= 7'd0;
+      group <= 8'd0;
       group_last <= 1'b1;
       row_index <= 7'd0;
       remaining <= 7'd0;
@@ -251,8 +251,8 @@
       position <= 20'd0;
       u <= 24'd0;
     end else if (config_reload) begin
-      group <= 7'd0;
-      group_last <= cfg_groups_m1 == 7'd0;
+      group <= 8'd0;
+      group_last <= cfg_groups_m1 == 8'd0;
       row_index <= 7'd0;
       remaining <= cfg_rows_m1;
       need <= need_first_row;
@@ -260,8 +260,8 @@
       u <= cfg_u0;
     end else if (admit) begin
       if (group_last) begin
-        group <= 7'd0;
-        group_last <= cfg_groups_m1 == 7'd0;
+        group <= 8'd0;
+        group_last <= cfg_groups_m1 == 8'd0;
         position <= cfg_tilt_offset;
         u <= cfg_u0;
         if (row_view_last) begin
@@ -336,7 +336,7 @@
 
   always_ff @(posedge token_clk) begin
     b_group <= group;
-    b_first <= (row_index == 7'd0) & (group == 7'd0);
+    b_first <= (row_index == 7'd0) & (group == 8'd0);
     b_row_last <= group_last;
     b_view_last <= group_last & row_view_last;
     b_view <= view;
diff -ruN a/rtl/pwu_ring.sv b/rtl/pwu_ring.sv
--- a/rtl/pwu_ring.sv	2026-12-27 16:30:39.937202630 +0000
+++ b/rtl/pwu_ring.sv	2026-12-27 16:31:11.483267254 +0000
@@ -8,7 +8,7 @@
 
   input  logic        write_valid,
   input  logic        write_bank,
-  input  logic [8:0]  write_address,
+  input  logic [9:0]  write_address,
   input  logic [63:0] write_data,
 
   input  logic        flag_write,
@@ -18,8 +18,8 @@
 
   input  logic        read_even,
   input  logic        read_odd,
-  input  logic [8:0]  read_even_address,
-  input  logic [8:0]  read_odd_address,
+  input  logic [9:0]  read_even_address,
+  input  logic [9:0]  read_odd_address,
   input  logic        read_row_done,
 
   output logic [63:0] even_data,
@@ -59,7 +59,7 @@
   assign write_enable_odd = advance & write_valid & write_bank;
 
   // Even bank, columns 4g and 4g+1
-  pwu_sram_2p512x32 u_ring_even_lo (
+  pwu_sram_2p1024x32 u_ring_even_lo (
     .clk     (clk),
     .rd_en   (read_enable_even),
     .rd_addr (read_even_address),
@@ -70,7 +70,7 @@
   );
 
   // Even bank, columns 4g+2 and 4g+3
-  pwu_sram_2p512x32 u_ring_even_hi (
+  pwu_sram_2p1024x32 u_ring_even_hi (
     .clk     (clk),
     .rd_en   (read_enable_even),
     .rd_addr (read_even_address),
@@ -81,7 +81,7 @@
   );
 
   // Odd bank, columns 4g and 4g+1
-  pwu_sram_2p512x32 u_ring_odd_lo (
+  pwu_sram_2p1024x32 u_ring_odd_lo (
     .clk     (clk),
     .rd_en   (read_enable_odd),
     .rd_addr (read_odd_address),
@@ -92,7 +92,7 @@
   );
 
   // Odd bank, columns 4g+2 and 4g+3
-  pwu_sram_2p512x32 u_ring_odd_hi (
+  pwu_sram_2p1024x32 u_ring_odd_hi (
     .clk     (clk),
     .rd_en   (read_enable_odd),
     .rd_addr (read_odd_address),
diff -ruN a/rtl/pwu_sram_1p1024x32.sv b/rtl/pwu_sram_1p1024x32.sv
--- a/rtl/pwu_sram_1p1024x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pwu_sram_1p1024x32.sv	2026-12-27 16:30:48.264112875 +0000
@@ -0,0 +1,32 @@
+// Geometry table macro wrapper
+
+module pwu_sram_1p1024x32 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [9:0]  addr,
+  input  logic [31:0] wr_data,
+  output logic [31:0] rd_data
+);
+
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable),
+    .A_WEN       (write),
+    .A_REN       (~write),
+    .A_ADDR      (addr),
+    .A_DIN       (wr_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rd_data),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0)
+  );
+
+endmodule
diff -ruN a/rtl/pwu_sram_2p1024x32.sv b/rtl/pwu_sram_2p1024x32.sv
--- a/rtl/pwu_sram_2p1024x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pwu_sram_2p1024x32.sv	2026-12-27 16:30:43.491284341 +0000
@@ -0,0 +1,51 @@
+// Row ring macro wrapper
+
+module pwu_sram_2p1024x32 (
+  input  logic        clk,
+  input  logic        rd_en,
+  input  logic [9:0]  rd_addr,
+  output logic [31:0] rd_data,
+  input  logic        wr_en,
+  input  logic [9:0]  wr_addr,
+  input  logic [31:0] wr_data
+);
+
+  // Port A reads, port B writes whole words
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (rd_en),
+    .A_WEN       (1'b0),
+    .A_REN       (rd_en),
+    .A_ADDR      (rd_addr),
+    .A_DIN       (32'd0),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rd_data),
+    .A_BM        (32'd0),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (clk),
+    .B_MEN       (wr_en),
+    .B_WEN       (wr_en),
+    .B_REN       (1'b0),
+    .B_ADDR      (wr_addr),
+    .B_DIN       (wr_data),
+    .B_DLY       (1'b1),
+    .B_DOUT      (),
+    .B_BM        ({32{1'b1}}),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (10'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+
+endmodule
diff -ruN a/rtl/pwu_sram_2p512x32.sv b/rtl/pwu_sram_2p512x32.sv
--- a/rtl/pwu_sram_2p512x32.sv	2026-12-27 16:30:39.937483335 +0000
+++ b/rtl/pwu_sram_2p512x32.sv	2026-12-27 16:30:48.261054780 +0000
@@ -1,4 +1,4 @@
-// Row ring macro wrapper
+// Weight buffer macro wrapper
 
 module pwu_sram_2p512x32 (
   input  logic        clk,
@@ -7,10 +7,11 @@
   output logic [31:0] rd_data,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
-  input  logic [31:0] wr_data
+  input  logic [31:0] wr_data,
+  input  logic [31:0] wr_mask
 );
 
-  // Port A reads, port B writes whole words
+  // Port A reads, port B writes under a bit mask
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (rd_en),
@@ -37,7 +38,7 @@
     .B_DIN       (wr_data),
     .B_DLY       (1'b1),
     .B_DOUT      (),
-    .B_BM        ({32{1'b1}}),
+    .B_BM        (wr_mask),
     .B_BIST_CLK  (1'b0),
     .B_BIST_EN   (1'b0),
     .B_BIST_MEN  (1'b0),
diff -ruN a/rtl/tabby_pwu.sv b/rtl/tabby_pwu.sv
--- a/rtl/tabby_pwu.sv	2026-12-27 16:30:39.937531676 +0000
+++ b/rtl/tabby_pwu.sv	2026-12-27 16:31:17.335196044 +0000
@@ -41,8 +41,8 @@
 
   // Configuration
   logic               cfg_gain;
-  logic [7:0]         cfg_groups;
-  logic [6:0]         cfg_groups_m1;
+  logic [8:0]         cfg_groups;
+  logic [7:0]         cfg_groups_m1;
   logic [6:0]         cfg_rows_m1;
   logic [23:0]        cfg_beta0;
   logic [23:0]        cfg_beta_step;
@@ -60,21 +60,21 @@
   // Ring write side
   logic               ring_write_valid;
   logic               ring_write_bank;
-  logic [8:0]         ring_write_address;
+  logic [9:0]         ring_write_address;
   logic [63:0]        write_data;
   logic               flag_write;
   logic [2:0]         flag_slot;
   logic               flag_value;
   logic [3:0]         write_row;
-  logic [6:0]         write_groups;
+  logic [7:0]         write_groups;
   logic               row_free;
   logic [7:0]         last_flags;
 
   // Ring read side
   logic               ring_read_even;
   logic               ring_read_odd;
-  logic [8:0]         ring_even_address;
-  logic [8:0]         ring_odd_address;
+  logic [9:0]         ring_even_address;
+  logic [9:0]         ring_odd_address;
   logic               row_read_done;
   logic [63:0]        ring_even_data;
   logic [63:0]        ring_odd_data;
@@ -85,13 +85,13 @@
 
   // Geometry table
   logic               geometry_write;
-  logic [8:0]         geometry_write_address;
+  logic [9:0]         geometry_write_address;
   logic               geometry_write_enable;
   logic               geometry_enable;
-  logic [8:0]         geometry_address;
-  logic [63:0]        geometry_data;
+  logic [9:0]         geometry_address;
+  logic [31:0]        geometry_data;
   logic               parker_geometry_enable;
-  logic [8:0]         parker_geometry_address;
+  logic [9:0]         parker_geometry_address;
 
   // Parker unit
   logic               pass_request;
@@ -100,18 +100,18 @@
   logic               read_started;
   logic [1:0]         pass_view;
   logic               pass_done;
-  logic [7:0]         written_groups;
+  logic [8:0]         written_groups;
   logic               parker_busy;
 
   // Weight buffer
   logic               weight_read_enable;
-  logic [7:0]         weight_read_address;
+  logic [8:0]         weight_read_address;
   logic [31:0]        weight_lo_data;
   logic [31:0]        weight_hi_data;
   logic [63:0]        weight_data;
   logic               weight_write_enable_lo;
   logic               weight_write_enable_hi;
-  logic [7:0]         weight_write_address;
+  logic [8:0]         weight_write_address;
   logic [31:0]        weight_write_data;
   logic [31:0]        weight_write_mask;
 
@@ -228,12 +228,13 @@
   assign geometry_enable = advance & (geometry_write | parker_geometry_enable);
   assign geometry_address = geometry_write ? geometry_write_address : parker_geometry_address;
 
-  pwu_sram_1p512x64 u_geometry (
+  // Store ra and rb alone, since the Parker unit never reads bits 63:32 of a word
+  pwu_sram_1p1024x32 u_geometry (
     .clk     (clk),
     .enable  (geometry_enable),
     .write   (geometry_write),
     .addr    (geometry_address),
-    .wr_data (write_data),
+    .wr_data (write_data[31:0]),
     .rd_data (geometry_data)
   );
 
@@ -266,7 +267,7 @@
   );
 
   // Weight buffer, lanes 0 and 1
-  pwu_sram_2p256x32 u_weight_lo (
+  pwu_sram_2p512x32 u_weight_lo (
     .clk     (clk),
     .rd_en   (weight_read_enable),
     .rd_addr (weight_read_address),
@@ -278,7 +279,7 @@
   );
 
   // Weight buffer, lanes 2 and 3
-  pwu_sram_2p256x32 u_weight_hi (
+  pwu_sram_2p512x32 u_weight_hi (
     .clk     (clk),
     .rd_en   (weight_read_enable),
     .rd_addr (weight_read_address),
