// ----------------------------------------------------------------------
// table_store.sv    level table store and reload pipeline
// ----------------------------------------------------------------------

module table_store #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [255:0]     wr_data,

  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  input  logic [LANES-1:0] rd_lane,

  output logic [LANES-1:0] reload_en,
  output logic [255:0]     reload_data
);

  // ====================================================================
  // SRAM input registers
  // ====================================================================

  // Table writes wait while a reload is pending and reloads are issued
  // only then, so a write and a read never share a cycle. The chip enable
  // also opens the clock gate of the four macros.
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
    end else begin
      sram_ce <= wr_en | rd_en;
    end
  end

  // address and write data
  always_ff @(posedge clk) begin
    sram_we <= wr_en;
    if (wr_en) begin
      sram_addr <= wr_addr;
      for (int m = 0; m < 4; m++) begin
        sram_wdata[m] <= wr_data[64*m +: 64];
      end
    end else begin
      sram_addr <= rd_addr;
    end
  end

  // ====================================================================
  // Macros
  // ====================================================================

  logic        macro_clk;
  logic [63:0] sram_rdata [4];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sram_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk   (macro_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[m]),
      .rdata (sram_rdata[m])
    );
  end

  // ====================================================================
  // Reload pipeline
  // ====================================================================

  logic [LANES-1:0] lane_issue;
  logic [LANES-1:0] lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_issue <= '0;
      lane_read  <= '0;
      reload_en  <= '0;
    end else begin
      lane_issue <= rd_en ? rd_lane : '0;
      lane_read  <= lane_issue;
      reload_en  <= lane_read;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    reload_data <= {sram_rdata[3], sram_rdata[2], sram_rdata[1], sram_rdata[0]};
  end

endmodule
