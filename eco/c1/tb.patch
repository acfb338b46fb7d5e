diff -ruN -x __pycache__ a/tb/gemv_slice_tb.sv b/tb/gemv_slice_tb.sv
--- a/tb/gemv_slice_tb.sv
+++ b/tb/gemv_slice_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [31:0] ERR_VEC_LEN  = 32'h0000_0400;
   localparam logic [31:0] ERR_IDX_LAST = 32'h0000_0800;
   localparam logic [31:0] ERRORS       = 32'h0000_0F00;
+  localparam logic [31:0] SATURATED    = 32'h0000_1000;
 
   localparam int TABLES_PER_GROUP = 0;
   localparam int TABLES_ALL_FIRST = 1;
@@ -38,6 +39,7 @@
   localparam int READY_RANDOM = 2;
   localparam int READY_LOW    = 3;
   localparam int READY_BURSTS = 4;
+  localparam int READY_STEP   = 5;
 
   localparam int RANDOM_ACT   = 0;
   localparam int RANDOM_IDX   = 1;
@@ -236,6 +238,7 @@
   logic [255:0] case_tables  [0:MAX_ROWS-1];
   logic [63:0]  case_indices [0:MAX_INDEX_WORDS-1];
   logic [15:0]  case_results [0:MAX_ROWS-1];
+  logic [3:0]   case_saturated [0:MAX_ROWS-1];
 
   // ====================================================================
   // Matrix bookkeeping
@@ -255,6 +258,7 @@
   int     act_first_edge     [MAX_MATRICES];
   int     act_tlast_edge     [MAX_MATRICES];
   int     index_first_edge   [MAX_MATRICES];
+  bit     matrix_saturated   [MAX_MATRICES];
   int     group_first_edge   [int];
 
   // ====================================================================
@@ -387,6 +391,7 @@
     int           matrix;
     int           group;
     int           beat;
+    bit           saturated;
   } result_beat_t;
 
   result_beat_t expected_results [$];
@@ -398,6 +403,9 @@
   bit           result_waiting;
   logic [127:0] result_waiting_data;
   logic         result_waiting_last;
+  int           step_grants;
+  int           beat_taken_edge = -1;
+  int           saturated_beat_stamp [8] = '{default: -100};
 
   function automatic void check_result_beat(input logic [127:0] data, input logic last);
     result_beat_t expected;
@@ -422,6 +430,10 @@
                      matrix_name[expected.matrix], expected.group, expected.beat, last, expected.last));
     end
     results_received[expected.matrix]++;
+    beat_taken_edge = core_edge;
+    if (expected.saturated) begin
+      saturated_beat_stamp[core_edge % 8] = core_edge;
+    end
     if (result_first_edge[expected.matrix] < 0) begin
       result_first_edge[expected.matrix] = core_edge;
     end
@@ -451,6 +463,9 @@
       if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
         results_taken = results_taken + 1;
         check_result_beat(m_res_tdata, m_res_tlast);
+        if (ready_mode == READY_STEP && step_grants > 0) begin
+          step_grants--;
+        end
       end
     end
     if (!checks_on) begin
@@ -471,6 +486,7 @@
             ready_burst_left--;
           end
         end
+        READY_STEP:   m_res_tready <= (step_grants > 0);
         default:      m_res_tready <= 1'b0;
       endcase
     end
@@ -522,6 +538,47 @@
   end
 
   // ====================================================================
+  // SATURATED record
+  // ====================================================================
+
+  // The bench's own value of SATURATED after each core_clk edge. A
+  // saturated beat taken at edge k sets it at k+1, a write of 1 taken at
+  // edge w clears it at w+2 unless a beat sets it at that same edge, and
+  // the core logic reset holds it clear. A STATUS read taken at edge r
+  // returns the value after edge r-1.
+  localparam int HISTORY = 64;
+
+  int saturated_clear_stamp  [8]       = '{default: -100};
+  bit saturated_history      [HISTORY] = '{default: 1'b0};
+  int saturated_history_edge [HISTORY] = '{default: 0};
+
+  function automatic bit saturated_at(input int edge_number);
+    if (edge_number < 0) begin
+      return 1'b0;
+    end
+    if (saturated_history_edge[edge_number % HISTORY] != edge_number) begin
+      fail($sformatf("SATURATED of edge %0d no longer recorded", edge_number));
+    end
+    return saturated_history[edge_number % HISTORY];
+  endfunction
+
+  always @(posedge core_clk) begin : saturated_record
+    bit value;
+    value = saturated_at(core_edge - 1);
+    if (core_edge >= 2 && saturated_clear_stamp[(core_edge - 2) % 8] == core_edge - 2) begin
+      value = 1'b0;
+    end
+    if (saturated_beat_stamp[(core_edge - 1) % 8] == core_edge - 1) begin
+      value = 1'b1;
+    end
+    if (core_edge >= core_reset_edge + 4 && core_edge <= core_reset_edge + core_reset_length + 3) begin
+      value = 1'b0;
+    end
+    saturated_history[core_edge % HISTORY]      = value;
+    saturated_history_edge[core_edge % HISTORY] = core_edge;
+  end
+
+  // ====================================================================
   // AXI4-Lite monitor
   // ====================================================================
 
@@ -537,6 +594,10 @@
     bit read_now;
     write_now = (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1);
     read_now  = (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
+    if (write_now && s_axil_awaddr[11:2] === ADDR_STATUS[11:2] && s_axil_wstrb[1] === 1'b1
+        && s_axil_wdata[12] === 1'b1) begin
+      saturated_clear_stamp[core_edge % 8] = core_edge;
+    end
     if (ctl_ports_closed()) begin
       if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
         fail("AXI4-Lite port open while the ctl logic is in reset");
@@ -668,12 +729,14 @@
       expect_lines({folder, "/tables.hex"}, case_rows);
       expect_lines({folder, "/indices.hex"}, case_rows * case_cols / 16);
       expect_lines({folder, "/results.hex"}, case_rows);
+      expect_lines({folder, "/saturated.hex"}, case_rows);
       $readmemh({folder, "/vector.hex"}, case_vector, 0, case_cols - 1);
       $readmemh({folder, "/tables.hex"}, case_tables, 0, case_rows - 1);
       $readmemh({folder, "/indices.hex"}, case_indices, 0, case_rows * case_cols / 16 - 1);
       $readmemh({folder, "/results.hex"}, case_results, 0, case_rows - 1);
+      $readmemh({folder, "/saturated.hex"}, case_saturated, 0, case_rows - 1);
       for (int row = 0; row < case_rows; row++) begin
-        if ($isunknown({case_tables[row], case_results[row]})) begin
+        if ($isunknown({case_tables[row], case_results[row], case_saturated[row]}) || case_saturated[row] > 4'd1) begin
           fail($sformatf("case %s row %0d did not load", name, row));
         end
       end
@@ -697,6 +760,7 @@
       act_first_edge[matrix]    = -1;
       act_tlast_edge[matrix]    = -1;
       index_first_edge[matrix]  = -1;
+      matrix_saturated[matrix]  = 1'b0;
       return matrix;
     endfunction
 
@@ -709,33 +773,42 @@
     logic [255:0] original_tables  [0:MAX_ROWS-1];
     logic [63:0]  original_indices [0:MAX_INDEX_WORDS-1];
     logic [15:0]  original_results [0:MAX_ROWS-1];
+    logic [3:0]   original_saturated [0:MAX_ROWS-1];
 
-    function automatic void derive_case(input int shift, input int turn);
-      int rows;
+    function automatic void save_case();
       int words;
-      rows  = case_rows * ((lanes + case_rows - 1) / case_rows);
       words = case_cols / 16;
-      if (rows > 256 || rows * words > MAX_INDEX_WORDS) begin
-        fail($sformatf("case %s is too large to shift", case_name));
-      end
       for (int column = 0; column < case_cols; column++) begin
         original_vector[column] = case_vector[column];
       end
       for (int row = 0; row < case_rows; row++) begin
-        original_tables[row]  = case_tables[row];
-        original_results[row] = case_results[row];
+        original_tables[row]    = case_tables[row];
+        original_results[row]   = case_results[row];
+        original_saturated[row] = case_saturated[row];
         for (int word = 0; word < words; word++) begin
           original_indices[row * words + word] = case_indices[row * words + word];
         end
       end
+    endfunction
+
+    function automatic void derive_case(input int shift, input int turn);
+      int rows;
+      int words;
+      rows  = case_rows * ((lanes + case_rows - 1) / case_rows);
+      words = case_cols / 16;
+      if (rows > 256 || rows * words > MAX_INDEX_WORDS) begin
+        fail($sformatf("case %s is too large to shift", case_name));
+      end
+      save_case();
       for (int column = 0; column < case_cols; column++) begin
         case_vector[column] = original_vector[4 * (column / 4) + (column % 4 + turn) % 4];
       end
       for (int row = 0; row < rows; row++) begin
         int source;
-        source            = (row + shift) % case_rows;
-        case_tables[row]  = original_tables[source];
-        case_results[row] = original_results[source];
+        source              = (row + shift) % case_rows;
+        case_tables[row]    = original_tables[source];
+        case_results[row]   = original_results[source];
+        case_saturated[row] = original_saturated[source];
         for (int word = 0; word < words; word++) begin
           logic [63:0] indices;
           indices = original_indices[source * words + word];
@@ -748,6 +821,42 @@
       case_name = $sformatf("%s (rows shifted %0d, columns turned %0d)", case_name, shift, turn);
     endfunction
 
+    // Group g holds source row g in lane g mod LANES. Every other lane
+    // gets a table of zero levels, whose result is +0 and never saturated.
+    function automatic void spread_rows(input int sources [$], input string name);
+      int rows;
+      int words;
+      rows  = sources.size() * lanes;
+      words = case_cols / 16;
+      if (rows > MAX_ROWS || rows * words > MAX_INDEX_WORDS) begin
+        fail($sformatf("%s: %0d groups do not fit the bench", name, sources.size()));
+      end
+      save_case();
+      for (int row = 0; row < rows; row++) begin
+        int group;
+        int source;
+        group  = row / lanes;
+        source = (row % lanes == group % lanes) ? sources[group] : -1;
+        case_tables[row]    = (source >= 0) ? original_tables[source] : 256'h0;
+        case_results[row]   = (source >= 0) ? original_results[source] : 16'h0000;
+        case_saturated[row] = (source >= 0) ? original_saturated[source] : 4'd0;
+        for (int word = 0; word < words; word++) begin
+          case_indices[row * words + word] = (source >= 0) ? original_indices[source * words + word] : 64'h0;
+        end
+      end
+      case_rows = rows;
+      case_name = name;
+    endfunction
+
+    function automatic void rows_flagged(input bit saturated, output int rows [$]);
+      rows.delete();
+      for (int row = 0; row < case_rows; row++) begin
+        if (case_saturated[row] == 4'(saturated)) begin
+          rows.push_back(row);
+        end
+      end
+    endfunction
+
     // Rows whose results are powers of two, exact by the rules of the
     // numerics. In the first kind 32 x 32 - 32 x 32 + 2^-d meet in one
     // group, so the sum is normalized from each position of the window,
@@ -864,6 +973,9 @@
           row++;
         end
       end
+      for (int exact_row = 0; exact_row < row; exact_row++) begin
+        case_saturated[exact_row] = 4'd0;
+      end
       case_rows = row;
     endfunction
 
@@ -997,34 +1109,49 @@
       axil_read_full(address, 0, data);
     endtask
 
+    // Bit 12 of a STATUS comparison comes from the bench's record at the
+    // edge of the last read
+    function automatic logic [31:0] status_expected(input logic [31:0] mask, input logic [31:0] expected);
+      if ((mask & SATURATED) == 0) begin
+        return expected;
+      end
+      return saturated_at(axil_read_edge - 1) ? (expected | SATURATED) : (expected & ~SATURATED);
+    endfunction
+
     task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                    input string what);
       logic [31:0] value;
+      logic [31:0] wanted;
       axil_read(address, value);
-      if (value !== expected) begin
-        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
+      wanted = (address[11:2] == ADDR_STATUS[11:2]) ? status_expected(32'hFFFF_FFFF, expected) : expected;
+      if (value !== wanted) begin
+        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
       end
     endtask
 
     task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected,
                                  input string what);
       logic [31:0] value;
+      logic [31:0] wanted;
       axil_read(ADDR_STATUS, value);
-      if ((value & mask) !== (expected & mask)) begin
-        fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
+      wanted = status_expected(mask, expected);
+      if ((value & mask) !== (wanted & mask)) begin
+        fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, wanted, mask));
       end
     endtask
 
     task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                                input int reads, input string what);
       logic [31:0] value;
+      logic [31:0] wanted;
       for (int read = 0; read < reads; read++) begin
         axil_read(ADDR_STATUS, value);
-        if ((value & mask) === (expected & mask)) begin
+        wanted = status_expected(mask, expected);
+        if ((value & mask) === (wanted & mask)) begin
           return;
         end
       end
-      fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, value, expected, mask));
+      fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, value, wanted, mask));
     endtask
 
     // ====================================================================
@@ -1134,12 +1261,14 @@
       for (int group = 0; group < groups; group++) begin
         for (int beat = 0; beat < beats_per_group; beat++) begin
           result_beat_t result;
-          result.data = '0;
+          result.data      = '0;
+          result.saturated = 1'b0;
           for (int slot = 0; slot < 8; slot++) begin
             int lane;
             lane = 8 * beat + slot;
             if (lane < group_rows(group)) begin
               result.data[16*slot +: 16] = case_results[group * lanes + lane];
+              result.saturated           = result.saturated || case_saturated[group * lanes + lane] != 4'd0;
             end
           end
           result.last   = (group == groups - 1 && beat == beats_per_group - 1);
@@ -1148,6 +1277,7 @@
           result.beat   = beat;
           expected_results.push_back(result);
           results_expected[matrix]++;
+          matrix_saturated[matrix] |= result.saturated;
         end
       end
     endfunction
@@ -1383,7 +1513,8 @@
           taken_edge = ctl_edge;
         end
         if (kind == "read" && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
-          taken_edge = ctl_edge;
+          taken_edge     = ctl_edge;
+          axil_read_edge = core_edge;
         end
       end
       if (taken_edge != ctl_reset_edge + ctl_reset_length + 4) begin
@@ -2027,7 +2158,7 @@
 
     task automatic test_specials();
       string names [$];
-      names = '{"specials", "nan_activation", "inf_activation", "basic_128", "partial_15", "exact"};
+      names = '{"specials", "saturation", "nan_activation", "inf_activation", "basic_128", "partial_15", "exact"};
       foreach (names[position]) begin
         for (int shift = 0; shift < lanes; shift++) begin
           if (names[position] == "exact") begin
@@ -2036,18 +2167,342 @@
             load_case(names[position]);
           end
           derive_case(shift, shift % 4);
+          clear_saturated();
           run_loaded_case((shift % 2 == 0) ? TABLES_PER_GROUP : TABLES_ALL_FIRST);
+          expect_saturated(matrix_saturated[matrix_count - 1], {case_name, ", SATURATED after the matrix"});
+        end
+      end
+
+      progress("saturation rows one at a time");
+      saturation_by_beat();
+    endtask
+
+    // ====================================================================
+    // SATURATED
+    // ====================================================================
+
+    task automatic clear_saturated();
+      axil_write(ADDR_STATUS, SATURATED);
+    endtask
+
+    // Compares bit 12 of a STATUS value with the test's own expectation,
+    // and that with the bench's record
+    function automatic void check_saturated(input logic [31:0] value, input bit expected, input string what);
+      if (value[12] !== expected) begin
+        fail($sformatf("%s: STATUS reads %h at edge %0d, SATURATED expected %b", what, value,
+                       axil_read_edge, expected));
+      end else if (saturated_at(axil_read_edge - 1) != expected) begin
+        fail($sformatf("%s: bench record of SATURATED at edge %0d is not %b", what, axil_read_edge, expected));
+      end
+    endfunction
+
+    // edge named from a reference edge, as k+2 or w-1
+    function automatic string edge_name(input string reference, input int offset);
+      return (offset < 0) ? $sformatf("%s%0d", reference, offset) : $sformatf("%s+%0d", reference, offset);
+    endfunction
+
+    task automatic expect_saturated(input bit expected, input string what);
+      logic [31:0] value;
+      axil_read(ADDR_STATUS, value);
+      check_saturated(value, expected, what);
+    endtask
+
+    // Stepped east port: a beat leaves only when the test grants it. A
+    // grant made after edge N raises m_res_tready at edge N+1, so an
+    // offered beat is taken at edge N+2.
+    task automatic wait_beat_offered();
+      int waited;
+      waited = 0;
+      while (m_res_tvalid !== 1'b1) begin
+        wait_core(1);
+        waited++;
+        if (waited > 5000) begin
+          fail("no result beat offered to the stepped east port");
+        end
+      end
+    endtask
+
+    task automatic wait_taken(input int taken);
+      int waited;
+      waited = 0;
+      while (results_taken == taken) begin
+        wait_core(1);
+        waited++;
+        if (waited > 100) begin
+          fail("granted result beat not taken");
+        end
+      end
+    endtask
+
+    task automatic take_beat(output bit saturated);
+      int taken;
+      wait_beat_offered();
+      if (expected_results.size() == 0) begin
+        fail("result beat offered with none expected");
+      end
+      saturated   = expected_results[0].saturated;
+      taken       = results_taken;
+      step_grants = 1;
+      wait_taken(taken);
+      wait_core(2);
+    endtask
+
+    task automatic next_saturated_beat();
+      bit saturated;
+      while (expected_results.size() > 0 && !expected_results[0].saturated) begin
+        take_beat(saturated);
+      end
+      if (expected_results.size() == 0) begin
+        fail("no saturated result beat left");
+      end
+      wait_beat_offered();
+    endtask
+
+    task automatic start_stepped_matrix(output int matrix);
+      matrix = new_matrix();
+      program_shape();
+      ready_mode  = READY_STEP;
+      step_grants = 0;
+      start_matrix(matrix, 1'b0);
+      queue_vector(matrix);
+      queue_matrix_stream(matrix, TABLES_PER_GROUP);
+      queue_expected(matrix);
+    endtask
+
+    // Groups that each hold one saturated row of the saturation case
+    task automatic start_saturating_matrix(input int groups, output int matrix);
+      int flagged [$];
+      int sources [$];
+      load_case("saturation");
+      rows_flagged(1'b1, flagged);
+      for (int group = 0; group < groups; group++) begin
+        sources.push_back(flagged[group % flagged.size()]);
+      end
+      spread_rows(sources, "saturation, saturated rows");
+      start_stepped_matrix(matrix);
+    endtask
+
+    // A saturated row in group 0, then rows that never saturate
+    task automatic start_one_saturated_matrix(output int matrix);
+      int flagged [$];
+      int clear_rows [$];
+      int sources [$];
+      load_case("saturation");
+      rows_flagged(1'b1, flagged);
+      rows_flagged(1'b0, clear_rows);
+      sources.push_back(flagged[0]);
+      for (int round = 0; round < 2; round++) begin
+        foreach (clear_rows[position]) begin
+          sources.push_back(clear_rows[position]);
+        end
+      end
+      spread_rows(sources, "saturation, one saturated row first");
+      start_stepped_matrix(matrix);
+    endtask
+
+    // Stepped matrix with bit 12 read after each beat, and cleared where set
+    task automatic step_and_check();
+      int matrix;
+      clear_saturated();
+      start_stepped_matrix(matrix);
+      while (results_received[matrix] < results_expected[matrix]) begin
+        int    group;
+        int    beat;
+        bit    saturated;
+        string what;
+        group = expected_results[0].group;
+        beat  = expected_results[0].beat;
+        take_beat(saturated);
+        what = $sformatf("%s, group %0d beat %0d", case_name, group, beat);
+        expect_saturated(saturated, what);
+        if (saturated) begin
+          clear_saturated();
+          expect_saturated(1'b0, {what, ", cleared"});
+        end
+      end
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+    endtask
+
+    // The saturation case as it stands, whose last group is short and
+    // follows saturated rows, then every row alone in its group
+    task automatic saturation_by_beat();
+      int sources [$];
+      load_case("saturation");
+      step_and_check();
+      load_case("saturation");
+      for (int row = 0; row < case_rows; row++) begin
+        sources.push_back(row);
+      end
+      spread_rows(sources, "saturation, row g alone in lane g mod LANES");
+      step_and_check();
+    endtask
+
+    // Writes of 1 to bit 12 with byte strobes, next to an error bit, and a
+    // read at each ctl_clk edge from the write on. A write taken at edge w
+    // clears the bit at w+2, so reads up to w+2 return it set.
+    task automatic saturated_clears();
+      bit          saturated;
+      bit          covered [4];
+      logic [31:0] value;
+
+      next_saturated_beat();
+      take_beat(saturated);
+      expect_saturated(1'b1, "after a saturated beat");
+      axil_write(ADDR_STATUS, ~SATURATED);
+      expect_saturated(1'b1, "after a write of 0 to bit 12");
+      axil_write(ADDR_STATUS, SATURATED, 4'b1101);
+      expect_saturated(1'b1, "after a write of 1 without the strobe of byte 1");
+
+      // beside ERR_START, which a START during the matrix sets
+      axil_write(ADDR_CTRL, 32'h1);
+      errors_expected = ERR_START;
+      axil_write(ADDR_STATUS, SATURATED, 4'b0010);
+      axil_read(ADDR_STATUS, value);
+      check_saturated(value, 1'b0, "SATURATED cleared alone");
+      if ((value & ERRORS) !== ERR_START) begin
+        fail($sformatf("clear of SATURATED alone: STATUS reads %h, ERR_START lost", value));
+      end
+      next_saturated_beat();
+      take_beat(saturated);
+      axil_write(ADDR_STATUS, ERR_START);
+      errors_expected = 32'h0;
+      axil_read(ADDR_STATUS, value);
+      check_saturated(value, 1'b1, "after ERR_START was cleared alone");
+      if ((value & ERRORS) !== 32'h0) begin
+        fail($sformatf("clear of ERR_START: STATUS reads %h", value));
+      end
+
+      for (int gap = 0; gap < 4; gap++) begin
+        int distance;
+        if (gap > 0) begin
+          next_saturated_beat();
+          take_beat(saturated);
+        end
+        expect_saturated(1'b1, "before the clear write");
+        wait_ctl_aligned();
+        fork
+          clear_saturated();
+          begin
+            wait_core(2 * gap);
+            axil_read(ADDR_STATUS, value);
+          end
+        join
+        distance = axil_read_edge - axil_write_edge;
+        check_saturated(value, distance < 3, $sformatf("read at edge %s of the clear write", edge_name("w", distance)));
+        if (distance >= 0 && distance <= 6 && distance % 2 == 0) begin
+          covered[distance / 2] = 1'b1;
         end
       end
+      if (!covered[0] || !covered[1] || !covered[2]) begin
+        fail("reads after the clear write do not cover edges w, w+2 and w+4");
+      end
+      progress("SATURATED read set at edges w and w+2 of its clear write, clear from w+4");
+    endtask
+
+    // Beat taken at edge k against a read near it. Reads at k+1 or earlier
+    // return the value before the beat (clear here), reads from k+2 on
+    // return it set. Both phases of k against ctl_clk are covered.
+    task automatic saturated_visibility();
+      bit covered [4];
+      for (int delay = 0; delay < 8; delay++) begin
+        logic [31:0] value;
+        int          distance;
+        int          taken;
+        string       phase;
+        next_saturated_beat();
+        clear_saturated();
+        expect_saturated(1'b0, "before the beat");
+        wait_ctl_aligned();
+        taken = results_taken;
+        fork
+          begin
+            wait_core(delay);
+            step_grants = 1;
+          end
+          begin
+            wait_core(4);
+            axil_read(ADDR_STATUS, value);
+          end
+        join
+        wait_taken(taken);
+        distance = axil_read_edge - beat_taken_edge;
+        if (is_ctl_edge(beat_taken_edge)) begin
+          phase = "on a ctl_clk edge";
+        end else begin
+          phase = "between ctl_clk edges";
+        end
+        progress($sformatf("saturated beat at edge %0d, %s, read at %s: bit 12 %b", beat_taken_edge, phase,
+                           edge_name("k", distance), value[12]));
+        check_saturated(value, distance >= 2, $sformatf("read at edge %s of a saturated beat", edge_name("k", distance)));
+        if (distance >= 0 && distance < 4) begin
+          covered[distance] = 1'b1;
+        end
+      end
+      foreach (covered[distance]) begin
+        if (!covered[distance]) begin
+          fail($sformatf("no read taken at edge k+%0d of a saturated beat", distance));
+        end
+      end
+      progress("SATURATED read clear at edges k and k+1 of its beat, set at k+2 and k+3");
+    endtask
+
+    // Beat taken at edges w-1 to w+2 and more of a clear write taken at
+    // edge w, with the bit clear before. A beat at w or earlier is cleared,
+    // one at w+1 or later leaves the bit set.
+    task automatic saturated_meets_clear();
+      bit covered [4];
+      for (int delay = 0; delay < 8; delay++) begin
+        int offset;
+        int taken;
+        next_saturated_beat();
+        clear_saturated();
+        expect_saturated(1'b0, "before the clear write");
+        wait_ctl_aligned();
+        taken = results_taken;
+        fork
+          clear_saturated();
+          begin
+            wait_core(delay);
+            step_grants = 1;
+          end
+        join
+        wait_taken(taken);
+        wait_core(8);
+        offset = beat_taken_edge - axil_write_edge;
+        progress($sformatf("clear write at edge %0d, saturated beat at %s", axil_write_edge, edge_name("w", offset)));
+        expect_saturated(offset >= 1, $sformatf("beat taken at edge %s of the clear write", edge_name("w", offset)));
+        if (offset >= -1 && offset <= 2) begin
+          covered[offset + 1] = 1'b1;
+        end
+      end
+      foreach (covered[position]) begin
+        if (!covered[position]) begin
+          fail($sformatf("no beat taken at edge %s of a clear write", edge_name("w", position - 1)));
+        end
+      end
+      progress("SATURATED cleared by a write at edge w for beats up to w, kept for beats from w+1");
     endtask
 
     // ====================================================================
     // Test: core reset
     // ====================================================================
 
+    // STATUS read aimed at a ctl_clk edge, using the read latency measured
+    // on earlier reads
+    task automatic read_status_at(input int target, output logic [31:0] value);
+      while (core_edge < target - 2 * (axil_read_latency - 1) - 1) begin
+        wait_core(1);
+      end
+      axil_read(ADDR_STATUS, value);
+      if (axil_read_edge != target) begin
+        fail($sformatf("STATUS read taken at edge %0d, aimed at %0d", axil_read_edge, target));
+      end
+    endtask
+
     // One STATUS read is aimed at ctl edge R+5 or R+6, inside the window
-    // of every synchronizer stage from the second on, using the read
-    // latency measured on earlier reads.
+    // of every synchronizer stage from the second on. The logic reset at
+    // edge R+4 has already cleared SATURATED.
     task automatic read_core_reset_flag();
       int          target;
       logic [31:0] value;
@@ -2056,16 +2511,13 @@
       if (!is_ctl_edge(target)) begin
         target++;
       end
-      while (core_edge < target - 2 * (axil_read_latency - 1) - 1) begin
-        wait_core(1);
-      end
-      axil_read(ADDR_STATUS, value);
-      if (axil_read_edge != target) begin
-        fail($sformatf("STATUS read taken at edge %0d, aimed at %0d", axil_read_edge, target));
-      end
+      read_status_at(target, value);
       if ((value & CORE_RESET) == 0) begin
         fail($sformatf("STATUS reads %h at edge %0d, in the core reset, with CORE_RESET clear", value, target));
       end
+      if ((value & SATURATED) != 0) begin
+        fail($sformatf("STATUS reads %h at edge %0d, in the core reset, with SATURATED set", value, target));
+      end
     endtask
 
     // Reset mid-traffic: the running matrix is dropped. The next matrix's
@@ -2260,6 +2712,87 @@
       join
       expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after an idle core reset");
       run_case("partial_9");
+
+      progress("core reset with SATURATED set, matrix running");
+      saturated_core_reset();
+
+      progress("saturated beat taken up to the last edge before the core logic reset");
+      saturated_beat_at_reset();
+    endtask
+
+    // SATURATED is set by group 0, then beats that never saturate keep the
+    // streams busy while the core reset falls. The bit reads clear inside
+    // the reset and in the first cycle after it.
+    task automatic saturated_core_reset();
+      int          matrix;
+      bit          saturated;
+      int          target;
+      logic [31:0] value;
+      start_one_saturated_matrix(matrix);
+      take_beat(saturated);
+      expect_saturated(1'b1, "before the core reset");
+      ready_mode = READY_TOGGLE;
+      while (results_received[matrix] < 4) begin
+        wait_core(1);
+      end
+      fork
+        core_reset(8);
+        begin
+          read_core_reset_flag();
+          target = core_reset_edge + core_reset_length + 4;
+          if (!is_ctl_edge(target)) begin
+            target++;
+          end
+          read_status_at(target, value);
+          check_saturated(value, 1'b0, "first cycle after the core reset");
+        end
+      join
+      ready_mode               = READY_ALWAYS;
+      results_expected[matrix] = results_received[matrix];
+      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the core reset with SATURATED set");
+      run_case("saturation");
+      expect_saturated(1'b1, "saturation case after the core reset");
+    endtask
+
+    // A saturated beat taken at edge R+1, R+2 or R+3 of a core reset. The
+    // last one, at R+3, sets the bit at R+4, where the logic reset clears
+    // it, and the reset wins. R is even, so that the read aimed at R+5
+    // falls on a ctl_clk edge and returns the value after R+4.
+    task automatic saturated_beat_at_reset();
+      for (int delay = 0; delay < 3; delay++) begin
+        int          matrix;
+        int          offset;
+        logic [31:0] value;
+        start_saturating_matrix(1, matrix);
+        wait_beat_offered();
+        clear_saturated();
+        expect_saturated(1'b0, "before the core reset");
+        wait_ctl_aligned();
+        wait_core(1);
+        fork
+          core_reset(4);
+          begin
+            wait_core(delay);
+            step_grants = 1;
+          end
+          begin
+            wait (core_rst_n === 1'b0);
+            read_status_at(core_reset_edge + 5, value);
+            check_saturated(value, 1'b0, $sformatf("read at edge R+5 of a core reset, beat at edge R+%0d",
+                                                   delay + 1));
+          end
+        join
+        offset = beat_taken_edge - core_reset_edge;
+        if (results_received[matrix] != 1 || offset != delay + 1) begin
+          fail($sformatf("saturated beat granted for edge R+%0d of the core reset: %0d taken, last at edge %s",
+                         delay + 1, results_received[matrix], edge_name("R", offset)));
+        end
+        ready_mode               = READY_ALWAYS;
+        results_expected[matrix] = results_received[matrix];
+        expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after a core reset that met a saturated beat");
+        progress($sformatf("saturated beat taken at edge R+%0d of a core reset: SATURATED clear at R+5 and after",
+                           offset));
+      end
     endtask
 
     // ====================================================================
@@ -2347,6 +2880,91 @@
       queue_matrix_stream(matrix, TABLES_PER_GROUP);
       queue_expected(matrix);
       wait_matrix_done(matrix);
+
+      progress("ctl reset with SATURATED set, matrix running");
+      saturated_ctl_reset();
+
+      progress("clear of SATURATED taken up to the last ctl edge before the ctl logic reset");
+      clear_before_ctl_reset();
+    endtask
+
+    // SATURATED is set by group 0, then beats that never saturate run
+    // across the ctl reset. A STATUS read waits behind held read data and
+    // is taken in the first cycle after the reset.
+    task automatic saturated_ctl_reset();
+      int          matrix;
+      bit          saturated;
+      logic [31:0] value;
+      start_one_saturated_matrix(matrix);
+      take_beat(saturated);
+      expect_saturated(1'b1, "before the ctl reset");
+      ready_mode = READY_TOGGLE;
+      while (results_received[matrix] < 3) begin
+        wait_core(1);
+      end
+      read_data_held(ADDR_ROWS);
+      present_read(ADDR_STATUS);
+      wait_ctl_cycles(2);
+      ctl_reset(4);
+      expect_first_access("read");
+      drive_rready <= 1'b1;
+      wait_rvalid();
+      value = s_axil_rdata;
+      check_saturated(value, 1'b1, "first cycle after the ctl reset");
+      if (results_received[matrix] >= results_expected[matrix]) begin
+        fail("matrix ended before the ctl reset was over");
+      end
+      wait_ctl_cycles(1);
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      expect_status(32'hFFFF_FFFF, SATURATED, "SATURATED kept through the ctl reset");
+      clear_saturated();
+      expect_status(32'hFFFF_FFFF, 32'h0, "SATURATED cleared after the ctl reset");
+    endtask
+
+    // A write of 1 to bit 12 taken at ctl edge Rc+1, Rc+2 or Rc+3 of a ctl
+    // reset. The one at Rc+3 is the last that the port takes, and its
+    // response is lost. Each clears the bit, since the core domain is not
+    // reset and the write was taken.
+    task automatic clear_before_ctl_reset();
+      int matrix;
+      start_saturating_matrix(3, matrix);
+      for (int delay = 0; delay < 3; delay++) begin
+        bit saturated;
+        int taken_edge;
+        next_saturated_beat();
+        take_beat(saturated);
+        expect_saturated(1'b1, "before the clear write and the ctl reset");
+        wait_ctl_aligned();
+        taken_edge = -1;
+        fork
+          ctl_reset(4);
+          begin
+            repeat (delay) @(posedge ctl_clk);
+            present_write(ADDR_STATUS, SATURATED);
+            for (int cycle = 0; cycle < 8 && taken_edge < 0; cycle++) begin
+              @(posedge ctl_clk);
+              if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+                taken_edge      = ctl_edge;
+                axil_write_edge = core_edge;
+                drive_awvalid <= 1'b0;
+                drive_wvalid  <= 1'b0;
+              end
+            end
+          end
+        join
+        if (taken_edge != ctl_reset_edge + 1 + delay) begin
+          fail($sformatf("clear write meant for ctl edge Rc+%0d of the ctl reset taken at ctl edge %0d, Rc is %0d",
+                         delay + 1, taken_edge, ctl_reset_edge));
+        end
+        wait_ctl_cycles(8);
+        expect_saturated(1'b0, $sformatf("clear write taken at ctl edge Rc+%0d of a ctl reset", delay + 1));
+        progress($sformatf("clear write taken at ctl edge Rc+%0d of a ctl reset: SATURATED cleared", delay + 1));
+      end
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      clear_saturated();
+      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the clear writes around the ctl resets");
     endtask
 
     // ====================================================================
@@ -2663,6 +3281,7 @@
     endtask
 
     task automatic test_axil();
+      int          matrix;
       logic [31:0] read_value;
       logic [31:0] id_value;
       logic [11:0] unmapped [11];
@@ -2809,6 +3428,17 @@
       error_meets_clear();
       expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the error and clear sweep");
 
+      progress("SATURATED cleared by writing one");
+      start_saturating_matrix(24, matrix);
+      saturated_clears();
+      progress("SATURATED read around the edge of its beat");
+      saturated_visibility();
+      progress("SATURATED set and cleared around one cycle");
+      saturated_meets_clear();
+      ready_mode = READY_ALWAYS;
+      wait_matrix_done(matrix);
+      clear_saturated();
+
       // a matrix after the register traffic
       axil_write(ADDR_CTRL, 32'h0);
       run_case("basic");
@@ -2849,13 +3479,13 @@
         watchdog_limit = 54000;
         test_reset_core();
       end else if (test_name == "reset_ctl") begin
-        watchdog_limit = 3000;
+        watchdog_limit = 5000;
         test_reset_ctl();
       end else if (test_name == "reset_both") begin
         watchdog_limit = 12000;
         test_reset_both();
       end else if (test_name == "axil") begin
-        watchdog_limit = 9000;
+        watchdog_limit = 12000;
         test_axil();
       end else begin
         fail("unknown test");
@@ -2868,7 +3498,7 @@
       if (act_queue.size() != 0 || idx_queue.size() != 0 || s_act_tvalid || s_idx_tvalid) begin
         fail("beats left in the stream queues");
       end
-      expect_status(BUSY, 32'h0, "idle at the end");
+      expect_status(BUSY | SATURATED, 32'h0, "idle at the end");
       progress($sformatf("%0d result beats checked", results_taken));
       $display("BENCH PASS");
       $finish;
