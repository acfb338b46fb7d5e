diff -ruN -x __pycache__ a/tb/gemv_slice_tb.sv b/tb/gemv_slice_tb.sv
--- a/tb/gemv_slice_tb.sv
+++ b/tb/gemv_slice_tb.sv
@@ -848,6 +848,29 @@
       case_name = name;
     endfunction
 
+    // Copy c of the rows is shifted by c rows, so no two groups hold the
+    // same rows in the same lanes
+    function automatic void repeat_rows(input int rows, input string name);
+      int words;
+      words = case_cols / 16;
+      if (rows > 256 || rows * words > MAX_INDEX_WORDS) begin
+        fail($sformatf("%s: %0d rows do not fit the bench", name, rows));
+      end
+      save_case();
+      for (int row = 0; row < rows; row++) begin
+        int source;
+        source              = (row + row / case_rows) % case_rows;
+        case_tables[row]    = original_tables[source];
+        case_results[row]   = original_results[source];
+        case_saturated[row] = original_saturated[source];
+        for (int word = 0; word < words; word++) begin
+          case_indices[row * words + word] = original_indices[source * words + word];
+        end
+      end
+      case_rows = rows;
+      case_name = name;
+    endfunction
+
     function automatic void rows_flagged(input bit saturated, output int rows [$]);
       rows.delete();
       for (int row = 0; row < case_rows; row++) begin
@@ -2886,6 +2909,21 @@
 
       progress("clear of SATURATED taken up to the last ctl edge before the ctl logic reset");
       clear_before_ctl_reset();
+
+      progress("ctl reset in the vector of a started matrix");
+      vector_across_ctl_reset();
+
+      progress("next shape written in the vector of a started matrix");
+      shape_written_during_vector();
+
+      progress("START taken up to the last ctl edge before the ctl logic reset");
+      start_before_ctl_reset();
+
+      progress("START with KEEP_VECTOR taken at the last ctl edge before the ctl logic reset");
+      keep_vector_before_ctl_reset();
+
+      progress("ctl reset in a vector with no matrix started");
+      vector_idle_across_ctl_reset();
     endtask
 
     // SATURATED is set by group 0, then beats that never saturate run
@@ -2967,6 +3005,247 @@
       expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the clear writes around the ctl resets");
     endtask
 
+    // 16 rows of 128 columns started with no vector in the buffer. The
+    // index beats of the first two groups are taken and the east port is
+    // held, then the vector is sent up to beat 8. Returns the beats left.
+    task automatic start_without_vector(input logic [7:0] row_base, output int matrix,
+                                        output act_beat_t rest [$]);
+      int index_total;
+      load_case("basic_128");
+      repeat_rows(16, "basic_128 on 16 rows");
+      case_row_base = int'(row_base);
+      matrix = new_matrix();
+      program_shape();
+      mark_streams();
+      queue_matrix_stream(matrix, TABLES_PER_GROUP);
+      queue_expected(matrix);
+      start_matrix(matrix, 1'b0);
+      expect_status(32'hFFFF_FFFF, BUSY, "matrix started with no vector");
+
+      // group g takes its index beats once group g-2 has finished
+      index_total = 0;
+      for (int group = 0; group < 2 && group < matrix_groups[matrix]; group++) begin
+        index_total += group_rows(group) * case_cols / 64;
+      end
+      while (idx_index_accepted - index_mark < index_total) begin
+        wait_core(1);
+      end
+
+      ready_mode = READY_LOW;
+      rest.delete();
+      for (int beat = 0; beat < case_cols / 8; beat++) begin
+        if (beat <= 8) begin
+          act_queue.push_back(vector_beat(beat, matrix));
+        end else begin
+          rest.push_back(vector_beat(beat, matrix));
+        end
+      end
+      while (act_accepted - act_mark < 9) begin
+        wait_core(1);
+      end
+    endtask
+
+    // The ctl reset clears COLS before the tlast beat, which is still
+    // judged against the COLS of the START
+    task automatic vector_across_ctl_reset();
+      int        matrix;
+      act_beat_t rest [$];
+      start_without_vector(8'h40, matrix, rest);
+      ctl_reset(4);
+      foreach (rest[beat]) begin
+        act_queue.push_back(rest[beat]);
+      end
+      wait_act_queue_empty();
+      if (act_tlast_edge[matrix] <= 2 * (ctl_reset_edge + 4) - 1) begin
+        fail($sformatf("tlast beat taken at edge %0d, before the ctl logic reset at edge %0d",
+                       act_tlast_edge[matrix], 2 * (ctl_reset_edge + 4) - 1));
+      end
+      expect_register(ADDR_COLS, 32'd0, "COLS after the ctl reset in the vector");
+      expect_status(32'hFFFF_FFFF, BUSY | VEC_READY, "vector of a started matrix ended after a ctl reset");
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+    endtask
+
+    // The next shape, of 64 columns, is written before the tlast beat of a
+    // started matrix of 128, then a START without new writes runs on it
+    task automatic shape_written_during_vector();
+      int        matrix;
+      int        next;
+      act_beat_t rest [$];
+      start_without_vector(8'h60, matrix, rest);
+      load_case("reload_old");
+      case_row_base = 8'hA0;
+      program_shape();
+      foreach (rest[beat]) begin
+        act_queue.push_back(rest[beat]);
+      end
+      wait_act_queue_empty();
+      expect_status(32'hFFFF_FFFF, BUSY | VEC_READY, "vector ended after the next shape was written");
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+
+      // next matrix on the shape written while BUSY
+      next = new_matrix();
+      expect_register(ADDR_COLS, 32'd64, "COLS written while BUSY");
+      start_matrix(next, 1'b0);
+      queue_vector(next);
+      queue_matrix_stream(next, TABLES_PER_GROUP);
+      queue_expected(next);
+      wait_matrix_done(next);
+    endtask
+
+    // A START taken at ctl edge Rc+1, Rc+2 or Rc+3 of a ctl reset, with the
+    // vector and tables in place, runs on the shape the registers held,
+    // although the reset clears them at Rc+4. Its index beats follow the
+    // reset.
+    task automatic start_before_ctl_reset();
+      for (int delay = 0; delay < 3; delay++) begin
+        int matrix;
+        start_across_ctl_reset(delay, 32'h1, "START", 8'h90 + 8 * delay, matrix);
+        progress($sformatf("START taken at ctl edge Rc+%0d of a ctl reset: %s ran on its shape", delay + 1,
+                           matrix_name[matrix]));
+      end
+    endtask
+
+    // 8 rows of 64 columns, the CTRL write aimed at ctl edge Rc+1+delay
+    task automatic start_across_ctl_reset(input int delay, input logic [31:0] control, input string what,
+                                          input logic [7:0] row_base, output int matrix);
+      int        taken_edge;
+      bit        reset_low;
+      int        index_total;
+      idx_beat_t beats [$];
+      load_case("rounding");
+      case_row_base = int'(row_base);
+      matrix = new_matrix();
+      program_shape();
+      mark_streams();
+      queue_vector(matrix);
+      for (int row = 0; row < case_rows; row++) begin
+        idx_queue.push_back(table_beat(row, matrix));
+      end
+      wait_act_queue_empty();
+      while (idx_tables_accepted - table_mark < case_rows) begin
+        wait_core(1);
+      end
+      expect_status(32'hFFFF_FFFF, VEC_READY, "vector and tables in place before the ctl reset");
+
+      // write aimed at ctl edge Rc+1+delay
+      drive_bready <= 1'b1;
+      wait_ctl_aligned();
+      taken_edge = -1;
+      reset_low  = 1'b0;
+      fork
+        ctl_reset(4);
+        begin
+          repeat (delay) @(posedge ctl_clk);
+          present_write(ADDR_CTRL, control);
+          for (int cycle = 0; cycle < 8 && taken_edge < 0; cycle++) begin
+            @(posedge ctl_clk);
+            if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1) begin
+              taken_edge      = ctl_edge;
+              reset_low       = (ctl_rst_n === 1'b0);
+              axil_write_edge = core_edge;
+              drive_awvalid <= 1'b0;
+              drive_wvalid  <= 1'b0;
+            end
+          end
+        end
+      join
+      matrix_start_edge[matrix] = axil_write_edge;
+      if (taken_edge != ctl_reset_edge + 1 + delay || !reset_low) begin
+        fail($sformatf("%s meant for ctl edge Rc+%0d of the ctl reset taken at ctl edge %0d (ctl_rst_n %s), Rc is %0d",
+                       what, delay + 1, taken_edge, reset_low ? "low" : "high", ctl_reset_edge));
+      end
+      wait_ctl_cycles(4);
+      expect_register(ADDR_ROWS, 32'd0, $sformatf("ROWS after a %s at the ctl reset", what));
+      expect_register(ADDR_COLS, 32'd0, $sformatf("COLS after a %s at the ctl reset", what));
+      expect_register(ADDR_ROW_BASE, 32'd0, $sformatf("ROW_BASE after a %s at the ctl reset", what));
+      expect_status(32'hFFFF_FFFF, BUSY | VEC_READY, $sformatf("%s taken at ctl edge Rc+%0d", what, delay + 1));
+
+      // index beats after the reset
+      index_total = 0;
+      for (int group = 0; group < matrix_groups[matrix]; group++) begin
+        index_beats(matrix, group, beats);
+        foreach (beats[beat]) begin
+          idx_queue.push_back(beats[beat]);
+        end
+        index_total += beats.size();
+      end
+      queue_expected(matrix);
+      for (int cycle = 0; cycle < 400 && idx_index_accepted - index_mark < index_total; cycle++) begin
+        wait_core(1);
+      end
+      if (idx_index_accepted - index_mark != index_total) begin
+        fail($sformatf("%s taken at ctl edge Rc+%0d: %0d of %0d index beats taken", what, delay + 1,
+                       idx_index_accepted - index_mark, index_total));
+      end
+      wait_core(8);
+      expect_status(ERRORS, 32'h0, $sformatf("index beats of the %s taken at ctl edge Rc+%0d", what, delay + 1));
+      wait_matrix_done(matrix);
+    endtask
+
+    // The START at Rc+3 keeps its vector although the reset clears
+    // KEEP_VECTOR at Rc+4. A second run of the same matrix then needs no
+    // new vector.
+    task automatic keep_vector_before_ctl_reset();
+      int first;
+      int second;
+      start_across_ctl_reset(2, 32'h3, "START with KEEP_VECTOR", 8'hA8, first);
+      expect_register(ADDR_CTRL, 32'd0, "CTRL after a START with KEEP_VECTOR at the ctl reset");
+      expect_status(32'hFFFF_FFFF, VEC_READY, "vector kept by a START with KEEP_VECTOR at ctl edge Rc+3");
+
+      // second run on the kept vector
+      second = new_matrix();
+      program_shape();
+      start_matrix(second, 1'b0);
+      queue_matrix_stream(second, TABLES_PER_GROUP);
+      queue_expected(second);
+      wait_matrix_done(second);
+      expect_status(VEC_READY, 32'h0, "kept vector used up by the second run");
+      progress($sformatf("START with KEEP_VECTOR at ctl edge Rc+3: %s ran twice on one vector", matrix_name[second]));
+    endtask
+
+    // With no matrix started, a vector is judged against COLS as it stands
+    // at its tlast beat. The ctl reset clears COLS halfway through it.
+    task automatic vector_idle_across_ctl_reset();
+      int matrix;
+      int reset_done_edge;
+      load_case("rounding");
+      case_row_base = 8'hB0;
+      matrix = new_matrix();
+      program_shape();
+      for (int beat = 0; beat < case_cols / 16; beat++) begin
+        act_queue.push_back(vector_beat(beat, matrix));
+      end
+      wait_act_queue_empty();
+      ctl_reset(4);
+      reset_done_edge = 2 * (ctl_reset_edge + 4) - 1;
+
+      // rest of the vector, COLS still 0
+      for (int beat = case_cols / 16; beat < case_cols / 8; beat++) begin
+        act_queue.push_back(vector_beat(beat, matrix));
+      end
+      wait_act_queue_empty();
+      if (act_tlast_edge[matrix] <= reset_done_edge) begin
+        fail($sformatf("tlast beat taken at edge %0d, before the ctl logic reset at edge %0d",
+                       act_tlast_edge[matrix], reset_done_edge));
+      end
+      expect_register(ADDR_COLS, 32'd0, "COLS after the ctl reset in an idle vector");
+      expect_status(32'hFFFF_FFFF, ERR_VEC_LEN, "vector ended on COLS cleared by a ctl reset");
+      axil_write(ADDR_STATUS, ERR_VEC_LEN);
+      expect_status(32'hFFFF_FFFF, 32'h0, "ERR_VEC_LEN cleared");
+
+      // whole vector after COLS is written again
+      program_shape();
+      queue_vector(matrix);
+      wait_act_queue_empty();
+      expect_status(32'hFFFF_FFFF, VEC_READY, "vector complete after COLS was written again");
+      start_matrix(matrix, 1'b0);
+      queue_matrix_stream(matrix, TABLES_PER_GROUP);
+      queue_expected(matrix);
+      wait_matrix_done(matrix);
+    endtask
+
     // ====================================================================
     // Test: both resets
     // ====================================================================
@@ -3479,7 +3758,7 @@
         watchdog_limit = 54000;
         test_reset_core();
       end else if (test_name == "reset_ctl") begin
-        watchdog_limit = 5000;
+        watchdog_limit = 12000;
         test_reset_ctl();
       end else if (test_name == "reset_both") begin
         watchdog_limit = 12000;
