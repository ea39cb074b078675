--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -244,7 +244,7 @@
     always_comb begin
         read_value = 32'd0;
         if (held_word_q == CTRL_WORD) begin
-            read_value = {27'd0, pred_strict_q, par_inj_q, flush_pending_q, train_en_q, early_en_q};
+            read_value = {27'd0, 1'b0, par_inj_q, flush_pending_q, train_en_q, early_en_q};
         end else if (held_word_q == STATUS_WORD) begin
             read_value = {31'd0, parity_error_q};
         end
