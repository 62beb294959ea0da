--- a/rtl/rxdm.sv
+++ b/rtl/rxdm.sv
@@ -107,6 +107,8 @@
   logic         err_miss;
   logic         frame_open;
   logic         datapath_busy;
+  logic         input_busy;
+  logic         pack_busy;
   logic         length_boundary;
   logic         mem_req;
   logic [2:0]   mem_target;
@@ -244,7 +246,7 @@
     .frame_robust     (robust_frame),
     .frame_open       (frame_open),
     .idle             (input_idle),
-    .busy             (datapath_busy),
+    .busy             (input_busy),
     .length_boundary  (length_boundary),
     .code_valid       (code_valid),
     .code             (code),
@@ -454,9 +456,13 @@
     .sb_ready         (sb_ready),
     .sb_data          (sb_data),
     .sb_count         (sb_count),
-    .sb_last          (sb_last)
+    .sb_last          (sb_last),
+    .busy             (pack_busy)
   );
 
+  // STATUS busy: the input stage, the lanes and estimator, or the packer and soft-bit port
+  assign datapath_busy = input_busy | pack_busy;
+
   // tone-map RAMs, reader first and the host in idle cycles
   logic [3:0] tmap_busy;
   logic [3:0] tmap_grant;
--- a/rtl/rxdm_pack.sv
+++ b/rtl/rxdm_pack.sv
@@ -38,7 +38,10 @@
   input  logic         sb_ready,
   output logic [143:0] sb_data,
   output logic [4:0]   sb_count,
-  output logic         sb_last
+  output logic         sb_last,
+
+  // a pair, a drained word or a beat is inside the packer or on the soft-bit port
+  output logic         busy
 );
 
   localparam int BANK_DEPTH = DEPTH / 2;
@@ -404,4 +407,15 @@
     end
   end
 
+  // busy, registered as the input stage's is: from the issue of a pair or a drain until the
+  // frame's last beat has left the sb_* registers
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy <= 1'b0;
+    end else begin
+      busy <= issue | drain_issue | (pairs_in_flight != '0) | (drains_in_flight != 3'd0) | input_valid
+            | (accumulated != 5'd0) | head_valid | sb_valid;
+    end
+  end
+
 endmodule
