// ----------------------------------------------------------------------
// fp_sum4.sv    fused sum of four products to FP32
// ----------------------------------------------------------------------

module fp_sum4 (
  input  logic             clk,
  // a cycle ahead of the other product fields
  input  logic [3:0][5:0]  prod_exp,
  input  logic [3:0]       prod_nan,
  input  logic [3:0]       prod_inf,
  input  logic [3:0]       prod_sign,
  input  logic [3:0][21:0] prod_man,
  output logic [31:0]      sum
);

  // ====================================================================
  // Exponent order, beside the last product stage
  // ====================================================================

  // all pairs in parallel
  logic [3:0][3:0][6:0] exp_diff;
  logic [3:0]           winner;
  logic [5:0]           exp_max;
  logic [3:0][5:0]      distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        exp_diff[i][j] = {1'b0, prod_exp[i]} - {1'b0, prod_exp[j]};
      end
    end
  end

  // Ties go to the lower index, so exactly one product wins.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & exp_diff[j][i][6];
        end else if (j > i) begin
          winner[i] = winner[i] & ~exp_diff[i][j][6];
        end
      end
    end
  end

  always_comb begin
    exp_max = '0;
    for (int i = 0; i < 4; i++) begin
      exp_max = exp_max | ({6{winner[i]}} & prod_exp[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      distance[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          distance[i] = distance[i] | ({6{winner[j]}} & exp_diff[j][i][5:0]);
        end
      end
    end
  end

  logic [3:0][5:0] distance_0;
  logic [5:0]      exp_0;

  always_ff @(posedge clk) begin
    distance_0 <= distance;
    exp_0 <= exp_max;
  end

  // ====================================================================
  // Stage 1: align to a 32-bit window, compress to two rows
  // ====================================================================

  // special classes
  logic any_nan;
  logic any_inf;
  logic inf_sign;

  assign any_nan = (|prod_nan) | ((|(prod_inf & ~prod_sign)) & (|(prod_inf & prod_sign)));
  assign any_inf = |prod_inf;
  assign inf_sign = |(prod_inf & prod_sign);

  // aligned terms, negative ones as one's complements
  logic [3:0][31:0] aligned;
  logic [3:0][34:0] term;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      aligned[i] = {prod_man[i], 10'd0} >> distance_0[i][4:0];
      if (distance_0[i][5]) begin
        aligned[i] = '0;
      end
      term[i] = {3'd0, aligned[i]} ^ {35{prod_sign[i]}};
    end
  end

  // Adding the count of negative terms completes the two's complements.
  // One less is added here, so that the next stage forms the sum less one
  // and the sum side by side, and a negative magnitude needs no increment.
  logic [2:0]  negative_count;
  logic [34:0] bias;

  assign negative_count = 3'(prod_sign[0]) + 3'(prod_sign[1]) + 3'(prod_sign[2]) + 3'(prod_sign[3]);
  assign bias = 35'(negative_count) - 35'd1;

  // carry-save rows
  logic [34:0] row_sum_a;
  logic [34:0] row_carry_a;
  logic [34:0] row_sum_b;
  logic [34:0] row_carry_b;
  logic [34:0] row_sum;
  logic [34:0] row_carry;

  assign row_sum_a = term[0] ^ term[1] ^ term[2];
  assign row_carry_a = {(term[0][33:0] & term[1][33:0]) | (term[0][33:0] & term[2][33:0]) | (term[1][33:0] & term[2][33:0]), 1'b0};
  assign row_sum_b = term[3] ^ bias ^ row_sum_a;
  assign row_carry_b = {(term[3][33:0] & bias[33:0]) | (term[3][33:0] & row_sum_a[33:0]) | (bias[33:0] & row_sum_a[33:0]), 1'b0};
  assign row_sum = row_carry_a ^ row_sum_b ^ row_carry_b;
  assign row_carry = {(row_carry_a[33:0] & row_sum_b[33:0]) | (row_carry_a[33:0] & row_carry_b[33:0]) | (row_sum_b[33:0] & row_carry_b[33:0]), 1'b0};

  // stage 1 registers
  logic [34:0] row_sum_1;
  logic [34:0] row_carry_1;
  logic [7:0]  exp_1;
  logic        nan_1;
  logic        inf_1;
  logic        inf_sign_1;

  // exp_1 is the FP32 exponent field for a leading one at bit 33
  always_ff @(posedge clk) begin
    row_sum_1 <= row_sum;
    row_carry_1 <= row_carry;
    exp_1 <= 8'(exp_0) + 8'd100;
    nan_1 <= any_nan;
    inf_1 <= any_inf;
    inf_sign_1 <= inf_sign;
  end

  // ====================================================================
  // Stage 2: wide add, magnitude, leading zeros
  // ====================================================================

  // The magnitude of a negative sum S is ~(S - 1).
  logic [33:0] less_one;
  logic [34:0] total;
  logic [33:0] magnitude;
  logic [5:0]  lead;

  assign less_one = 34'(row_sum_1 + row_carry_1);
  assign total = row_sum_1 + row_carry_1 + 35'd1;
  assign magnitude = total[34] ? ~less_one : total[33:0];

  leading_zeros #(
    .WIDTH (34)
  ) u_lead (
    .value (magnitude),
    .count (lead)
  );

  // stage 2 registers
  logic [33:0] magnitude_2;
  logic [5:0]  lead_2;
  logic        sign_2;
  logic [7:0]  exp_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude;
    lead_2 <= lead;
    sign_2 <= total[34];
    exp_2 <= exp_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // ====================================================================
  // Stage 3: normalize and round
  // ====================================================================

  logic [32:0] normal;
  logic        round_up;
  logic [30:0] packed_sum;
  logic        zero;

  assign normal = 33'(magnitude_2 << lead_2);
  assign round_up = normal[9] & (normal[10] | (|normal[8:0]));
  assign packed_sum = {exp_2 - 8'(lead_2), normal[32:10]} + 31'(round_up);
  assign zero = lead_2 == 6'd34;

  always_ff @(posedge clk) begin
    if (nan_2) begin
      sum <= 32'h7FC0_0000;
    end else if (inf_2) begin
      sum <= {inf_sign_2, 31'h7F80_0000};
    end else if (zero) begin
      sum <= '0;
    end else begin
      sum <= {sign_2, packed_sum};
    end
  end

endmodule
