// SEC-DED (39,32) encoder of a link write.
module dqm_secded_encoder
  import dqm_secded_pkg::*;
(
  input  logic [SECDED_DATA_W-1:0] data,
  output logic [SECDED_CODE_W-1:0] code
);

  logic [SECDED_CHECK_W-1:0] check;

  // CHECK BITS
  for (genvar j = 0; j < SECDED_CHECK_W; j++) begin : g_check
    localparam logic [SECDED_DATA_W-1:0] ROW = secded_row(j);

    assign check[j] = ^(data & ROW);
  end

  assign code = {check, data};

endmodule
