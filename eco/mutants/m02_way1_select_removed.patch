--- a/rtl/lsu_predictor.sv
+++ b/rtl/lsu_predictor.sv
@@ -96,7 +96,7 @@
 
     // Counter limit per way
     assign way0_counter_ok = pred_strict ? (read_set.way0.counter == 2'd0) : (read_set.way0.counter != 2'd3);
-    assign way1_counter_ok = pred_strict ? (read_set.way1.counter == 2'd0) : (read_set.way1.counter != 2'd3);
+    assign way1_counter_ok = (read_set.way1.counter != 2'd3);
     assign way0_ready = read_set.way0.valid & (read_set.way0.tag == lookup_tag_q) & way0_counter_ok;
     assign way1_ready = read_set.way1.valid & (read_set.way1.tag == lookup_tag_q) & way1_counter_ok;
     assign predict_ready = lookup_read_q & read_parity_ok & (way0_ready | way1_ready);
