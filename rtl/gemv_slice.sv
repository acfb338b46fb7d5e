// ----------------------------------------------------------------------
// gemv_slice.sv    GEMV slice top level
// ----------------------------------------------------------------------

module gemv_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] s_act_tdata,
  input  logic         s_act_tvalid,
  input  logic         s_act_tlast,
  output logic         s_act_tready,

  input  logic [255:0] s_idx_tdata,
  input  logic [8:0]   s_idx_tuser,
  input  logic         s_idx_tvalid,
  input  logic         s_idx_tlast,
  output logic         s_idx_tready,

  output logic [127:0] m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // Chains are stitched in layout. Until then scan_in is left open and
  // scan_en reaches only the test enables of the clock gates.
  assign scan_out = 16'h0000;

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_port_rst;
  logic core_rst;
  logic ctl_port_rst;
  logic ctl_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .port_rst  (ctl_port_rst),
    .logic_rst (ctl_rst)
  );

  // ====================================================================
  // Control registers (ctl_clk)
  // ====================================================================

  logic        busy;
  logic        busy_next;
  logic        vec_ready;
  logic [3:0]  errors;
  logic        start_pulse;
  logic [3:0]  clear_pulse;
  logic [15:0] rows_reg;
  logic [13:0] cols_reg;
  logic [7:0]  row_base_reg;
  logic        keep_reg;

  axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .port_rst       (ctl_port_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .busy           (busy),
    .vec_ready      (vec_ready),
    .core_reset     (core_rst),
    .errors         (errors),
    .start_pulse    (start_pulse),
    .clear_pulse    (clear_pulse),
    .rows           (rows_reg),
    .cols           (cols_reg),
    .row_base       (row_base_reg),
    .keep_vector    (keep_reg)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic             err_vec_len;
  logic             err_idx_last;
  logic             vec_clear;
  logic             matrix_start;
  logic [15:0]      rows;
  logic [6:0]       last_beat;
  logic [1:0]       half_full;
  logic             group_written;
  logic             group_written_half;
  logic             reload_pending;
  logic             reload_done;
  logic             rl_en;
  logic [7:0]       rl_addr;
  logic [LANES-1:0] rl_lane;
  logic             act_rd_en;
  logic [10:0]      act_rd_word;
  logic             rd_en;
  logic             rd_half;
  logic [7:0]       rd_addr;
  logic             rd_macro;
  logic             rd_first;
  logic             rd_last;
  logic [LANES-1:0] rd_active;
  logic             group_done;
  logic             last_started;
  logic             last_half;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst                (core_rst),
    .start_pulse        (start_pulse),
    .clear_pulse        (clear_pulse),
    .rows_reg           (rows_reg),
    .cols_reg           (cols_reg),
    .row_base_reg       (row_base_reg),
    .keep_reg           (keep_reg),
    .busy               (busy),
    .busy_next          (busy_next),
    .errors             (errors),
    .err_vec_len        (err_vec_len),
    .err_idx_last       (err_idx_last),
    .vec_ready          (vec_ready),
    .vec_clear          (vec_clear),
    .matrix_start       (matrix_start),
    .rows               (rows),
    .last_beat          (last_beat),
    .half_full          (half_full),
    .group_written      (group_written),
    .group_written_half (group_written_half),
    .reload_pending     (reload_pending),
    .reload_done        (reload_done),
    .rl_en              (rl_en),
    .rl_addr            (rl_addr),
    .rl_lane            (rl_lane),
    .act_rd_en          (act_rd_en),
    .act_rd_word        (act_rd_word),
    .rd_en              (rd_en),
    .rd_half            (rd_half),
    .rd_addr            (rd_addr),
    .rd_macro           (rd_macro),
    .rd_first           (rd_first),
    .rd_last            (rd_last),
    .rd_active          (rd_active),
    .group_done         (group_done),
    .last_started       (last_started),
    .last_half          (last_half)
  );

  // ====================================================================
  // Activation buffer
  // ====================================================================

  logic [63:0] act_data;

  act_buffer u_act_buffer (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_port_rst),
    .scan_en      (scan_en),
    .s_act_tdata  (s_act_tdata),
    .s_act_tvalid (s_act_tvalid),
    .s_act_tlast  (s_act_tlast),
    .s_act_tready (s_act_tready),
    .vector_beats (cols_reg[13:3]),
    .busy         (busy),
    .busy_next    (busy_next),
    .vec_clear    (vec_clear),
    .vec_ready    (vec_ready),
    .err_vec_len  (err_vec_len),
    .rd_en        (act_rd_en),
    .rd_word      (act_rd_word),
    .act_data     (act_data)
  );

  // ====================================================================
  // Index unpacker and table store
  // ====================================================================

  logic                 tbl_wr_en;
  logic [7:0]           tbl_wr_addr;
  logic [255:0]         tbl_wr_data;
  logic [LANES-1:0]     wr_en;
  logic [1:0]           wr_half;
  logic [1:0][7:0]      wr_addr;
  logic [1:0][127:0]    wr_data;
  logic [LANES-1:0]     reload_en;
  logic [255:0]         reload_data;

  idx_unpacker #(
    .LANES (LANES)
  ) u_idx_unpacker (
    .clk                (core_clk),
    .rst                (core_rst),
    .port_rst           (core_port_rst),
    .s_idx_tdata        (s_idx_tdata),
    .s_idx_tuser        (s_idx_tuser),
    .s_idx_tvalid       (s_idx_tvalid),
    .s_idx_tlast        (s_idx_tlast),
    .s_idx_tready       (s_idx_tready),
    .matrix_start       (matrix_start),
    .rows               (rows),
    .last_beat          (last_beat),
    .half_full          (half_full),
    .group_written      (group_written),
    .group_written_half (group_written_half),
    .reload_pending     (reload_pending),
    .reload_done        (reload_done),
    .err_idx_last       (err_idx_last),
    .tbl_wr_en          (tbl_wr_en),
    .tbl_wr_addr        (tbl_wr_addr),
    .tbl_wr_data        (tbl_wr_data),
    .wr_en              (wr_en),
    .wr_half            (wr_half),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data)
  );

  table_store #(
    .LANES (LANES)
  ) u_table_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wr_en       (tbl_wr_en),
    .wr_addr     (tbl_wr_addr),
    .wr_data     (tbl_wr_data),
    .rd_en       (rl_en),
    .rd_addr     (rl_addr),
    .rd_lane     (rl_lane),
    .reload_en   (reload_en),
    .reload_data (reload_data)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][15:0] res_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .wr_en       (wr_en[i]),
      .wr_half     (wr_half[i % 2]),
      .wr_addr     (wr_addr[i % 2]),
      .wr_data     (wr_data[i % 2]),
      .rd_en       (rd_en),
      .rd_half     (rd_half),
      .rd_addr     (rd_addr),
      .rd_macro    (rd_macro),
      .rd_first    (rd_first),
      .rd_last     (rd_last),
      .rd_active   (rd_active[i]),
      .reload_en   (reload_en[i]),
      .reload_data (reload_data),
      .act_data    (act_data),
      .res_valid   (res_valid[i]),
      .res_data    (res_data[i])
    );
  end

  // ====================================================================
  // Result packer
  // ====================================================================

  result_packer #(
    .LANES (LANES)
  ) u_result_packer (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_port_rst),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .last_started (last_started),
    .last_half    (last_half),
    .group_done   (group_done),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (m_res_tready)
  );

endmodule
