Release 1.1: narrow the lane row term to 19 bits

--- a/rtl/pwu_lane.sv
+++ b/rtl/pwu_lane.sv
@@ -31,8 +31,8 @@
   logic [15:0] u_short;
   logic [15:0] u_magnitude;
   logic [15:0] u_magnitude_q;
-  logic [19:0] vsq_plus_one;
-  logic [19:0] vsq_plus_one_q;
+  logic [18:0] vsq_plus_one;
+  logic [18:0] vsq_plus_one_q;
   logic [7:0]  u_high;
   logic [7:0]  u_low;
   logic [15:0] high_square;
@@ -100,12 +100,14 @@
   end
 
   // Form the column magnitude and the row term
+  // The row term fits in 19 bits: v is at most 32,768 in magnitude, so token_vsq is at most 262,144 from
+  // reset on and vsq + 65536 at most 327,680, below 2^19.
   assign u_short = 16'(u_column >> 8);
   assign u_magnitude = u_short[15] ? 16'd0 - u_short : u_short;
 
   always_ff @(posedge weight_clk) begin
     u_magnitude_q <= u_magnitude;
-    vsq_plus_one <= 20'(token_vsq_q) + 20'd65536;
+    vsq_plus_one <= token_vsq_q + 19'd65536;
     weight_1 <= weight_raw;
   end
 
@@ -131,7 +133,7 @@
 
   // Add the row term and round
   // Adding (vsq + 65536) * 4096 before the shift gives s = 65536 + usq + vsq exactly.
-  assign square_sum = {high_square, low_square} + (32'(cross_product) << 9) + {vsq_plus_one_q, 12'd2048};
+  assign square_sum = {high_square, low_square} + (32'(cross_product) << 9) + {1'b0, vsq_plus_one_q, 12'd2048};
 
   always_ff @(posedge weight_clk) begin
     sum <= 20'(square_sum >> 12);
