// One hash table way, the only instance of the fakeram_256x64 macro.
module dqm_table_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // CLOCK GATE
  // The macro draws its clock energy on every edge, accessed or not, so it is clocked only for an access.
  dqm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
