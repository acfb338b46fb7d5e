// ----------------------------------------------------------------------
// latency_tb.sv    result latency of every group at full rate
// ----------------------------------------------------------------------

module latency_tb;

  localparam int LANES      = 8;
  localparam int MAX_CASES  = 8;
  localparam int MAX_ROWS   = 256;
  localparam int MAX_COLS   = 8192;
  localparam int MAX_WORDS  = 65536;
  localparam int MAX_GROUPS = 256;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_ROWS     = 12'h00C;
  localparam logic [11:0] ADDR_COLS     = 12'h010;
  localparam logic [11:0] ADDR_ROW_BASE = 12'h014;

  // ====================================================================
  // Slice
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

  assign scan_en       = 1'b0;
  assign scan_in       = '0;
  assign m_res_tready  = 1'b1;
  assign s_axil_bready = 1'b1;
  assign s_axil_rready = 1'b1;
  assign s_axil_wstrb  = 4'hF;

  // ====================================================================
  // Clocks
  // ====================================================================

  // The edge count moves before the clock, so a process woken by an edge
  // reads that edge's number. ctl_clk rises on every second core edge.
  int core_edge = 0;

  initial begin
    core_clk = 1'b0;
    ctl_clk  = 1'b0;
    forever begin
      #0.354;
      core_edge = core_edge + 1;
      core_clk  = 1'b1;
      ctl_clk   = ~ctl_clk;
      #0.355;
      core_clk  = 1'b0;
    end
  end

  // ====================================================================
  // Cases
  // ====================================================================

  string        case_names [MAX_CASES];
  int           case_count;
  int           limit;

  logic [15:0]  shape      [3];
  logic [15:0]  vector     [MAX_COLS];
  logic [255:0] tables     [MAX_ROWS];
  logic [63:0]  indices    [MAX_WORDS];
  logic [15:0]  results    [MAX_ROWS];

  int           rows       [MAX_CASES];
  int           cols       [MAX_CASES];
  int           row_base   [MAX_CASES];

  // streams, in the order in which they leave the bench
  logic [127:0] act_data   [$];
  logic         act_last   [$];
  int           act_end    [MAX_CASES];
  logic [255:0] idx_data   [$];
  logic [8:0]   idx_user   [$];
  logic         idx_last   [$];

  // expected groups, in the order of their results
  int           group_case  [$];
  int           group_index [$];
  int           group_words [$];
  logic [127:0] group_beat  [$];
  int           group_end   [MAX_CASES];

  function automatic void load_case(input int number);
    string folder = case_names[number];
    int    groups;

    $readmemh({folder, "/shape.hex"}, shape);
    rows[number]     = int'(shape[0]);
    cols[number]     = int'(shape[1]);
    row_base[number] = int'(shape[2]);
    if (rows[number] > MAX_ROWS || cols[number] > MAX_COLS || rows[number] * cols[number] / 16 > MAX_WORDS) begin
      $fatal(1, "LATENCY FAIL %s: shape %0d x %0d is too large for this bench", folder, rows[number], cols[number]);
    end
    $readmemh({folder, "/vector.hex"}, vector, 0, cols[number] - 1);
    $readmemh({folder, "/tables.hex"}, tables, 0, rows[number] - 1);
    $readmemh({folder, "/indices.hex"}, indices, 0, rows[number] * cols[number] / 16 - 1);
    $readmemh({folder, "/results.hex"}, results, 0, rows[number] - 1);

    // vector beats, eight columns each
    for (int beat = 0; beat < cols[number] / 8; beat++) begin
      logic [127:0] data;
      for (int e = 0; e < 8; e++) begin
        data[16*e +: 16] = vector[8*beat + e];
      end
      act_data.push_back(data);
      act_last.push_back(beat == cols[number] / 8 - 1);
    end
    act_end[number] = act_data.size();

    // tables ahead of the index beats
    for (int row = 0; row < rows[number]; row++) begin
      idx_data.push_back(tables[row]);
      idx_user.push_back({1'b1, 8'((row_base[number] + row) % 256)});
      idx_last.push_back(1'b0);
    end

    // index beats, interleaved over the lanes of each group
    groups = (rows[number] + LANES - 1) / LANES;
    for (int group = 0; group < groups; group++) begin
      int           lanes_used = rows[number] - group * LANES < LANES ? rows[number] - group * LANES : LANES;
      int           beats      = lanes_used * cols[number] / 64;
      logic [127:0] expected   = '0;
      for (int beat = 0; beat < beats; beat++) begin
        int           row  = group * LANES + beat % lanes_used;
        int           base = row * cols[number] / 16 + 4 * (beat / lanes_used);
        logic [255:0] data;
        for (int q = 0; q < 4; q++) begin
          data[64*q +: 64] = indices[base + q];
        end
        idx_data.push_back(data);
        idx_user.push_back(9'd0);
        idx_last.push_back(group == groups - 1 && beat == beats - 1);
      end
      for (int e = 0; e < lanes_used; e++) begin
        expected[16*e +: 16] = results[group * LANES + e];
      end
      group_case.push_back(number);
      group_index.push_back(group);
      group_words.push_back(cols[number] / 16);
      group_beat.push_back(expected);
    end
    group_end[number] = group_case.size();
  endfunction

  // ====================================================================
  // Streams
  // ====================================================================

  // The streams are driven like registers on core_clk, so the slice
  // samples each beat exactly as a neighbouring block would present it.
  // Nothing is offered until both resets are over, since a beat taken while
  // a reset passes its synchronizer is lost.
  int act_next   = 0;
  int act_allow  = 0;
  int idx_next   = 0;
  bit idx_on     = 1'b0;

  assign s_act_tvalid = act_next < act_allow;
  assign s_act_tdata  = s_act_tvalid ? act_data[act_next] : '0;
  assign s_act_tlast  = s_act_tvalid ? act_last[act_next] : 1'b0;

  assign s_idx_tvalid = idx_on && idx_next < idx_data.size();
  assign s_idx_tdata  = s_idx_tvalid ? idx_data[idx_next] : '0;
  assign s_idx_tuser  = s_idx_tvalid ? idx_user[idx_next] : '0;
  assign s_idx_tlast  = s_idx_tvalid ? idx_last[idx_next] : 1'b0;

  always @(posedge core_clk) begin
    if (s_act_tvalid && s_act_tready) begin
      act_next <= act_next + 1;
    end
    if (s_idx_tvalid && s_idx_tready) begin
      idx_next <= idx_next + 1;
    end
  end

  // ====================================================================
  // AXI4-Lite
  // ====================================================================

  // Handshakes are judged at the falling edge, where the slave's ready of
  // the next rising edge is settled.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge ctl_clk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    do @(negedge ctl_clk); while (!(s_axil_awready && s_axil_wready));
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(negedge ctl_clk); while (!s_axil_arready);
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge ctl_clk);
    data = s_axil_rdata;
  endtask

  // ====================================================================
  // Probe
  // ====================================================================

  // Lane 0 takes part in every group. Its macros are watched at their own
  // clock pins, so a read counts only at an edge that reaches the macro.
  int read_count = 0;
  int last_read_edge [$];

  function automatic void note_read();
    int total = 0;
    read_count++;
    foreach (group_words[group]) begin
      total += group_words[group];
      if (total == read_count) begin
        last_read_edge.push_back(core_edge);
      end
    end
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_half_probe
    for (genvar m = 0; m < 2; m++) begin : g_macro_probe
      always @(posedge dut.g_lane[0].u_lane.g_half[h].g_macro[m].u_ram.u_macro.clk) begin
        if (dut.g_lane[0].u_lane.g_half[h].g_macro[m].u_ram.u_macro.ce_in
            && !dut.g_lane[0].u_lane.g_half[h].g_macro[m].u_ram.u_macro.we_in) begin
          note_read();
        end
      end
    end
  end

  // A beat is new at a falling edge if the port was empty or handed a beat
  // over at the rising edge before, which is the edge that loaded it.
  int   beat_count   = 0;
  int   worst        = 0;
  bit   failed       = 1'b0;
  logic handed_over  = 1'b0;
  logic shown        = 1'b0;

  always @(posedge core_clk) begin
    handed_over <= m_res_tvalid && m_res_tready;
  end

  always @(negedge core_clk) begin
    if (m_res_tvalid && (handed_over || !shown)) begin
      check_beat();
    end
    shown = m_res_tvalid;
  end

  function automatic void check_beat();
    int    cycles;
    string name;
    if (beat_count >= group_case.size() || beat_count >= last_read_edge.size()) begin
      $display("LATENCY FAIL: result beat %0d at edge %0d has no group whose last read was seen",
               beat_count, core_edge);
      failed = 1'b1;
      return;
    end
    name   = case_names[group_case[beat_count]];
    cycles = core_edge - last_read_edge[beat_count];
    $display("latency: %-28s group %3d  last read at edge %6d  result at edge %6d  %2d cycles",
             name, group_index[beat_count], last_read_edge[beat_count], core_edge, cycles);
    if (m_res_tdata !== group_beat[beat_count]) begin
      $display("LATENCY FAIL: %s group %0d gave %h, expected %h", name, group_index[beat_count],
               m_res_tdata, group_beat[beat_count]);
      failed = 1'b1;
    end
    if (cycles > worst) begin
      worst = cycles;
    end
    beat_count++;
  endfunction

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    logic [31:0] status;
    int          timeout;

    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;

    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 16;
    end
    case_count = 0;
    for (int number = 0; number < MAX_CASES; number++) begin
      string name;
      if ($value$plusargs($sformatf("case%0d=%%s", number), name)) begin
        case_names[case_count] = name;
        case_count++;
      end
    end
    if (case_count == 0) begin
      $fatal(1, "LATENCY FAIL: no case given (+case0=FOLDER ...)");
    end
    for (int number = 0; number < case_count; number++) begin
      load_case(number);
    end

    // both resets, four cycles of each clock and more
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    repeat (12) @(negedge core_clk);
    idx_on = 1'b1;

    axil_read(ADDR_ID, status);
    if (status[7:0] != 8'(LANES)) begin
      $fatal(1, "LATENCY FAIL: the slice has %0d lanes, the bench expects %0d", status[7:0], LANES);
    end

    for (int number = 0; number < case_count; number++) begin
      axil_write(ADDR_ROWS, 32'(rows[number]));
      axil_write(ADDR_COLS, 32'(cols[number]));
      axil_write(ADDR_ROW_BASE, 32'(row_base[number]));
      act_allow = act_end[number];

      timeout = 0;
      do begin
        axil_read(ADDR_STATUS, status);
        timeout++;
      end while (!status[1] && timeout < 5000);
      if (!status[1]) begin
        $fatal(1, "LATENCY FAIL %s: the vector was never taken", case_names[number]);
      end

      axil_write(ADDR_CTRL, 32'h1);

      timeout = 0;
      while (beat_count < group_end[number] && timeout < 100000) begin
        @(negedge core_clk);
        timeout++;
      end

      timeout = 0;
      do begin
        axil_read(ADDR_STATUS, status);
        timeout++;
      end while (status[0] && timeout < 50000);
      if (status[0] || status[11:8] != 4'd0) begin
        $fatal(1, "LATENCY FAIL %s: status %h at the end of the matrix", case_names[number], status);
      end
    end

    repeat (4) @(negedge core_clk);
    if (beat_count != group_case.size()) begin
      $display("LATENCY FAIL: %0d result beats for %0d groups", beat_count, group_case.size());
      failed = 1'b1;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (failed || worst > limit) begin
      $fatal(1, "LATENCY FAIL: worst %0d cycles, limit %0d", worst, limit);
    end
    $display("LATENCY PASS: worst %0d cycles over %0d groups, limit %0d", worst, beat_count, limit);
    $finish;
  end

endmodule
