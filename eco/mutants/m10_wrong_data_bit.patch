--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -285,7 +285,7 @@
             if (ctrl_write) begin
                 early_en_q <= held_wdata_q[0];
                 train_en_q <= held_wdata_q[1];
-                pred_strict_q <= held_wdata_q[4];
+                pred_strict_q <= held_wdata_q[3];
             end
             if (ctrl_write && held_wdata_q[2]) begin
                 flush_pending_q <= 1'b1;
