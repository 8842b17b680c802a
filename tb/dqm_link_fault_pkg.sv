// Bit errors that the link bank model applies to its read data.
package dqm_link_fault_pkg;

  // One armed row a bank: every read of it returns the stored word XOR the mask
  bit        armed [8];
  bit [10:0] row [8];
  bit [38:0] mask [8];

endpackage
