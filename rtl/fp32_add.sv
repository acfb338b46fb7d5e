// ----------------------------------------------------------------------
// fp32_add.sv    FP32 adder, round to nearest even
// ----------------------------------------------------------------------

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ====================================================================
  // Stage 1: order, align, near difference
  // ====================================================================

  logic        nan;
  logic        inf;
  logic        subtract;
  logic        lead_is_a;
  logic [8:0]  a_ahead_by;
  logic [7:0]  b_ahead_by;
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic        lead_sign;
  logic [7:0]  lead_exp;
  logic [23:0] lead_man;
  logic [24:0] near;
  logic        near_sign;
  logic        use_near;

  fp_pair u_pair (
    .a          (a),
    .b          (b),
    .nan        (nan),
    .inf        (inf),
    .subtract   (subtract),
    .lead_is_a  (lead_is_a),
    .a_ahead_by (a_ahead_by),
    .b_ahead_by (b_ahead_by),
    .a_man      (a_man),
    .b_man      (b_man),
    .lead_sign  (lead_sign),
    .lead_exp   (lead_exp),
    .lead_man   (lead_man),
    .near       (near),
    .near_sign  (near_sign),
    .use_near   (use_near)
  );

  // far-path alignment
  // Both operands are shifted, each by the amount it would need if it
  // trailed, and the trailing one is picked after the shifters. Window
  // below the lead's hidden bit: 23 fraction bits, guard, round, sticky.
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic [27:0] addend;

  fp_align #(
    .PAD (3)
  ) u_align_a (
    .man     (a_man),
    .shift   ({1'b0, b_ahead_by}),
    .aligned (a_aligned)
  );

  fp_align #(
    .PAD (3)
  ) u_align_b (
    .man     (b_man),
    .shift   (a_ahead_by),
    .aligned (b_aligned)
  );

  assign addend = {1'b0, lead_is_a ? b_aligned : a_aligned} ^ {28{subtract}};

  // stage 1 registers
  logic [23:0] lead_man_1;
  logic [27:0] addend_1;
  logic        subtract_1;
  logic        lead_sign_1;
  logic [7:0]  lead_exp_1;
  logic [24:0] near_1;
  logic        near_sign_1;
  logic        use_near_1;
  logic        nan_1;
  logic        inf_1;

  always_ff @(posedge clk) begin
    lead_man_1 <= lead_man;
    addend_1 <= addend;
    subtract_1 <= subtract;
    lead_sign_1 <= lead_sign;
    lead_exp_1 <= lead_exp;
    near_1 <= near;
    near_sign_1 <= near_sign;
    use_near_1 <= use_near;
    nan_1 <= nan;
    inf_1 <= inf;
  end

  // ====================================================================
  // Stage 2: far add or near normalize, round
  // ====================================================================

  // far path
  // The sum has its leading one at bit 27, 26 or 25. Each place is
  // rounded on its own and the top bits pick one.
  logic [27:0]      far_sum;
  logic [2:0][22:0] far_frac;
  logic [2:0]       far_guard;
  logic [2:0]       far_sticky;
  logic [2:0]       far_round;
  logic [2:0][7:0]  far_exp;
  logic [2:0][30:0] far_rounded;
  logic [30:0]      far_packed;

  assign far_sum = {1'b0, lead_man_1, 3'd0} + addend_1 + 28'(subtract_1);

  // leading one at bit 27
  assign far_frac[2] = far_sum[26:4];
  assign far_guard[2] = far_sum[3];
  assign far_sticky[2] = far_sticky[1] | far_sum[2];
  assign far_exp[2] = lead_exp_1 + 8'd1;

  // leading one at bit 26
  assign far_frac[1] = far_sum[25:3];
  assign far_guard[1] = far_sum[2];
  assign far_sticky[1] = far_sticky[0] | far_sum[1];
  assign far_exp[1] = lead_exp_1;

  // leading one at bit 25
  assign far_frac[0] = far_sum[24:2];
  assign far_guard[0] = far_sum[1];
  assign far_sticky[0] = far_sum[0];
  assign far_exp[0] = lead_exp_1 - 8'd1;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      far_round[p] = far_guard[p] & (far_sticky[p] | far_frac[p][0]);
      far_rounded[p] = {far_exp[p], far_frac[p]} + 31'(far_round[p]);
    end
  end

  always_comb begin
    if (far_sum[27]) begin
      far_packed = far_rounded[2];
    end else if (far_sum[26]) begin
      far_packed = far_rounded[1];
    end else begin
      far_packed = far_rounded[0];
    end
  end

  // near path: exact, normalize only
  logic [4:0]  near_lead;
  logic [22:0] near_frac;
  logic [30:0] near_packed;

  leading_zeros #(
    .WIDTH (25)
  ) u_lead (
    .value (near_1),
    .count (near_lead)
  );

  assign near_frac = 23'((near_1 << near_lead) >> 1);
  assign near_packed = {lead_exp_1 - 8'(near_lead), near_frac};

  // stage 2 register
  // An exact zero comes out as +0. Both operands zero leave a far sum of
  // zero under a lead exponent of zero.
  always_ff @(posedge clk) begin
    if (nan_1) begin
      sum <= 32'h7FC0_0000;
    end else if (inf_1) begin
      sum <= {lead_sign_1, 31'h7F80_0000};
    end else if (use_near_1) begin
      sum <= (near_1 == 25'd0) ? 32'd0 : {near_sign_1, near_packed};
    end else begin
      sum <= (lead_exp_1 == 8'd0) ? 32'd0 : {lead_sign_1, far_packed};
    end
  end

endmodule
