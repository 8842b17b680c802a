// Simulation model of the fakeram7_2048x39 link SRAM, with the bank read faults and access record of the testbench.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic we_in,
  input  logic [38:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import dqm_link_fault_pkg::*;

  logic [38:0] memory [2048];
  logic [2:0] bank;
  string path;
  int last;

  // BANK NUMBER
  // The bank is the last digit in the instance path (g_bank[3].u_link_ram.u_ram is bank 3).
  // The macro takes no parameter, because the netlist readers reject one on a macro instance.
  initial begin
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && !(path[last] >= "0" && path[last] <= "9")) begin
      last--;
    end
    bank = 3'(path[last] - "0");
  end

  // POWER-UP CONTENTS
  // Every row starts as the zero word with one bit flipped, and every third row with two, so a read of an entry
  // that no write has reached decodes as corrected or as uncorrectable, never as clean.
  initial begin
    for (int r = 0; r < 2048; r++) begin
      memory[r] = (39'd1 << (r % 39)) | ((r % 3 == 2) ? 39'd1 << ((r + 17) % 39) : 39'd0);
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      accesses.push_back({bank, addr_in, we_in, wd_in});
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (armed[bank] && addr_in == row[bank]) begin
        rd_out <= memory[addr_in] ^ mask[bank];
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
