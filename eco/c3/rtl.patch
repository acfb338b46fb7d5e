diff --git a/rtl/act_buffer.sv b/rtl/act_buffer.sv
index 1596e4d..e0d73ab 100644
--- a/rtl/act_buffer.sv
+++ b/rtl/act_buffer.sv
@@ -14,6 +14,9 @@ module act_buffer (
   output logic         s_act_tready,
 
   input  logic [10:0]  vector_beats,
+  input  logic [10:0]  start_beats,
+  input  logic [10:0]  matrix_beats,
+  input  logic         start_found,
   input  logic         busy,
   input  logic         busy_next,
   input  logic         vec_clear,
@@ -96,10 +99,32 @@ module act_buffer (
   // ====================================================================
 
   logic [10:0] beat_count;
+  logic [11:0] beats_so_far;
+  logic        busy_here;
+  logic        start_here;
   logic        vector_done;
   logic        vec_ready_next;
 
-  assign vector_done = ({1'b0, beat_count} + 12'd1) == {1'b0, vector_beats};
+  // Copies of BUSY and of the sequencer's flag of a START found one cycle
+  // ago. BUSY's own net reaches this port late in the cycle, and these
+  // select the vector length in front of the ready and status registers.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      busy_here  <= 1'b0;
+      start_here <= 1'b0;
+    end else begin
+      busy_here  <= busy_next;
+      start_here <= start_found;
+    end
+  end
+
+  // While BUSY is set the vector is judged against the running matrix's
+  // COLS, in the cycle after a START is found against that START's COLS,
+  // and otherwise against the register
+  assign beats_so_far = {1'b0, beat_count} + 12'd1;
+  assign vector_done  = busy_here  ? (beats_so_far == {1'b0, matrix_beats})
+                      : start_here ? (beats_so_far == {1'b0, start_beats})
+                      : (beats_so_far == {1'b0, vector_beats});
 
   always_comb begin
     vec_ready_next = vec_ready;
diff --git a/rtl/gemv_slice.sv b/rtl/gemv_slice.sv
index 046c3d7..ac985f4 100644
--- a/rtl/gemv_slice.sv
+++ b/rtl/gemv_slice.sv
@@ -133,6 +133,9 @@ module gemv_slice #(
   logic             err_idx_last;
   logic             sat_taken;
   logic             vec_clear;
+  logic             start_found;
+  logic [10:0]      start_beats;
+  logic [10:0]      matrix_beats;
   logic             matrix_start;
   logic [15:0]      rows;
   logic [6:0]       last_beat;
@@ -176,6 +179,9 @@ module gemv_slice #(
     .sat_taken          (sat_taken),
     .vec_ready          (vec_ready),
     .vec_clear          (vec_clear),
+    .start_found        (start_found),
+    .start_beats        (start_beats),
+    .matrix_beats       (matrix_beats),
     .matrix_start       (matrix_start),
     .rows               (rows),
     .last_beat          (last_beat),
@@ -217,6 +223,9 @@ module gemv_slice #(
     .s_act_tlast  (s_act_tlast),
     .s_act_tready (s_act_tready),
     .vector_beats (cols_reg[13:3]),
+    .start_beats  (start_beats),
+    .matrix_beats (matrix_beats),
+    .start_found  (start_found),
     .busy         (busy),
     .busy_next    (busy_next),
     .vec_clear    (vec_clear),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 7efbd51..5a6d014 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -24,6 +24,9 @@ module sequencer #(
 
   input  logic             vec_ready,
   output logic             vec_clear,
+  output logic             start_found,
+  output logic [10:0]      start_beats,
+  output logic [10:0]      matrix_beats,
 
   output logic             matrix_start,
   output logic [15:0]      rows,
@@ -82,12 +85,17 @@ module sequencer #(
   // Matrix start and shape
   // ====================================================================
 
-  // A START is checked one cycle after its edge is found. The ctl_clk
-  // registers cannot change before the next write, three ctl_clk cycles
-  // after this one.
+  // A START is checked one cycle after its edge is found, and both the
+  // check and the capture read the shape registers as they stood at that
+  // edge. A ctl reset may clear them at that very edge, and a write while
+  // BUSY changes them for the next matrix only.
   logic        start_seen;
   logic        shape_ok;
   logic        matrix_go;
+  logic [15:0] start_rows;
+  logic [13:2] start_cols;
+  logic [7:0]  start_row_base;
+  logic        start_keep;
   logic        keep;
   logic [10:0] word_before_last;
 
@@ -99,9 +107,16 @@ module sequencer #(
     end
   end
 
+  // shape copy
   always_ff @(posedge clk) begin
-    shape_ok <= (rows_reg != 16'd0) & (cols_reg[5:0] == 6'd0) & (cols_reg[13:6] != 8'd0)
-              & ~(cols_reg[13] & (cols_reg[12:6] != 7'd0));
+    if (start_request) begin
+      shape_ok       <= (rows_reg != 16'd0) & (cols_reg[5:0] == 6'd0) & (cols_reg[13:6] != 8'd0)
+                      & ~(cols_reg[13] & (cols_reg[12:6] != 7'd0));
+      start_rows     <= rows_reg;
+      start_cols     <= cols_reg[13:2];
+      start_row_base <= row_base_reg;
+      start_keep     <= keep_reg;
+    end
   end
 
   assign matrix_go = start_seen & ~busy & shape_ok;
@@ -109,13 +124,19 @@ module sequencer #(
   // matrix capture
   always_ff @(posedge clk) begin
     if (matrix_go) begin
-      rows             <= rows_reg;
-      word_before_last <= 11'(cols_reg[13:2] - 12'd2);
-      last_beat        <= 7'(cols_reg[13:6] - 8'd1);
-      keep             <= keep_reg;
+      rows             <= start_rows;
+      word_before_last <= 11'(start_cols - 12'd2);
+      last_beat        <= 7'(start_cols[13:6] - 8'd1);
+      keep             <= start_keep;
+      matrix_beats     <= start_cols[13:3];
     end
   end
 
+  // A START found while BUSY renews the copy, so the running matrix keeps
+  // its own vector length
+  assign start_found = start_request;
+  assign start_beats = start_cols[13:3];
+
   // ====================================================================
   // Next group
   // ====================================================================
@@ -137,7 +158,7 @@ module sequencer #(
   assign group_go = busy & ~all_started & vec_ready & half_full[half_next] & shadow_full
                   & (in_flight != 2'd2) & (~run | at_last_word);
 
-  assign rows_left_next = matrix_go ? rows_reg : rows_left - 16'(LANES);
+  assign rows_left_next = matrix_go ? start_rows : rows_left - 16'(LANES);
 
   // The lane mask follows the row count one cycle late. Nothing reads it
   // within two cycles of a matrix or group start.
@@ -150,7 +171,7 @@ module sequencer #(
       next_mask[i] <= rows_left > 16'(i);
     end
     if (matrix_go) begin
-      table_base <= row_base_reg;
+      table_base <= start_row_base;
     end else if (group_go) begin
       table_base <= table_base + 8'(LANES);
     end
