// Simulation model of the fakeram_256x64 single-port SRAM, read registered on the clock edge.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
