// ----------------------------------------------------------------------
// scan_tb.sv    random bits shifted through all sixteen chains
// ----------------------------------------------------------------------

module scan_tb;

  logic        core_clk = 1'b0;
  logic        ctl_clk  = 1'b0;
  logic        scan_en;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  gemv_slice dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (1'b1),
    .ctl_rst_n      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_act_tdata    ('0),
    .s_act_tvalid   (1'b0),
    .s_act_tlast    (1'b0),
    .s_act_tready   (),
    .s_idx_tdata    ('0),
    .s_idx_tuser    ('0),
    .s_idx_tvalid   (1'b0),
    .s_idx_tlast    (1'b0),
    .s_idx_tready   (),
    .m_res_tdata    (),
    .m_res_tvalid   (),
    .m_res_tlast    (),
    .m_res_tready   (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1)
  );

  // scan_en is a constant, which lets the simulator drop the functional
  // logic that the scan muxes deselect and halves the build time
  assign scan_en = 1'b1;

  // Both clock ports run at the 10 ns of shift mode and rise together
  always #5 core_clk = ~core_clk;
  always #5 ctl_clk  = ~ctl_clk;

  // ====================================================================
  // Shift
  // ====================================================================

  // Each falling edge records what the chains show and offers new bits,
  // which the next rising edge takes in
  initial begin
    int    cycles;
    string dump;
    int    file;
    logic [15:0] shown;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "scan_tb: +cycles=N and +dump=FILE are required");
    end
    file = $fopen(dump, "w");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot write %s", dump);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      shown   = scan_out;
      scan_in = 16'($urandom);
      $fwrite(file, "%h %h\n", scan_in, shown);
    end
    $fclose(file);
    $finish;
  end

endmodule
