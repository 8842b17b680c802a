// The slice's 512 queue contexts in four bank pairs of two-port register files.
module dqm_context_store
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                            clk,
  input  logic                            test_mode,

  input  logic                            read_enable,
  input  logic [TAG_W-1:0]                read_tag,
  output logic [3:0][CONTEXT_W-1:0]       pair_data,

  input  logic                            write_enable,
  input  logic                            write_every_pair,
  input  logic [TAG_W-1:0]                write_tag,
  input  logic [CONTEXT_W-1:0]            write_data
);

  localparam int PAIRS = 4;
  localparam int HALF_W = CONTEXT_W / 2;

  // BANK PAIRS
  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    logic pair_read;
    logic pair_write;

    assign pair_read = read_enable && (read_tag[8:7] == 2'(p));
    assign pair_write = write_enable && (write_every_pair || (write_tag[8:7] == 2'(p)));

    dqm_context_ram u_low (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (pair_read),
      .read_address  (read_tag[CONTEXT_ROW_W-1:0]),
      .read_data     (pair_data[p][HALF_W-1:0]),
      .write_enable  (pair_write),
      .write_address (write_tag[CONTEXT_ROW_W-1:0]),
      .write_data    (write_data[HALF_W-1:0])
    );

    dqm_context_ram u_high (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (pair_read),
      .read_address  (read_tag[CONTEXT_ROW_W-1:0]),
      .read_data     (pair_data[p][CONTEXT_W-1:HALF_W]),
      .write_enable  (pair_write),
      .write_address (write_tag[CONTEXT_ROW_W-1:0]),
      .write_data    (write_data[CONTEXT_W-1:HALF_W])
    );
  end

endmodule
