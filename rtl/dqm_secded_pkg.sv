// Parity-check columns of the link SEC-DED (39,32) code.
package dqm_secded_pkg;

  localparam int SECDED_DATA_W = 32;
  localparam int SECDED_CHECK_W = 7;
  localparam int SECDED_CODE_W = SECDED_DATA_W + SECDED_CHECK_W;

  // Data bit i takes the i-th seven-bit value of weight three, counting up from 7'h07, and sits
  // at bits 7i+6:7i here. Check bit j has the unit column, so every column has odd weight and a
  // double error leaves an even syndrome.
  localparam logic [SECDED_DATA_W*SECDED_CHECK_W-1:0] SECDED_COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  // Data bits that check bit j covers, one row of the parity-check matrix
  function automatic logic [SECDED_DATA_W-1:0] secded_row(input int check);
    logic [SECDED_DATA_W-1:0] row;
    for (int i = 0; i < SECDED_DATA_W; i++) begin
      row[i] = SECDED_COLUMNS[i*SECDED_CHECK_W + check];
    end
    return row;
  endfunction

  function automatic logic [SECDED_CHECK_W-1:0] secded_column(input int index);
    return SECDED_COLUMNS[index*SECDED_CHECK_W +: SECDED_CHECK_W];
  endfunction

endpackage
