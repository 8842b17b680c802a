// Simulation model of the fakeregfile_128x64 two-port register file, with the pins of its LEF view.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // The array is sampled before this edge's write lands, so a read of the row being written returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
