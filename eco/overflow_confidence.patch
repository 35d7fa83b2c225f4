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
diff -ruN a/model/sld_model_pkg.sv b/model/sld_model_pkg.sv
--- a/model/sld_model_pkg.sv
+++ b/model/sld_model_pkg.sv
@@ -18,6 +18,9 @@
   localparam int ROW_NUMBERS   = 2048;
   localparam int OVERFLOW_ROW  = 2047;
 
+  // Overflow labels carry a code above the window confidences of 0 to 12
+  localparam int OVERFLOW_CONFIDENCE = 15;
+
   // ==========================================================================
   // Settings, in ring order from position 3 upward
   // ==========================================================================
@@ -87,6 +90,17 @@
     l.unresolved = 1'b1;
     l.end_of_row = 1'b1;
     return l;
+  endfunction
+
+  // Truncated-row label sent from the overflow count
+  function automatic label_t overflow_label();
+    label_t l;
+    l            = '0;
+    l.row        = 11'(OVERFLOW_ROW);
+    l.confidence = 4'(OVERFLOW_CONFIDENCE);
+    l.unresolved = 1'b1;
+    l.end_of_row = 1'b1;
+    return l;
   endfunction
 
   function automatic string label_text(label_t l);
diff -ruN a/tb/sld_model_tb.sv b/tb/sld_model_tb.sv
--- a/tb/sld_model_tb.sv
+++ b/tb/sld_model_tb.sv
@@ -198,6 +198,17 @@
     expect_int("dense dropped", row.edges_dropped, 1);
     expect_int("dense found", row.edges_found, 511);
 
+    // ========================================================================
+    // Truncated-row labels
+    // ========================================================================
+
+    // Row 2047 of the list keeps confidence 0, bits 39, 38 and 33:23 set.
+    // The overflow label adds code 15 in bits 37:34.
+    expect_int("listed row 2047", empty_label(2047), 40'hC3_FF80_0000);
+    expect_int("overflow label", overflow_label(), 40'hFF_FF80_0000);
+    expect_int("overflow confidence", overflow_label().confidence, 15);
+    expect_int("overflow row", overflow_label().row, 2047);
+
     if (errors == 0)
       $display("MODEL PASS");
     else
diff -ruN a/tb/sld_tb.sv b/tb/sld_tb.sv
--- a/tb/sld_tb.sv
+++ b/tb/sld_tb.sv
@@ -238,7 +238,7 @@
   int        duplicate_labels  = 0;
 
   // Truncated-row labels of one stall: four from the list, then the
-  // saturated overflow count as row 2047, then none
+  // saturated overflow count as overflow labels, then none
   localparam int LIST_ROWS        = 4;
   localparam int TRUNCATION_LIMIT = LIST_ROWS + OVERFLOW_ROW;
 
@@ -434,9 +434,10 @@
     rows_started++;
   endfunction
 
+  // A listed row numbered 2047 has confidence 0, so only the full label
+  // tells an overflow label from it
   function automatic bit truncated_form(label_t l, row_record r);
-    return l.stripe == 0 && l.column == 0 && l.confidence == 0 && l.unresolved && l.end_of_row &&
-           (l.row == r.row[10:0] || (r.overflow_allowed && l.row == OVERFLOW_ROW));
+    return l == empty_label(r.row) || (r.overflow_allowed && l == overflow_label());
   endfunction
 
   function automatic void row_done(row_record r, real t, bit truncated, label_t last);
@@ -447,7 +448,7 @@
       limit_window_label(r, last);
     if (truncated) begin
       rows_truncated++;
-      if (!r.unlabelled && last.row == OVERFLOW_ROW && r.row != OVERFLOW_ROW)
+      if (!r.unlabelled && last == overflow_label())
         overflow_labels++;
       if (r.relaxed)
         unknown_flag(STATUS_TRUNCATED);
@@ -479,20 +480,22 @@
   endfunction
 
   // Rows of a stall label in order, the first four with their own row
-  // number and the next 2047 as row 2047
+  // number and the next 2047 as overflow labels
   function automatic void limit_window_label(row_record r, label_t last);
-    int  index;
-    bit  own;
+    int     index;
+    bit     own;
+    label_t want;
     index = window_own_labels + window_overflow_labels;
-    own   = last.row == r.row[10:0] && index < LIST_ROWS;
+    own   = last == empty_label(r.row) && index < LIST_ROWS;
+    want  = index < LIST_ROWS ? empty_label(r.row) : overflow_label();
     if (own)
       window_own_labels++;
-    else if (last.row == OVERFLOW_ROW)
+    else if (last == overflow_label())
       window_overflow_labels++;
-    if (!window_order_reported && (index < LIST_ROWS ? !own : last.row != OVERFLOW_ROW)) begin
+    if (!window_order_reported && last != want) begin
       window_order_reported = 1;
-      fail($sformatf("overload: truncated-row label %0d of the stall, for row %0d, carries row %0d, expected %0d",
-                     index, r.row, last.row, index < LIST_ROWS ? r.row : OVERFLOW_ROW));
+      fail($sformatf("overload: truncated-row label %0d of the stall, for row %0d, is %s, expected %s",
+                     index, r.row, label_text(last), label_text(want)));
     end
   endfunction
 
@@ -544,8 +547,8 @@
     end
 
     if (r.relaxed) begin
-      if (got.row != r.row[10:0] && !(r.overflow_allowed && got.row == OVERFLOW_ROW))
-        fail($sformatf("row %0d (%s, relaxed) label %0d: row field %0d", r.row, r.kind, r.received, got.row));
+      if (got.row != r.row[10:0] && !(r.overflow_allowed && got == overflow_label()))
+        fail($sformatf("row %0d (%s, relaxed) label %0d: %s", r.row, r.kind, r.received, label_text(got)));
       r.received++;
       if (r.received > MAX_STRIPES)
         fail($sformatf("row %0d (%s): more than %0d labels", r.row, r.kind, MAX_STRIPES));
@@ -980,7 +983,7 @@
       relaxed   += finished[i].relaxed;
       ambiguous += finished[i].ambiguous;
     end
-    $display("summary: %0d rows (%0d truncated, %0d as row 2047, %0d checked for structure only, %0d with two settings sets), %0d labels",
+    $display("summary: %0d rows (%0d truncated, %0d as overflow labels, %0d checked for structure only, %0d with two settings sets), %0d labels",
              rows_finished, rows_truncated, overflow_labels, relaxed, ambiguous, labels_checked);
     $display("summary: %0d updates accepted, %0d lost, %0d ring bits compared (%0d status), %0d test port reads",
              accepted_updates, lost_updates, ring_bits_read, flag_bits_read, bist_reads);
diff -ruN a/tests/sld_drain_tb.sv b/tests/sld_drain_tb.sv
--- a/tests/sld_drain_tb.sv
+++ b/tests/sld_drain_tb.sv
@@ -133,11 +133,12 @@
   localparam int SECTION_LIST     = 2;
   localparam int SECTION_LINES    = 3;
   localparam int SECTION_QUIET    = 4;
-  localparam int SECTION_CLEAR    = 5;
-  localparam int SECTIONS         = 6;
+  localparam int SECTION_LAST_ROW = 5;
+  localparam int SECTION_CLEAR    = 6;
+  localparam int SECTIONS         = 7;
 
   string section_name [SECTIONS] = '{"start", "plain", "overflow drain", "saturated drain",
-                                     "saturated stall", "clear"};
+                                     "saturated stall", "row 2047", "clear"};
 
   // ==========================================================================
   // Errors and the watchdog
@@ -255,6 +256,7 @@
   int lost_with_room [SECTIONS];
   int counted_after_full [SECTIONS];
   int labels_checked = 0;
+  int last_row_listed = 0;
 
   // enabled edges up to each edge, for the budget of 2n + 48
   int enabled_at [MAX_RUN_EDGES];
@@ -431,7 +433,7 @@
 
     case (r.fate)
       FATE_LISTED:  want = empty_label(r.row);
-      FATE_COUNTED: want = empty_label(OVERFLOW_ROW);
+      FATE_COUNTED: want = overflow_label();
       default: begin
         if (r.received >= r.label.size()) begin
           fail($sformatf("row %0d (line %0d, %s): label after its end of row: %s", r.row, r.index, r.kind,
@@ -468,6 +470,8 @@
       FATE_LISTED: begin
         list_count--;
         pops++;
+        if (r.row == OVERFLOW_ROW)
+          last_row_listed++;
         if (r.copy)
           copy_done();
       end
@@ -1020,7 +1024,7 @@
     return s;
   endfunction
 
-  localparam int OFFSETS [SECTIONS] = '{0, 0, 3, 7, 11, 0};
+  localparam int OFFSETS [SECTIONS] = '{0, 0, 3, 7, 11, 0, 0};
 
   // ==========================================================================
   // Start and the plain section
@@ -1254,6 +1258,71 @@
   endtask
 
   // ==========================================================================
+  // Stall from row 2047
+  // ==========================================================================
+
+  // A frame start and 2046 more short rows bring the row number to 2047.
+  // The stall then lists rows 2047, 0, 1 and 2 and counts the rows after
+  // them. The listed row 2047 keeps confidence 0, and every counted row
+  // leaves as an overflow label, so the two must differ at the output.
+  task automatic last_row_section();
+    drain_row lead [$];
+    drain_row stall [$];
+    drain_row s;
+    row_plan  frame_plan;
+    int       hold;
+    int       listed;
+    int       undecoded;
+
+    begin_section(SECTION_LAST_ROW);
+    wait_ack();
+    listed = last_row_listed;
+    frame_plan             = stimulus::flat_row(BASE_LEVEL);
+    frame_plan.beats       = SHORT_BEATS;
+    frame_plan.frame_start = 1;
+    s = new(frame_plan, "frame", section);
+    lead.push_back(s);
+    for (int i = 1; i < OVERFLOW_ROW; i++) begin
+      s = new(short_plan, "short empty", section);
+      lead.push_back(s);
+    end
+    hold = LIST_ROWS + $urandom_range(2, 6);
+    make_stall(stall, hold + 2, -1);
+    filler_kind = FILL_DRAIN;
+    foreach (lead[i])
+      push(lead[i]);
+    foreach (stall[i])
+      push(stall[i]);
+    start_hold(stall[0]);
+
+    // a row truncated here would leave an entry in the list
+    undecoded = 0;
+    foreach (lead[i])
+      undecoded += int'(rows[lead[i].index].fate != FATE_DECODED);
+    if (undecoded != 0)
+      fail($sformatf("%s section: %0d of the short rows before the stall were not decoded", section_name[section],
+                     undecoded));
+    if (rows[stall[0].index].row != OVERFLOW_ROW)
+      fail($sformatf("%s section: the stall begins at row %0d, expected %0d", section_name[section],
+                     rows[stall[0].index].row, OVERFLOW_ROW));
+
+    wait_guard_end(stall[hold + 1]);
+    set_bursts(12, 8);
+    ready_mode = READY_BURST;
+    $display("%9.1f us  %s section: %0d rows truncated from row %0d, ready returns in bursts",
+             $realtime / 1000.0, section_name[section], truncated_rows[section], rows[stall[0].index].row);
+    wait_drained();
+    decode_after_drain(4, 4);
+
+    check_stall(stall, 0, hold - 1, LIST_ROWS, hold - LIST_ROWS, 0);
+    expect_fate(stall[0], FATE_LISTED, "the list was empty at its truncation");
+    if (last_row_listed == listed)
+      fail($sformatf("%s section: no listed row numbered %0d reached the label output", section_name[section],
+                     OVERFLOW_ROW));
+    section_summary();
+  endtask
+
+  // ==========================================================================
   // Clear the flags and finish
   // ==========================================================================
 
@@ -1295,6 +1364,7 @@
     overflow_section();
     saturation_section();
     quiet_section();
+    last_row_section();
     clear_section();
 
     partial  = 0;
