// ----------------------------------------------------------------------
// fp_align.sv    right shift of a significand with sticky jam
// ----------------------------------------------------------------------

module fp_align #(
  parameter int PAD = 3
) (
  input  logic [23:0]     man,
  input  logic [8:0]      shift,
  output logic [23+PAD:0] aligned
);

  // The bits shifted out are ORed into the lowest place of the window.
  logic [23:0]     lost_mask;
  logic [23+PAD:0] window;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = shift > 9'(i + PAD);
    end
  end

  assign window = (shift >= 9'(24 + PAD)) ? '0 : {man, PAD'(0)} >> shift[5:0];
  assign aligned = {window[23+PAD:1], window[0] | (|(man & lost_mask))};

endmodule
