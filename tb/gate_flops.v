`timescale 1ns/1ps
// Zero-delay flops of the kit for gate-level runs of the bench.
// The kit's sequential primitives update at once in a Verilator model, so a
// flop whose D comes from another flop on the same edge takes the new value,
// and a synchronizer or a shift register passes its bit through in one cycle.
// Each flop here passes its output on through a nonblocking assignment, so
// every flop clocked in a time step samples before any of them changes, as
// in RTL. A delay would do the same, but it slows the run about fifteen times
// and moves tap_tdo off the tck edge, where the bench requires it. Latches
// and clock gates are left as they are, so that the gated clocks rise in the
// same time step as their source.

`define DELAYED_FLOP(cell) \
  module cell``_delayed (output reg QN, input D, input CLK); \
    wire kit_qn; \
    cell``_ASAP7_75t_R kit_cell (.QN(kit_qn), .D(D), .CLK(CLK)); \
    always @(kit_qn) QN <= kit_qn; \
  endmodule

`define DELAYED_SCAN_FLOP(cell) \
  module cell``_delayed (output reg QN, input D, input SE, input SI, input CLK); \
    wire kit_qn; \
    cell``_ASAP7_75t_R kit_cell (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    always @(kit_qn) QN <= kit_qn; \
  endmodule

`DELAYED_FLOP(DFFHQNx1)
`DELAYED_FLOP(DFFHQNx2)
`DELAYED_FLOP(DFFHQNx3)
`DELAYED_FLOP(DFFLQNx1)
`DELAYED_FLOP(DFFLQNx2)
`DELAYED_FLOP(DFFLQNx3)

`DELAYED_SCAN_FLOP(SDFHx1)
`DELAYED_SCAN_FLOP(SDFHx2)
`DELAYED_SCAN_FLOP(SDFHx3)
`DELAYED_SCAN_FLOP(SDFHx4)
`DELAYED_SCAN_FLOP(SDFLx1)
`DELAYED_SCAN_FLOP(SDFLx2)
`DELAYED_SCAN_FLOP(SDFLx3)
`DELAYED_SCAN_FLOP(SDFLx4)

module DFFASRHQNx1_delayed (output reg QN, input D, input RESETN, input SETN, input CLK);
  wire kit_qn;
  DFFASRHQNx1_ASAP7_75t_R kit_cell (.QN(kit_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  always @(kit_qn) QN <= kit_qn;
endmodule
