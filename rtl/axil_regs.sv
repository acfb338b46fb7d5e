// ----------------------------------------------------------------------
// axil_regs.sv    AXI4-Lite slave and control registers
// ----------------------------------------------------------------------

module axil_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        busy,
  input  logic        vec_ready,
  input  logic        core_reset,
  input  logic [3:0]  errors,

  output logic        start_pulse,
  output logic [3:0]  clear_pulse,
  output logic [15:0] rows,
  output logic [13:0] cols,
  output logic [7:0]  row_base,
  output logic        keep_vector
);

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CTRL     = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_ROWS     = 10'h003;
  localparam logic [9:0] ADDR_COLS     = 10'h004;
  localparam logic [9:0] ADDR_ROW_BASE = 10'h005;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ====================================================================
  // Write channel
  // ====================================================================

  logic write_ready;
  logic write_now;

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign write_now      = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
      if (write_now) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  logic [9:0] write_addr;

  assign write_addr = s_axil_awaddr[11:2];

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
      clear_pulse <= 4'd0;
      keep_vector <= 1'b0;
      rows        <= 16'd0;
      cols        <= 14'd0;
      row_base    <= 8'd0;
    end else begin
      start_pulse <= write_now & (write_addr == ADDR_CTRL) & s_axil_wstrb[0] & s_axil_wdata[0];
      clear_pulse <= {4{write_now & (write_addr == ADDR_STATUS) & s_axil_wstrb[1]}} & s_axil_wdata[11:8];
      if (write_now) begin
        case (write_addr)
          ADDR_CTRL: begin
            if (s_axil_wstrb[0]) begin
              keep_vector <= s_axil_wdata[1];
            end
          end
          ADDR_ROWS: begin
            if (s_axil_wstrb[0]) begin
              rows[7:0] <= s_axil_wdata[7:0];
            end
            if (s_axil_wstrb[1]) begin
              rows[15:8] <= s_axil_wdata[15:8];
            end
          end
          ADDR_COLS: begin
            if (s_axil_wstrb[0]) begin
              cols[7:0] <= s_axil_wdata[7:0];
            end
            if (s_axil_wstrb[1]) begin
              cols[13:8] <= s_axil_wdata[13:8];
            end
          end
          ADDR_ROW_BASE: begin
            if (s_axil_wstrb[0]) begin
              row_base <= s_axil_wdata[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ====================================================================
  // Read channel
  // ====================================================================

  // STATUS samples the core_clk levels directly.
  logic [31:0] read_value;

  // read data
  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:       read_value = {16'h4756, 8'h00, 8'(LANES)};
      ADDR_CTRL:     read_value = {30'd0, keep_vector, 1'b0};
      ADDR_STATUS:   read_value = {20'd0, errors, 5'd0, core_reset, vec_ready, busy};
      ADDR_ROWS:     read_value = {16'd0, rows};
      ADDR_COLS:     read_value = {18'd0, cols};
      ADDR_ROW_BASE: read_value = {24'd0, row_base};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
      if (s_axil_arready & s_axil_arvalid) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arready & s_axil_arvalid) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
