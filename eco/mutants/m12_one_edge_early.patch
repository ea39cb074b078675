--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -307,7 +307,7 @@
 
     assign early_en = early_en_q;
     assign train_en = train_en_q;
-    assign pred_strict = pred_strict_q;
+    assign pred_strict = ctrl_write ? held_wdata_q[4] : pred_strict_q;
     assign flush_start = flush_start_q;
     assign par_inj = par_inj_q;
 
