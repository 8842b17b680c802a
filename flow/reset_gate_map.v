module dqm_reset_gate (
  input  rst_n,
  input  next,
  output gated
);

  AND2x2_ASAP7_75t_L gate (
    .A(next),
    .B(rst_n),
    .Y(gated)
  );

endmodule
