// ----------------------------------------------------------------------
// lane.sv    index bank, level lookup and row dot product
// ----------------------------------------------------------------------

module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [7:0]   rd_addr,
  input  logic         rd_macro,
  input  logic         rd_first,
  input  logic         rd_last,
  input  logic         rd_active,
  input  logic         reload_en,
  input  logic [255:0] reload_data,
  input  logic [63:0]  act_data,
  output logic         res_valid,
  output logic [15:0]  res_data
);

  // ====================================================================
  // Index bank
  // ====================================================================

  // write data, shared by both halves
  // Loaded every cycle to keep wr_en off a 128-bit load enable. Only a
  // cycle with a write enable makes use of it.
  logic [1:0][63:0] ram_wdata;

  always_ff @(posedge clk) begin
    ram_wdata <= wr_data;
  end

  // halves
  // These registers drive the macro pins and nothing else. bank_enable
  // repeats the chip enables for the half's clock gate.
  logic [1:0]            bank_enable;
  logic [1:0]            bank_clk;
  logic [1:0][1:0]       ram_ce;
  logic [1:0]            ram_we;
  logic [1:0][7:0]       ram_addr;
  logic [1:0][1:0][63:0] ram_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en & (wr_half == 1'(h));
    assign read_hit = rd_en & rd_active & (rd_half == 1'(h));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[h] <= 1'b0;
        ram_ce[h] <= 2'b00;
        ram_we[h] <= 1'b0;
      end else begin
        bank_enable[h] <= write_hit | read_hit;
        ram_ce[h][0] <= write_hit | (read_hit & ~rd_macro);
        ram_ce[h][1] <= write_hit | (read_hit & rd_macro);
        ram_we[h] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[h] <= write_hit ? wr_addr : rd_addr;
    end

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[h])
    );

    for (genvar m = 0; m < 2; m++) begin : g_macro
      sram_256x64 u_ram (
        .clk   (bank_clk[h]),
        .ce    (ram_ce[h][m]),
        .we    (ram_we[h]),
        .addr  (ram_addr[h]),
        .wdata (ram_wdata[m]),
        .rdata (ram_rdata[h][m])
      );
    end
  end

  // read schedule
  logic read_valid_0;
  logic read_valid_1;
  logic read_first_0;
  logic read_first_1;
  logic read_last_0;
  logic read_last_1;
  logic read_half_0;
  logic read_half_1;
  logic read_macro_0;
  logic read_macro_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_0 <= 1'b0;
      read_valid_1 <= 1'b0;
      read_first_0 <= 1'b0;
      read_first_1 <= 1'b0;
      read_last_0 <= 1'b0;
      read_last_1 <= 1'b0;
    end else begin
      read_valid_0 <= rd_en & rd_active;
      read_valid_1 <= read_valid_0;
      read_first_0 <= rd_first;
      read_first_1 <= read_first_0;
      read_last_0 <= rd_last;
      read_last_1 <= read_last_0;
    end
  end

  always_ff @(posedge clk) begin
    read_half_0 <= rd_half;
    read_half_1 <= read_half_0;
    read_macro_0 <= rd_macro;
    read_macro_1 <= read_macro_0;
  end

  // ====================================================================
  // Level files
  // ====================================================================

  logic [15:0][15:0] shadow_levels;
  logic [15:0][15:0] active_levels;

  always_ff @(posedge clk) begin
    if (reload_en) begin
      shadow_levels <= reload_data;
    end
  end

  // ====================================================================
  // Lane clock
  // ====================================================================

  // The last read of a row needs the lane clock up to the edge that ends
  // its result pulse, 14 edges after its word is loaded. Reset holds the
  // clock on, so the lane registers see it.
  logic [3:0] busy;
  logic       lane_enable;
  logic       lane_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd14;
    end else if (read_valid_1) begin
      busy <= 4'd14;
    end else if (busy != 4'd0) begin
      busy <= busy - 4'd1;
    end
  end

  assign lane_enable = read_valid_1 | (busy != 4'd0);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ====================================================================
  // Index word and lookup
  // ====================================================================

  // Column group c of the word sits in word[c]. The word moves down one
  // group per cycle, so every lookup reads word[0].
  logic [63:0]      read_word;
  logic [3:0][15:0] word;
  logic [3:0]       group_zero;
  logic [3:0]       group_last;

  assign read_word = ram_rdata[read_half_1][read_macro_1];

  always_ff @(posedge lane_clk) begin
    if (read_valid_1) begin
      word <= read_word;
    end else begin
      word <= {16'd0, word[3:1]};
    end
  end

  // The first two column groups of a row start the two partial sums from
  // zero, and the last one closes the row.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      group_zero <= '0;
      group_last <= '0;
    end else if (read_valid_1) begin
      group_zero <= {2'b00, read_first_1, read_first_1};
      group_last <= {read_last_1, 3'b000};
    end else begin
      group_zero <= {1'b0, group_zero[3:1]};
      group_last <= {1'b0, group_last[3:1]};
    end
  end

  // The lookup at this edge still reads the old file.
  always_ff @(posedge lane_clk) begin
    if (read_valid_1 & read_first_1) begin
      active_levels <= shadow_levels;
    end
  end

  // operand registers
  logic [3:0][15:0] level_operand;
  logic [3:0][15:0] act_operand;

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      level_operand[j] <= active_levels[word[0][4*j +: 4]];
    end
    act_operand <= act_data;
  end

  // ====================================================================
  // Products and four-input sum
  // ====================================================================

  logic [3:0][5:0]  prod_exp;
  logic [3:0]       prod_nan;
  logic [3:0]       prod_inf;
  logic [3:0]       prod_sign;
  logic [3:0][21:0] prod_man;
  logic [31:0]      group_sum;

  for (genvar j = 0; j < 4; j++) begin : g_mul
    fp16_mul u_mul (
      .clk       (lane_clk),
      .a         (level_operand[j]),
      .b         (act_operand[j]),
      .prod_exp  (prod_exp[j]),
      .prod_nan  (prod_nan[j]),
      .prod_inf  (prod_inf[j]),
      .prod_sign (prod_sign[j]),
      .prod_man  (prod_man[j])
    );
  end

  fp_sum4 u_sum4 (
    .clk       (lane_clk),
    .prod_exp  (prod_exp),
    .prod_nan  (prod_nan),
    .prod_inf  (prod_inf),
    .prod_sign (prod_sign),
    .prod_man  (prod_man),
    .sum       (group_sum)
  );

  // row flags alongside the arithmetic
  // zero_pipe ends beside group_sum. last_pipe[5] is the first adder
  // stage, last_pipe[6] the partial sum, last_pipe[7] the merge stage.
  logic       operand_zero;
  logic       operand_last;
  logic [4:0] zero_pipe;
  logic [7:0] last_pipe;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      operand_zero <= 1'b0;
      operand_last <= 1'b0;
      zero_pipe <= '0;
      last_pipe <= '0;
      res_valid <= 1'b0;
    end else begin
      operand_zero <= group_zero[0];
      operand_last <= group_last[0];
      zero_pipe <= {zero_pipe[3:0], operand_zero};
      last_pipe <= {last_pipe[6:0], operand_last};
      res_valid <= last_pipe[7];
    end
  end

  // ====================================================================
  // Partial sums and merge
  // ====================================================================

  // The two-stage adder holds both partial sums, one in each stage, and
  // each result returns to the input two cycles later with its own next
  // column group.
  logic [31:0] partial;
  logic [31:0] partial_in;
  logic [31:0] partial_even;

  assign partial_in = zero_pipe[4] ? 32'd0 : partial;

  fp32_add u_accumulate (
    .clk (lane_clk),
    .a   (partial_in),
    .b   (group_sum),
    .sum (partial)
  );

  // even partial sum of the row, one cycle before the odd one
  always_ff @(posedge lane_clk) begin
    if (last_pipe[5]) begin
      partial_even <= partial;
    end
  end

  fp_merge u_merge (
    .clk    (lane_clk),
    .a      (partial_even),
    .b      (partial),
    .result (res_data)
  );

endmodule
