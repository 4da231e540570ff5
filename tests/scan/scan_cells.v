// ============================================================================
// scan_cells.v
// Scan flop and clock gate models for gate-level shift
// ============================================================================

// These replace the kit's sequential models, whose QN changes in the same
// time step as the clock edge. A flop behind more zero-delay clock cells
// then takes its neighbour's new value. Here QN follows 20 ps after the edge.
`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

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
