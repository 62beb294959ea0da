--- a/rtl/rxdm_regs.sv
+++ b/rtl/rxdm_regs.sv
@@ -238,7 +238,7 @@
     end else if (select_status) begin
       acc_rdata = {21'd0, held_valid, datapath_busy, frame_open, 3'd0, errors};
     end else if (select_release) begin
-      acc_rdata = 32'h0000_0013;
+      acc_rdata = 32'h0000_0014;
     end else begin
       acc_rdata = 32'd0;
     end
