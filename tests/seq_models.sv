// Simulation models of the kit's sequential cells with a 10 ps clock-to-output delay.
`timescale 1ns/1ps

// The kit's own models switch outputs with no delay, so behind a clock tree of buffers and gates
// a register can take its neighbour's new value in the same time step. A register that changes
// 10 ps after its edge keeps every register of one edge on the old values.
`define SCAN_FLOP(NAME) \
  module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    logic state; \
    always @(posedge CLK) state <= #0.010 (SE ? SI : D); \
    assign QN = ~state; \
  endmodule

`define PLAIN_FLOP(NAME) \
  module NAME (output logic QN, input logic D, input logic CLK); \
    logic state; \
    always @(posedge CLK) state <= #0.010 D; \
    assign QN = ~state; \
  endmodule

`define CLOCK_GATE(NAME) \
  module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)

// RESET SYNCHRONISER FLOP
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= #0.010 1'b0;
    end else if (!SETN) begin
      state <= #0.010 1'b1;
    end else begin
      state <= #0.010 D;
    end
  end

  assign QN = ~state;

endmodule
