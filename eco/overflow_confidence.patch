diff -ruN a/rtl/sld_back_end.sv b/rtl/sld_back_end.sv
--- a/rtl/sld_back_end.sv
+++ b/rtl/sld_back_end.sv
@@ -65,8 +65,9 @@
         TRACE
     } state_t;
 
-    localparam logic [10:0] OVERFLOW_ROW    = 11'd2047;
-    localparam logic [23:0] PENALTIES_RESET = {8'd16, 8'd8, 8'd16};
+    localparam logic [10:0] OVERFLOW_ROW        = 11'd2047;
+    localparam logic [3:0]  OVERFLOW_CONFIDENCE = 4'd15;
+    localparam logic [23:0] PENALTIES_RESET     = {8'd16, 8'd8, 8'd16};
 
     // ========================================================================
     // Ready register and abort, outside the stall gate
@@ -178,6 +179,7 @@
     logic        pop_list;
     logic        pop_overflow;
     logic [10:0] head_row;
+    logic [3:0]  head_confidence;
     logic        head_copy;
     logic [1:0]  list_tail;
     logic        idle;
@@ -201,11 +203,13 @@
 
     always_comb begin
         if (list_count != 3'd0) begin
-            head_row  = list_row[list_head];
-            head_copy = list_copy[list_head];
+            head_row        = list_row[list_head];
+            head_confidence = 4'd0;
+            head_copy       = list_copy[list_head];
         end else begin
-            head_row  = OVERFLOW_ROW;
-            head_copy = overflow_copy;
+            head_row        = OVERFLOW_ROW;
+            head_confidence = OVERFLOW_CONFIDENCE;
+            head_copy       = overflow_copy;
         end
     end
 
@@ -615,7 +619,7 @@
         if (!rst_n) begin
             label_data <= '0;
         end else if (pop_request) begin
-            label_data <= {2'b11, 4'd0, head_row, 23'd0};
+            label_data <= {2'b11, head_confidence, head_row, 23'd0};
         end else if (label_valid_q && !abort) begin
             if (label_empty_q) begin
                 label_data <= {2'b11, 4'd0, row_number_q, 23'd0};
