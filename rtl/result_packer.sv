// ----------------------------------------------------------------------
// result_packer.sv    lane results into east port beats
// ----------------------------------------------------------------------

module result_packer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,

  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][15:0] res_data,
  input  logic                   last_started,
  input  logic                   last_half,
  output logic                   group_done,

  output logic [127:0]           m_res_tdata,
  output logic                   m_res_tvalid,
  output logic                   m_res_tlast,
  input  logic                   m_res_tready
);

  localparam int BEATS = (LANES + 7) / 8;
  localparam int DEPTH = 2 * BEATS;

  // The buffer is 2 or 4 beats deep over the range of LANES, so a pointer
  // of BEATS bits addresses it and its top bit names the group slot.
  localparam int PTR_BITS = BEATS;

  // ====================================================================
  // Arriving group
  // ====================================================================

  // Lane 0 takes part in every group, so its valid marks the arrival. A
  // lane that takes no part in the group leaves its slot at zero.
  logic [BEATS-1:0][127:0] beat;
  logic                    arrive;
  logic                    arrive_half;
  logic                    arrive_last;

  // beat slots
  for (genvar q = 0; q < BEATS; q++) begin : g_beat
    for (genvar e = 0; e < 8; e++) begin : g_slot
      if (8 * q + e < LANES) begin : g_lane
        assign beat[q][16*e +: 16] = res_valid[8*q+e] ? res_data[8*q+e] : 16'h0000;
      end else begin : g_empty
        assign beat[q][16*e +: 16] = 16'h0000;
      end
    end
  end

  // Groups alternate halves and at most two are in flight, so once the
  // last group has started, its half tells it apart from the one before.
  assign arrive      = res_valid[0];
  assign arrive_last = last_started & (arrive_half == last_half);

  // ====================================================================
  // Result buffer
  // ====================================================================

  logic [127:0]        entry [DEPTH];
  logic [1:0]          slot_last;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS:0]   count;
  logic                stored;
  logic                rd_end;

  // Every arriving beat is written, also the one that leaves at once
  // through the bypass, so the entry writes do not depend on ready.
  always_ff @(posedge clk) begin
    if (arrive) begin
      for (int q = 0; q < BEATS; q++) begin
        entry[wr_ptr + PTR_BITS'(q)] <= beat[q];
      end
      slot_last[wr_ptr[PTR_BITS-1]] <= arrive_last;
    end
  end

  assign stored = count != '0;
  assign rd_end = (int'(rd_ptr) % BEATS) == BEATS - 1;

  // ====================================================================
  // East port registers
  // ====================================================================

  // m_res_tready is not registered. It reaches the load enable through
  // one gate, and the data source does not depend on it.
  logic load;
  logic have;
  logic pop;
  logic port_end;

  assign load = ~m_res_tvalid | m_res_tready;
  assign have = stored | arrive;
  assign pop  = load & have;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      m_res_tvalid <= 1'b0;
    end else if (load) begin
      m_res_tvalid <= have;
    end
  end

  // beat sources
  always_ff @(posedge clk) begin
    if (load) begin
      m_res_tdata <= stored ? entry[rd_ptr] : beat[0];
      m_res_tlast <= (stored ? slot_last[rd_ptr[PTR_BITS-1]] : arrive_last) & rd_end;
      port_end    <= rd_end;
    end
  end

  // pointers and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      count       <= '0;
      arrive_half <= 1'b0;
      group_done  <= 1'b0;
    end else begin
      group_done <= m_res_tvalid & m_res_tready & port_end;
      if (arrive) begin
        wr_ptr      <= wr_ptr + PTR_BITS'(BEATS);
        arrive_half <= ~arrive_half & ~arrive_last;
      end
      rd_ptr <= rd_ptr + PTR_BITS'(pop);
      count  <= count + (arrive ? (PTR_BITS + 1)'(BEATS) : '0) - (PTR_BITS + 1)'(pop);
    end
  end

endmodule
