diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index 03e2f4f..a25d1d0 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -30,10 +30,10 @@ module axil_regs #(
   input  logic        busy,
   input  logic        vec_ready,
   input  logic        core_reset,
-  input  logic [3:0]  errors,
+  input  logic [4:0]  errors,
 
   output logic        start_pulse,
-  output logic [3:0]  clear_pulse,
+  output logic [4:0]  clear_pulse,
   output logic [15:0] rows,
   output logic [13:0] cols,
   output logic [7:0]  row_base,
@@ -87,14 +87,14 @@ module axil_regs #(
   always_ff @(posedge clk) begin
     if (rst) begin
       start_pulse <= 1'b0;
-      clear_pulse <= 4'd0;
+      clear_pulse <= 5'd0;
       keep_vector <= 1'b0;
       rows        <= 16'd0;
       cols        <= 14'd0;
       row_base    <= 8'd0;
     end else begin
       start_pulse <= write_now & (write_addr == ADDR_CTRL) & s_axil_wstrb[0] & s_axil_wdata[0];
-      clear_pulse <= {4{write_now & (write_addr == ADDR_STATUS) & s_axil_wstrb[1]}} & s_axil_wdata[11:8];
+      clear_pulse <= {5{write_now & (write_addr == ADDR_STATUS) & s_axil_wstrb[1]}} & s_axil_wdata[12:8];
       if (write_now) begin
         case (write_addr)
           ADDR_CTRL: begin
@@ -142,7 +142,7 @@ module axil_regs #(
     case (s_axil_araddr[11:2])
       ADDR_ID:       read_value = {16'h4756, 8'h00, 8'(LANES)};
       ADDR_CTRL:     read_value = {30'd0, keep_vector, 1'b0};
-      ADDR_STATUS:   read_value = {20'd0, errors, 5'd0, core_reset, vec_ready, busy};
+      ADDR_STATUS:   read_value = {19'd0, errors, 5'd0, core_reset, vec_ready, busy};
       ADDR_ROWS:     read_value = {16'd0, rows};
       ADDR_COLS:     read_value = {18'd0, cols};
       ADDR_ROW_BASE: read_value = {24'd0, row_base};
diff --git a/rtl/fp_merge.sv b/rtl/fp_merge.sv
index c82050a..2cecd72 100644
--- a/rtl/fp_merge.sv
+++ b/rtl/fp_merge.sv
@@ -6,7 +6,8 @@ module fp_merge (
   input  logic        clk,
   input  logic [31:0] a,
   input  logic [31:0] b,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        saturated
 );
 
   // ====================================================================
@@ -258,10 +259,11 @@ module fp_merge (
   assign sign = use_near_1 ? near_sign_1 : lead_sign_1;
   assign zero = use_near_1 ? (near_1 == 25'd0) : (lead_exp_1 == 8'd0);
 
-  // stage 2 register
+  // stage 2 registers
   // Below lead exponent 101 the sum is under 2^-25 and rounds to a signed
   // zero, unless it is exactly zero.
   always_ff @(posedge clk) begin
+    saturated <= 1'b0;
     if (nan_1) begin
       result <= 16'h7E00;
     end else if (inf_1) begin
@@ -272,6 +274,7 @@ module fp_merge (
       result <= {sign, 15'd0};
     end else if (packed_result[17:10] >= 8'd31) begin
       result <= {sign, 15'h7BFF};
+      saturated <= 1'b1;
     end else begin
       result <= {sign, packed_result[14:0]};
     end
diff --git a/rtl/gemv_slice.sv b/rtl/gemv_slice.sv
index 452e7cb..046c3d7 100644
--- a/rtl/gemv_slice.sv
+++ b/rtl/gemv_slice.sv
@@ -82,9 +82,9 @@ module gemv_slice #(
   logic        busy;
   logic        busy_next;
   logic        vec_ready;
-  logic [3:0]  errors;
+  logic [4:0]  errors;
   logic        start_pulse;
-  logic [3:0]  clear_pulse;
+  logic [4:0]  clear_pulse;
   logic [15:0] rows_reg;
   logic [13:0] cols_reg;
   logic [7:0]  row_base_reg;
@@ -131,6 +131,7 @@ module gemv_slice #(
 
   logic             err_vec_len;
   logic             err_idx_last;
+  logic             sat_taken;
   logic             vec_clear;
   logic             matrix_start;
   logic [15:0]      rows;
@@ -172,6 +173,7 @@ module gemv_slice #(
     .errors             (errors),
     .err_vec_len        (err_vec_len),
     .err_idx_last       (err_idx_last),
+    .sat_taken          (sat_taken),
     .vec_ready          (vec_ready),
     .vec_clear          (vec_clear),
     .matrix_start       (matrix_start),
@@ -290,6 +292,7 @@ module gemv_slice #(
 
   logic [LANES-1:0]       res_valid;
   logic [LANES-1:0][15:0] res_data;
+  logic [LANES-1:0]       res_sat;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     lane u_lane (
@@ -311,7 +314,8 @@ module gemv_slice #(
       .reload_data (reload_data),
       .act_data    (act_data),
       .res_valid   (res_valid[i]),
-      .res_data    (res_data[i])
+      .res_data    (res_data[i]),
+      .res_sat     (res_sat[i])
     );
   end
 
@@ -327,13 +331,15 @@ module gemv_slice #(
     .port_rst     (core_port_rst),
     .res_valid    (res_valid),
     .res_data     (res_data),
+    .res_sat      (res_sat),
     .last_started (last_started),
     .last_half    (last_half),
     .group_done   (group_done),
     .m_res_tdata  (m_res_tdata),
     .m_res_tvalid (m_res_tvalid),
     .m_res_tlast  (m_res_tlast),
-    .m_res_tready (m_res_tready)
+    .m_res_tready (m_res_tready),
+    .sat_taken    (sat_taken)
   );
 
 endmodule
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 6ad9115..1ee67db 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -21,7 +21,8 @@ module lane (
   input  logic [255:0] reload_data,
   input  logic [63:0]  act_data,
   output logic         res_valid,
-  output logic [15:0]  res_data
+  output logic [15:0]  res_data,
+  output logic         res_sat
 );
 
   // ====================================================================
@@ -310,10 +311,11 @@ module lane (
   end
 
   fp_merge u_merge (
-    .clk    (lane_clk),
-    .a      (partial_even),
-    .b      (partial),
-    .result (res_data)
+    .clk       (lane_clk),
+    .a         (partial_even),
+    .b         (partial),
+    .result    (res_data),
+    .saturated (res_sat)
   );
 
 endmodule
diff --git a/rtl/result_packer.sv b/rtl/result_packer.sv
index 4182578..a5a1f6f 100644
--- a/rtl/result_packer.sv
+++ b/rtl/result_packer.sv
@@ -11,6 +11,7 @@ module result_packer #(
 
   input  logic [LANES-1:0]       res_valid,
   input  logic [LANES-1:0][15:0] res_data,
+  input  logic [LANES-1:0]       res_sat,
   input  logic                   last_started,
   input  logic                   last_half,
   output logic                   group_done,
@@ -18,7 +19,8 @@ module result_packer #(
   output logic [127:0]           m_res_tdata,
   output logic                   m_res_tvalid,
   output logic                   m_res_tlast,
-  input  logic                   m_res_tready
+  input  logic                   m_res_tready,
+  output logic                   sat_taken
 );
 
   localparam int BEATS = (LANES + 7) / 8;
@@ -35,19 +37,26 @@ module result_packer #(
   // Lane 0 takes part in every group, so its valid marks the arrival. A
   // lane that takes no part in the group leaves its slot at zero.
   logic [BEATS-1:0][127:0] beat;
+  logic [BEATS-1:0]        beat_sat;
   logic                    arrive;
   logic                    arrive_half;
   logic                    arrive_last;
 
   // beat slots
   for (genvar q = 0; q < BEATS; q++) begin : g_beat
+    logic [7:0] slot_sat;
+
     for (genvar e = 0; e < 8; e++) begin : g_slot
       if (8 * q + e < LANES) begin : g_lane
         assign beat[q][16*e +: 16] = res_valid[8*q+e] ? res_data[8*q+e] : 16'h0000;
+        assign slot_sat[e] = res_valid[8*q+e] & res_sat[8*q+e];
       end else begin : g_empty
         assign beat[q][16*e +: 16] = 16'h0000;
+        assign slot_sat[e] = 1'b0;
       end
     end
+
+    assign beat_sat[q] = |slot_sat;
   end
 
   // Groups alternate halves and at most two are in flight, so once the
@@ -60,6 +69,7 @@ module result_packer #(
   // ====================================================================
 
   logic [127:0]        entry [DEPTH];
+  logic [DEPTH-1:0]    entry_sat;
   logic [1:0]          slot_last;
   logic [PTR_BITS-1:0] wr_ptr;
   logic [PTR_BITS-1:0] rd_ptr;
@@ -73,6 +83,7 @@ module result_packer #(
     if (arrive) begin
       for (int q = 0; q < BEATS; q++) begin
         entry[wr_ptr + PTR_BITS'(q)] <= beat[q];
+        entry_sat[wr_ptr + PTR_BITS'(q)] <= beat_sat[q];
       end
       slot_last[wr_ptr[PTR_BITS-1]] <= arrive_last;
     end
@@ -91,6 +102,7 @@ module result_packer #(
   logic have;
   logic pop;
   logic port_end;
+  logic port_sat;
 
   assign load = ~m_res_tvalid | m_res_tready;
   assign have = stored | arrive;
@@ -108,6 +120,7 @@ module result_packer #(
   always_ff @(posedge clk) begin
     if (load) begin
       m_res_tdata <= stored ? entry[rd_ptr] : beat[0];
+      port_sat    <= stored ? entry_sat[rd_ptr] : beat_sat[0];
       m_res_tlast <= (stored ? slot_last[rd_ptr[PTR_BITS-1]] : arrive_last) & rd_end;
       port_end    <= rd_end;
     end
@@ -121,8 +134,10 @@ module result_packer #(
       count       <= '0;
       arrive_half <= 1'b0;
       group_done  <= 1'b0;
+      sat_taken   <= 1'b0;
     end else begin
       group_done <= m_res_tvalid & m_res_tready & port_end;
+      sat_taken  <= m_res_tvalid & m_res_tready & port_sat;
       if (arrive) begin
         wr_ptr      <= wr_ptr + PTR_BITS'(BEATS);
         arrive_half <= ~arrive_half & ~arrive_last;
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 16b67a5..7efbd51 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -9,7 +9,7 @@ module sequencer #(
   input  logic             rst,
 
   input  logic             start_pulse,
-  input  logic [3:0]       clear_pulse,
+  input  logic [4:0]       clear_pulse,
   input  logic [15:0]      rows_reg,
   input  logic [13:0]      cols_reg,
   input  logic [7:0]       row_base_reg,
@@ -17,9 +17,10 @@ module sequencer #(
 
   output logic             busy,
   output logic             busy_next,
-  output logic [3:0]       errors,
+  output logic [4:0]       errors,
   input  logic             err_vec_len,
   input  logic             err_idx_last,
+  input  logic             sat_taken,
 
   input  logic             vec_ready,
   output logic             vec_clear,
@@ -60,12 +61,12 @@ module sequencer #(
   // The pulse registers sample without reset, so a pulse that began
   // before a core reset ended is not seen as a rising edge. The delayed
   // reset drops a pulse whose first cycle fell in the reset.
-  logic [4:0] pulse_sync;
-  logic [4:0] pulse_prev;
+  logic [5:0] pulse_sync;
+  logic [5:0] pulse_prev;
   logic       reset_seen;
-  logic [4:0] pulse_rise;
+  logic [5:0] pulse_rise;
   logic       start_request;
-  logic [3:0] error_clear;
+  logic [4:0] error_clear;
 
   always_ff @(posedge clk) begin
     pulse_sync <= {clear_pulse, start_pulse};
@@ -73,9 +74,9 @@ module sequencer #(
     reset_seen <= rst;
   end
 
-  assign pulse_rise    = pulse_sync & ~pulse_prev & {5{~reset_seen}};
+  assign pulse_rise    = pulse_sync & ~pulse_prev & {6{~reset_seen}};
   assign start_request = pulse_rise[0];
-  assign error_clear   = pulse_rise[4:1];
+  assign error_clear   = pulse_rise[5:1];
 
   // ====================================================================
   // Matrix start and shape
@@ -183,19 +184,19 @@ module sequencer #(
   // ====================================================================
 
   logic       matrix_done;
-  logic [3:0] error_set;
+  logic [4:0] error_set;
 
   assign matrix_done = all_started & group_done & (in_flight == 2'd1);
   assign busy_next   = matrix_go | (busy & ~matrix_done);
   assign vec_clear   = matrix_done & ~keep;
 
-  assign error_set = {err_idx_last, err_vec_len, start_seen & ~busy & ~shape_ok, start_seen & busy};
+  assign error_set = {sat_taken, err_idx_last, err_vec_len, start_seen & ~busy & ~shape_ok, start_seen & busy};
 
   always_ff @(posedge clk) begin
     if (rst) begin
       busy         <= 1'b0;
       matrix_start <= 1'b0;
-      errors       <= 4'd0;
+      errors       <= 5'd0;
     end else begin
       matrix_start <= matrix_go;
       errors       <= (errors & ~error_clear) | error_set;
