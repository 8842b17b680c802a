// Bit errors that the link bank model applies to its read data.
package dqm_link_fault_pkg;

  // One armed row a bank: every read of it returns the stored word XOR the mask
  logic        armed [8];
  logic [10:0] row [8];
  logic [38:0] mask [8];

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      armed[bank] = 1'b0;
      row[bank] = '0;
      mask[bank] = '0;
    end
  end

endpackage
