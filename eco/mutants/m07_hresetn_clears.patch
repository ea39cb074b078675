--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -282,6 +282,9 @@
             parity_error_q <= 1'b0;
         end else begin
             flush_start_q <= ctrl_write & held_wdata_q[2];
+            if (!ahb_rst_n) begin
+                pred_strict_q <= 1'b0;
+            end
             if (ctrl_write) begin
                 early_en_q <= held_wdata_q[0];
                 train_en_q <= held_wdata_q[1];
