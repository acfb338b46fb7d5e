// ----------------------------------------------------------------------
// act_buffer.sv    activation vector buffer and lane broadcast
// ----------------------------------------------------------------------

module act_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic [127:0] s_act_tdata,
  input  logic         s_act_tvalid,
  input  logic         s_act_tlast,
  output logic         s_act_tready,

  input  logic [10:0]  vector_beats,
  input  logic         busy,
  input  logic         busy_next,
  input  logic         vec_clear,
  output logic         vec_ready,
  output logic         err_vec_len,

  input  logic         rd_en,
  input  logic [10:0]  rd_word,
  output logic [63:0]  act_data
);

  // ====================================================================
  // West port registers
  // ====================================================================

  logic [127:0] port_data;
  logic         port_last;
  logic         port_valid;
  logic         ready_seen;
  logic         port_beat;

  always_ff @(posedge clk) begin
    port_data  <= s_act_tdata;
    port_last  <= s_act_tlast;
    port_valid <= s_act_tvalid;
    ready_seen <= s_act_tready;
  end

  assign port_beat = port_valid & ready_seen;

  // ====================================================================
  // Skid buffer
  // ====================================================================

  logic [127:0] skid_data [2];
  logic [1:0]   skid_last;
  logic         skid_wr_ptr;
  logic         skid_rd_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         write_ok;
  logic         pop;

  // A beat enters at the write pointer even when it leaves in the same
  // cycle, so the entry write does not wait for the pop decision.
  always_ff @(posedge clk) begin
    if (port_beat) begin
      skid_data[skid_wr_ptr] <= port_data;
      skid_last[skid_wr_ptr] <= port_last;
    end
  end

  // head of the buffer
  assign head_valid = (skid_count != 2'd0) | port_beat;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_rd_ptr] : port_data;
  assign head_last  = (skid_count != 2'd0) ? skid_last[skid_rd_ptr] : port_last;
  assign write_ok   = ~(busy & vec_ready);
  assign pop        = head_valid & write_ok;

  // pointers and count
  assign skid_count_next = skid_count + {1'b0, port_beat} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      skid_count  <= 2'd0;
    end else begin
      skid_wr_ptr <= skid_wr_ptr ^ port_beat;
      skid_rd_ptr <= skid_rd_ptr ^ pop;
      skid_count  <= skid_count_next;
    end
  end

  // ====================================================================
  // Vector count and status
  // ====================================================================

  logic [10:0] beat_count;
  logic        vector_done;
  logic        vec_ready_next;

  assign vector_done = ({1'b0, beat_count} + 12'd1) == {1'b0, vector_beats};

  always_comb begin
    vec_ready_next = vec_ready;
    if (pop) begin
      if (head_last) begin
        vec_ready_next = vector_done;
      end else if (beat_count == 11'd0) begin
        vec_ready_next = 1'b0;
      end
    end else if (vec_clear) begin
      vec_ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= 11'd0;
      vec_ready   <= 1'b0;
      err_vec_len <= 1'b0;
    end else begin
      vec_ready   <= vec_ready_next;
      err_vec_len <= pop & head_last & ~vector_done;
      if (pop) begin
        if (head_last) begin
          beat_count <= 11'd0;
        end else if (beat_count != 11'h7ff) begin
          beat_count <= beat_count + 11'd1;
        end
      end
    end
  end

  // ====================================================================
  // Port ready
  // ====================================================================

  // Ready counts the beat that may be taken at this edge as arrived, so
  // two entries always hold what is in flight. It also closes the port
  // for every cycle in which BUSY and VEC_READY are both set, and so it
  // follows their next values.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      s_act_tready <= 1'b0;
    end else begin
      s_act_tready <= ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~s_act_tready))
                    & ~(busy_next & vec_ready_next);
    end
  end

  // ====================================================================
  // SRAM input registers
  // ====================================================================

  // Writes stop while a started matrix holds its vector and reads come
  // only then, so the two never meet in one cycle.
  logic [7:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata_even;
  logic [63:0] sram_wdata_odd;
  logic        clock_enable;
  logic [7:0]  write_ce;
  logic [7:0]  read_ce;

  // macro selects
  assign write_ce = 8'b11 << {beat_count[1:0], 1'b0};
  assign read_ce  = 8'b1 << rd_word[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce      <= 8'd0;
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= pop | rd_en;
      if (pop) begin
        sram_ce <= write_ce;
      end else if (rd_en) begin
        sram_ce <= read_ce;
      end else begin
        sram_ce <= 8'd0;
      end
    end
  end

  // address and write data
  always_ff @(posedge clk) begin
    sram_we <= pop;
    if (pop) begin
      sram_addr       <= beat_count[9:2];
      sram_wdata_even <= head_data[63:0];
      sram_wdata_odd  <= head_data[127:64];
    end else begin
      sram_addr <= rd_word[10:3];
    end
  end

  // ====================================================================
  // Macros
  // ====================================================================

  logic        macro_clk;
  logic [63:0] sram_rdata [8];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  for (genvar m = 0; m < 8; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk   (macro_clk),
      .ce    (sram_ce[m]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ((m % 2 == 0) ? sram_wdata_even : sram_wdata_odd),
      .rdata (sram_rdata[m])
    );
  end

  // ====================================================================
  // Broadcast pipeline
  // ====================================================================

  logic [2:0]  select_issue;
  logic [2:0]  select_read;
  logic [63:0] broadcast;

  always_ff @(posedge clk) begin
    select_issue <= rd_word[2:0];
    select_read  <= select_issue;
    broadcast    <= sram_rdata[select_read];
    act_data     <= broadcast;
  end

endmodule
