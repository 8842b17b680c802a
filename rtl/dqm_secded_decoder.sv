// SEC-DED (39,32) decoder of a link read, correcting single errors.
module dqm_secded_decoder
  import dqm_secded_pkg::*;
(
  input  logic [SECDED_CODE_W-1:0] code,
  output logic [SECDED_DATA_W-1:0] data,
  output logic corrected,
  output logic error
);

  logic [SECDED_CHECK_W-1:0] syndrome;
  logic [SECDED_DATA_W-1:0] flip;
  logic [SECDED_DATA_W-1:0] data_bit_hit;
  logic [SECDED_CHECK_W-1:0] check_bit_hit;

  // SYNDROME
  for (genvar j = 0; j < SECDED_CHECK_W; j++) begin : g_syndrome
    localparam logic [SECDED_DATA_W-1:0] ROW = secded_row(j);

    assign syndrome[j] = (^(code[SECDED_DATA_W-1:0] & ROW)) ^ code[SECDED_DATA_W + j];
  end

  // CORRECTION
  // A bit flips when the three ones of its column are all set in the syndrome, one AND3 after
  // the tree. A heavier syndrome can flip several bits, but it also raises error.
  for (genvar i = 0; i < SECDED_DATA_W; i++) begin : g_data_bit
    localparam logic [SECDED_CHECK_W-1:0] COLUMN = secded_column(i);

    assign flip[i] = (syndrome & COLUMN) == COLUMN;
    assign data_bit_hit[i] = syndrome == COLUMN;
  end

  assign data = code[SECDED_DATA_W-1:0] ^ flip;

  // CLASSIFICATION
  for (genvar j = 0; j < SECDED_CHECK_W; j++) begin : g_check_bit
    assign check_bit_hit[j] = syndrome == SECDED_CHECK_W'(1 << j);
  end

  assign corrected = (|data_bit_hit) | (|check_bit_hit);
  assign error = (syndrome != '0) & !corrected;

endmodule
