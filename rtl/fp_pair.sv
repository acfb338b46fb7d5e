// ----------------------------------------------------------------------
// fp_pair.sv    FP32 operand order and near-path difference
// ----------------------------------------------------------------------

module fp_pair (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        nan,
  output logic        inf,
  output logic        subtract,
  output logic        lead_is_a,
  output logic [8:0]  a_ahead_by,
  output logic [7:0]  b_ahead_by,
  output logic [23:0] a_man,
  output logic [23:0] b_man,
  output logic        lead_sign,
  output logic [7:0]  lead_exp,
  output logic [23:0] lead_man,
  output logic [24:0] near,
  output logic        near_sign,
  output logic        use_near
);

  // special classes
  logic a_top;
  logic b_top;
  logic a_frac;
  logic b_frac;

  assign a_top = &a[30:23];
  assign b_top = &b[30:23];
  assign a_frac = |a[22:0];
  assign b_frac = |b[22:0];
  assign nan = (a_top & a_frac) | (b_top & b_frac) | (a_top & b_top & (a[31] ^ b[31]));
  assign inf = a_top | b_top;

  // exponent order
  // The operand with the larger exponent leads, a on a tie.
  logic same_exp;
  logic close;

  assign a_ahead_by = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_ahead_by = b[30:23] - a[30:23];
  assign lead_is_a = ~a_ahead_by[8];
  assign same_exp = a[30:23] == b[30:23];
  assign a_man = {|a[30:23], a[22:0]};
  assign b_man = {|b[30:23], b[22:0]};

  assign close = lead_is_a ? (a_ahead_by[7:1] == 7'd0) : (b_ahead_by[7:1] == 7'd0);
  assign lead_sign = lead_is_a ? a[31] : b[31];
  assign lead_exp = lead_is_a ? a[30:23] : b[30:23];
  assign lead_man = lead_is_a ? a_man : b_man;
  assign subtract = a[31] ^ b[31];

  // near path
  // A subtraction of operands at most one exponent apart is exact in 25
  // bits, with the lead's hidden bit at bit 24. Every candidate is formed
  // from the inputs, ahead of the exponent order.
  logic [24:0] same_ab;
  logic [23:0] same_ba;
  logic [24:0] a_over;
  logic [24:0] b_over;
  logic [24:0] one_apart;

  assign same_ab = {1'b0, a_man} - {1'b0, b_man};
  assign same_ba = b_man - a_man;
  assign a_over = {a_man, 1'b0} - {1'b0, b_man};
  assign b_over = {b_man, 1'b0} - {1'b0, a_man};
  assign one_apart = lead_is_a ? a_over : b_over;

  always_comb begin
    if (!same_exp) begin
      near = one_apart;
      near_sign = lead_sign;
    end else if (same_ab[24]) begin
      near = {same_ba, 1'b0};
      near_sign = b[31];
    end else begin
      near = {same_ab[23:0], 1'b0};
      near_sign = a[31];
    end
  end

  // A 25-bit difference needs rounding and goes the far way, whose sum
  // then has its leading one at the lead's hidden bit.
  assign use_near = subtract & close & (same_exp | ~one_apart[24]);

endmodule
