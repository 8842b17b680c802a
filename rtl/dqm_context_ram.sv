// One half of a context bank pair, the only instance of the fakeregfile_128x64 macro.
module dqm_context_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // Each port's clock pin draws its energy on every edge, accessed or not, so each is clocked only for its own
  // access.
  dqm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  dqm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
