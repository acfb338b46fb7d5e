// ----------------------------------------------------------------------
// xcheck_tb.sv    control outputs known after reset, four-state
// ----------------------------------------------------------------------

module xcheck_tb;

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
  // Clocks
  // ====================================================================

  longint core_edge;

  initial begin
    core_clk  = 1'b0;
    ctl_clk   = 1'b0;
    core_edge = 0;
    forever begin
      #0.355;
      core_edge = core_edge + 1;
      core_clk  = 1'b1;
      ctl_clk   = ~ctl_clk;
      #0.354;
      core_clk = 1'b0;
    end
  end

  // ====================================================================
  // Check
  // ====================================================================

  bit     checking;
  bit     failed;
  longint results;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s (core edge %0d)", reason, core_edge);
      $error("control output unknown");
      $finish;
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({s_act_tready, s_idx_tready, m_res_tvalid, m_res_tlast, scan_out})) begin
        fail($sformatf("core outputs: act ready %b, idx ready %b, res valid %b, res last %b, scan %h",
                       s_act_tready, s_idx_tready, m_res_tvalid, m_res_tlast, scan_out));
      end
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                      s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
        fail($sformatf("AXI4-Lite outputs: aw %b w %b b %b/%b ar %b r %b/%b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                       s_axil_arready, s_axil_rvalid, s_axil_rresp));
      end
    end
    if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      results = results + 1;
    end
  end

  // East ready stays low through reset and for a while after it, so
  // that an output register without reset is never loaded from a known
  // source, then follows a fixed pattern.
  bit ready_running;

  always @(posedge core_clk) begin
    if (ready_running) begin
      m_res_tready <= (core_edge % 5 != 2) && (core_edge % 7 != 4);
    end else begin
      m_res_tready <= 1'b0;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  logic [15:0]  shape   [0:2];
  logic [15:0]  vector  [0:255];
  logic [255:0] tables  [0:15];
  logic [63:0]  indices [0:255];

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    do @(posedge ctl_clk); while (s_axil_awready !== 1'b1);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do @(posedge ctl_clk); while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(posedge ctl_clk); while (s_axil_arready !== 1'b1);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    do @(posedge ctl_clk); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  task automatic send_act(input logic [127:0] data, input logic last);
    @(negedge core_clk);
    s_act_tdata  = data;
    s_act_tlast  = last;
    s_act_tvalid = 1'b1;
    do @(posedge core_clk); while (s_act_tready !== 1'b1);
    @(negedge core_clk);
    s_act_tvalid = 1'b0;
  endtask

  task automatic send_idx(input logic [255:0] data, input logic [8:0] user, input logic last);
    @(negedge core_clk);
    s_idx_tdata  = data;
    s_idx_tuser  = user;
    s_idx_tlast  = last;
    s_idx_tvalid = 1'b1;
    do @(posedge core_clk); while (s_idx_tready !== 1'b1);
    @(negedge core_clk);
    s_idx_tvalid = 1'b0;
  endtask

  // one matrix of the basic case, sent without gaps
  task automatic run_matrix(input int lanes);
    int rows;
    int cols;
    int words;
    rows  = int'(shape[0]);
    cols  = int'(shape[1]);
    words = cols / 16;
    axil_write(12'h00C, rows);
    axil_write(12'h010, cols);
    axil_write(12'h014, shape[2]);
    axil_write(12'h004, 32'h1);
    fork
      for (int beat = 0; beat < cols / 8; beat++) begin
        logic [127:0] data;
        for (int element = 0; element < 8; element++) begin
          data[16*element +: 16] = vector[8 * beat + element];
        end
        send_act(data, beat == cols / 8 - 1);
      end
      for (int group = 0; group * lanes < rows; group++) begin
        int group_rows;
        group_rows = (rows - group * lanes < lanes) ? rows - group * lanes : lanes;
        for (int row = group * lanes; row < group * lanes + group_rows; row++) begin
          send_idx(tables[row], {1'b1, 8'(int'(shape[2]) + row)}, 1'b0);
        end
        for (int beat = 0; beat < group_rows * cols / 64; beat++) begin
          logic [255:0] data;
          int           row;
          row = group * lanes + beat % group_rows;
          for (int word = 0; word < 4; word++) begin
            data[64*word +: 64] = indices[row * words + 4 * (beat / group_rows) + word];
          end
          send_idx(data, 9'h000, (group + 1) * lanes >= rows && beat == group_rows * cols / 64 - 1);
        end
      end
    join
  endtask

  initial begin
    string       cases_dir;
    logic [31:0] id;
    longint      first_results;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    $readmemh({cases_dir, "/basic/shape.hex"}, shape);
    $readmemh({cases_dir, "/basic/vector.hex"}, vector);
    $readmemh({cases_dir, "/basic/tables.hex"}, tables);
    $readmemh({cases_dir, "/basic/indices.hex"}, indices);

    s_act_tvalid   = 1'b0;
    s_act_tdata    = '0;
    s_act_tlast    = 1'b0;
    s_idx_tvalid   = 1'b0;
    s_idx_tdata    = '0;
    s_idx_tuser    = '0;
    s_idx_tlast    = 1'b0;
    m_res_tready   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;

    // both resets from time zero, then checks on every edge
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    checking   = 1'b1;
    repeat (8) @(negedge core_clk);

    repeat (40) @(negedge core_clk);
    ready_running = 1'b1;
    axil_read(12'h000, id);
    if ($isunknown(id) || id[7:0] < 4 || id[7:0] > 9) begin
      fail($sformatf("ID reads %h", id));
    end
    run_matrix(int'(id[7:0]));
    first_results = results;
    repeat (400) @(negedge core_clk);
    if (results == 0) begin
      fail("no result beat");
    end

    // a second matrix across a core reset and a ctl reset
    fork
      run_matrix(int'(id[7:0]));
      begin
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join_any
    disable fork;
    s_act_tvalid   = 1'b0;
    s_idx_tvalid   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    repeat (20) @(negedge core_clk);
    ctl_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    ctl_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    run_matrix(int'(id[7:0]));
    repeat (400) @(negedge core_clk);
    if (results == first_results) begin
      fail("no result beat after the resets");
    end
    $display("XCHECK PASS: %0d result beats, no unknown control output in %0d cycles", results, core_edge);
    $finish;
  end

endmodule
