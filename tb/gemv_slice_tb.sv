// ----------------------------------------------------------------------
// gemv_slice_tb.sv    self-checking testbench of the GEMV slice
// ----------------------------------------------------------------------

module gemv_slice_tb;

  // ====================================================================
  // Limits and register map
  // ====================================================================

  localparam int MAX_ROWS        = 1024;
  localparam int MAX_COLS        = 8192;
  localparam int MAX_INDEX_WORDS = 65536;
  localparam int MAX_MATRICES    = 256;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_ROWS     = 12'h00C;
  localparam logic [11:0] ADDR_COLS     = 12'h010;
  localparam logic [11:0] ADDR_ROW_BASE = 12'h014;

  localparam logic [31:0] BUSY         = 32'h0000_0001;
  localparam logic [31:0] VEC_READY    = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET   = 32'h0000_0004;
  localparam logic [31:0] ERR_START    = 32'h0000_0100;
  localparam logic [31:0] ERR_SHAPE    = 32'h0000_0200;
  localparam logic [31:0] ERR_VEC_LEN  = 32'h0000_0400;
  localparam logic [31:0] ERR_IDX_LAST = 32'h0000_0800;
  localparam logic [31:0] ERRORS       = 32'h0000_0F00;

  localparam int TABLES_PER_GROUP = 0;
  localparam int TABLES_ALL_FIRST = 1;
  localparam int TABLES_EARLIEST  = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;
  localparam int READY_BURSTS = 4;

  localparam int RANDOM_ACT   = 0;
  localparam int RANDOM_IDX   = 1;
  localparam int RANDOM_READY = 2;
  localparam int RANDOM_TEST  = 3;

  // ====================================================================
  // Slice ports
  // ====================================================================

  logic         core_clk;
  logic         ctl_clk;
  logic         core_rst_n;
  logic         ctl_rst_n;

  logic [127:0] s_act_tdata;
  logic         s_act_tvalid;
  logic         s_act_tlast;
  logic         s_act_tready;

  logic [255:0] s_idx_tdata;
  logic [8:0]   s_idx_tuser;
  logic         s_idx_tvalid;
  logic         s_idx_tlast;
  logic         s_idx_tready;

  logic [127:0] m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gemv_slice dut (.*);

  // ====================================================================
  // Inputs set by the sequences
  // ====================================================================

  // The sequences set these copies, and a module process hands them to
  // the slice a quarter period after each falling edge. The simulator
  // does not follow writes made inside class methods into the
  // combinational logic of a netlist, so the slice ports are written
  // from module processes only.
  logic        drive_core_rst_n;
  logic        drive_ctl_rst_n;
  logic [11:0] drive_awaddr;
  logic        drive_awvalid;
  logic [31:0] drive_wdata;
  logic [3:0]  drive_wstrb;
  logic        drive_wvalid;
  logic        drive_bready;
  logic [11:0] drive_araddr;
  logic        drive_arvalid;
  logic        drive_rready;

  // ====================================================================
  // Clocks
  // ====================================================================

  // ctl_clk toggles on every core_clk rising edge, so its rising edges
  // fall on every second one. Edge counters move before the clocks, so a
  // process woken by an edge reads that edge's number.
  real period_ns;
  int  core_edge;
  int  ctl_edge;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    core_clk  = 1'b0;
    ctl_clk   = 1'b0;
    core_edge = 0;
    ctl_edge  = 0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_edge = core_edge + 1;
      if (!ctl_clk) begin
        ctl_edge = ctl_edge + 1;
      end
      core_clk = 1'b1;
      ctl_clk  = ~ctl_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // ctl_clk rises on the odd core_clk edges
  function automatic bit is_ctl_edge(input int edge_number);
    return edge_number % 2 == 1;
  endfunction

  always @(negedge core_clk) begin : input_hand_over
    #(period_ns / 4.0);
    core_rst_n     = drive_core_rst_n;
    ctl_rst_n      = drive_ctl_rst_n;
    s_axil_awaddr  = drive_awaddr;
    s_axil_awvalid = drive_awvalid;
    s_axil_wdata   = drive_wdata;
    s_axil_wstrb   = drive_wstrb;
    s_axil_wvalid  = drive_wvalid;
    s_axil_bready  = drive_bready;
    s_axil_araddr  = drive_araddr;
    s_axil_arvalid = drive_arvalid;
    s_axil_rready  = drive_rready;
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  bit    failed;
  string test_name;
  int    watchdog_limit = 70000;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (core edge %0d, %0t)", test_name, reason, core_edge, $time);
      $finish;
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", core_edge, message);
  endfunction

  always @(posedge core_clk) begin : watchdog
    if (core_edge > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
    end
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Each user draws from its own xorshift state, so that the sequence
  // does not depend on the order in which processes wake at an edge.
  int unsigned random_state [4];

  function automatic int unsigned random_next(input int user);
    int unsigned value;
    value              = random_state[user];
    value              = value ^ (value << 13);
    value              = value ^ (value >> 17);
    value              = value ^ (value << 5);
    random_state[user] = value;
    return value;
  endfunction

  function automatic int random_below(input int user, input int limit);
    return int'(random_next(user) % limit);
  endfunction

  function automatic int random_between(input int user, input int low, input int high);
    return low + random_below(user, high - low + 1);
  endfunction

  // ====================================================================
  // Case store
  // ====================================================================

  string        cases_dir;
  string        case_name;
  int           case_rows;
  int           case_cols;
  int           case_row_base;
  logic [15:0]  case_shape   [0:2];
  logic [15:0]  case_vector  [0:MAX_COLS-1];
  logic [255:0] case_tables  [0:MAX_ROWS-1];
  logic [63:0]  case_indices [0:MAX_INDEX_WORDS-1];
  logic [15:0]  case_results [0:MAX_ROWS-1];

  // ====================================================================
  // Matrix bookkeeping
  // ====================================================================

  int     lanes;
  int     beats_per_group;
  int     matrix_count;
  string  matrix_name        [MAX_MATRICES];
  int     matrix_cols        [MAX_MATRICES];
  int     matrix_groups      [MAX_MATRICES];
  int     matrix_start_edge  [MAX_MATRICES];
  int     results_expected   [MAX_MATRICES];
  int     results_received   [MAX_MATRICES];
  int     result_first_edge  [MAX_MATRICES];
  int     result_last_edge   [MAX_MATRICES];
  int     act_first_edge     [MAX_MATRICES];
  int     act_tlast_edge     [MAX_MATRICES];
  int     index_first_edge   [MAX_MATRICES];
  int     group_first_edge   [int];

  // ====================================================================
  // Activation stream driver
  // ====================================================================

  typedef struct {
    logic [127:0] data;
    logic         last;
    int           matrix;
  } act_beat_t;

  act_beat_t act_queue [$];
  act_beat_t act_current;
  int        act_idle_percent;
  bit        act_drop;
  int        act_accepted;
  int        act_accept_edge = -1;

  always @(posedge core_clk) begin : act_driver
    bit holding;
    holding = (s_act_tvalid === 1'b1);
    if (s_act_tvalid === 1'b1 && s_act_tready === 1'b1) begin
      holding         = 1'b0;
      act_accepted    = act_accepted + 1;
      act_accept_edge = core_edge;
      if (act_current.matrix >= 0) begin
        if (act_first_edge[act_current.matrix] < 0) begin
          act_first_edge[act_current.matrix] = core_edge;
        end
        if (act_current.last) begin
          act_tlast_edge[act_current.matrix] = core_edge;
        end
      end
    end
    if (act_drop) begin
      holding  = 1'b0;
      act_drop = 1'b0;
    end
    if (!holding) begin
      if (act_queue.size() > 0 && random_below(RANDOM_ACT, 100) >= act_idle_percent) begin
        act_current = act_queue.pop_front();
        s_act_tvalid <= 1'b1;
        s_act_tdata  <= act_current.data;
        s_act_tlast  <= act_current.last;
      end else begin
        s_act_tvalid <= 1'b0;
        s_act_tdata  <= {4{random_next(RANDOM_ACT)}};
        s_act_tlast  <= random_next(RANDOM_ACT) > 32'h7FFF_FFFF;
      end
    end
  end

  // ====================================================================
  // Index and table stream driver
  // ====================================================================

  typedef struct {
    logic [255:0] data;
    logic [8:0]   user;
    logic         last;
    int           matrix;
    bit           is_table;
    bit           first;
    int           group;
    int           lane;
  } idx_beat_t;

  typedef struct {
    int matrix;
    int group;
    int lane;
    int accept_edge;
  } index_taken_t;

  idx_beat_t idx_queue [$];
  idx_beat_t idx_current;
  int        idx_idle_percent;
  bit        idx_drop;
  int        idx_accepted;
  int        idx_tables_accepted;
  int        idx_index_accepted;
  int        idx_accept_edge = -1;
  index_taken_t index_log [$];

  always @(posedge core_clk) begin : idx_driver
    bit holding;
    holding = (s_idx_tvalid === 1'b1);
    if (s_idx_tvalid === 1'b1 && s_idx_tready === 1'b1) begin
      holding         = 1'b0;
      idx_accepted    = idx_accepted + 1;
      idx_accept_edge = core_edge;
      if (idx_current.is_table) begin
        idx_tables_accepted = idx_tables_accepted + 1;
      end else begin
        idx_index_accepted = idx_index_accepted + 1;
        index_log.push_back('{idx_current.matrix, idx_current.group, idx_current.lane, core_edge});
      end
      if (idx_current.first && idx_current.matrix >= 0) begin
        index_first_edge[idx_current.matrix] = core_edge;
      end
    end
    if (idx_drop) begin
      holding  = 1'b0;
      idx_drop = 1'b0;
    end
    if (!holding) begin
      if (idx_queue.size() > 0 && random_below(RANDOM_IDX, 100) >= idx_idle_percent) begin
        idx_current = idx_queue.pop_front();
        s_idx_tvalid <= 1'b1;
        s_idx_tdata  <= idx_current.data;
        s_idx_tuser  <= idx_current.user;
        s_idx_tlast  <= idx_current.last;
      end else begin
        s_idx_tvalid <= 1'b0;
        s_idx_tdata  <= {8{random_next(RANDOM_IDX)}};
        s_idx_tuser  <= 9'(random_next(RANDOM_IDX));
        s_idx_tlast  <= random_next(RANDOM_IDX) > 32'h7FFF_FFFF;
      end
    end
  end

  // ====================================================================
  // Result stream monitor
  // ====================================================================

  typedef struct {
    logic [127:0] data;
    logic         last;
    int           matrix;
    int           group;
    int           beat;
  } result_beat_t;

  result_beat_t expected_results [$];
  int           ready_mode;
  int           ready_percent = 100;
  bit           ready_hold_last;
  int           ready_burst_left;
  int           results_taken;
  bit           result_waiting;
  logic [127:0] result_waiting_data;
  logic         result_waiting_last;

  function automatic void check_result_beat(input logic [127:0] data, input logic last);
    result_beat_t expected;
    if (expected_results.size() == 0) begin
      fail($sformatf("result beat %h (tlast %b) with none expected", data, last));
      return;
    end
    expected = expected_results.pop_front();
    if (data !== expected.data) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (data[16*slot +: 16] !== expected.data[16*slot +: 16]) begin
          fail($sformatf("%s group %0d beat %0d: lane %0d (row %0d) gave %h, expected %h",
                         matrix_name[expected.matrix], expected.group, expected.beat, 8 * expected.beat + slot,
                         expected.group * lanes + 8 * expected.beat + slot,
                         data[16*slot +: 16], expected.data[16*slot +: 16]));
          return;
        end
      end
    end
    if (last !== expected.last) begin
      fail($sformatf("%s group %0d beat %0d: m_res_tlast %b, expected %b",
                     matrix_name[expected.matrix], expected.group, expected.beat, last, expected.last));
    end
    results_received[expected.matrix]++;
    if (result_first_edge[expected.matrix] < 0) begin
      result_first_edge[expected.matrix] = core_edge;
    end
    result_last_edge[expected.matrix] = core_edge;
    if (expected.beat == 0) begin
      group_first_edge[expected.matrix * 65536 + expected.group] = core_edge;
    end
  endfunction

  // Before the power-on reset has acted the port registers hold any
  // value, so the consumer stays not ready and nothing is judged.
  always @(posedge core_clk) begin : result_monitor
    if (!checks_on) begin
      result_waiting = 1'b0;
      m_res_tready <= 1'b0;
    end else if (result_waiting && !core_in_reset_span()) begin
      if (m_res_tvalid !== 1'b1) begin
        fail("m_res_tvalid dropped before the beat was taken");
      end else if (m_res_tdata !== result_waiting_data || m_res_tlast !== result_waiting_last) begin
        fail("result beat changed while it waited for m_res_tready");
      end
    end
    if (checks_on) begin
      result_waiting      = (m_res_tvalid === 1'b1 && m_res_tready === 1'b0);
      result_waiting_data = m_res_tdata;
      result_waiting_last = m_res_tlast;
      if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
        results_taken = results_taken + 1;
        check_result_beat(m_res_tdata, m_res_tlast);
      end
    end
    if (!checks_on) begin
      m_res_tready <= 1'b0;
    end else if (ready_hold_last && expected_results.size() == 1) begin
      m_res_tready <= 1'b0;
    end else begin
      case (ready_mode)
        READY_ALWAYS: m_res_tready <= 1'b1;
        READY_TOGGLE: m_res_tready <= !m_res_tready;
        READY_RANDOM: m_res_tready <= (random_below(RANDOM_READY, 100) < ready_percent);
        READY_BURSTS: begin
          if (ready_burst_left == 0) begin
            m_res_tready <= !m_res_tready;
            ready_burst_left  = m_res_tready ? random_between(RANDOM_READY, 40, 400)
                                             : random_between(RANDOM_READY, 1, 12);
          end else begin
            ready_burst_left--;
          end
        end
        default:      m_res_tready <= 1'b0;
      endcase
    end
  end

  // ====================================================================
  // Reset windows
  // ====================================================================

  // A reset pin driven low after edge R for L cycles is sampled low at
  // edges R+1 to R+L. Through the three synchronizer stages the logic is
  // reset at edges R+4 to R+L+3, where no port may take or offer a beat,
  // and the ports take beats again at edge R+L+4.
  bit checks_on;
  int core_reset_edge   = -100;
  int core_reset_length = 0;
  int ctl_reset_edge    = -100;
  int ctl_reset_length  = 0;

  function automatic bit core_in_reset_span();
    return core_edge > core_reset_edge && core_edge <= core_reset_edge + core_reset_length + 3;
  endfunction

  function automatic bit core_ports_closed();
    return core_edge >= core_reset_edge + 4 && core_edge <= core_reset_edge + core_reset_length + 3;
  endfunction

  function automatic bit ctl_in_reset_span();
    return ctl_edge > ctl_reset_edge && ctl_edge <= ctl_reset_edge + ctl_reset_length + 3;
  endfunction

  function automatic bit ctl_ports_closed();
    return ctl_edge >= ctl_reset_edge + 4 && ctl_edge <= ctl_reset_edge + ctl_reset_length + 3;
  endfunction

  always @(posedge core_clk) begin : core_port_monitor
    if (core_ports_closed()) begin
      if (s_act_tready !== 1'b0 || s_idx_tready !== 1'b0 || m_res_tvalid !== 1'b0) begin
        fail($sformatf("core port open while the core logic is in reset (act ready %b, idx ready %b, res valid %b)",
                       s_act_tready, s_idx_tready, m_res_tvalid));
      end
    end
    if (checks_on && $isunknown({s_act_tready, s_idx_tready, m_res_tvalid, scan_out})) begin
      fail("unknown level on a core control output");
    end
    if (checks_on && m_res_tvalid === 1'b1 && $isunknown({m_res_tlast, m_res_tdata})) begin
      fail("unknown bits in a valid result beat");
    end
  end

  // ====================================================================
  // AXI4-Lite monitor
  // ====================================================================

  bit          axil_checks_on;
  bit          axil_write_taken;
  bit          axil_read_taken;
  bit          axil_b_waiting;
  bit          axil_r_waiting;
  logic [31:0] axil_r_waiting_data;

  always @(posedge ctl_clk) begin : axil_monitor
    bit write_now;
    bit read_now;
    write_now = (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1);
    read_now  = (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
    if (ctl_ports_closed()) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        fail("AXI4-Lite port open while the ctl logic is in reset");
      end
    end
    if (axil_checks_on && !ctl_in_reset_span()) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("unknown level on an AXI4-Lite control output");
      end
      if (s_axil_awready !== s_axil_wready) begin
        fail("awready and wready differ");
      end
      if (s_axil_awready === 1'b1 && !(s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1)) begin
        fail("write taken without both address and data valid");
      end
      if (s_axil_arready === 1'b1 && s_axil_arvalid !== 1'b1) begin
        fail("arready raised without a read");
      end
      if (write_now && axil_b_waiting) begin
        fail("new write taken while a write response waits");
      end
      if (read_now && axil_r_waiting) begin
        fail("new read taken while read data waits");
      end
      if (axil_write_taken && s_axil_bvalid !== 1'b1) begin
        fail("no write response in the cycle after the write");
      end
      if (s_axil_bvalid === 1'b1 && !axil_write_taken && !axil_b_waiting) begin
        fail("write response without a write");
      end
      if (axil_b_waiting && s_axil_bvalid !== 1'b1) begin
        fail("write response withdrawn before bready");
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00) begin
        fail("bresp is not OKAY");
      end
      if (axil_read_taken && s_axil_rvalid !== 1'b1) begin
        fail("no read data in the cycle after the read");
      end
      if (s_axil_rvalid === 1'b1 && !axil_read_taken && !axil_r_waiting) begin
        fail("read data without a read");
      end
      if (axil_r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== axil_r_waiting_data)) begin
        fail("read data changed or withdrawn before rready");
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00) begin
        fail("rresp is not OKAY");
      end
    end
    if (ctl_in_reset_span()) begin
      axil_write_taken = 1'b0;
      axil_read_taken  = 1'b0;
      axil_b_waiting   = 1'b0;
      axil_r_waiting   = 1'b0;
    end else begin
      axil_write_taken    = write_now;
      axil_read_taken     = read_now;
      axil_b_waiting      = (s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1);
      axil_r_waiting      = (s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1);
      axil_r_waiting_data = s_axil_rdata;
    end
  end

  // ====================================================================
  // Sequences
  // ====================================================================

  // The sequences are methods of a class, so that the simulator keeps
  // each as one function. As module tasks they are copied into every
  // caller, and the compiled bench grows past ten megabytes of C++.
  class bench_steps;

    task automatic wait_core(input int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    // negedge of core_clk whose next rising edge is also a ctl_clk edge
    task automatic wait_ctl_aligned();
      @(negedge core_clk);
      while (ctl_clk) begin
        @(negedge core_clk);
      end
    endtask

    function automatic int count_lines(input string path);
      int    file;
      int    lines;
      string text;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail({"cannot open ", path});
        return 0;
      end
      lines = 0;
      while ($fgets(text, file) > 0) begin
        if (text.len() > 1) begin
          lines++;
        end
      end
      $fclose(file);
      return lines;
    endfunction

    function automatic void expect_lines(input string path, input int lines);
      int found;
      found = count_lines(path);
      if (found != lines) begin
        fail($sformatf("%s has %0d lines, the shape needs %0d", path, found, lines));
      end
    endfunction

    function automatic void load_case(input string name);
      string folder;
      folder    = {cases_dir, "/", name};
      case_name = name;
      expect_lines({folder, "/shape.hex"}, 3);
      $readmemh({folder, "/shape.hex"}, case_shape);
      if ($isunknown({case_shape[0], case_shape[1], case_shape[2]})) begin
        fail({"unreadable shape in ", folder});
      end
      case_rows     = int'(case_shape[0]);
      case_cols     = int'(case_shape[1]);
      case_row_base = int'(case_shape[2][7:0]);
      if (case_rows < 1 || case_rows > MAX_ROWS || case_cols < 64 || case_cols > MAX_COLS
          || case_cols % 64 != 0 || case_rows * case_cols / 16 > MAX_INDEX_WORDS) begin
        fail($sformatf("case %s has a shape the bench cannot hold (%0d x %0d)", name, case_rows, case_cols));
      end
      expect_lines({folder, "/vector.hex"}, case_cols);
      expect_lines({folder, "/tables.hex"}, case_rows);
      expect_lines({folder, "/indices.hex"}, case_rows * case_cols / 16);
      expect_lines({folder, "/results.hex"}, case_rows);
      $readmemh({folder, "/vector.hex"}, case_vector, 0, case_cols - 1);
      $readmemh({folder, "/tables.hex"}, case_tables, 0, case_rows - 1);
      $readmemh({folder, "/indices.hex"}, case_indices, 0, case_rows * case_cols / 16 - 1);
      $readmemh({folder, "/results.hex"}, case_results, 0, case_rows - 1);
      for (int row = 0; row < case_rows; row++) begin
        if ($isunknown({case_tables[row], case_results[row]})) begin
          fail($sformatf("case %s row %0d did not load", name, row));
        end
      end
    endfunction

    function automatic int new_matrix();
      int matrix;
      matrix = matrix_count;
      matrix_count++;
      if (matrix >= MAX_MATRICES) begin
        fail("too many matrices in one run");
      end
      matrix_name[matrix]       = case_name;
      matrix_cols[matrix]       = case_cols;
      matrix_groups[matrix]     = (case_rows + lanes - 1) / lanes;
      matrix_start_edge[matrix] = -1;
      results_expected[matrix]  = 0;
      results_received[matrix]  = 0;
      result_first_edge[matrix] = -1;
      result_last_edge[matrix]  = -1;
      act_first_edge[matrix]    = -1;
      act_tlast_edge[matrix]    = -1;
      index_first_edge[matrix]  = -1;
      return matrix;
    endfunction

    // Rows shifted across the lanes and columns turned inside every group
    // of four. A row's result depends on its own table and indices only,
    // and the fused four-input sum does not depend on the order of its
    // products, so every row keeps its expected result. Rows repeat where
    // the case has fewer rows than lanes.
    logic [15:0]  original_vector  [0:MAX_COLS-1];
    logic [255:0] original_tables  [0:MAX_ROWS-1];
    logic [63:0]  original_indices [0:MAX_INDEX_WORDS-1];
    logic [15:0]  original_results [0:MAX_ROWS-1];

    function automatic void derive_case(input int shift, input int turn);
      int rows;
      int words;
      rows  = case_rows * ((lanes + case_rows - 1) / case_rows);
      words = case_cols / 16;
      if (rows > 256 || rows * words > MAX_INDEX_WORDS) begin
        fail($sformatf("case %s is too large to shift", case_name));
      end
      for (int column = 0; column < case_cols; column++) begin
        original_vector[column] = case_vector[column];
      end
      for (int row = 0; row < case_rows; row++) begin
        original_tables[row]  = case_tables[row];
        original_results[row] = case_results[row];
        for (int word = 0; word < words; word++) begin
          original_indices[row * words + word] = case_indices[row * words + word];
        end
      end
      for (int column = 0; column < case_cols; column++) begin
        case_vector[column] = original_vector[4 * (column / 4) + (column % 4 + turn) % 4];
      end
      for (int row = 0; row < rows; row++) begin
        int source;
        source            = (row + shift) % case_rows;
        case_tables[row]  = original_tables[source];
        case_results[row] = original_results[source];
        for (int word = 0; word < words; word++) begin
          logic [63:0] indices;
          indices = original_indices[source * words + word];
          for (int nibble = 0; nibble < 16; nibble++) begin
            case_indices[row * words + word][4*nibble +: 4] = indices[4 * (4 * (nibble / 4) + (nibble % 4 + turn) % 4) +: 4];
          end
        end
      end
      case_rows = rows;
      case_name = $sformatf("%s (rows shifted %0d, columns turned %0d)", case_name, shift, turn);
    endfunction

    // Rows whose results are powers of two, exact by the rules of the
    // numerics. In the first kind 32 x 32 - 32 x 32 + 2^-d meet in one
    // group, so the sum is normalized from each position of the window,
    // and 2^-d falls out of the window from d = 21 on (result +0). In the
    // second kind one product gives 2^-d down to the smallest subnormal,
    // and 2^-25 is a tie that rounds to a signed zero. In the third kind a
    // partial sum of 1 + 2^-11 (with 2^-23 more in odd variants) meets
    // 2^-24 in either order, a tie in FP32 whose rounding decides the
    // FP16 tie after it. The fourth kind adds one bit 2^-(47-i) far below
    // the guard, for each place i of the lost part, which breaks the tie.
    function automatic logic [15:0] power_of_two(input int d, input bit negative);
      logic [15:0] code;
      code = (d <= 14) ? 16'((15 - d) << 10) : 16'(1 << (24 - d));
      return negative ? (code | 16'h8000) : code;
    endfunction

    function automatic void make_exact_case();
      int row;
      case_name     = "exact powers of two";
      case_cols     = 64;
      case_row_base = 64;
      for (int column = 0; column < case_cols; column++) begin
        case_vector[column] = 16'h0000;
      end
      case_vector[0] = 16'h5000;
      case_vector[1] = 16'h5000;
      case_vector[2] = 16'h3C00;
      case_vector[3] = 16'h3800;
      for (int column = 8; column < 24; column++) begin
        case_vector[column] = (column % 4 == 3) ? 16'h0001 : 16'h3C00;
      end
      row = 0;
      for (int step = 0; step < 50; step++) begin
        for (int sign = 0; sign < 2; sign++) begin
          int          d;
          bit          negative;
          logic [15:0] levels [16];
          logic [63:0] word;
          d        = (step < 24) ? step : step - 24;
          negative = (sign == 1);
          foreach (levels[level]) begin
            levels[level] = 16'h0000;
          end
          word = '0;
          if (step < 24) begin
            levels[1]         = 16'h5000;
            levels[2]         = 16'hD000;
            levels[3]         = power_of_two(d, negative);
            word[11:0]        = 12'h321;
            case_results[row] = (d <= 20) ? power_of_two(d, negative) : 16'h0000;
          end else if (step < 49) begin
            levels[3]         = power_of_two(d, negative);
            word[11:8]        = 4'h3;
            case_results[row] = power_of_two(d, negative);
          end else begin
            levels[4]         = negative ? 16'h8001 : 16'h0001;
            word[15:12]       = 4'h4;
            case_results[row] = negative ? 16'h8000 : 16'h0000;
          end
          foreach (levels[level]) begin
            case_tables[row][16*level +: 16] = levels[level];
          end
          for (int index_word = 0; index_word < case_cols / 16; index_word++) begin
            case_indices[row * (case_cols / 16) + index_word] = (index_word == 0) ? word : 64'h0;
          end
          row++;
        end
      end
      for (int variant = 0; variant < 16; variant++) begin
        int          first;
        int          second;
        int          big_column;
        int          tiny_column;
        logic [15:0] sign;
        logic [63:0] words [2];
        first       = 8 + 4 * (variant % 2);
        second      = first + 8;
        big_column  = (variant & 2) != 0 ? second : first;
        tiny_column = (variant & 2) != 0 ? first : second;
        sign        = (variant & 8) != 0 ? 16'h8000 : 16'h0000;
        words       = '{64'h0, 64'h0};
        words[big_column / 16][4 * (big_column % 16) +: 8] = 8'h65;
        if ((variant & 4) != 0) begin
          words[big_column / 16][4 * (big_column % 16 + 2) +: 4] = 4'h8;
        end
        words[tiny_column / 16][4 * (tiny_column % 16) +: 4] = 4'h7;
        case_tables[row] = {112'h0, 16'h0002 | sign, 16'h0001 | sign, 16'h1000 | sign, 16'h3C00 | sign, 80'h0};
        case_indices[row * (case_cols / 16)]     = words[0];
        case_indices[row * (case_cols / 16) + 1] = words[1];
        case_indices[row * (case_cols / 16) + 2] = 64'h0;
        case_indices[row * (case_cols / 16) + 3] = 64'h0;
        case_results[row] = ((variant & 4) != 0 ? 16'h3C01 : 16'h3C00) | sign;
        row++;
      end
      for (int place = 5; place <= 20; place++) begin
        for (int order = 0; order < 2; order++) begin
          int          first;
          int          big_column;
          int          tiny_column;
          logic [63:0] words [2];
          first       = 8 + 4 * (place % 2);
          big_column  = (order == 1) ? first + 8 : first;
          tiny_column = (order == 1) ? first : first + 8;
          words       = '{64'h0, 64'h0};
          words[big_column / 16][4 * (big_column % 16) +: 8]   = 8'h65;
          words[tiny_column / 16][4 * (tiny_column % 16) +: 4] = 4'h7;
          words[tiny_column / 16][4 * (tiny_column % 16 + 3) +: 4] = 4'h9;
          case_tables[row] = {96'h0, power_of_two(23 - place, 1'b0), 16'h0, 16'h0001, 16'h1000, 16'h3C00, 80'h0};
          case_indices[row * (case_cols / 16)]     = words[0];
          case_indices[row * (case_cols / 16) + 1] = words[1];
          case_indices[row * (case_cols / 16) + 2] = 64'h0;
          case_indices[row * (case_cols / 16) + 3] = 64'h0;
          case_results[row] = 16'h3C01;
          row++;
        end
      end
      case_rows = row;
    endfunction

    // The north port takes one index beat per cycle, and one cycle more
    // for each pair in a row that shares a write channel. The skid buffer
    // behind the port can take such a pair back to back and pay later, so
    // the bound is on a whole group, with one cycle more for the refill
    // after the table beats ahead of the group.
    function automatic void check_north_rate(input int matrix, input int groups);
      for (int group = 0; group < groups && group < matrix_groups[matrix]; group++) begin
        int beats;
        int pairs;
        int first_edge;
        int last_edge;
        int last_lane;
        beats = 0;
        pairs = 0;
        foreach (index_log[entry]) begin
          if (index_log[entry].matrix == matrix && index_log[entry].group == group) begin
            if (beats == 0) begin
              first_edge = index_log[entry].accept_edge;
            end else if (index_log[entry].lane % 2 == last_lane % 2) begin
              pairs++;
            end
            beats++;
            last_edge = index_log[entry].accept_edge;
            last_lane = index_log[entry].lane;
          end
        end
        if (beats < 2) begin
          fail($sformatf("%s group %0d: too few index beats to check the north port rate", matrix_name[matrix], group));
        end else if (last_edge - first_edge > beats + pairs) begin
          fail($sformatf("%s group %0d: %0d index beats took %0d cycles, the bound is %0d",
                         matrix_name[matrix], group, beats, last_edge - first_edge + 1, beats + pairs + 1));
        end
      end
    endfunction

    // ====================================================================
    // AXI4-Lite master
    // ====================================================================

    int axil_write_edge;
    int axil_read_edge;
    int axil_read_latency;

    task automatic axil_write_full(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input int address_delay,
                                   input int data_delay, input int response_delay);
      int waited;
      drive_bready <= (response_delay == 0);
      fork
        begin
          repeat (address_delay) @(posedge ctl_clk);
          drive_awaddr  <= address;
          drive_awvalid <= 1'b1;
        end
        begin
          repeat (data_delay) @(posedge ctl_clk);
          drive_wdata  <= data;
          drive_wstrb  <= strobe;
          drive_wvalid <= 1'b1;
        end
      join
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("write of %h to %h not taken", data, address));
        end
      end while (!(s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1));
      axil_write_edge = core_edge;
      drive_awvalid <= 1'b0;
      drive_wvalid  <= 1'b0;
      drive_awaddr  <= 12'(random_next(RANDOM_TEST));
      drive_wdata   <= random_next(RANDOM_TEST);
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("no response to the write of %h to %h", data, address));
        end
        if (waited == response_delay) begin
          drive_bready <= 1'b1;
        end
      end while (!(s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1));
      @(negedge core_clk);
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF);
      axil_write_full(address, data, strobe, 0, 0, 0);
    endtask

    task automatic axil_read_full(input logic [11:0] address, input int response_delay,
                                  output logic [31:0] data);
      int waited;
      drive_araddr  <= address;
      drive_arvalid <= 1'b1;
      drive_rready  <= (response_delay == 0);
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("read of %h not taken", address));
        end
      end while (!(s_axil_arready === 1'b1));
      axil_read_edge    = core_edge;
      axil_read_latency = waited;
      drive_arvalid <= 1'b0;
      drive_araddr  <= 12'(random_next(RANDOM_TEST));
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("no data for the read of %h", address));
        end
        if (waited == response_delay) begin
          drive_rready <= 1'b1;
        end
      end while (!(s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1));
      data = s_axil_rdata;
      @(negedge core_clk);
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
      axil_read_full(address, 0, data);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input string what);
      logic [31:0] value;
      axil_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
      end
    endtask

    task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
      logic [31:0] value;
      axil_read(ADDR_STATUS, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
      end
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                               input int reads, input string what);
      logic [31:0] value;
      for (int read = 0; read < reads; read++) begin
        axil_read(ADDR_STATUS, value);
        if ((value & mask) === (expected & mask)) begin
          return;
        end
      end
      fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, value, expected, mask));
    endtask

    // ====================================================================
    // Stream contents
    // ====================================================================

    function automatic act_beat_t vector_beat(input int beat, input int matrix);
      act_beat_t result;
      for (int element = 0; element < 8; element++) begin
        result.data[16*element +: 16] = case_vector[8 * beat + element];
      end
      result.last   = (beat == case_cols / 8 - 1);
      result.matrix = matrix;
      return result;
    endfunction

    function automatic void queue_vector(input int matrix);
      for (int beat = 0; beat < case_cols / 8; beat++) begin
        act_queue.push_back(vector_beat(beat, matrix));
      end
    endfunction

    function automatic idx_beat_t table_beat(input int row, input int matrix);
      idx_beat_t result;
      result.data     = case_tables[row];
      result.user     = {1'b1, 8'(case_row_base + row)};
      result.last     = random_next(RANDOM_TEST) > 32'h7FFF_FFFF;
      result.matrix   = matrix;
      result.is_table = 1'b1;
      result.first    = 1'b0;
      result.group    = -1;
      result.lane     = -1;
      return result;
    endfunction

    function automatic int group_rows(input int group);
      int rows;
      rows = case_rows - group * lanes;
      return (rows < lanes) ? rows : lanes;
    endfunction

    // beat n of a group goes to lane n mod R as that lane's beat n div R
    function automatic void index_beats(input int matrix, input int group, output idx_beat_t beats [$]);
      int rows;
      int words_per_row;
      int last_group;
      rows          = group_rows(group);
      words_per_row = case_cols / 16;
      last_group    = (case_rows + lanes - 1) / lanes - 1;
      beats.delete();
      for (int beat = 0; beat < rows * case_cols / 64; beat++) begin
        idx_beat_t result;
        int        row;
        int        lane_beat;
        row       = group * lanes + beat % rows;
        lane_beat = beat / rows;
        for (int word = 0; word < 4; word++) begin
          result.data[64*word +: 64] = case_indices[row * words_per_row + 4 * lane_beat + word];
        end
        result.user     = {1'b0, 8'(random_next(RANDOM_TEST))};
        result.last     = (group == last_group && beat == rows * case_cols / 64 - 1);
        result.matrix   = matrix;
        result.is_table = 1'b0;
        result.first    = (group == 0 && beat == 0);
        result.group    = group;
        result.lane     = beat % rows;
        beats.push_back(result);
      end
    endfunction

    // The table of row r reuses the address of row r-256, so with tables
    // sent as early as allowed it follows the first index beat of that
    // row's group, where the old user's reload has become pending.
    function automatic void queue_matrix_stream(input int matrix, input int table_mode);
      int        groups;
      idx_beat_t beats [$];
      groups = (case_rows + lanes - 1) / lanes;
      if (table_mode != TABLES_PER_GROUP) begin
        for (int row = 0; row < case_rows && row < 256; row++) begin
          idx_queue.push_back(table_beat(row, matrix));
        end
      end
      for (int group = 0; group < groups; group++) begin
        if (table_mode == TABLES_PER_GROUP) begin
          for (int row = group * lanes; row < group * lanes + group_rows(group); row++) begin
            idx_queue.push_back(table_beat(row, matrix));
          end
        end
        index_beats(matrix, group, beats);
        for (int beat = 0; beat < beats.size(); beat++) begin
          idx_queue.push_back(beats[beat]);
          if (beat == 0 && table_mode != TABLES_PER_GROUP) begin
            for (int row = 256 + group * lanes; row < 256 + (group + 1) * lanes && row < case_rows; row++) begin
              if (table_mode == TABLES_ALL_FIRST) begin
                fail("more than 256 rows need tables sent with their groups");
              end
              idx_queue.push_back(table_beat(row, matrix));
            end
          end
        end
      end
    endfunction

    function automatic void queue_expected(input int matrix);
      int groups;
      groups = (case_rows + lanes - 1) / lanes;
      for (int group = 0; group < groups; group++) begin
        for (int beat = 0; beat < beats_per_group; beat++) begin
          result_beat_t result;
          result.data = '0;
          for (int slot = 0; slot < 8; slot++) begin
            int lane;
            lane = 8 * beat + slot;
            if (lane < group_rows(group)) begin
              result.data[16*slot +: 16] = case_results[group * lanes + lane];
            end
          end
          result.last   = (group == groups - 1 && beat == beats_per_group - 1);
          result.matrix = matrix;
          result.group  = group;
          result.beat   = beat;
          expected_results.push_back(result);
          results_expected[matrix]++;
        end
      end
    endfunction

    function automatic int index_beats_in_queue();
      int count;
      count = 0;
      foreach (idx_queue[beat]) begin
        if (!idx_queue[beat].is_table) begin
          count++;
        end
      end
      return count;
    endfunction

    // ====================================================================
    // Matrix control
    // ====================================================================

    logic [31:0] errors_expected;

    task automatic program_shape();
      axil_write(ADDR_ROWS, case_rows);
      axil_write(ADDR_COLS, case_cols);
      axil_write(ADDR_ROW_BASE, case_row_base);
    endtask

    task automatic start_matrix(input int matrix, input bit keep_vector);
      axil_write(ADDR_CTRL, {30'b0, keep_vector, 1'b1});
      matrix_start_edge[matrix] = axil_write_edge;
    endtask

    function automatic int matrix_timeout(input int matrix);
      return 20000 + 24 * (matrix_cols[matrix] / 8 + matrix_groups[matrix] * (matrix_cols[matrix] / 4 + 64));
    endfunction

    // every result beat of the matrix taken, then BUSY clear
    task automatic wait_results(input int matrix);
      int waited;
      bit busy_seen;
      waited    = 0;
      busy_seen = 1'b0;
      while (results_received[matrix] < results_expected[matrix]) begin
        wait_core(1);
        waited++;
        if (waited > matrix_timeout(matrix)) begin
          fail($sformatf("%s: %0d of %0d result beats after %0d cycles", matrix_name[matrix],
                         results_received[matrix], results_expected[matrix], waited));
        end
        if (!busy_seen && results_received[matrix] > 0 && results_expected[matrix] - results_received[matrix] > 2) begin
          expect_status(BUSY, BUSY, $sformatf("%s running", matrix_name[matrix]));
          busy_seen = 1'b1;
        end
      end
      if (index_first_edge[matrix] >= 0 && index_first_edge[matrix] <= matrix_start_edge[matrix]) begin
        fail($sformatf("%s: first index beat taken at edge %0d, before its START at edge %0d",
                       matrix_name[matrix], index_first_edge[matrix], matrix_start_edge[matrix]));
      end
    endtask

    task automatic wait_matrix_done(input int matrix);
      wait_results(matrix);
      wait_status(BUSY, 32'h0, 4, $sformatf("BUSY after the last beat of %s", matrix_name[matrix]));
      expect_status(ERRORS, errors_expected, $sformatf("error bits after %s", matrix_name[matrix]));
      progress($sformatf("%s: %0d result beats checked", matrix_name[matrix], results_received[matrix]));
    endtask

    // one matrix from start to finish
    task automatic run_case(input string name, input int table_mode = TABLES_PER_GROUP,
                            input bit keep_vector = 1'b0, input bit send_vector = 1'b1);
      load_case(name);
      run_loaded_case(table_mode, keep_vector, send_vector);
    endtask

    task automatic run_loaded_case(input int table_mode = TABLES_PER_GROUP,
                                   input bit keep_vector = 1'b0, input bit send_vector = 1'b1);
      int matrix;
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, keep_vector);
      if (send_vector) begin
        queue_vector(matrix);
      end
      queue_matrix_stream(matrix, table_mode);
      queue_expected(matrix);
      wait_matrix_done(matrix);
    endtask

    // Each matrix is set up while the one before runs. Its shape is written
    // once the running matrix holds a complete vector, and its vector then
    // waits at the west port until BUSY clears.
    task automatic run_back_to_back(input string names [$], input bit randomize_rates);
      int previous;
      int matrix;
      previous = -1;
      foreach (names[position]) begin
        load_case(names[position]);
        matrix = new_matrix();
        if (previous >= 0) begin
          logic [31:0] value;
          int          reads;
          reads = 0;
          do begin
            axil_read(ADDR_STATUS, value);
            reads++;
            if (reads > 20000) begin
              fail($sformatf("%s never showed a complete vector", matrix_name[previous]));
            end
          end while (!value[1] && results_received[previous] < results_expected[previous]);
        end
        if (randomize_rates) begin
          act_idle_percent = random_between(RANDOM_TEST, 0, 60);
          idx_idle_percent = random_between(RANDOM_TEST, 0, 60);
          ready_percent    = random_between(RANDOM_TEST, 15, 95);
          progress($sformatf("%s: act idle %0d%%, idx idle %0d%%, result ready %0d%%", case_name,
                             act_idle_percent, idx_idle_percent, ready_percent));
        end
        program_shape();
        queue_vector(matrix);
        if (random_below(RANDOM_TEST, 2) == 0) begin
          queue_matrix_stream(matrix, TABLES_PER_GROUP);
        end else begin
          queue_matrix_stream(matrix, (case_rows > 256) ? TABLES_EARLIEST : TABLES_ALL_FIRST);
        end
        queue_expected(matrix);
        if (previous >= 0) begin
          wait_matrix_done(previous);
          if (act_first_edge[matrix] >= 0 && act_first_edge[matrix] <= result_last_edge[previous]) begin
            fail($sformatf("vector of %s taken at edge %0d while %s ran with its vector (last beat at %0d)",
                           matrix_name[matrix], act_first_edge[matrix], matrix_name[previous],
                           result_last_edge[previous]));
          end
        end
        start_matrix(matrix, 1'b0);
        previous = matrix;
      end
      wait_matrix_done(previous);
    endtask

    // ====================================================================
    // Resets
    // ====================================================================

    int act_mark;
    int index_mark;
    int table_mark;

    function automatic void mark_streams();
      act_mark   = act_accepted;
      index_mark = idx_index_accepted;
      table_mark = idx_tables_accepted;
    endfunction

    function automatic void flush_streams();
      act_queue.delete();
      idx_queue.delete();
      act_drop = 1'b1;
      idx_drop = 1'b1;
    endfunction

    // Core reset asserted at the next negedge (edge R) for the given number
    // of cycles. Results not taken by edge R+3 are dropped from the
    // expected list. Returns at edge R+L.
    task automatic core_reset(input int length, input bit flush = 1'b1);
      @(negedge core_clk);
      core_reset_edge   = core_edge;
      core_reset_length = length;
      drive_core_rst_n  = 1'b0;
      if (flush) begin
        flush_streams();
      end
      wait_core(3);
      expected_results.delete();
      wait_core(length - 3);
      drive_core_rst_n = 1'b1;
    endtask

    // Called at edge R+4 after beats have been queued there. They are
    // presented from edge R+5 on and must be taken at edge R+8, the first
    // edge after a reset of four cycles.
    task automatic first_beats_check();
      int act_before;
      int idx_before;
      wait_core(3);
      act_before = act_accepted;
      idx_before = idx_accepted;
      wait_core(1);
      if (act_accepted != act_before + 1 || act_accept_edge != core_reset_edge + core_reset_length + 4) begin
        fail($sformatf("west port did not take a beat in the first cycle after the core reset (edge %0d)",
                       core_reset_edge + core_reset_length + 4));
      end
      if (idx_accepted != idx_before + 1 || idx_accept_edge != core_reset_edge + core_reset_length + 4) begin
        fail($sformatf("north port did not take a table beat in the first cycle after the core reset (edge %0d)",
                       core_reset_edge + core_reset_length + 4));
      end
    endtask

    task automatic ctl_reset(input int length);
      wait_ctl_aligned();
      ctl_reset_edge   = ctl_edge;
      ctl_reset_length = length;
      drive_ctl_rst_n  = 1'b0;
      repeat (length) wait_ctl_aligned();
      drive_ctl_rst_n = 1'b1;
    endtask

    // Both resets asserted now, at a negedge before a ctl_clk edge, each for
    // its minimum length. Returns when ctl_rst_n rises, at core edge R+8.
    task automatic both_resets();
      core_reset_edge   = core_edge;
      core_reset_length = 4;
      ctl_reset_edge    = ctl_edge;
      ctl_reset_length  = 4;
      drive_core_rst_n  = 1'b0;
      drive_ctl_rst_n   = 1'b0;
      flush_streams();
      wait_core(3);
      expected_results.delete();
      wait_core(1);
      drive_core_rst_n = 1'b1;
      wait_core(4);
      drive_ctl_rst_n = 1'b1;
    endtask

    // The access waiting at the AXI4-Lite port must be taken at ctl edge
    // R+L+4. Called right after ctl_rst_n rises.
    task automatic expect_first_access(input string kind);
      int taken_edge;
      taken_edge = -1;
      for (int cycle = 0; cycle < 12 && taken_edge < 0; cycle++) begin
        @(posedge ctl_clk);
        if (kind == "write" && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
          taken_edge = ctl_edge;
        end
        if (kind == "read" && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
          taken_edge = ctl_edge;
        end
      end
      if (taken_edge != ctl_reset_edge + ctl_reset_length + 4) begin
        fail($sformatf("waiting %s taken at ctl edge %0d, the first after the ctl reset is %0d",
                       kind, taken_edge, ctl_reset_edge + ctl_reset_length + 4));
      end
      if (kind == "write") begin
        drive_awvalid <= 1'b0;
        drive_wvalid  <= 1'b0;
      end else begin
        drive_arvalid <= 1'b0;
      end
      @(negedge core_clk);
    endtask

    // write taken with its response held back (bready low)
    task automatic write_response_held(input logic [11:0] address, input logic [31:0] data);
      int waited;
      drive_bready  <= 1'b0;
      drive_awaddr  <= address;
      drive_wdata   <= data;
      drive_wstrb   <= 4'hF;
      drive_awvalid <= 1'b1;
      drive_wvalid  <= 1'b1;
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail("write not taken");
        end
      end while (s_axil_awready !== 1'b1);
      drive_awvalid <= 1'b0;
      drive_wvalid  <= 1'b0;
      wait_bvalid();
    endtask

    // read taken with its data held back (rready low)
    task automatic read_data_held(input logic [11:0] address);
      int waited;
      drive_rready  <= 1'b0;
      drive_araddr  <= address;
      drive_arvalid <= 1'b1;
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail("read not taken");
        end
      end while (s_axil_arready !== 1'b1);
      drive_arvalid <= 1'b0;
      wait_rvalid();
    endtask

    task automatic present_write(input logic [11:0] address, input logic [31:0] data);
      drive_awaddr  <= address;
      drive_wdata   <= data;
      drive_wstrb   <= 4'hF;
      drive_awvalid <= 1'b1;
      drive_wvalid  <= 1'b1;
    endtask

    task automatic present_read(input logic [11:0] address);
      drive_araddr  <= address;
      drive_arvalid <= 1'b1;
    endtask

    task automatic wait_ctl_cycles(input int cycles);
      repeat (cycles) @(posedge ctl_clk);
      @(negedge core_clk);
    endtask

    task automatic wait_bvalid();
      int waited;
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail("no write response");
        end
      end while (s_axil_bvalid !== 1'b1);
      @(negedge core_clk);
    endtask

    task automatic wait_rvalid();
      int waited;
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail("no read data");
        end
      end while (s_axil_rvalid !== 1'b1);
      @(negedge core_clk);
    endtask

    // write presented by present_write, taken once the port allows
    task automatic finish_presented_write();
      int waited;
      waited = 0;
      do begin
        @(posedge ctl_clk);
        waited++;
        if (waited > 100) begin
          fail("presented write not taken");
        end
      end while (s_axil_awready !== 1'b1);
      drive_awvalid <= 1'b0;
      drive_wvalid  <= 1'b0;
      drive_bready  <= 1'b1;
      wait_bvalid();
    endtask

    // ====================================================================
    // Start-up
    // ====================================================================

    task automatic power_on_reset();
      drive_core_rst_n  = 1'b0;
      drive_ctl_rst_n   = 1'b0;
      core_reset_edge   = 0;
      core_reset_length = 8;
      ctl_reset_edge    = 0;
      ctl_reset_length  = 4;
      wait_core(8);
      drive_core_rst_n = 1'b1;
      drive_ctl_rst_n  = 1'b1;
      wait_core(12);
      checks_on      = 1'b1;
      axil_checks_on = 1'b1;
    endtask

    task automatic read_lanes();
      logic [31:0] id;
      axil_read(ADDR_ID, id);
      if (id[31:16] !== 16'h4756 || id[15:8] !== 8'h00) begin
        fail($sformatf("ID reads %h", id));
      end
      lanes = int'(id[7:0]);
      if (lanes < 4 || lanes > 9) begin
        fail($sformatf("ID gives LANES = %0d, outside 4 to 9", lanes));
      end
      beats_per_group = (lanes + 7) / 8;
      progress($sformatf("ID %h: %0d lanes, %0d result beats per group", id, lanes, beats_per_group));
    endtask

    task automatic wait_act_queue_empty();
      int waited;
      waited = 0;
      while (act_queue.size() > 0 || s_act_tvalid === 1'b1) begin
        wait_core(1);
        waited++;
        if (waited > 50000) begin
          fail("west port stopped taking beats");
        end
      end
      wait_core(12);
    endtask

    // ====================================================================
    // Test: workload
    // ====================================================================

    task automatic test_workload();
      int    matrix;
      int    interval;
      string intervals;
      load_case("workload");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      wait_matrix_done(matrix);
      if (act_tlast_edge[matrix] - act_first_edge[matrix] != case_cols / 8 - 1) begin
        fail($sformatf("vector of %0d beats took %0d cycles at the west port", case_cols / 8,
                       act_tlast_edge[matrix] - act_first_edge[matrix] + 1));
      end
      check_north_rate(matrix, 2);
      if (matrix_groups[matrix] < 3) begin
        fail("workload has too few groups for a steady state");
      end
      intervals = "";
      interval  = 0;
      for (int group = 1; group < matrix_groups[matrix]; group++) begin
        interval  = group_first_edge[matrix * 65536 + group] - group_first_edge[matrix * 65536 + group - 1];
        intervals = {intervals, $sformatf(" %0d", interval)};
      end
      progress({"cycles between groups:", intervals});
      $display("FIGURE group_cycles %0d", interval);
      if (interval > case_cols / 4) begin
        fail($sformatf("%0d cycles per group, above COLS/4 = %0d", interval, case_cols / 4));
      end
      expect_status(VEC_READY, 32'h0, "vector used up after the workload");
    endtask

    // ====================================================================
    // Test: random traffic
    // ====================================================================

    task automatic test_random();
      string names [$];
      names      = '{"basic", "partial_9", "partial_15", "basic_128", "wrap_300", "specials"};
      ready_mode = READY_RANDOM;
      for (int pass = 0; pass < 3; pass++) begin
        for (int position = names.size() - 1; position > 0; position--) begin
          int    other;
          string name;
          other           = random_below(RANDOM_TEST, position + 1);
          name            = names[position];
          names[position] = names[other];
          names[other]    = name;
        end
        progress($sformatf("pass %0d", pass + 1));
        run_back_to_back(names, 1'b1);
      end
    endtask

    // ====================================================================
    // Test: east port ready
    // ====================================================================

    task automatic test_east_ready();
      int matrix;
      int percents [4];
      int beats;

      ready_mode = READY_TOGGLE;
      progress("m_res_tready toggling every cycle");
      run_case("wrap_300");
      run_case("partial_9");
      ready_mode = READY_RANDOM;
      percents   = '{10, 50, 90, 25};
      foreach (percents[pattern]) begin
        ready_percent = percents[pattern];
        progress($sformatf("m_res_tready random, high in %0d%% of cycles", ready_percent));
        run_case((pattern % 2 == 0) ? "wrap_300" : "specials");
      end

      // East port stalled while many short groups finish, so that the start
      // rule must hold groups back for the result buffer, then in bursts
      progress("m_res_tready low for 1500 cycles, then in bursts");
      ready_mode = READY_LOW;
      load_case("wrap_300");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      wait_core(1500);
      if (results_received[matrix] != 0 || m_res_tvalid !== 1'b1) begin
        fail("no result beat waiting while m_res_tready is low");
      end
      ready_mode = READY_BURSTS;
      wait_matrix_done(matrix);

      // last beat held at the port keeps BUSY
      progress("last beat held");
      ready_mode      = READY_ALWAYS;
      ready_hold_last = 1'b1;
      load_case("basic");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      while (results_received[matrix] < results_expected[matrix] - 1) begin
        wait_core(1);
      end
      wait_core(200);
      if (m_res_tvalid !== 1'b1 || results_received[matrix] != results_expected[matrix] - 1) begin
        fail("last result beat not offered while m_res_tready is low");
      end
      expect_status(BUSY, BUSY, "BUSY while the last beat waits");
      ready_hold_last = 1'b0;
      wait_matrix_done(matrix);

      // no beat repeated or left over
      wait_core(300);
      beats = 0;
      for (int index = 0; index < matrix_count; index++) begin
        beats += results_expected[index];
      end
      if (results_taken != beats) begin
        fail($sformatf("%0d result beats taken, %0d expected", results_taken, beats));
      end
    endtask

    // ====================================================================
    // Test: vector
    // ====================================================================

    task automatic test_vector();
      int          matrix;
      int          next_matrix;
      logic [15:0] kept_vector [0:MAX_COLS-1];
      int          kept_cols;

      // START early, vector with long pauses
      progress("vector with long pauses after an early START");
      load_case("basic");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_matrix_stream(matrix, TABLES_ALL_FIRST);
      queue_expected(matrix);
      act_idle_percent = 90;
      for (int beat = 0; beat < case_cols / 16; beat++) begin
        act_queue.push_back(vector_beat(beat, matrix));
      end
      wait_act_queue_empty();
      wait_core(1500);
      expect_status(BUSY | VEC_READY, BUSY, "half a vector sent");
      if (results_received[matrix] != 0 || idx_queue.size() != 0) begin
        fail("index stream not fully taken, or results before the vector is complete");
      end
      for (int beat = case_cols / 16; beat < case_cols / 8; beat++) begin
        act_queue.push_back(vector_beat(beat, matrix));
      end
      wait_results(matrix);
      act_idle_percent = 0;
      wait_status(BUSY, 32'h0, 4, "BUSY after the paused vector");
      if (result_first_edge[matrix] - act_tlast_edge[matrix] < case_cols / 4) begin
        fail($sformatf("first result %0d cycles after the vector's last beat, a group takes %0d",
                       result_first_edge[matrix] - act_tlast_edge[matrix], case_cols / 4));
      end
      expect_status(ERRORS | VEC_READY, 32'h0, "after the paused vector");

      // tlast at a wrong count
      progress("tlast one beat early and one beat late");
      load_case("basic_128");
      axil_write(ADDR_COLS, case_cols);
      for (int beat = 0; beat < case_cols / 8 - 1; beat++) begin
        act_beat_t beat_data;
        beat_data      = vector_beat(beat, -1);
        beat_data.last = (beat == case_cols / 8 - 2);
        act_queue.push_back(beat_data);
      end
      wait_act_queue_empty();
      expect_status(ERRORS | VEC_READY, ERR_VEC_LEN, "vector one beat short");
      axil_write(ADDR_STATUS, ERR_VEC_LEN);
      expect_status(ERRORS | VEC_READY, 32'h0, "ERR_VEC_LEN cleared");
      for (int beat = 0; beat <= case_cols / 8; beat++) begin
        act_beat_t beat_data;
        beat_data      = vector_beat(beat % (case_cols / 8), -1);
        beat_data.last = (beat == case_cols / 8);
        act_queue.push_back(beat_data);
      end
      wait_act_queue_empty();
      expect_status(ERRORS | VEC_READY, ERR_VEC_LEN, "vector one beat long");

      // good vector after the errors, error bit still set
      errors_expected = ERR_VEC_LEN;
      matrix          = new_matrix();
      queue_vector(matrix);
      wait_act_queue_empty();
      expect_status(ERRORS | VEC_READY, ERR_VEC_LEN | VEC_READY, "vector complete after errors");

      // first beat of a new vector clears VEC_READY
      act_queue.push_back(vector_beat(0, matrix));
      wait_act_queue_empty();
      expect_status(VEC_READY, 32'h0, "first beat of a new vector");
      for (int beat = 1; beat < case_cols / 8; beat++) begin
        act_queue.push_back(vector_beat(beat, matrix));
      end
      wait_act_queue_empty();
      expect_status(VEC_READY, VEC_READY, "second vector complete");
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      wait_matrix_done(matrix);
      axil_write(ADDR_STATUS, ERRORS);
      errors_expected = 32'h0;
      expect_status(ERRORS | VEC_READY | BUSY, 32'h0, "after clearing ERR_VEC_LEN");

      // two matrices on one vector
      progress("KEEP_VECTOR over two matrices");
      load_case("keep_vector");
      kept_cols   = case_cols;
      kept_vector = case_vector;
      run_case("keep_vector", TABLES_PER_GROUP, 1'b1);
      expect_status(VEC_READY, VEC_READY, "vector kept");
      load_case("basic_128");
      if (case_cols != kept_cols) begin
        fail("keep_vector and basic_128 differ in COLS");
      end
      for (int column = 0; column < case_cols; column++) begin
        if (case_vector[column] !== kept_vector[column]) begin
          fail("keep_vector and basic_128 differ in their vectors");
        end
      end
      run_case("basic_128", TABLES_PER_GROUP, 1'b0, 1'b0);
      expect_status(VEC_READY, 32'h0, "vector used up with KEEP_VECTOR clear");

      // a matrix without a vector waits for one
      progress("matrix waiting for its vector");
      load_case("basic_128");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      wait_core(3000);
      if (results_received[matrix] != 0) begin
        fail("results without a vector");
      end
      expect_status(BUSY | VEC_READY, BUSY, "matrix waiting for its vector");

      // the next matrix's vector waits at the port while BUSY
      progress("vector beat while BUSY with a complete vector");
      ready_mode = READY_LOW;
      queue_vector(matrix);
      wait_act_queue_empty();
      wait_status(VEC_READY, VEC_READY, 20, "vector complete");
      load_case("basic");
      next_matrix = new_matrix();
      program_shape();
      queue_vector(next_matrix);
      wait_core(2000);
      if (act_first_edge[next_matrix] >= 0) begin
        fail("west port took a beat while BUSY with a complete vector");
      end
      expect_status(BUSY | VEC_READY, BUSY | VEC_READY, "running matrix holds its vector");
      ready_mode = READY_ALWAYS;
      wait_matrix_done(matrix);
      if (act_first_edge[next_matrix] <= result_last_edge[matrix]) begin
        fail("next vector taken before BUSY cleared");
      end
      wait_act_queue_empty();
      wait_status(VEC_READY, VEC_READY, 40, "next vector loaded after BUSY cleared");
      start_matrix(next_matrix, 1'b0);
      queue_matrix_stream(next_matrix, TABLES_PER_GROUP);
      queue_expected(next_matrix);
      wait_matrix_done(next_matrix);
    endtask

    // ====================================================================
    // Test: level tables
    // ====================================================================

    task automatic test_tables();
      int           matrix;
      int           first_beat;
      logic [255:0] old_tables [0:MAX_ROWS-1];
      logic [255:0] new_row_table;
      int           old_rows;
      idx_beat_t    late_table;

      progress("swap_tables, tables just ahead of their groups");
      run_case("swap_tables", TABLES_PER_GROUP);
      progress("wrap_300, tables as early as the 256 entries allow");
      run_case("wrap_300", TABLES_EARLIEST);
      progress("wrap_300, tables just ahead of their groups");
      run_case("wrap_300", TABLES_PER_GROUP);

      // late table for row 0 reaches group 0 only in the next matrix
      progress("table beat behind group 0's first index beat");
      load_case("reload_new");
      new_row_table = case_tables[0];
      load_case("reload_old");
      old_rows   = case_rows;
      old_tables = case_tables;
      if (new_row_table === case_tables[0] || case_rows > 256) begin
        fail("reload cases do not differ in row 0, or reuse its address");
      end
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      late_table      = table_beat(0, matrix);
      late_table.data = new_row_table;
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      first_beat = -1;
      for (int beat = 0; beat < idx_queue.size() && first_beat < 0; beat++) begin
        if (idx_queue[beat].first) begin
          first_beat = beat;
        end
      end
      idx_queue.insert(first_beat + 1, late_table);
      queue_expected(matrix);
      wait_matrix_done(matrix);

      // tables unchanged since reload_old are not sent again
      load_case("reload_new");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      for (int beat = idx_queue.size() - 1; beat >= 0; beat--) begin
        if (idx_queue[beat].is_table) begin
          int row;
          row = int'(8'(idx_queue[beat].user[7:0] - 8'(case_row_base)));
          if (row == 0 || (row < old_rows && case_tables[row] === old_tables[row])) begin
            idx_queue.delete(beat);
          end
        end
      end
      queue_expected(matrix);
      wait_matrix_done(matrix);
    endtask

    // ====================================================================
    // Test: shapes and errors
    // ====================================================================

    task automatic expect_start_rejected(input logic [31:0] rows, input logic [31:0] cols, input string what);
      axil_write(ADDR_ROWS, rows);
      axil_write(ADDR_COLS, cols);
      axil_write(ADDR_CTRL, 32'h1);
      expect_status(BUSY | ERRORS, ERR_SHAPE, what);
      axil_write(ADDR_STATUS, ERR_SHAPE);
      expect_status(BUSY | ERRORS, 32'h0, {what, ", cleared"});
    endtask

    task automatic test_shapes();
      int matrix;

      progress("partial groups");
      run_case("partial_9");
      check_north_rate(matrix_count - 1, 2);
      run_case("partial_15", TABLES_ALL_FIRST);

      // index beats before START wait at the port
      progress("index beats before START");
      load_case("basic");
      matrix = new_matrix();
      program_shape();
      mark_streams();
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_ALL_FIRST);
      queue_expected(matrix);
      wait_core(400);
      if (idx_index_accepted != index_mark || idx_tables_accepted - table_mark != case_rows) begin
        fail($sformatf("before START the north port took %0d index beats and %0d of %0d table beats",
                       idx_index_accepted - index_mark, idx_tables_accepted - table_mark, case_rows));
      end
      expect_status(BUSY | VEC_READY, VEC_READY, "idle with a vector");

      // START while BUSY, shape written during the run
      progress("START and shape writes while BUSY");
      start_matrix(matrix, 1'b0);
      axil_write(ADDR_ROWS, 32'd3);
      axil_write(ADDR_COLS, 32'd64);
      axil_write(ADDR_ROW_BASE, 32'd99);
      axil_write(ADDR_CTRL, 32'h1);
      axil_write(ADDR_CTRL, 32'h2);
      errors_expected = ERR_START;
      wait_matrix_done(matrix);
      expect_status(VEC_READY, 32'h0, "KEEP_VECTOR written during the run acts on the next matrix only");
      expect_register(ADDR_CTRL, 32'h2, "KEEP_VECTOR written during the run");
      axil_write(ADDR_STATUS, ERR_START);
      errors_expected = 32'h0;
      expect_status(ERRORS, 32'h0, "ERR_START cleared");

      // shapes out of range
      progress("shape errors");
      expect_start_rejected(32'd0, 32'd64, "ROWS = 0");
      expect_start_rejected(32'd8, 32'd0, "COLS = 0");
      expect_start_rejected(32'd8, 32'd32, "COLS = 32");
      expect_start_rejected(32'd8, 32'd96, "COLS = 96");
      expect_start_rejected(32'd8, 32'd8191, "COLS = 8191");
      expect_start_rejected(32'd8, 32'd8256, "COLS = 8256");
      expect_start_rejected(32'd8, 32'h3FC0, "COLS = 16320");
      expect_start_rejected(32'h0001_0000, 32'd64, "ROWS = 65536 written");

      // misplaced s_idx_tlast: early, then missing
      progress("misplaced s_idx_tlast");
      load_case("basic");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      for (int beat = 0; beat < idx_queue.size(); beat++) begin
        if (!idx_queue[beat].is_table && !idx_queue[beat].first) begin
          idx_queue[beat].last = 1'b1;
          break;
        end
      end
      queue_expected(matrix);
      errors_expected = ERR_IDX_LAST;
      wait_matrix_done(matrix);
      axil_write(ADDR_STATUS, ERR_IDX_LAST);
      errors_expected = 32'h0;
      load_case("partial_9");
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      idx_queue[idx_queue.size() - 1].last = 1'b0;
      queue_expected(matrix);
      errors_expected = ERR_IDX_LAST;
      wait_matrix_done(matrix);

      // write-one-to-clear, bit by bit
      progress("error bits clear by writing one");
      axil_write(ADDR_ROWS, 32'd0);
      axil_write(ADDR_CTRL, 32'h1);
      axil_write(ADDR_ROWS, 32'd4);
      axil_write(ADDR_COLS, 32'd64);
      axil_write(ADDR_CTRL, 32'h1);
      axil_write(ADDR_CTRL, 32'h1);
      expect_status(BUSY | ERRORS, BUSY | ERR_IDX_LAST | ERR_SHAPE | ERR_START, "three error bits");
      axil_write(ADDR_STATUS, 32'hFFFF_F0FF);
      axil_write(ADDR_STATUS, ERRORS, 4'b1101);
      expect_status(ERRORS, ERR_IDX_LAST | ERR_SHAPE | ERR_START, "no clear through zeros or a cleared strobe");
      axil_write(ADDR_STATUS, ERR_SHAPE);
      expect_status(ERRORS, ERR_IDX_LAST | ERR_START, "ERR_SHAPE cleared alone");
      axil_write(ADDR_STATUS, ERR_IDX_LAST);
      expect_status(ERRORS, ERR_START, "ERR_IDX_LAST cleared alone");
      axil_write(ADDR_STATUS, ERR_START, 4'b0010);
      expect_status(BUSY | ERRORS, BUSY, "ERR_START cleared alone");
      errors_expected = 32'h0;

      // widest shape is taken; the core reset then drops it
      progress("largest shape");
      core_reset(4);
      wait_core(8);
      axil_write(ADDR_ROWS, 32'hFFFF);
      axil_write(ADDR_COLS, 32'd8192);
      axil_write(ADDR_CTRL, 32'h1);
      expect_status(BUSY | ERRORS, BUSY, "65535 x 8192 taken");
      core_reset(4);
      wait_core(8);
      expect_status(32'hFFFF_FFFF, 32'h0, "after the core reset");
      run_case("basic");
    endtask

    // ====================================================================
    // Test: special values
    // ====================================================================

    task automatic test_specials();
      string names [$];
      names = '{"specials", "nan_activation", "inf_activation", "basic_128", "partial_15", "exact"};
      foreach (names[position]) begin
        for (int shift = 0; shift < lanes; shift++) begin
          if (names[position] == "exact") begin
            make_exact_case();
          end else begin
            load_case(names[position]);
          end
          derive_case(shift, shift % 4);
          run_loaded_case((shift % 2 == 0) ? TABLES_PER_GROUP : TABLES_ALL_FIRST);
        end
      end
    endtask

    // ====================================================================
    // Test: core reset
    // ====================================================================

    // One STATUS read is aimed at ctl edge R+5 or R+6, inside the window
    // of every synchronizer stage from the second on, using the read
    // latency measured on earlier reads.
    task automatic read_core_reset_flag();
      int          target;
      logic [31:0] value;
      wait (core_rst_n === 1'b0);
      target = core_reset_edge + 5;
      if (!is_ctl_edge(target)) begin
        target++;
      end
      while (core_edge < target - 2 * (axil_read_latency - 1) - 1) begin
        wait_core(1);
      end
      axil_read(ADDR_STATUS, value);
      if (axil_read_edge != target) begin
        fail($sformatf("STATUS read taken at edge %0d, aimed at %0d", axil_read_edge, target));
      end
      if ((value & CORE_RESET) == 0) begin
        fail($sformatf("STATUS reads %h at edge %0d, in the core reset, with CORE_RESET clear", value, target));
      end
    endtask

    // Reset mid-traffic: the running matrix is dropped. The next matrix's
    // first vector and table beats are presented during the reset and must
    // be taken at the first edge after it, then that matrix runs to the end.
    task automatic core_reset_in_traffic(input string name, input string trigger, input int count,
                                         input int offset);
      int matrix;
      int recovery;
      progress($sformatf("core reset %0d cycles after %s %0d of %s", offset, trigger, count, name));
      load_case(name);
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      axil_write(ADDR_CTRL, 32'h1);
      axil_write(ADDR_CTRL, 32'h2);
      expect_status(BUSY | ERRORS, BUSY | ERR_START, "START while BUSY before the core reset");
      mark_streams();
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      if (trigger == "vector beat") begin
        while (act_accepted - act_mark < count) begin
          wait_core(1);
        end
      end else if (trigger == "index beat") begin
        while (idx_index_accepted - index_mark < count) begin
          wait_core(1);
        end
      end else if (trigger == "table beat") begin
        while (idx_tables_accepted - table_mark < count) begin
          wait_core(1);
        end
      end else if (trigger == "held result") begin
        ready_mode = READY_LOW;
        while (m_res_tvalid !== 1'b1) begin
          wait_core(1);
        end
      end else begin
        ready_mode = READY_TOGGLE;
        while (results_received[matrix] < count) begin
          wait_core(1);
        end
      end
      wait_core(offset);
      recovery = new_matrix();
      fork
        core_reset(4);
        read_core_reset_flag();
        begin
          wait_core(5);
          queue_vector(recovery);
          queue_matrix_stream(recovery, TABLES_PER_GROUP);
          first_beats_check();
        end
      join
      ready_mode               = READY_ALWAYS;
      results_expected[matrix] = results_received[matrix];
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the core reset");
      expect_register(ADDR_ROWS, case_rows, "ROWS kept through the core reset");
      expect_register(ADDR_COLS, case_cols, "COLS kept through the core reset");
      expect_register(ADDR_ROW_BASE, case_row_base, "ROW_BASE kept through the core reset");
      expect_register(ADDR_CTRL, 32'h2, "KEEP_VECTOR kept through the core reset");
      start_matrix(recovery, 1'b0);
      queue_expected(recovery);
      wait_matrix_done(recovery);
    endtask

    // one group on every lane, from the first rows of basic_128
    function automatic void load_full_group();
      load_case("basic_128");
      if (case_rows < lanes) begin
        derive_case(0, 0);
      end
      case_rows = lanes;
      case_name = "basic_128 on every lane";
    endfunction

    // Core reset swept over the end of a group that uses every lane, with
    // the reset pin falling from 22 to 2 cycles before the edge that takes
    // the result beat without a reset. That edge is measured first, from
    // the START write, with the vector, the tables and the index beats
    // waiting at the ports. The beat is taken only while the east port is
    // still open (edge R+3), and after the reset no beat may leave the
    // slice until a new matrix gives one.
    task automatic result_window_sweep();
      int reference_delay;
      int outcome_offset [$];
      bit outcome_taken  [$];

      load_full_group();
      program_shape();
      reference_delay = 0;
      for (int offset = -23; offset <= -2; offset++) begin
        int matrix;
        int result_edge;
        int waited;
        int taken_before;
        bit taken;
        matrix = new_matrix();
        mark_streams();
        queue_vector(matrix);
        queue_matrix_stream(matrix, TABLES_ALL_FIRST);
        waited = 0;
        while (act_accepted - act_mark < case_cols / 8 || idx_tables_accepted - table_mark < case_rows) begin
          wait_core(1);
          waited++;
          if (waited > 500) begin
            fail("vector and tables not taken before START");
          end
        end
        wait_core(8);
        wait_ctl_aligned();
        start_matrix(matrix, 1'b0);
        queue_expected(matrix);

        // reference run without a reset
        if (offset == -23) begin
          wait_matrix_done(matrix);
          reference_delay = result_first_edge[matrix] - matrix_start_edge[matrix];
          progress($sformatf("result beat taken %0d cycles after the START write", reference_delay));
        end else begin
          result_edge = matrix_start_edge[matrix] + reference_delay;
          if (core_edge >= result_edge + offset) begin
            fail($sformatf("START write returned at edge %0d, after the reset edge %0d", core_edge,
                           result_edge + offset));
          end
          while (core_edge < result_edge + offset - 1) begin
            wait_core(1);
          end
          core_reset(4);
          results_expected[matrix] = results_received[matrix];
          taken = (results_received[matrix] > 0);
          if (taken != (offset >= -3)) begin
            fail($sformatf("core reset %0d cycles before the result edge %0d: beat %s", -offset, result_edge,
                           taken ? "taken after the east port closed" : "lost while the east port was open"));
          end
          if (taken && result_first_edge[matrix] != result_edge) begin
            fail($sformatf("result beat taken at edge %0d, %0d without a reset", result_first_edge[matrix],
                           result_edge));
          end
          outcome_offset.push_back(offset);
          outcome_taken.push_back(taken);

          // quiet until the next matrix
          taken_before = results_taken;
          for (int cycle = 0; cycle < 48; cycle++) begin
            wait_core(1);
            if (m_res_tvalid !== 1'b0) begin
              fail($sformatf("result beat offered %0d cycles after a core reset %0d cycles before the result edge",
                             cycle + 1, -offset));
            end
          end
          if (results_taken != taken_before) begin
            fail("result beat taken after the core reset with no matrix started");
          end
          expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after a core reset at the end of a group");
        end
      end
      if (outcome_taken[0] || !outcome_taken[outcome_taken.size() - 1]) begin
        fail("core reset sweep does not span the result beat");
      end
      progress($sformatf("core reset %0d to %0d cycles before the result edge: no beat after any of %0d resets",
                         -outcome_offset[0], -outcome_offset[outcome_offset.size() - 1], outcome_offset.size()));
    endtask

    task automatic test_reset_core();
      for (int offset = 0; offset < 4; offset++) begin
        core_reset_in_traffic("basic", "vector beat", 3 + 9 * offset, offset);
        core_reset_in_traffic("basic", "index beat", 1 + 7 * offset, offset);
      end
      core_reset_in_traffic("basic", "table beat", 3, 0);
      core_reset_in_traffic("basic", "table beat", 6, 1);
      core_reset_in_traffic("wrap_300", "held result", 0, 0);
      core_reset_in_traffic("wrap_300", "held result", 0, 3);
      for (int offset = 0; offset < 3; offset++) begin
        core_reset_in_traffic("wrap_300", "result beat", 4 + offset, offset);
      end

      progress("core reset between the last index read and the result beat");
      result_window_sweep();

      progress("core reset while idle with a complete vector");
      load_case("partial_9");
      program_shape();
      queue_vector(-1);
      wait_act_queue_empty();
      expect_status(32'hFFFF_FFFF, VEC_READY, "vector complete before the idle core reset");
      fork
        core_reset(4);
        read_core_reset_flag();
      join
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after an idle core reset");
      run_case("partial_9");
    endtask

    // ====================================================================
    // Test: ctl reset
    // ====================================================================

    task automatic test_reset_ctl();
      int matrix;

      // error bit set and a vector kept before the ctl resets
      load_case("basic");
      axil_write(ADDR_ROWS, 32'd0);
      axil_write(ADDR_CTRL, 32'h1);
      errors_expected = ERR_SHAPE;
      matrix          = new_matrix();
      program_shape();
      axil_write(ADDR_CTRL, 32'h2);
      queue_vector(matrix);
      wait_act_queue_empty();
      expect_status(32'hFFFF_FFFF, ERR_SHAPE | VEC_READY, "before the first ctl reset");

      // write response held back, the next write waiting behind it
      progress("ctl reset with a write response held back");
      write_response_held(ADDR_ROWS, 32'd77);
      present_write(ADDR_ROW_BASE, 32'h5A);
      wait_ctl_cycles(3);
      ctl_reset(4);
      expect_first_access("write");
      drive_bready <= 1'b1;
      wait_bvalid();
      wait_ctl_cycles(1);
      expect_register(ADDR_ROW_BASE, 32'h5A, "write taken in the first cycle after the ctl reset");
      expect_register(ADDR_ROWS, 32'd0, "ROWS after the ctl reset");
      expect_register(ADDR_COLS, 32'd0, "COLS after the ctl reset");
      expect_register(ADDR_CTRL, 32'd0, "CTRL after the ctl reset");
      expect_status(32'hFFFF_FFFF, ERR_SHAPE | VEC_READY, "core status kept through the ctl reset");

      // read data held back while a matrix runs
      progress("ctl reset with read data held back, matrix running");
      program_shape();
      start_matrix(matrix, 1'b1);
      mark_streams();
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      while (idx_index_accepted - index_mark < 4) begin
        wait_core(1);
      end
      read_data_held(ADDR_ROWS);
      present_read(ADDR_ID);
      wait_ctl_cycles(2);
      ctl_reset(4);
      expect_first_access("read");
      drive_rready <= 1'b1;
      wait_rvalid();
      if (s_axil_rdata !== {16'h4756, 8'h00, 8'(lanes)}) begin
        fail($sformatf("read taken after the ctl reset returned %h, not the ID", s_axil_rdata));
      end
      wait_ctl_cycles(1);
      expect_register(ADDR_ROWS, 32'd0, "ROWS after the second ctl reset");
      expect_register(ADDR_ROW_BASE, 32'd0, "ROW_BASE after the second ctl reset");
      wait_results(matrix);
      wait_status(BUSY, 32'h0, 4, "BUSY after the matrix ran across a ctl reset");
      expect_status(32'hFFFF_FFFF, ERR_SHAPE | VEC_READY, "vector and error kept, no START created");
      progress($sformatf("%s: %0d result beats checked across the ctl reset", matrix_name[matrix],
                         results_received[matrix]));

      // idle ctl reset with a valid shape in the registers
      progress("ctl reset while idle");
      axil_write(ADDR_STATUS, ERR_SHAPE);
      errors_expected = 32'h0;
      program_shape();
      ctl_reset(4);
      wait_ctl_cycles(8);
      expect_status(32'hFFFF_FFFF, VEC_READY, "no START or error created by the ctl reset");
      expect_register(ADDR_ROWS, 32'd0, "ROWS after the idle ctl reset");

      // the kept vector would serve a START, so the new one goes first
      load_case("basic_128");
      matrix = new_matrix();
      program_shape();
      queue_vector(matrix);
      wait_act_queue_empty();
      expect_status(32'hFFFF_FFFF, VEC_READY, "new vector in place of the kept one");
      start_matrix(matrix, 1'b0);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      wait_matrix_done(matrix);
    endtask

    // ====================================================================
    // Test: both resets
    // ====================================================================

    // START sweep: the core reset falls at each offset around a START
    // write. Where START takes effect, the waiting index beat must be taken
    // as many cycles after the write as without a reset, because a START
    // that appears later is one whose pulse met the reset.
    task automatic start_sweep();
      int reference_delay;
      int outcome_offset  [$];
      bit outcome_started [$];
      int outcome_delay   [$];
      int index_before;

      load_case("partial_9");
      program_shape();
      reference_delay = 0;
      for (int trial = -1; trial < 26; trial++) begin
        int          matrix;
        idx_beat_t   beats [$];
        int          reset_edge;
        logic [31:0] value;
        bit          started;
        matrix = new_matrix();
        index_beats(matrix, 0, beats);
        idx_queue.push_back(beats[0]);
        wait_core(8);
        index_before = idx_index_accepted;
        wait_ctl_aligned();
        reset_edge = -1000;
        fork
          begin
            wait_core(12);
            start_matrix(matrix, 1'b0);
          end
          begin
            if (trial >= 0) begin
              wait_core(trial);
              core_reset(4, 1'b0);
              reset_edge = core_reset_edge;
            end
          end
        join
        wait_core(40);
        axil_read(ADDR_STATUS, value);
        started = value[0];
        if ((value & ERRORS) != 0) begin
          fail($sformatf("error bits %h after a START met a core reset", value));
        end
        if (trial < 0) begin
          if (!started || idx_index_accepted != index_before + 1) begin
            fail("START without a reset did not open the north port");
          end
          reference_delay = int'(index_first_edge[matrix] - matrix_start_edge[matrix]);
        end else begin
          outcome_offset.push_back(int'(reset_edge - matrix_start_edge[matrix]));
          outcome_started.push_back(started);
          outcome_delay.push_back(int'(index_first_edge[matrix] - matrix_start_edge[matrix]));
          if (started && (idx_index_accepted != index_before + 1 || index_first_edge[matrix] <= reset_edge + 7)) begin
            fail($sformatf("reset at offset %0d: BUSY set, but the index beat was not taken after the reset",
                           reset_edge - matrix_start_edge[matrix]));
          end
          if (!started && index_first_edge[matrix] > reset_edge + 7) begin
            fail($sformatf("reset at offset %0d: index beat taken after the reset with BUSY clear",
                           reset_edge - matrix_start_edge[matrix]));
          end
        end
        core_reset(4);
        wait_core(8);
      end
      for (int trial = 0; trial < outcome_offset.size(); trial++) begin
        if (outcome_started[trial] && outcome_delay[trial] != reference_delay) begin
          fail($sformatf("reset at offset %0d from the START write: START acted %0d cycles after the write, %0d without a reset",
                         outcome_offset[trial], outcome_delay[trial], reference_delay));
        end
        if (trial > 0 && outcome_started[trial] && !outcome_started[trial - 1]) begin
          fail($sformatf("reset at offset %0d lost the START, a later one at %0d did not",
                         outcome_offset[trial - 1], outcome_offset[trial]));
        end
      end
      if (!outcome_started[0] || outcome_started[outcome_started.size() - 1]) begin
        fail("START sweep does not span the reset");
      end
      progress($sformatf("START sweep: reset offsets %0d to %0d, index port opened %0d cycles after the write",
                         outcome_offset[0], outcome_offset[outcome_offset.size() - 1], reference_delay));
    endtask

    task automatic test_reset_both();
      int matrix;
      int recovery;

      // both resets mid-traffic, a write waiting behind a held response
      load_case("basic");
      axil_write(ADDR_ROWS, 32'd0);
      axil_write(ADDR_CTRL, 32'h1);
      matrix = new_matrix();
      program_shape();
      start_matrix(matrix, 1'b0);
      mark_streams();
      queue_vector(matrix);
      queue_matrix_stream(matrix, TABLES_PER_GROUP);
      queue_expected(matrix);
      while (idx_index_accepted - index_mark < 5) begin
        wait_core(1);
      end
      progress("both resets in mid-traffic");
      write_response_held(ADDR_COLS, 32'd128);
      present_write(ADDR_ROW_BASE, 32'h33);
      wait_ctl_cycles(2);
      recovery = new_matrix();
      wait_ctl_aligned();
      fork
        begin
          both_resets();
          expect_first_access("write");
        end
        begin
          wait_core(4);
          act_queue.push_back(vector_beat(0, recovery));
          queue_matrix_stream(recovery, TABLES_PER_GROUP);
          first_beats_check();
        end
      join
      drive_bready <= 1'b1;
      wait_bvalid();
      wait_ctl_cycles(1);
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after both resets");
      expect_register(ADDR_ROW_BASE, 32'h33, "write taken in the first cycle after both resets");
      expect_register(ADDR_ROWS, 32'd0, "ROWS after both resets");
      expect_register(ADDR_COLS, 32'd0, "COLS after both resets");
      results_expected[matrix] = results_received[matrix];

      // recovery matrix, its first vector beat already taken
      program_shape();
      for (int beat = 1; beat < case_cols / 8; beat++) begin
        act_queue.push_back(vector_beat(beat, recovery));
      end
      start_matrix(recovery, 1'b0);
      queue_expected(recovery);
      wait_matrix_done(recovery);

      progress("START pulse against a core reset");
      start_sweep();
      run_case("partial_15");
    endtask

    // ====================================================================
    // Test: AXI4-Lite registers
    // ====================================================================

    task automatic check_unmapped(input logic [11:0] address);
      axil_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, $sformatf("unmapped address %h", address));
    endtask

    // A vector of one beat ends at the wrong count and sets ERR_VEC_LEN.
    // Returns once the beat has been taken.
    task automatic send_short_vector(input int delay);
      act_beat_t beat;
      int        accepted;
      int        waited;
      wait_core(delay);
      beat.data   = {4{random_next(RANDOM_TEST)}};
      beat.last   = 1'b1;
      beat.matrix = -1;
      accepted    = act_accepted;
      act_queue.push_back(beat);
      waited = 0;
      while (act_accepted == accepted) begin
        wait_core(1);
        waited++;
        if (waited > 50) begin
          fail("west port did not take a vector beat while idle");
        end
      end
    endtask

    // STATUS is read at ctl_clk edges only. Moving the beat finds the read
    // delay of a set to the cycle, but that of a clear, whose write is
    // also taken at a ctl_clk edge, only to two cycles.
    int set_read_delay;
    int clear_read_delay;

    task automatic measure_error_delays();
      int shown_from;
      int hidden_to;

      // set: beat taken at edge E, STATUS read at edge E + distance
      shown_from = 1000;
      hidden_to  = -1000;
      for (int delay = 0; delay < 12; delay++) begin
        logic [31:0] value;
        int          distance;
        wait_ctl_aligned();
        fork
          send_short_vector(delay);
          begin
            wait_core(12);
            axil_read(ADDR_STATUS, value);
          end
        join
        distance = axil_read_edge - act_accept_edge;
        if ((value & ERR_VEC_LEN) != 0) begin
          shown_from = (distance < shown_from) ? distance : shown_from;
        end else begin
          hidden_to = (distance > hidden_to) ? distance : hidden_to;
        end
        wait_core(12);
        axil_write(ADDR_STATUS, ERR_VEC_LEN);
        expect_status(ERRORS, 32'h0, "ERR_VEC_LEN cleared between reads");
      end
      if (hidden_to != shown_from - 1) begin
        fail($sformatf("ERR_VEC_LEN read clear up to %0d cycles after its beat, set from %0d", hidden_to, shown_from));
      end
      set_read_delay = shown_from;

      // clear: write taken at edge W, STATUS read at edge W + distance
      shown_from = 1000;
      hidden_to  = -1000;
      for (int gap = 0; gap < 5; gap++) begin
        logic [31:0] value;
        int          distance;
        send_short_vector(0);
        wait_core(12);
        wait_ctl_aligned();
        fork
          axil_write(ADDR_STATUS, ERR_VEC_LEN);
          begin
            wait_core(2 * gap);
            axil_read(ADDR_STATUS, value);
          end
        join
        distance = axil_read_edge - axil_write_edge;
        if ((value & ERR_VEC_LEN) == 0) begin
          shown_from = (distance < shown_from) ? distance : shown_from;
        end else begin
          hidden_to = (distance > hidden_to) ? distance : hidden_to;
        end
        expect_status(ERRORS, 32'h0, "ERR_VEC_LEN after its clear");
      end
      if (hidden_to != shown_from - 2) begin
        fail($sformatf("ERR_VEC_LEN read set up to %0d cycles after its clear, clear from %0d", hidden_to, shown_from));
      end
      clear_read_delay = shown_from;
      progress($sformatf("ERR_VEC_LEN shows in reads %0d cycles after its beat, its clear %0d cycles after the write",
                         set_read_delay, clear_read_delay));
    endtask

    // Each write clears ERR_SHAPE and ERR_VEC_LEN while a short vector sets
    // ERR_VEC_LEN around the cycle of the clear. The read delays place the
    // set at edge S and the clear at edge C or C+1 from the write. The bit
    // must end clear where S is before C, and set where S is after C. At
    // S = C the clear falls in the cycle of the set or the one after, so
    // either outcome meets the rule. ERR_SHAPE shows that every clear took
    // effect.
    task automatic error_meets_clear();
      int set_offset [$];
      bit kept       [$];
      int clear_offset;

      measure_error_delays();
      axil_write(ADDR_ROWS, 32'd0);
      for (int delay = 0; delay < 10; delay++) begin
        logic [31:0] value;
        axil_write(ADDR_CTRL, 32'h1);
        wait_core(8);
        wait_ctl_aligned();
        fork
          axil_write(ADDR_STATUS, ERR_SHAPE | ERR_VEC_LEN);
          send_short_vector(delay);
        join
        wait_core(12);
        axil_read(ADDR_STATUS, value);
        if ((value & ERR_SHAPE) != 0) begin
          fail("ERR_SHAPE not cleared by a write that met a new ERR_VEC_LEN");
        end
        set_offset.push_back(act_accept_edge + set_read_delay - 1 - axil_write_edge);
        kept.push_back((value & ERR_VEC_LEN) != 0);
        axil_write(ADDR_STATUS, ERR_VEC_LEN);
      end

      // outcome by set edge
      clear_offset = clear_read_delay - 2;
      foreach (set_offset[trial]) begin
        if (set_offset[trial] < clear_offset && kept[trial]) begin
          fail($sformatf("ERR_VEC_LEN set %0d cycles after the clear write, before the clear, stayed set",
                         set_offset[trial]));
        end
        if (set_offset[trial] > clear_offset && !kept[trial]) begin
          fail($sformatf("ERR_VEC_LEN set %0d cycles after the clear write, not before the clear, was lost",
                         set_offset[trial]));
        end
        if (trial > 0 && kept[trial - 1] && !kept[trial]) begin
          fail($sformatf("ERR_VEC_LEN kept when set %0d cycles after the clear write, lost at %0d",
                         set_offset[trial - 1], set_offset[trial]));
        end
      end
      if (set_offset[0] >= clear_offset || set_offset[set_offset.size() - 1] <= clear_offset) begin
        fail("error and clear sweep does not span the clear");
      end
      foreach (set_offset[trial]) begin
        if (set_offset[trial] == clear_offset) begin
          string outcome;
          outcome = kept[trial] ? "kept" : "cleared";
          progress($sformatf("ERR_VEC_LEN set %0d cycles after the clear write, the clear at %0d or %0d: %s",
                             clear_offset, clear_offset, clear_offset + 1, outcome));
        end
      end
      progress($sformatf("ERR_VEC_LEN set %0d to %0d cycles after a clear write", set_offset[0],
                         set_offset[set_offset.size() - 1]));
    endtask

    task automatic test_axil();
      logic [31:0] read_value;
      logic [31:0] id_value;
      logic [11:0] unmapped [11];

      id_value = {16'h4756, 8'h00, 8'(lanes)};

      progress("reset values and field widths");
      expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");
      expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
      expect_register(ADDR_ROWS, 32'h0, "ROWS after reset");
      expect_register(ADDR_COLS, 32'h0, "COLS after reset");
      expect_register(ADDR_ROW_BASE, 32'h0, "ROW_BASE after reset");
      axil_write(ADDR_ROWS, 32'hFFFF_FFFF);
      axil_write(ADDR_COLS, 32'hFFFF_FFFF);
      axil_write(ADDR_ROW_BASE, 32'hFFFF_FFFF);
      axil_write(ADDR_CTRL, 32'hFFFF_FFFE);
      axil_write(ADDR_ID, 32'h0);
      axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_register(ADDR_ROWS, 32'h0000_FFFF, "ROWS width");
      expect_register(ADDR_COLS, 32'h0000_3FFF, "COLS width");
      expect_register(ADDR_ROW_BASE, 32'h0000_00FF, "ROW_BASE width");
      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL width");
      expect_register(ADDR_ID, id_value, "ID is read-only");
      expect_register(ADDR_STATUS, 32'h0, "STATUS is read-only");

      progress("byte strobes");
      axil_write(ADDR_ROWS, 32'h0000_ABCD);
      axil_write(ADDR_ROWS, 32'h1111_1234, 4'b0001);
      expect_register(ADDR_ROWS, 32'h0000_AB34, "ROWS byte 0");
      axil_write(ADDR_ROWS, 32'h1111_5678, 4'b0010);
      expect_register(ADDR_ROWS, 32'h0000_5634, "ROWS byte 1");
      axil_write(ADDR_ROWS, 32'h0000_0000, 4'b1100);
      expect_register(ADDR_ROWS, 32'h0000_5634, "ROWS upper bytes");
      axil_write(ADDR_COLS, 32'h0000_0000, 4'b0010);
      expect_register(ADDR_COLS, 32'h0000_00FF, "COLS byte 1");
      axil_write(ADDR_COLS, 32'h0000_1200, 4'b0001);
      expect_register(ADDR_COLS, 32'h0000_0000, "COLS byte 0");
      axil_write(ADDR_ROW_BASE, 32'h0000_0000, 4'b1110);
      expect_register(ADDR_ROW_BASE, 32'h0000_00FF, "ROW_BASE upper bytes");
      axil_write(ADDR_ROW_BASE, 32'h0000_0042, 4'b0001);
      expect_register(ADDR_ROW_BASE, 32'h0000_0042, "ROW_BASE byte 0");
      axil_write(ADDR_CTRL, 32'h0000_0003, 4'b0000);
      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL without strobes");
      axil_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL upper bytes");
      axil_write(ADDR_CTRL, 32'h0000_0000, 4'b0001);
      expect_register(ADDR_CTRL, 32'h0000_0000, "CTRL byte 0");
      expect_status(32'hFFFF_FFFF, 32'h0, "no START through a cleared strobe");

      progress("address decoding");
      axil_write(ADDR_ROWS, 32'h0000_0123);
      expect_register(12'h00D, 32'h0000_0123, "ROWS at byte offset 1");
      expect_register(12'h00F, 32'h0000_0123, "ROWS at byte offset 3");
      axil_write(12'h012, 32'h0000_0240);
      expect_register(ADDR_COLS, 32'h0000_0240, "COLS written at byte offset 2");
      axil_write(ADDR_ROW_BASE, 32'h0000_0042);
      axil_write(ADDR_CTRL, 32'h0000_0002);
      unmapped = '{12'h018, 12'h01C, 12'h020, 12'h04C, 12'h08C, 12'h10C, 12'h20C, 12'h40C, 12'h80C, 12'hFFC, 12'h814};
      foreach (unmapped[position]) begin
        check_unmapped(unmapped[position]);
      end
      expect_register(ADDR_ROWS, 32'h0000_0123, "ROWS after writes to unmapped addresses");
      expect_register(ADDR_COLS, 32'h0000_0240, "COLS after writes to unmapped addresses");
      expect_register(ADDR_ROW_BASE, 32'h0000_0042, "ROW_BASE after writes to unmapped addresses");
      expect_register(ADDR_CTRL, 32'h0000_0002, "CTRL after writes to unmapped addresses");
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after writes to unmapped addresses");

      progress("read and write of one register in one cycle");
      for (int trial = 0; trial < 3; trial++) begin
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        address   = (trial == 0) ? ADDR_ROWS : (trial == 1) ? ADDR_COLS : ADDR_ROW_BASE;
        old_value = (trial == 0) ? 32'h0000_0123 : (trial == 1) ? 32'h0000_0240 : 32'h0000_0042;
        new_value = (trial == 0) ? 32'h0000_0456 : (trial == 1) ? 32'h0000_1000 : 32'h0000_0099;
        wait_ctl_aligned();
        fork
          axil_write(address, new_value);
          axil_read(address, read_value);
        join
        if (axil_write_edge != axil_read_edge) begin
          fail($sformatf("read and write presented together were taken at edges %0d and %0d",
                         axil_read_edge, axil_write_edge));
        end
        if (read_value !== old_value) begin
          fail($sformatf("read in the cycle of a write returned %h, the old value is %h", read_value, old_value));
        end
        expect_register(address, new_value, "value after the same-cycle write");
      end

      progress("AW before W and W before AW");
      axil_write_full(ADDR_ROWS, 32'h0000_0777, 4'hF, 0, 5, 0);
      expect_register(ADDR_ROWS, 32'h0000_0777, "AW five cycles before W");
      axil_write_full(ADDR_ROWS, 32'h0000_0888, 4'hF, 7, 0, 0);
      expect_register(ADDR_ROWS, 32'h0000_0888, "W seven cycles before AW");
      axil_write_full(ADDR_ROW_BASE, 32'h0000_0011, 4'hF, 1, 0, 0);
      expect_register(ADDR_ROW_BASE, 32'h0000_0011, "W one cycle before AW");

      progress("back-pressure on B and R");
      fork
        axil_write_full(ADDR_ROWS, 32'h0000_0999, 4'hF, 0, 0, 9);
        begin
          wait_ctl_cycles(3);
          axil_read_full(ADDR_ROWS, 6, read_value);
        end
      join
      if (read_value !== 32'h0000_0999) begin
        fail($sformatf("read behind a held write response returned %h", read_value));
      end
      write_response_held(ADDR_COLS, 32'h0000_0080);
      present_write(ADDR_ROW_BASE, 32'h0000_0077);
      wait_ctl_cycles(10);
      drive_bready <= 1'b1;
      wait_ctl_cycles(1);
      finish_presented_write();
      expect_register(ADDR_COLS, 32'h0000_0080, "write with a held response");
      expect_register(ADDR_ROW_BASE, 32'h0000_0077, "write waiting behind a held response");
      read_data_held(ADDR_ROWS);
      present_read(ADDR_ID);
      wait_ctl_cycles(8);
      if (s_axil_rdata !== 32'h0000_0999) begin
        fail($sformatf("held read data %h", s_axil_rdata));
      end
      drive_rready <= 1'b1;
      wait_rvalid();
      wait_rvalid();
      if (s_axil_rdata !== id_value) begin
        fail($sformatf("read waiting behind held data returned %h", s_axil_rdata));
      end
      drive_arvalid <= 1'b0;
      for (int delay = 1; delay < 5; delay++) begin
        axil_read_full(ADDR_ID, delay * 3, read_value);
        if (read_value !== id_value) begin
          fail("ID changed under back-pressure on R");
        end
      end
      for (int write = 1; write <= 6; write++) begin
        axil_write(ADDR_ROWS, 32'(write));
      end
      expect_register(ADDR_ROWS, 32'd6, "last of six back-to-back writes");

      progress("error bit set and cleared in one cycle");
      axil_write(ADDR_COLS, 32'd64);
      error_meets_clear();
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the error and clear sweep");

      // a matrix after the register traffic
      axil_write(ADDR_CTRL, 32'h0);
      run_case("basic");
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    task automatic run();
      errors_expected = 32'h0;
      progress($sformatf("test %s, core_clk %0.3f ns", test_name, period_ns));
      power_on_reset();
      read_lanes();
      // watchdogs at about four times the longest run seen, at four lanes
      if (test_name == "workload") begin
        watchdog_limit = 70000;
        test_workload();
      end else if (test_name == "random") begin
        watchdog_limit = 30000;
        test_random();
      end else if (test_name == "east_ready") begin
        watchdog_limit = 70000;
        test_east_ready();
      end else if (test_name == "vector") begin
        watchdog_limit = 33000;
        test_vector();
      end else if (test_name == "tables") begin
        watchdog_limit = 50000;
        test_tables();
      end else if (test_name == "shapes") begin
        watchdog_limit = 8000;
        test_shapes();
      end else if (test_name == "specials") begin
        watchdog_limit = 40000;
        test_specials();
      end else if (test_name == "reset_core") begin
        watchdog_limit = 54000;
        test_reset_core();
      end else if (test_name == "reset_ctl") begin
        watchdog_limit = 3000;
        test_reset_ctl();
      end else if (test_name == "reset_both") begin
        watchdog_limit = 12000;
        test_reset_both();
      end else if (test_name == "axil") begin
        watchdog_limit = 9000;
        test_axil();
      end else begin
        fail("unknown test");
      end

      wait_core(50);
      if (expected_results.size() != 0) begin
        fail($sformatf("%0d result beats never arrived", expected_results.size()));
      end
      if (act_queue.size() != 0 || idx_queue.size() != 0 || s_act_tvalid || s_idx_tvalid) begin
        fail("beats left in the stream queues");
      end
      expect_status(BUSY, 32'h0, "idle at the end");
      progress($sformatf("%0d result beats checked", results_taken));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    int         seed;
    bench_steps steps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    for (int user = 0; user < 4; user++) begin
      random_state[user] = 32'h9E37_79B9 * (seed + 1) + 32'h632B_E5AB * (user + 1);
    end

    core_rst_n         = 1'b0;
    ctl_rst_n          = 1'b0;
    drive_core_rst_n   = 1'b0;
    drive_ctl_rst_n    = 1'b0;
    s_act_tvalid       = 1'b0;
    s_act_tdata        = '0;
    s_act_tlast        = 1'b0;
    s_idx_tvalid       = 1'b0;
    s_idx_tdata        = '0;
    s_idx_tuser        = '0;
    s_idx_tlast        = 1'b0;
    m_res_tready       = 1'b0;
    s_axil_awaddr      = '0;
    s_axil_awvalid     = 1'b0;
    s_axil_wdata       = '0;
    s_axil_wstrb       = '0;
    s_axil_wvalid      = 1'b0;
    s_axil_bready      = 1'b1;
    s_axil_araddr      = '0;
    s_axil_arvalid     = 1'b0;
    s_axil_rready      = 1'b1;
    drive_awaddr       = '0;
    drive_awvalid      = 1'b0;
    drive_wdata        = '0;
    drive_wstrb        = '0;
    drive_wvalid       = 1'b0;
    drive_bready       = 1'b1;
    drive_araddr       = '0;
    drive_arvalid      = 1'b0;
    drive_rready       = 1'b1;
    scan_en            = 1'b0;
    scan_in            = '0;
    act_current.matrix = -1;
    idx_current.matrix = -1;

    steps = new();
    steps.run();
  end

endmodule
