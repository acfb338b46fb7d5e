// ----------------------------------------------------------------------
// reset_sync.sv    three-stage reset synchronizer
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic logic_rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion and release both pass through the stages, because no ASAP7
  // scan flop has an asynchronous reset. Only stage 2 and stage 3 are used
  // outside, so a metastable stage 1 reaches nothing but stage 2.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign port_rst  = stage2;
  assign logic_rst = stage3;

endmodule
