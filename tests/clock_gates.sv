// Simulation models of the kit's clock gates, which the Liberty views describe by their timing alone.
`define CLOCK_GATE_MODEL(NAME) \
  module NAME (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enable_latched; \
    always_latch begin \
      if (!CLK) begin \
        enable_latched = ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable_latched; \
  endmodule

// The tree stage upsizes gates up to x5 for slew.
`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_R)
