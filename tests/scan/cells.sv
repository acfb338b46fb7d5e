// ----------------------------------------------------------------------
// cells.sv    two-state models of the ASAP7 sequential cells
// ----------------------------------------------------------------------

// The kit's own models of these cells are built on UDP tables, which the
// two-state simulator cannot read. The netlist takes RVT names first.

`define SCAN_FLOP(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define FLOP(name) \
  module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~D; \
  endmodule

`define CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// reset synchronizer flops
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

// clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
