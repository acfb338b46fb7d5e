// ----------------------------------------------------------------------
// fp16_mul.sv    exact FP16 product, two stages
// ----------------------------------------------------------------------

module fp16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  // a cycle ahead of the other outputs, for the four-input sum
  output logic [5:0]  prod_exp,
  output logic        prod_nan,
  output logic        prod_inf,
  output logic        prod_sign,
  output logic [21:0] prod_man
);

  // operand fields
  logic        a_normal;
  logic        b_normal;
  logic        a_top;
  logic        b_top;
  logic        a_frac;
  logic        b_frac;
  logic [10:0] a_sig;
  logic [10:0] b_sig;
  logic [4:0]  a_exp;
  logic [4:0]  b_exp;

  assign a_normal = |a[14:10];
  assign b_normal = |b[14:10];
  assign a_top = &a[14:10];
  assign b_top = &b[14:10];
  assign a_frac = |a[9:0];
  assign b_frac = |b[9:0];
  assign a_sig = {a_normal, a[9:0]};
  assign b_sig = {b_normal, b[9:0]};
  assign a_exp = {a[14:11], a[10] | ~a_normal};
  assign b_exp = {b[14:11], b[10] | ~b_normal};

  // classes
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic a_zero;
  logic b_zero;
  logic nan;
  logic zero;

  assign a_nan = a_top & a_frac;
  assign b_nan = b_top & b_frac;
  assign a_inf = a_top & ~a_frac;
  assign b_inf = b_top & ~b_frac;
  assign a_zero = ~a_normal & ~a_frac;
  assign b_zero = ~b_normal & ~b_frac;
  assign nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign zero = a_zero | b_zero;

  // stage 1: three partial products
  logic        nan_1;
  logic        inf_1;
  logic        sign_1;
  logic [14:0] part_low_1;
  logic [14:0] part_mid_1;
  logic [13:0] part_high_1;

  // The product weighs prod_man x 2^(prod_exp - 50). A zero product gets
  // exponent 0, below every nonzero product (2 to 60), so the four-input
  // sum needs no zero test of its own.
  always_ff @(posedge clk) begin
    nan_1 <= nan;
    inf_1 <= (a_inf | b_inf) & ~nan;
    sign_1 <= a[15] ^ b[15];
    prod_exp <= zero ? 6'd0 : 6'(a_exp) + 6'(b_exp);
    part_low_1 <= 15'(a_sig) * 15'(b_sig[3:0]);
    part_mid_1 <= 15'(a_sig) * 15'(b_sig[7:4]);
    part_high_1 <= 14'(a_sig) * 14'(b_sig[10:8]);
  end

  // stage 2: final sum
  always_ff @(posedge clk) begin
    prod_nan <= nan_1;
    prod_inf <= inf_1;
    prod_sign <= sign_1;
    prod_man <= 22'(part_low_1) + {3'd0, part_mid_1, 4'd0} + {part_high_1, 8'd0};
  end

endmodule
