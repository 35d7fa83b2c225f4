deliberate test bug: marks every truncated-row label of row 2047 with
confidence 15, listed or counted, instead of the overflow count alone.
It must never be applied to the design.

--- a/build/eco/src/rtl/sld_back_end.sv
+++ b/build/eco/src/rtl/sld_back_end.sv
@@ -204,7 +204,7 @@
     always_comb begin
         if (list_count != 3'd0) begin
             head_row        = list_row[list_head];
-            head_confidence = 4'd0;
+            head_confidence = (list_row[list_head] == OVERFLOW_ROW) ? OVERFLOW_CONFIDENCE : 4'd0;
             head_copy       = list_copy[list_head];
         end else begin
             head_row        = OVERFLOW_ROW;
