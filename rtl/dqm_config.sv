// Hash seeds and class queue limits of the slice, written by reserved descriptors.
module dqm_config
  import dqm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            write_valid,
  input  logic [3:0]                      write_select,
  input  logic [15:0]                     write_value,
  input  logic                            any_allocated,
  output logic                            write_applied,

  output logic [NUM_WAYS-1:0][SEED_W-1:0] seeds,
  output logic [7:0][COUNT_W-1:0]         limits,
  output logic [7:0]                      limit_zero
);

  logic seed_select;
  logic limit_select;

  // DECODE
  assign seed_select = write_select[3:2] == 2'b00;
  assign limit_select = write_select[3];
  assign write_applied = limit_select || (seed_select && !any_allocated);

  // SEEDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeds <= '0;
    end else if (write_valid && seed_select && !any_allocated) begin
      seeds[write_select[1:0]] <= write_value;
    end
  end

  // LIMITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limits <= '1;
      limit_zero <= '0;
    end else if (write_valid && limit_select) begin
      limits[write_select[2:0]] <= write_value[COUNT_W-1:0];
      limit_zero[write_select[2:0]] <= write_value[COUNT_W-1:0] == '0;
    end
  end

endmodule
