// Synchronous reset gate that stays the last gate ahead of its register.
module dqm_reset_gate (
  input  logic rst_n,
  input  logic next,
  output logic gated
);

  assign gated = next & rst_n;

endmodule
