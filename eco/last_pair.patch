diff -ruN a/rtl/rxdm.sv b/rtl/rxdm.sv
--- a/rtl/rxdm.sv
+++ b/rtl/rxdm.sv
@@ -107,6 +107,7 @@
   logic         err_miss;
   logic         frame_open;
   logic         datapath_busy;
+  logic         length_boundary;
   logic         mem_req;
   logic [2:0]   mem_target;
   logic [8:0]   mem_address;
@@ -135,6 +136,7 @@
     .err_miss      (err_miss),
     .frame_open    (frame_open),
     .datapath_busy (datapath_busy),
+    .length_boundary (length_boundary),
     .mem_req       (mem_req),
     .mem_target    (mem_target),
     .mem_address   (mem_address),
@@ -243,6 +245,7 @@
     .frame_open       (frame_open),
     .idle             (input_idle),
     .busy             (datapath_busy),
+    .length_boundary  (length_boundary),
     .code_valid       (code_valid),
     .code             (code),
     .code_take        (code_take),
diff -ruN a/rtl/rxdm_input.sv b/rtl/rxdm_input.sv
--- a/rtl/rxdm_input.sv
+++ b/rtl/rxdm_input.sv
@@ -25,6 +25,7 @@
   output logic                frame_open,
   output logic                idle,
   output logic                busy,
+  output logic                length_boundary,
 
   // tone-map codes
   input  logic                code_valid,
@@ -431,4 +432,21 @@
     end
   end
 
+  // symbol length changes
+  // The reader still fetches the closed frame's codes with LAST_PAIR until
+  // its last pair has issued, so a new length waits for that issue as well.
+  logic frame_drained;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_drained <= 1'b1;
+    end else if (frame_begin) begin
+      frame_drained <= 1'b0;
+    end else if (issue_payload & head_frame_last) begin
+      frame_drained <= 1'b1;
+    end
+  end
+
+  assign length_boundary = ~frame_open & ~frame_begin & frame_drained & (take ? at_last : (expected == 10'd0));
+
 endmodule
diff -ruN a/rtl/rxdm_regs.sv b/rtl/rxdm_regs.sv
--- a/rtl/rxdm_regs.sv
+++ b/rtl/rxdm_regs.sv
@@ -28,6 +28,7 @@
   input  logic         err_miss,
   input  logic         frame_open,
   input  logic         datapath_busy,
+  input  logic         length_boundary,
 
   // RAM access
   output logic         mem_req,
@@ -59,6 +60,10 @@
   logic [3:0]  errors;
   logic [3:0]  error_clear;
   logic        last_pair_clock;
+  logic        last_pair_write;
+  logic        last_pair_apply;
+  logic        held_valid;
+  logic [9:0]  held_last_pair;
   logic [11:0] robust_length;
 
   logic [SLOTS-1:0] slot_write;
@@ -126,9 +131,15 @@
   end
 
   // last pair
+  // A write takes effect at a symbol boundary outside a frame, at once if the
+  // write lands on one and otherwise held until the next. A newer write
+  // replaces the held value.
+  assign last_pair_write = register_write & select_last_pair;
+  assign last_pair_apply = (last_pair_write | held_valid) & length_boundary;
+
   rxdm_clock_gate u_last_pair_gate (
     .clk         (clk),
-    .enable      (register_write & select_last_pair),
+    .enable      (last_pair_apply),
     .test_enable (test_enable),
     .gated_clk   (last_pair_clock)
   );
@@ -136,8 +147,22 @@
   always_ff @(posedge last_pair_clock or negedge rst_n) begin
     if (!rst_n) begin
       last_pair <= 10'd1023;
-    end else begin
+    end else if (last_pair_write) begin
       last_pair <= acc_wdata[9:0];
+    end else begin
+      last_pair <= held_last_pair;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_valid <= 1'b0;
+      held_last_pair <= 10'd0;
+    end else begin
+      held_valid <= (last_pair_write | held_valid) & ~length_boundary;
+      if (last_pair_write) begin
+        held_last_pair <= acc_wdata[9:0];
+      end
     end
   end
 
@@ -205,7 +230,7 @@
     end else if (select_last_pair) begin
       acc_rdata = {22'd0, last_pair};
     end else if (select_status) begin
-      acc_rdata = {22'd0, datapath_busy, frame_open, 4'd0, errors};
+      acc_rdata = {21'd0, held_valid, datapath_busy, frame_open, 4'd0, errors};
     end else begin
       acc_rdata = 32'd0;
     end
