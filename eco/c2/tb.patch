diff -ruN -x __pycache__ a/tb/gemv_slice_tb.sv b/tb/gemv_slice_tb.sv
--- a/tb/gemv_slice_tb.sv
+++ b/tb/gemv_slice_tb.sv
@@ -30,6 +30,12 @@
   localparam logic [31:0] ERRORS       = 32'h0000_0F00;
   localparam logic [31:0] SATURATED    = 32'h0000_1000;
 
+  localparam logic [31:0] START        = 32'h0000_0001;
+  localparam logic [31:0] KEEP_VECTOR  = 32'h0000_0002;
+  localparam logic [31:0] SAT_MASK     = 32'h0000_0004;
+
+  localparam logic [7:0]  REVISION     = 8'hC2;
+
   localparam int TABLES_PER_GROUP = 0;
   localparam int TABLES_ALL_FIRST = 1;
   localparam int TABLES_EARLIEST  = 2;
@@ -542,10 +548,10 @@
   // ====================================================================
 
   // The bench's own value of SATURATED after each core_clk edge. A
-  // saturated beat taken at edge k sets it at k+1, a write of 1 taken at
-  // edge w clears it at w+2 unless a beat sets it at that same edge, and
-  // the core logic reset holds it clear. A STATUS read taken at edge r
-  // returns the value after edge r-1.
+  // saturated beat taken at edge k sets it at k+1 unless SAT_MASK is 1
+  // after edge k, a write of 1 taken at edge w clears it at w+2 unless a
+  // beat sets it at that same edge, and the core logic reset holds it
+  // clear. A STATUS read taken at edge r returns the value after edge r-1.
   localparam int HISTORY = 64;
 
   int saturated_clear_stamp  [8]       = '{default: -100};
@@ -568,7 +574,7 @@
     if (core_edge >= 2 && saturated_clear_stamp[(core_edge - 2) % 8] == core_edge - 2) begin
       value = 1'b0;
     end
-    if (saturated_beat_stamp[(core_edge - 1) % 8] == core_edge - 1) begin
+    if (saturated_beat_stamp[(core_edge - 1) % 8] == core_edge - 1 && !sat_mask_at(core_edge - 1)) begin
       value = 1'b1;
     end
     if (core_edge >= core_reset_edge + 4 && core_edge <= core_reset_edge + core_reset_length + 3) begin
@@ -579,6 +585,43 @@
   end
 
   // ====================================================================
+  // SAT_MASK record
+  // ====================================================================
+
+  // The bench's own value of SAT_MASK after each core_clk edge. A write of
+  // CTRL with byte 0's strobe taken at ctl_clk edge w sets it from w on,
+  // and the ctl logic reset holds it clear from ctl edge Rc+4. A CTRL read
+  // taken at edge r returns the value after edge r-1.
+  bit sat_mask_history      [HISTORY] = '{default: 1'b0};
+  int sat_mask_history_edge [HISTORY] = '{default: 0};
+
+  function automatic bit sat_mask_at(input int edge_number);
+    if (edge_number < 0) begin
+      return 1'b0;
+    end
+    if (sat_mask_history_edge[edge_number % HISTORY] != edge_number) begin
+      fail($sformatf("SAT_MASK of edge %0d not recorded", edge_number));
+    end
+    return sat_mask_history[edge_number % HISTORY];
+  endfunction
+
+  always @(posedge core_clk) begin : sat_mask_record
+    bit value;
+    value = sat_mask_at(core_edge - 1);
+    if (is_ctl_edge(core_edge)) begin
+      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1
+          && s_axil_awaddr[11:2] === ADDR_CTRL[11:2] && s_axil_wstrb[0] === 1'b1) begin
+        value = s_axil_wdata[2];
+      end
+      if (ctl_edge >= ctl_reset_edge + 4 && ctl_edge <= ctl_reset_edge + ctl_reset_length + 3) begin
+        value = 1'b0;
+      end
+    end
+    sat_mask_history[core_edge % HISTORY]      = value;
+    sat_mask_history_edge[core_edge % HISTORY] = core_edge;
+  end
+
+  // ====================================================================
   // AXI4-Lite monitor
   // ====================================================================
 
@@ -1126,6 +1169,8 @@
       wanted = (address[11:2] == ADDR_STATUS[11:2]) ? status_expected(32'hFFFF_FFFF, expected) : expected;
       if (value !== wanted) begin
         fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
+      end else if (address[11:2] == ADDR_CTRL[11:2] && value[2] !== sat_mask_at(axil_read_edge - 1)) begin
+        fail($sformatf("%s: bench record of SAT_MASK at edge %0d is not %b", what, axil_read_edge, value[2]));
       end
     endtask
 
@@ -1298,6 +1343,7 @@
     // ====================================================================
 
     logic [31:0] errors_expected;
+    bit          start_mask;
 
     task automatic program_shape();
       axil_write(ADDR_ROWS, case_rows);
@@ -1306,7 +1352,7 @@
     endtask
 
     task automatic start_matrix(input int matrix, input bit keep_vector);
-      axil_write(ADDR_CTRL, {30'b0, keep_vector, 1'b1});
+      axil_write(ADDR_CTRL, {29'b0, start_mask, keep_vector, 1'b1});
       matrix_start_edge[matrix] = axil_write_edge;
     endtask
 
@@ -1653,7 +1699,7 @@
     task automatic read_lanes();
       logic [31:0] id;
       axil_read(ADDR_ID, id);
-      if (id[31:16] !== 16'h4756 || id[15:8] !== 8'h00) begin
+      if (id[31:16] !== 16'h4756 || id[15:8] !== REVISION) begin
         fail($sformatf("ID reads %h", id));
       end
       lanes = int'(id[7:0]);
@@ -2718,6 +2764,9 @@
 
       progress("saturated beat taken up to the last edge before the core logic reset");
       saturated_beat_at_reset();
+
+      progress("core reset with SAT_MASK and SATURATED set, matrix running");
+      masked_core_reset();
     endtask
 
     // SATURATED is set by group 0, then beats that never saturate keep the
@@ -2847,7 +2896,7 @@
       expect_first_access("read");
       drive_rready <= 1'b1;
       wait_rvalid();
-      if (s_axil_rdata !== {16'h4756, 8'h00, 8'(lanes)}) begin
+      if (s_axil_rdata !== {16'h4756, REVISION, 8'(lanes)}) begin
         fail($sformatf("read taken after the ctl reset returned %h, not the ID", s_axil_rdata));
       end
       wait_ctl_cycles(1);
@@ -2886,6 +2935,15 @@
 
       progress("clear of SATURATED taken up to the last ctl edge before the ctl logic reset");
       clear_before_ctl_reset();
+
+      progress("ctl reset with SAT_MASK set, saturated beats around the edge that clears it");
+      mask_meets_ctl_reset();
+      progress("SAT_MASK written and CTRL read in the first cycle after a ctl reset");
+      mask_after_ctl_reset();
+      progress("SAT_MASK set at the last ctl edge before the ctl logic reset");
+      mask_write_before_ctl_reset(1'b1);
+      progress("SAT_MASK cleared at the last ctl edge before the ctl logic reset");
+      mask_write_before_ctl_reset(1'b0);
     endtask
 
     // SATURATED is set by group 0, then beats that never saturate run
@@ -3112,6 +3170,9 @@
       progress("START pulse against a core reset");
       start_sweep();
       run_case("partial_15");
+
+      progress("both resets with SAT_MASK and SATURATED set, matrix running");
+      masked_both_resets();
     endtask
 
     // ====================================================================
@@ -3286,7 +3347,7 @@
       logic [31:0] id_value;
       logic [11:0] unmapped [11];
 
-      id_value = {16'h4756, 8'h00, 8'(lanes)};
+      id_value = {16'h4756, REVISION, 8'(lanes)};
 
       progress("reset values and field widths");
       expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");
@@ -3303,7 +3364,7 @@
       expect_register(ADDR_ROWS, 32'h0000_FFFF, "ROWS width");
       expect_register(ADDR_COLS, 32'h0000_3FFF, "COLS width");
       expect_register(ADDR_ROW_BASE, 32'h0000_00FF, "ROW_BASE width");
-      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL width");
+      expect_register(ADDR_CTRL, 32'h0000_0006, "CTRL width");
       expect_register(ADDR_ID, id_value, "ID is read-only");
       expect_register(ADDR_STATUS, 32'h0, "STATUS is read-only");
 
@@ -3324,12 +3385,13 @@
       axil_write(ADDR_ROW_BASE, 32'h0000_0042, 4'b0001);
       expect_register(ADDR_ROW_BASE, 32'h0000_0042, "ROW_BASE byte 0");
       axil_write(ADDR_CTRL, 32'h0000_0003, 4'b0000);
-      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL without strobes");
+      expect_register(ADDR_CTRL, 32'h0000_0006, "CTRL without strobes");
       axil_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
-      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL upper bytes");
+      expect_register(ADDR_CTRL, 32'h0000_0006, "CTRL upper bytes");
       axil_write(ADDR_CTRL, 32'h0000_0000, 4'b0001);
       expect_register(ADDR_CTRL, 32'h0000_0000, "CTRL byte 0");
       expect_status(32'hFFFF_FFFF, 32'h0, "no START through a cleared strobe");
+      sat_mask_register();
 
       progress("address decoding");
       axil_write(ADDR_ROWS, 32'h0000_0123);
@@ -3439,11 +3501,413 @@
       wait_matrix_done(matrix);
       clear_saturated();
 
+      progress("START, KEEP_VECTOR and SAT_MASK in one write");
+      start_with_mask();
+      progress("SAT_MASK written around a saturated beat");
+      start_saturating_matrix(12, matrix);
+      mask_over_set_bit();
+      mask_meets_beat(1'b1);
+      mask_meets_beat(1'b0);
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      clear_saturated();
+
       // a matrix after the register traffic
       axil_write(ADDR_CTRL, 32'h0);
       run_case("basic");
     endtask
 
+    // ====================================================================
+    // SAT_MASK
+    // ====================================================================
+
+    task automatic set_sat_mask(input bit mask);
+      axil_write(ADDR_CTRL, mask ? SAT_MASK : 32'h0);
+    endtask
+
+    // Byte 0 writes START, KEEP_VECTOR and SAT_MASK together, and a write
+    // without its strobe changes none of them
+    task automatic sat_mask_register();
+      axil_write(ADDR_CTRL, SAT_MASK);
+      expect_register(ADDR_CTRL, SAT_MASK, "SAT_MASK set");
+      axil_write(ADDR_CTRL, SAT_MASK | KEEP_VECTOR);
+      expect_register(ADDR_CTRL, SAT_MASK | KEEP_VECTOR, "SAT_MASK and KEEP_VECTOR set");
+      axil_write(ADDR_CTRL, KEEP_VECTOR);
+      expect_register(ADDR_CTRL, KEEP_VECTOR, "SAT_MASK cleared beside KEEP_VECTOR");
+      axil_write(ADDR_CTRL, SAT_MASK);
+      expect_register(ADDR_CTRL, SAT_MASK, "KEEP_VECTOR cleared beside SAT_MASK");
+      axil_write(ADDR_CTRL, 32'h0, 4'b1110);
+      expect_register(ADDR_CTRL, SAT_MASK, "SAT_MASK kept without the strobe of byte 0");
+      axil_write(ADDR_CTRL, 32'hFFFF_FFF8);
+      expect_register(ADDR_CTRL, 32'h0, "SAT_MASK cleared");
+      axil_write(ADDR_CTRL, START | KEEP_VECTOR | SAT_MASK, 4'b1110);
+      expect_register(ADDR_CTRL, 32'h0, "START, KEEP_VECTOR and SAT_MASK without the strobe of byte 0");
+      expect_status(32'hFFFF_FFFF, 32'h0, "no START without the strobe of byte 0");
+    endtask
+
+    // The saturation case started with KEEP_VECTOR and SAT_MASK in the
+    // START write, then again by a START alone on the kept vector, which
+    // clears both
+    task automatic start_with_mask();
+      load_case("saturation");
+      start_mask = 1'b1;
+      run_loaded_case(TABLES_PER_GROUP, 1'b1);
+      start_mask = 1'b0;
+      expect_register(ADDR_CTRL, KEEP_VECTOR | SAT_MASK, "KEEP_VECTOR and SAT_MASK written with START");
+      expect_saturated(1'b0, "saturation case started with SAT_MASK");
+      expect_status(VEC_READY, VEC_READY, "vector kept by a START with SAT_MASK");
+      run_loaded_case(TABLES_PER_GROUP, 1'b0, 1'b0);
+      expect_register(ADDR_CTRL, 32'h0, "KEEP_VECTOR and SAT_MASK after a START alone");
+      expect_saturated(1'b1, "saturation case started without SAT_MASK");
+      expect_status(VEC_READY, 32'h0, "vector used by a START alone");
+      clear_saturated();
+    endtask
+
+    // The mask neither hides a bit already set nor stops its clear
+    task automatic mask_over_set_bit();
+      bit saturated;
+      set_sat_mask(1'b0);
+      next_saturated_beat();
+      take_beat(saturated);
+      set_sat_mask(1'b1);
+      expect_saturated(1'b1, "SATURATED set before SAT_MASK");
+      clear_saturated();
+      expect_saturated(1'b0, "SATURATED cleared with SAT_MASK set");
+      set_sat_mask(1'b0);
+    endtask
+
+    // Saturated beat taken at edges w-1 to w+3 of a write of SAT_MASK taken
+    // at edge w, with the bit clear before. A beat at w-1 follows the old
+    // value, one at w or later the new.
+    task automatic mask_meets_beat(input bit mask);
+      bit covered [2];
+      for (int delay = 0; delay < 5; delay++) begin
+        int offset;
+        int taken;
+        bit governing;
+        next_saturated_beat();
+        set_sat_mask(!mask);
+        clear_saturated();
+        expect_saturated(1'b0, "before the write of SAT_MASK");
+        wait_ctl_aligned();
+        taken = results_taken;
+        fork
+          set_sat_mask(mask);
+          begin
+            wait_core(delay);
+            step_grants = 1;
+          end
+        join
+        wait_taken(taken);
+        wait_core(8);
+        offset    = beat_taken_edge - axil_write_edge;
+        governing = (offset >= 0) ? mask : !mask;
+        progress($sformatf("write of %0d to SAT_MASK at edge %0d, saturated beat at %s", mask, axil_write_edge,
+                           edge_name("w", offset)));
+        expect_saturated(!governing, $sformatf("beat taken at edge %s of a write of %0d to SAT_MASK",
+                                               edge_name("w", offset), mask));
+        if (offset == -1 || offset == 0) begin
+          covered[offset + 1] = 1'b1;
+        end
+      end
+      if (!covered[0] || !covered[1]) begin
+        fail($sformatf("no beat taken at edge w-1 or w of a write of %0d to SAT_MASK", mask));
+      end
+      set_sat_mask(1'b0);
+    endtask
+
+    // SAT_MASK at 1 through a ctl reset of four cycles, with a saturated
+    // beat taken at edges C-2 to C+1, where C is the core edge of ctl edge
+    // Rc+4 that clears the mask. Ctl edge n is core edge 2n-1.
+    task automatic mask_meets_ctl_reset();
+      int matrix;
+      bit covered [2];
+      start_saturating_matrix(4, matrix);
+      for (int delay = 0; delay < 4; delay++) begin
+        int clear_edge;
+        int offset;
+        int taken;
+        next_saturated_beat();
+        set_sat_mask(1'b1);
+        clear_saturated();
+        expect_saturated(1'b0, "before the ctl reset with SAT_MASK set");
+        wait_ctl_aligned();
+        taken = results_taken;
+        fork
+          ctl_reset(4);
+          begin
+            wait_core(5 + delay);
+            step_grants = 1;
+          end
+        join
+        wait_taken(taken);
+        wait_ctl_cycles(8);
+        clear_edge = 2 * (ctl_reset_edge + 4) - 1;
+        offset     = beat_taken_edge - clear_edge;
+        progress($sformatf("ctl reset clears SAT_MASK at edge %0d, saturated beat at %s", clear_edge,
+                           edge_name("C", offset)));
+        expect_register(ADDR_CTRL, 32'h0, "SAT_MASK after the ctl reset");
+        expect_saturated(offset >= 0, $sformatf("beat taken at edge %s of the SAT_MASK clear by a ctl reset",
+                                                edge_name("C", offset)));
+        if (offset == -1 || offset == 0) begin
+          covered[offset + 1] = 1'b1;
+        end
+      end
+      if (!covered[0] || !covered[1]) begin
+        fail("no beat taken at the edge before or at the SAT_MASK clear by a ctl reset");
+      end
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      clear_saturated();
+    endtask
+
+    // A write and a read presented while the ctl port is closed must both
+    // be taken at ctl edge Rc+L+4. Called right after ctl_rst_n rises.
+    task automatic expect_first_read_and_write(output logic [31:0] value);
+      int write_edge;
+      int read_edge;
+      write_edge = -1;
+      read_edge  = -1;
+      for (int cycle = 0; cycle < 12 && (write_edge < 0 || read_edge < 0); cycle++) begin
+        @(posedge ctl_clk);
+        if (write_edge < 0 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+          write_edge      = ctl_edge;
+          axil_write_edge = core_edge;
+          drive_awvalid <= 1'b0;
+          drive_wvalid  <= 1'b0;
+        end
+        if (read_edge < 0 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
+          read_edge      = ctl_edge;
+          axil_read_edge = core_edge;
+          drive_arvalid <= 1'b0;
+        end
+      end
+      if (write_edge != ctl_reset_edge + ctl_reset_length + 4 || read_edge != write_edge) begin
+        fail($sformatf("write and read waiting through the ctl reset taken at ctl edges %0d and %0d, the first after it is %0d",
+                       write_edge, read_edge, ctl_reset_edge + ctl_reset_length + 4));
+      end
+      wait_rvalid();
+      value = s_axil_rdata;
+    endtask
+
+    // CTRL read and SAT_MASK written, both waiting at the port through a
+    // ctl reset. The read returns the cleared mask, since a read taken with
+    // a write of its register returns the old value.
+    task automatic mask_after_ctl_reset();
+      logic [31:0] value;
+      set_sat_mask(1'b1);
+      drive_bready <= 1'b1;
+      drive_rready <= 1'b1;
+      wait_ctl_aligned();
+      fork
+        ctl_reset(4);
+        begin
+          wait_ctl_cycles(4);
+          present_write(ADDR_CTRL, SAT_MASK | KEEP_VECTOR);
+          present_read(ADDR_CTRL);
+        end
+      join
+      expect_first_read_and_write(value);
+      if (value !== 32'h0) begin
+        fail($sformatf("CTRL read in the first cycle after the ctl reset returned %h", value));
+      end
+      expect_register(ADDR_CTRL, SAT_MASK | KEEP_VECTOR, "CTRL written in the first cycle after the ctl reset");
+      axil_write(ADDR_CTRL, 32'h0);
+    endtask
+
+    // A write of SAT_MASK taken at ctl edge Rc+3 of a ctl reset of four
+    // cycles, with a saturated beat taken at core edges w-1 to w+3. The
+    // write acts as any other, so the beats at w and w+1 follow the written
+    // value, and the ctl logic reset clears the mask at w+2, ctl edge Rc+4.
+    // The write's response must never appear, since the port closes at the
+    // same edge. After the reset CTRL reads 0 and a saturated beat sets
+    // SATURATED.
+    task automatic mask_write_before_ctl_reset(input bit mask);
+      int matrix;
+      bit covered [4];
+      start_saturating_matrix(10, matrix);
+      for (int delay = 0; delay < 5; delay++) begin
+        int taken;
+        int taken_edge;
+        int offset;
+        bit governing;
+        bit saturated;
+        next_saturated_beat();
+        set_sat_mask(!mask);
+        clear_saturated();
+        expect_saturated(1'b0, "before the write of SAT_MASK at the ctl reset");
+        drive_bready <= 1'b1;
+        wait_ctl_aligned();
+        taken      = results_taken;
+        taken_edge = -1;
+        fork
+          ctl_reset(4);
+          begin
+            repeat (2) @(posedge ctl_clk);
+            present_write(ADDR_CTRL, mask ? SAT_MASK : 32'h0);
+            for (int cycle = 0; cycle < 12; cycle++) begin
+              @(posedge ctl_clk);
+              if (taken_edge >= 0 && s_axil_bvalid !== 1'b0) begin
+                fail($sformatf("response to the write of SAT_MASK taken at ctl edge %0d seen at ctl edge %0d, Rc is %0d",
+                               taken_edge, ctl_edge, ctl_reset_edge));
+              end
+              if (taken_edge < 0 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+                taken_edge      = ctl_edge;
+                axil_write_edge = core_edge;
+                drive_awvalid <= 1'b0;
+                drive_wvalid  <= 1'b0;
+              end
+            end
+          end
+          begin
+            wait_core(4 + delay);
+            step_grants = 1;
+          end
+        join
+        wait_taken(taken);
+        wait_ctl_cycles(1);
+        if (taken_edge != ctl_reset_edge + 3) begin
+          fail($sformatf("write of %0d to SAT_MASK meant for ctl edge Rc+3 taken at ctl edge %0d, Rc is %0d",
+                         mask, taken_edge, ctl_reset_edge));
+        end
+
+        // old value up to w-1, written value at w and w+1, reset value after
+        offset = beat_taken_edge - axil_write_edge;
+        if (offset < 0) begin
+          governing = !mask;
+        end else if (offset < 2) begin
+          governing = mask;
+        end else begin
+          governing = 1'b0;
+        end
+        progress($sformatf("write of %0d to SAT_MASK at ctl edge Rc+3 (core edge %0d), saturated beat at %s", mask,
+                           axil_write_edge, edge_name("w", offset)));
+        expect_register(ADDR_CTRL, 32'h0, $sformatf("CTRL after a write of %0d to SAT_MASK at ctl edge Rc+3", mask));
+        expect_saturated(!governing, $sformatf("beat taken at edge %s of a write of %0d to SAT_MASK at ctl edge Rc+3",
+                                               edge_name("w", offset), mask));
+        if (offset >= -1 && offset <= 2) begin
+          covered[offset + 1] = 1'b1;
+        end
+
+        // a saturated beat after the reset is not masked
+        clear_saturated();
+        next_saturated_beat();
+        take_beat(saturated);
+        expect_saturated(1'b1, $sformatf("saturated beat after a write of %0d to SAT_MASK at ctl edge Rc+3", mask));
+      end
+      foreach (covered[index]) begin
+        if (!covered[index]) begin
+          fail($sformatf("no beat taken at edge %s of a write of %0d to SAT_MASK at ctl edge Rc+3",
+                         edge_name("w", index - 1), mask));
+        end
+      end
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      clear_saturated();
+      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the writes of SAT_MASK at the ctl resets");
+    endtask
+
+    // A write and a read aimed at ctl edge target
+    task automatic access_at(input int target, input logic [11:0] write_address, input logic [31:0] write_data,
+                             input logic [11:0] read_address, output logic [31:0] value);
+      if (core_edge >= target - 2) begin
+        fail($sformatf("accesses aimed at edge %0d presented at edge %0d", target, core_edge));
+      end
+      while (core_edge < target - 3) begin
+        wait_core(1);
+      end
+      fork
+        axil_write(write_address, write_data);
+        axil_read(read_address, value);
+      join
+      if (axil_write_edge != target || axil_read_edge != target) begin
+        fail($sformatf("write and read aimed at edge %0d taken at edges %0d and %0d", target, axil_write_edge,
+                       axil_read_edge));
+      end
+    endtask
+
+    // SATURATED set, then SAT_MASK, then a core reset of four cycles while
+    // beats flow. CTRL is read and written in the first cycle after the
+    // reset. The reset clears the bit and keeps the mask, which still
+    // governs a matrix started with it.
+    task automatic masked_core_reset();
+      int          matrix;
+      bit          saturated;
+      logic [31:0] value;
+      start_saturating_matrix(8, matrix);
+      take_beat(saturated);
+      set_sat_mask(1'b1);
+      expect_saturated(1'b1, "before the core reset with SAT_MASK set");
+      ready_mode = READY_TOGGLE;
+      while (results_received[matrix] < 3) begin
+        wait_core(1);
+      end
+      fork
+        core_reset(4);
+        begin
+          int target;
+          wait (core_rst_n === 1'b0);
+          target = core_reset_edge + core_reset_length + 4;
+          if (!is_ctl_edge(target)) begin
+            target++;
+          end
+          access_at(target, ADDR_CTRL, SAT_MASK | KEEP_VECTOR, ADDR_CTRL, value);
+        end
+      join
+      if (value !== SAT_MASK) begin
+        fail($sformatf("CTRL read in the first cycle after the core reset returned %h, SAT_MASK not kept", value));
+      end
+      ready_mode               = READY_ALWAYS;
+      results_expected[matrix] = results_received[matrix];
+      expect_register(ADDR_CTRL, SAT_MASK | KEEP_VECTOR, "CTRL written in the first cycle after the core reset");
+      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the core reset with SAT_MASK set");
+      start_mask = 1'b1;
+      run_case("saturation");
+      start_mask = 1'b0;
+      expect_saturated(1'b0, "saturation case with SAT_MASK kept through the core reset");
+      set_sat_mask(1'b0);
+    endtask
+
+    // SATURATED set, then SAT_MASK, then both resets together at their
+    // minimum lengths while beats flow. A CTRL write and read wait at the
+    // port and are taken in its first cycle after the resets. The bit and
+    // the mask are both cleared.
+    task automatic masked_both_resets();
+      int          matrix;
+      bit          saturated;
+      logic [31:0] value;
+      start_saturating_matrix(8, matrix);
+      take_beat(saturated);
+      set_sat_mask(1'b1);
+      expect_saturated(1'b1, "before both resets with SAT_MASK set");
+      ready_mode = READY_TOGGLE;
+      while (results_received[matrix] < 3) begin
+        wait_core(1);
+      end
+      drive_bready <= 1'b1;
+      drive_rready <= 1'b1;
+      wait_ctl_aligned();
+      fork
+        both_resets();
+        begin
+          wait_core(6);
+          present_write(ADDR_CTRL, KEEP_VECTOR);
+          present_read(ADDR_CTRL);
+        end
+      join
+      expect_first_read_and_write(value);
+      if (value !== 32'h0) begin
+        fail($sformatf("CTRL read in the first cycle after both resets returned %h", value));
+      end
+      ready_mode               = READY_ALWAYS;
+      results_expected[matrix] = results_received[matrix];
+      expect_register(ADDR_CTRL, KEEP_VECTOR, "CTRL written in the first cycle after both resets");
+      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after both resets with SAT_MASK set");
+      run_case("saturation");
+      expect_saturated(1'b1, "saturation case after both resets cleared SAT_MASK");
+      clear_saturated();
+    endtask
+
     // ==================================================================
     // Run
     // ==================================================================
@@ -3479,13 +3943,13 @@
         watchdog_limit = 54000;
         test_reset_core();
       end else if (test_name == "reset_ctl") begin
-        watchdog_limit = 5000;
+        watchdog_limit = 11000;
         test_reset_ctl();
       end else if (test_name == "reset_both") begin
-        watchdog_limit = 12000;
+        watchdog_limit = 13000;
         test_reset_both();
       end else if (test_name == "axil") begin
-        watchdog_limit = 12000;
+        watchdog_limit = 16000;
         test_axil();
       end else begin
         fail("unknown test");
