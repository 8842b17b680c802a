// Link bank wrapper around one 2048x39 single-port SRAM.
module dqm_link_ram
  import dqm_pkg::*;
  import dqm_secded_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [LINK_ROW_W-1:0] row,
  input  logic [SECDED_CODE_W-1:0] write_data,
  output logic [SECDED_CODE_W-1:0] read_data
);

  fakeram7_2048x39 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
