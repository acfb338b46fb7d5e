// ----------------------------------------------------------------------
// sequencer.sv    matrix, group, read and reload control
// ----------------------------------------------------------------------

module sequencer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start_pulse,
  input  logic [3:0]       clear_pulse,
  input  logic [15:0]      rows_reg,
  input  logic [13:0]      cols_reg,
  input  logic [7:0]       row_base_reg,
  input  logic             keep_reg,

  output logic             busy,
  output logic             busy_next,
  output logic [3:0]       errors,
  input  logic             err_vec_len,
  input  logic             err_idx_last,

  input  logic             vec_ready,
  output logic             vec_clear,

  output logic             matrix_start,
  output logic [15:0]      rows,
  output logic [6:0]       last_beat,
  output logic [1:0]       half_full,
  input  logic             group_written,
  input  logic             group_written_half,
  input  logic             reload_pending,
  output logic             reload_done,

  output logic             rl_en,
  output logic [7:0]       rl_addr,
  output logic [LANES-1:0] rl_lane,

  output logic             act_rd_en,
  output logic [10:0]      act_rd_word,

  output logic             rd_en,
  output logic             rd_half,
  output logic [7:0]       rd_addr,
  output logic             rd_macro,
  output logic             rd_first,
  output logic             rd_last,
  output logic [LANES-1:0] rd_active,

  input  logic             group_done,
  output logic             last_started,
  output logic             last_half
);

  // ====================================================================
  // Pulses from ctl_clk
  // ====================================================================

  // The pulse registers sample without reset, so a pulse that began
  // before a core reset ended is not seen as a rising edge. The delayed
  // reset drops a pulse whose first cycle fell in the reset.
  logic [4:0] pulse_sync;
  logic [4:0] pulse_prev;
  logic       reset_seen;
  logic [4:0] pulse_rise;
  logic       start_request;
  logic [3:0] error_clear;

  always_ff @(posedge clk) begin
    pulse_sync <= {clear_pulse, start_pulse};
    pulse_prev <= pulse_sync;
    reset_seen <= rst;
  end

  assign pulse_rise    = pulse_sync & ~pulse_prev & {5{~reset_seen}};
  assign start_request = pulse_rise[0];
  assign error_clear   = pulse_rise[4:1];

  // ====================================================================
  // Matrix start and shape
  // ====================================================================

  // A START is checked one cycle after its edge is found. The ctl_clk
  // registers cannot change before the next write, three ctl_clk cycles
  // after this one.
  logic        start_seen;
  logic        shape_ok;
  logic        matrix_go;
  logic        keep;
  logic [10:0] word_before_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_request;
    end
  end

  always_ff @(posedge clk) begin
    shape_ok <= (rows_reg != 16'd0) & (cols_reg[5:0] == 6'd0) & (cols_reg[13:6] != 8'd0)
              & ~(cols_reg[13] & (cols_reg[12:6] != 7'd0));
  end

  assign matrix_go = start_seen & ~busy & shape_ok;

  // matrix capture
  always_ff @(posedge clk) begin
    if (matrix_go) begin
      rows             <= rows_reg;
      word_before_last <= 11'(cols_reg[13:2] - 12'd2);
      last_beat        <= 7'(cols_reg[13:6] - 8'd1);
      keep             <= keep_reg;
    end
  end

  // ====================================================================
  // Next group
  // ====================================================================

  logic [15:0]      rows_left;
  logic [15:0]      rows_left_next;
  logic [LANES-1:0] next_mask;
  logic             next_last;
  logic [7:0]       table_base;
  logic             half_next;
  logic             all_started;
  logic             shadow_full;
  logic [1:0]       in_flight;
  logic             run;
  logic [10:0]      word;
  logic             at_last_word;
  logic             group_go;

  assign group_go = busy & ~all_started & vec_ready & half_full[half_next] & shadow_full
                  & (in_flight != 2'd2) & (~run | at_last_word);

  assign rows_left_next = matrix_go ? rows_reg : rows_left - 16'(LANES);

  // The lane mask follows the row count one cycle late. Nothing reads it
  // within two cycles of a matrix or group start.
  always_ff @(posedge clk) begin
    if (matrix_go | group_go) begin
      rows_left <= rows_left_next;
    end
    next_last <= rows_left <= 16'(LANES);
    for (int i = 0; i < LANES; i++) begin
      next_mask[i] <= rows_left > 16'(i);
    end
    if (matrix_go) begin
      table_base <= row_base_reg;
    end else if (group_go) begin
      table_base <= table_base + 8'(LANES);
    end
    if (group_go & next_last) begin
      last_half <= half_next;
    end
  end

  // group count and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      half_next   <= 1'b0;
      all_started <= 1'b0;
      in_flight   <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, group_go} - {1'b0, group_done};
      if (matrix_go) begin
        half_next   <= 1'b0;
        all_started <= 1'b0;
      end else if (group_go) begin
        half_next   <= ~half_next;
        all_started <= next_last;
      end
    end
  end

  assign last_started = all_started;

  // ====================================================================
  // Matrix status
  // ====================================================================

  logic       matrix_done;
  logic [3:0] error_set;

  assign matrix_done = all_started & group_done & (in_flight == 2'd1);
  assign busy_next   = matrix_go | (busy & ~matrix_done);
  assign vec_clear   = matrix_done & ~keep;

  assign error_set = {err_idx_last, err_vec_len, start_seen & ~busy & ~shape_ok, start_seen & busy};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      matrix_start <= 1'b0;
      errors       <= 4'd0;
    end else begin
      matrix_start <= matrix_go;
      errors       <= (errors & ~error_clear) | error_set;
      busy         <= busy_next;
    end
  end

  // ====================================================================
  // Index halves
  // ====================================================================

  // A half is freed at the last activation word of its group, which is
  // three cycles after the last index read left for the lanes.
  logic             run_half;
  logic [LANES-1:0] run_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (group_written & (group_written_half == 1'(h))) begin
          half_full[h] <= 1'b1;
        end else if (run & at_last_word & (run_half == 1'(h))) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Shadow table reload
  // ====================================================================

  // A reload issues only while the shadow files are free, that is after
  // the previous group started, one lane per cycle.
  logic [LANES-1:0] next_last_lane;
  logic             reload_last;

  assign next_last_lane = next_mask & ~(next_mask >> 1);
  assign reload_last    = |(rl_lane & next_last_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      rl_en       <= 1'b0;
      shadow_full <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      reload_done <= rl_en & reload_last;
      if (group_go) begin
        shadow_full <= 1'b0;
      end else if (rl_en & reload_last) begin
        shadow_full <= 1'b1;
      end
      if (rl_en) begin
        rl_en <= ~reload_last;
      end else begin
        rl_en <= reload_pending & ~shadow_full;
      end
    end
  end

  // lane and table address
  always_ff @(posedge clk) begin
    if (rl_en) begin
      rl_lane <= rl_lane << 1;
      rl_addr <= rl_addr + 8'd1;
    end else begin
      rl_lane <= LANES'(1);
      rl_addr <= table_base;
    end
  end

  // ====================================================================
  // Read schedule
  // ====================================================================

  // The last word is found one cycle ahead, by its predecessor. A group
  // has at least 16 words, so its first word is never its last.
  always_ff @(posedge clk) begin
    if (rst) begin
      run          <= 1'b0;
      at_last_word <= 1'b0;
    end else if (group_go) begin
      run          <= 1'b1;
      at_last_word <= 1'b0;
    end else begin
      if (at_last_word) begin
        run <= 1'b0;
      end
      at_last_word <= run & ~at_last_word & (word == word_before_last);
    end
  end

  // word counter
  always_ff @(posedge clk) begin
    if (group_go) begin
      word     <= 11'd0;
      run_half <= half_next;
    end else if (run) begin
      word <= word + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_mask <= '0;
    end else if (group_go) begin
      run_mask <= next_mask;
    end
  end

  // One activation word per cycle. The index read of a word goes to the
  // lanes one cycle after its first activation word, which brings column
  // group c to the lanes at issue edge 2 + c.
  assign act_rd_en   = run;
  assign act_rd_word = word;

  // index read to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en     <= 1'b0;
      rd_first  <= 1'b0;
      rd_last   <= 1'b0;
      rd_active <= '0;
    end else begin
      rd_en     <= run & (word[1:0] == 2'd0);
      rd_first  <= run & (word == 11'd0);
      rd_last   <= run & (word[1:0] == 2'd0) & (word[10:2] == word_before_last[10:2]);
      rd_active <= run_mask;
    end
  end

  always_ff @(posedge clk) begin
    rd_half  <= run_half;
    rd_addr  <= word[10:3];
    rd_macro <= word[2];
  end

endmodule
