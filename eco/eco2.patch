--- a/rtl/slice/slice_config.sv
+++ b/rtl/slice/slice_config.sv
@@ -130,9 +130,13 @@
       trained_map <= trained_next;
       if (launch && train_next) begin
         training_done <= 1'b0;
-        training_failed <= 1'b0;
       end else if (evaluate) begin
         training_done <= 1'b1;
+      end
+
+      // A slice reset can abandon a training and leave the earlier failed flags in use, so only a
+      // training's end moves training_failed.
+      if (evaluate) begin
         training_failed <= chosen_failed;
       end
     end
