--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -275,7 +275,7 @@
         if (!core_rst_n) begin
             early_en_q <= 1'b1;
             train_en_q <= 1'b1;
-            pred_strict_q <= 1'b0;
+            pred_strict_q <= 1'b1;
             flush_start_q <= 1'b0;
             flush_pending_q <= 1'b0;
             par_inj_q <= 1'b0;
