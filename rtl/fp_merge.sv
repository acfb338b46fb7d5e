// ----------------------------------------------------------------------
// fp_merge.sv    exact FP32 pair sum rounded to FP16
// ----------------------------------------------------------------------

module fp_merge (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [15:0] result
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

  // far-path frame
  // Bit 38 of the 39-bit frame weighs 2^(max(lead_exp, 114) - 127). Below
  // exponent 114 the lead is shifted down too, which puts the FP16 weight
  // 2^-24 at bit 27, so subnormal results round at the same place as
  // results with exponent 113. The lead keeps every bit, and the trailing
  // operand ORs what it loses into bit 0.
  logic [8:0]  a_shift;
  logic [8:0]  b_shift;
  logic [3:0]  lower;
  logic [38:0] lead_frame;
  logic [38:0] a_aligned;
  logic [38:0] b_aligned;
  logic [39:0] addend;
  logic        tiny;

  assign a_shift = (b[30:23] >= 8'd114) ? {1'b0, b_ahead_by} : 9'd114 - {1'b0, a[30:23]};
  assign b_shift = (a[30:23] >= 8'd114) ? a_ahead_by : 9'd114 - {1'b0, b[30:23]};
  assign lower = (lead_exp >= 8'd114) ? 4'd0 : 4'(8'd114 - lead_exp);
  assign lead_frame = {lead_man, 15'd0} >> lower;
  assign tiny = lead_exp < 8'd101;

  fp_align #(
    .PAD (15)
  ) u_align_a (
    .man     (a_man),
    .shift   (a_shift),
    .aligned (a_aligned)
  );

  fp_align #(
    .PAD (15)
  ) u_align_b (
    .man     (b_man),
    .shift   (b_shift),
    .aligned (b_aligned)
  );

  assign addend = {1'b0, lead_is_a ? b_aligned : a_aligned} ^ {40{subtract}};

  // near-path shift
  // The difference sits 13 bits down in a 38-bit word and is shifted left
  // until its leading one reaches bit 37, but never by more than
  // lead_exp - 100, which puts the FP16 weight 2^-24 at bit 27. A one
  // planted at that limit stops the leading zero count there. Whole bytes
  // are shifted here and the last seven places in the next stage.
  logic [7:0]  limit;
  logic [7:0]  limit_low;
  logic        limit_short;
  logic [24:0] marker;
  logic [24:1] near_marked;
  logic [1:0]  near_bytes;
  logic [24:0] near_coarse;
  logic [7:0]  marker_top;

  assign limit = lead_exp - 8'd100;
  assign limit_low = lead_exp - 8'd113;
  assign limit_short = lead_exp < 8'd113;

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      marker[24 - i] = limit_low == 8'(i);
    end
  end

  assign near_marked = near[24:1] | marker[24:1];

  // A lead exponent under 113 leaves the difference where it is.
  always_comb begin
    if (limit_short | (|near_marked[24:17])) begin
      near_bytes = 2'd0;
    end else if (|near_marked[16:9]) begin
      near_bytes = 2'd1;
    end else if (|near_marked[8:1]) begin
      near_bytes = 2'd2;
    end else begin
      near_bytes = 2'd3;
    end
  end

  assign near_coarse = near << {near_bytes, 3'd0};
  assign marker_top = 8'((marker << {near_bytes, 3'd0}) >> 17);

  // stage 1 registers
  logic [38:0] lead_frame_1;
  logic [39:0] addend_1;
  logic        subtract_1;
  logic        lead_sign_1;
  logic [7:0]  lead_exp_1;
  logic [7:0]  limit_1;
  logic        limit_short_1;
  logic        tiny_1;
  logic [24:0] near_1;
  logic [1:0]  near_bytes_1;
  logic [7:0]  marker_top_1;
  logic        near_sign_1;
  logic        use_near_1;
  logic        nan_1;
  logic        inf_1;

  always_ff @(posedge clk) begin
    lead_frame_1 <= lead_frame;
    addend_1 <= addend;
    subtract_1 <= subtract;
    lead_sign_1 <= lead_sign;
    lead_exp_1 <= lead_exp;
    limit_1 <= limit;
    limit_short_1 <= limit_short;
    tiny_1 <= tiny;
    near_1 <= near_coarse;
    near_bytes_1 <= near_bytes;
    marker_top_1 <= marker_top;
    near_sign_1 <= near_sign;
    use_near_1 <= use_near;
    nan_1 <= nan;
    inf_1 <= inf;
  end

  // ====================================================================
  // Stage 2: far add or near shift, round to FP16
  // ====================================================================

  // far path
  // The sum has its leading one at bit 39, 38 or 37, or lies below 2^-14.
  // Each place is rounded on its own and the top bits pick one.
  logic [39:0]      far_sum;
  logic [7:0]       frame_exp;
  logic [2:0][10:0] far_sig;
  logic [2:0]       far_guard;
  logic [2:0]       far_sticky;
  logic [2:0]       far_round;
  logic [2:0][7:0]  far_exp;
  logic [2:0][17:0] far_rounded;
  logic [17:0]      far_packed;

  assign far_sum = {1'b0, lead_frame_1} + addend_1 + 40'(subtract_1);
  assign frame_exp = (lead_exp_1 >= 8'd114) ? lead_exp_1 : 8'd114;

  // leading one at bit 39
  assign far_sig[2] = far_sum[39:29];
  assign far_guard[2] = far_sum[28];
  assign far_sticky[2] = far_sticky[1] | far_sum[27];
  assign far_exp[2] = frame_exp - 8'd111;

  // leading one at bit 38
  assign far_sig[1] = far_sum[38:28];
  assign far_guard[1] = far_sum[27];
  assign far_sticky[1] = far_sticky[0] | far_sum[26];
  assign far_exp[1] = frame_exp - 8'd112;

  // leading one at bit 37, or a subnormal
  assign far_sig[0] = far_sum[37:27];
  assign far_guard[0] = far_sum[26];
  assign far_sticky[0] = |far_sum[25:0];
  assign far_exp[0] = far_sig[0][10] ? frame_exp - 8'd113 : 8'd0;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      far_round[p] = far_guard[p] & (far_sticky[p] | far_sig[p][0]);
      far_rounded[p] = {far_exp[p], far_sig[p][9:0]} + 18'(far_round[p]);
    end
  end

  always_comb begin
    if (far_sum[39]) begin
      far_packed = far_rounded[2];
    end else if (far_sum[38]) begin
      far_packed = far_rounded[1];
    end else begin
      far_packed = far_rounded[0];
    end
  end

  // near path
  // A limit under 13 shifts by the limit alone, else by 13 and the
  // bounded leading zero count. near_1 holds the difference already
  // shifted by whole bytes.
  logic [3:0]  near_fine;
  logic [5:0]  near_lead;
  logic [24:0] near_normal;
  logic [37:0] near_short;
  logic [37:0] near_word;
  logic [5:0]  near_shift;
  logic        near_round;
  logic [7:0]  near_exp;
  logic [17:0] near_packed;

  leading_zeros #(
    .WIDTH (8)
  ) u_lead (
    .value (near_1[24:17] | marker_top_1),
    .count (near_fine)
  );

  assign near_lead = {1'b0, near_bytes_1, 3'd0} + 6'(near_fine);
  assign near_normal = near_1 << near_fine;
  assign near_short = {13'd0, near_1} << limit_1[3:0];
  assign near_word = limit_short_1 ? near_short : {near_normal, 13'd0};
  assign near_shift = limit_short_1 ? limit_1[5:0] : 6'd13 + near_lead;
  assign near_round = near_word[26] & (near_word[27] | (|near_word[25:0]));
  assign near_exp = near_word[37] ? limit_1 + 8'd1 - 8'(near_shift) : 8'd0;
  assign near_packed = {near_exp, near_word[36:27]} + 18'(near_round);

  // saturation and special results
  logic [17:0] packed_result;
  logic        sign;
  logic        zero;

  assign packed_result = use_near_1 ? near_packed : far_packed;
  assign sign = use_near_1 ? near_sign_1 : lead_sign_1;
  assign zero = use_near_1 ? (near_1 == 25'd0) : (lead_exp_1 == 8'd0);

  // stage 2 register
  // Below lead exponent 101 the sum is under 2^-25 and rounds to a signed
  // zero, unless it is exactly zero.
  always_ff @(posedge clk) begin
    if (nan_1) begin
      result <= 16'h7E00;
    end else if (inf_1) begin
      result <= {lead_sign_1, 15'h7C00};
    end else if (zero) begin
      result <= 16'd0;
    end else if (tiny_1) begin
      result <= {sign, 15'd0};
    end else if (packed_result[17:10] >= 8'd31) begin
      result <= {sign, 15'h7BFF};
    end else begin
      result <= {sign, packed_result[14:0]};
    end
  end

endmodule
