Fault for sign-off (ECO 1): the scorer compares the record length with 32 again, not with MIN_LENGTH.
Applied with patch -p1 in build/eco1/copy after make eco-copy; +test=min_length must fail.
--- a/rtl/lmf_scorer.sv
+++ b/rtl/lmf_scorer.sv
@@ -381,8 +381,8 @@
     assign better = select_length > best_length;
     assign final_length = better ? select_length : best_length;
     assign final_source = better ? select_source : best_source;
-    assign select_long = select_length >= record_min_length;
-    assign best_long = best_length >= record_min_length;
+    assign select_long = select_length >= 7'd32;
+    assign best_long = best_length >= 7'd32;
     assign record_push = select_valid & select_last & (better ? select_long : best_long);
 
     logic length_clock;
