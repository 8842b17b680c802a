// Bit errors that the link bank model applies to its read data, and the accesses that it records for the testbench.
package dqm_link_fault_pkg;

  // One armed row a bank: every read of it returns the stored word XOR the mask
  bit        armed [8];
  bit [10:0] row [8];
  bit [38:0] mask [8];

  // Every access applied to a bank, oldest first, as {bank, row, write, word}; the testbench empties the list
  bit [53:0] accesses [$];

endpackage
