--- a/rtl/pss_correlator.sv
+++ b/rtl/pss_correlator.sv
@@ -4,6 +4,7 @@
   input  logic             test_en,
   input  logic             corr_load,
   input  logic [3:0]       corr_phase,
+  input  logic [1:0]       part_shift,
   input  logic [15:0][6:0] win_sum,
   input  logic [15:0][6:0] win_diff,
   output logic [7:0][63:0] hold_word
@@ -25,12 +26,16 @@
     return 10'(signed'(terms[0])) + 10'(signed'(terms[1])) + 10'(signed'(terms[2])) + 10'(signed'(terms[3]));
   endfunction
 
-  function automatic logic signed [9:0] saturate(input logic signed [11:0] value);
-    if (value > 12'sd511)
+  // arithmetic right shift by min(shift, 2), then saturation to 10 bits
+  function automatic logic signed [9:0] saturate(input logic signed [11:0] value, input logic [1:0] shift);
+    logic signed [11:0] shifted;
+
+    shifted = value >>> (shift[1] ? 2'd2 : {1'b0, shift[0]});
+    if (shifted > 12'sd511)
       return 10'sd511;
-    if (value < -12'sd512)
+    if (shifted < -12'sd512)
       return -10'sd512;
-    return value[9:0];
+    return shifted[9:0];
   endfunction
 
   // replica signs of partial p = 3 s + r. Each tap adds +-(I+Q) or +-(Q-I): the
@@ -140,9 +145,9 @@
       total_q_q[j] <= 12'(signed'(group_q_q[j][0])) + 12'(signed'(group_q_q[j][1])) + 12'(signed'(group_q_q[j][2])) + 12'(signed'(group_q_q[j][3]));
     end
 
-    // saturation of the stored partial
-    assign stored_i[j] = saturate(total_i_q[j]);
-    assign stored_q[j] = saturate(total_q_q[j]);
+    // shift and saturation of the stored partial
+    assign stored_i[j] = saturate(total_i_q[j], part_shift);
+    assign stored_q[j] = saturate(total_q_q[j], part_shift);
   end
 
   // write holding registers, one field per root, loaded as its partial leaves
--- a/rtl/pss_lane.sv
+++ b/rtl/pss_lane.sv
@@ -27,6 +27,7 @@
   logic             overrun;
   logic             corr_load;
   logic [3:0]       corr_phase;
+  logic [1:0]       part_shift;
   logic [15:0][6:0] win_sum;
   logic [15:0][6:0] win_diff;
   logic [7:0][63:0] hold_word;
@@ -107,6 +108,7 @@
     .test_en    (scan_en),
     .corr_load  (corr_load),
     .corr_phase (corr_phase),
+    .part_shift (part_shift),
     .win_sum    (win_sum),
     .win_diff   (win_diff),
     .hold_word  (hold_word)
@@ -235,7 +237,8 @@
     .ring_o       (ring_o),
     .search_start (search_start),
     .overrun      (overrun),
-    .cfg_ready    (cfg_ready)
+    .cfg_ready    (cfg_ready),
+    .part_shift   (part_shift)
   );
 
   // scan chains are stitched after synthesis
--- a/rtl/pss_lane_regs.sv
+++ b/rtl/pss_lane_regs.sv
@@ -7,7 +7,8 @@
   output logic [31:0] ring_o,
   input  logic        search_start,
   input  logic        overrun,
-  output logic        cfg_ready
+  output logic        cfg_ready,
+  output logic [1:0]  part_shift
 );
 
   localparam logic [15:0] VERSION = 16'h0101;
@@ -49,7 +50,6 @@
   logic        status_ack_clk;
   logic        cfg_ack_q;
   logic [1:0]  shift_pend_q;
-  (* keep *)
   logic [1:0]  part_shift_q;
   logic        cfg_ready_q;
   logic        overrun_pend_q;
@@ -199,7 +199,7 @@
     end
   end
 
-  // part_shift is read by nothing yet, but its active copy must stay
+  // the active part_shift, taken at each search's start
   always_ff @(posedge clk) begin
     if (!rst_n)
       part_shift_q <= 2'd0;
@@ -214,6 +214,7 @@
       cfg_ready_q <= cfg_in_sync_clk;
   end
 
+  assign part_shift = part_shift_q;
   assign cfg_ready = cfg_ready_q;
 
   // clk side of the status
