diff --git a/rtl/act_buffer.sv b/rtl/act_buffer.sv
index 1596e4d..3421c8c 100644
--- a/rtl/act_buffer.sv
+++ b/rtl/act_buffer.sv
@@ -14,6 +14,8 @@ module act_buffer (
   output logic         s_act_tready,
 
   input  logic [10:0]  vector_beats,
+  input  logic [10:0]  start_beats,
+  input  logic         matrix_go,
   input  logic         busy,
   input  logic         busy_next,
   input  logic         vec_clear,
@@ -96,10 +98,24 @@ module act_buffer (
   // ====================================================================
 
   logic [10:0] beat_count;
+  logic [10:0] vector_length;
   logic        vector_done;
   logic        vec_ready_next;
 
-  assign vector_done = ({1'b0, beat_count} + 12'd1) == {1'b0, vector_beats};
+  // The length that a tlast beat is judged against, held here for the
+  // next cycle. It follows the COLS register one edge late, takes the
+  // START's copy as a matrix starts and holds it while BUSY stays set. Its
+  // sources are far from this port, and the compare sits in front of the
+  // ready and status registers.
+  always_ff @(posedge clk) begin
+    if (!busy_next) begin
+      vector_length <= vector_beats;
+    end else if (matrix_go) begin
+      vector_length <= start_beats;
+    end
+  end
+
+  assign vector_done = ({1'b0, beat_count} + 12'd1) == {1'b0, vector_length};
 
   always_comb begin
     vec_ready_next = vec_ready;
diff --git a/rtl/gemv_slice.sv b/rtl/gemv_slice.sv
index 046c3d7..c23e705 100644
--- a/rtl/gemv_slice.sv
+++ b/rtl/gemv_slice.sv
@@ -133,6 +133,8 @@ module gemv_slice #(
   logic             err_idx_last;
   logic             sat_taken;
   logic             vec_clear;
+  logic             matrix_go;
+  logic [10:0]      start_beats;
   logic             matrix_start;
   logic [15:0]      rows;
   logic [6:0]       last_beat;
@@ -176,6 +178,8 @@ module gemv_slice #(
     .sat_taken          (sat_taken),
     .vec_ready          (vec_ready),
     .vec_clear          (vec_clear),
+    .matrix_go          (matrix_go),
+    .start_beats        (start_beats),
     .matrix_start       (matrix_start),
     .rows               (rows),
     .last_beat          (last_beat),
@@ -217,6 +221,8 @@ module gemv_slice #(
     .s_act_tlast  (s_act_tlast),
     .s_act_tready (s_act_tready),
     .vector_beats (cols_reg[13:3]),
+    .start_beats  (start_beats),
+    .matrix_go    (matrix_go),
     .busy         (busy),
     .busy_next    (busy_next),
     .vec_clear    (vec_clear),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 7efbd51..d7f11b6 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -24,6 +24,8 @@ module sequencer #(
 
   input  logic             vec_ready,
   output logic             vec_clear,
+  output logic             matrix_go,
+  output logic [10:0]      start_beats,
 
   output logic             matrix_start,
   output logic [15:0]      rows,
@@ -82,12 +84,16 @@ module sequencer #(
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
-  logic        matrix_go;
+  logic [15:0] start_rows;
+  logic [13:2] start_cols;
+  logic [7:0]  start_row_base;
+  logic        start_keep;
   logic        keep;
   logic [10:0] word_before_last;
 
@@ -99,9 +105,16 @@ module sequencer #(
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
@@ -109,13 +122,15 @@ module sequencer #(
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
     end
   end
 
+  assign start_beats = start_cols[13:3];
+
   // ====================================================================
   // Next group
   // ====================================================================
@@ -137,7 +152,7 @@ module sequencer #(
   assign group_go = busy & ~all_started & vec_ready & half_full[half_next] & shadow_full
                   & (in_flight != 2'd2) & (~run | at_last_word);
 
-  assign rows_left_next = matrix_go ? rows_reg : rows_left - 16'(LANES);
+  assign rows_left_next = matrix_go ? start_rows : rows_left - 16'(LANES);
 
   // The lane mask follows the row count one cycle late. Nothing reads it
   // within two cycles of a matrix or group start.
@@ -150,7 +165,7 @@ module sequencer #(
       next_mask[i] <= rows_left > 16'(i);
     end
     if (matrix_go) begin
-      table_base <= row_base_reg;
+      table_base <= start_row_base;
     end else if (group_go) begin
       table_base <= table_base + 8'(LANES);
     end
