// Return mux of one slice over the eight link banks, on a one-hot select.
module dqm_return_mux
  import dqm_pkg::*;
(
  input  logic [LINK_BANKS-1:0] select,
  input  logic [LINK_BANKS*LINK_DATA_W-1:0] bank_data,
  input  logic [LINK_BANKS-1:0] bank_error,
  output logic [LINK_DATA_W-1:0] data,
  output logic error
);

  always_comb begin
    data = '0;
    error = 1'b0;
    for (int bank = 0; bank < LINK_BANKS; bank++) begin
      data = data | ({LINK_DATA_W{select[bank]}} & bank_data[bank*LINK_DATA_W +: LINK_DATA_W]);
      error = error | (select[bank] & bank_error[bank]);
    end
  end

endmodule
