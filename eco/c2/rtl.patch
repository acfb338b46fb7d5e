diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index a25d1d0..2b1c4cd 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -37,7 +37,8 @@ module axil_regs #(
   output logic [15:0] rows,
   output logic [13:0] cols,
   output logic [7:0]  row_base,
-  output logic        keep_vector
+  output logic        keep_vector,
+  output logic        sat_mask
 );
 
   localparam logic [9:0] ADDR_ID       = 10'h000;
@@ -47,6 +48,8 @@ module axil_regs #(
   localparam logic [9:0] ADDR_COLS     = 10'h004;
   localparam logic [9:0] ADDR_ROW_BASE = 10'h005;
 
+  localparam logic [7:0] REVISION = 8'hC2;
+
   assign s_axil_bresp = 2'b00;
   assign s_axil_rresp = 2'b00;
 
@@ -89,6 +92,7 @@ module axil_regs #(
       start_pulse <= 1'b0;
       clear_pulse <= 5'd0;
       keep_vector <= 1'b0;
+      sat_mask    <= 1'b0;
       rows        <= 16'd0;
       cols        <= 14'd0;
       row_base    <= 8'd0;
@@ -100,6 +104,7 @@ module axil_regs #(
           ADDR_CTRL: begin
             if (s_axil_wstrb[0]) begin
               keep_vector <= s_axil_wdata[1];
+              sat_mask    <= s_axil_wdata[2];
             end
           end
           ADDR_ROWS: begin
@@ -140,8 +145,8 @@ module axil_regs #(
   // read data
   always_comb begin
     case (s_axil_araddr[11:2])
-      ADDR_ID:       read_value = {16'h4756, 8'h00, 8'(LANES)};
-      ADDR_CTRL:     read_value = {30'd0, keep_vector, 1'b0};
+      ADDR_ID:       read_value = {16'h4756, REVISION, 8'(LANES)};
+      ADDR_CTRL:     read_value = {29'd0, sat_mask, keep_vector, 1'b0};
       ADDR_STATUS:   read_value = {19'd0, errors, 5'd0, core_reset, vec_ready, busy};
       ADDR_ROWS:     read_value = {16'd0, rows};
       ADDR_COLS:     read_value = {18'd0, cols};
diff --git a/rtl/gemv_slice.sv b/rtl/gemv_slice.sv
index 046c3d7..0a198c0 100644
--- a/rtl/gemv_slice.sv
+++ b/rtl/gemv_slice.sv
@@ -89,6 +89,7 @@ module gemv_slice #(
   logic [13:0] cols_reg;
   logic [7:0]  row_base_reg;
   logic        keep_reg;
+  logic        sat_mask;
 
   axil_regs #(
     .LANES (LANES)
@@ -122,7 +123,8 @@ module gemv_slice #(
     .rows           (rows_reg),
     .cols           (cols_reg),
     .row_base       (row_base_reg),
-    .keep_vector    (keep_reg)
+    .keep_vector    (keep_reg),
+    .sat_mask       (sat_mask)
   );
 
   // ====================================================================
@@ -168,6 +170,7 @@ module gemv_slice #(
     .cols_reg           (cols_reg),
     .row_base_reg       (row_base_reg),
     .keep_reg           (keep_reg),
+    .sat_mask           (sat_mask),
     .busy               (busy),
     .busy_next          (busy_next),
     .errors             (errors),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 7efbd51..52146a0 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -14,6 +14,7 @@ module sequencer #(
   input  logic [13:0]      cols_reg,
   input  logic [7:0]       row_base_reg,
   input  logic             keep_reg,
+  input  logic             sat_mask,
 
   output logic             busy,
   output logic             busy_next,
@@ -190,7 +191,8 @@ module sequencer #(
   assign busy_next   = matrix_go | (busy & ~matrix_done);
   assign vec_clear   = matrix_done & ~keep;
 
-  assign error_set = {sat_taken, err_idx_last, err_vec_len, start_seen & ~busy & ~shape_ok, start_seen & busy};
+  // SAT_MASK is a ctl_clk level, read directly as the related clocks allow
+  assign error_set = {sat_taken & ~sat_mask, err_idx_last, err_vec_len, start_seen & ~busy & ~shape_ok, start_seen & busy};
 
   always_ff @(posedge clk) begin
     if (rst) begin
