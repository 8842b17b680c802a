// Arbiter of one link bank, reads and writes each in rotation among the slices.
module dqm_bank_arbiter
  import dqm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_SLICES-1:0] read_request,
  input  logic [NUM_SLICES-1:0] write_request,
  input  logic write_room,  // the bank can hold one more write
  output logic [NUM_SLICES-1:0] read_grant,
  output logic [NUM_SLICES-1:0] write_grant
);

  // The rotation is kept as a registered precedence between every two slices rather than as a
  // pointer, so that a grant is two gate levels behind the requests. Bit first * NUM_SLICES +
  // second is set while slice first goes ahead of slice second.
  typedef logic [NUM_SLICES*NUM_SLICES-1:0] precedence_t;

  precedence_t read_ahead;
  precedence_t write_ahead;

  // FIRST REQUESTER IN THE ROTATION
  function automatic logic [NUM_SLICES-1:0] first_requester(
    input logic [NUM_SLICES-1:0] request,
    input precedence_t ahead
  );
    logic [NUM_SLICES-1:0] pick;
    logic blocked;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      blocked = 1'b0;
      for (int other = 0; other < NUM_SLICES; other++) begin
        if (other != slice) begin
          blocked = blocked | (request[other] & ahead[other * NUM_SLICES + slice]);
        end
      end
      pick[slice] = request[slice] & !blocked;
    end
    return pick;
  endfunction

  // ORDER FROM A SLOT
  // The slices in turn from slot start, the one before it last.
  function automatic precedence_t order_from(input int start);
    precedence_t ahead;
    for (int first = 0; first < NUM_SLICES; first++) begin
      for (int second = 0; second < NUM_SLICES; second++) begin
        ahead[first * NUM_SLICES + second] = ((first - start + NUM_SLICES) % NUM_SLICES)
                             < ((second - start + NUM_SLICES) % NUM_SLICES);
      end
    end
    return ahead;
  endfunction

  // ORDER AFTER A WINNER
  function automatic precedence_t order_after(input logic [NUM_SLICES-1:0] grant);
    precedence_t ahead;
    ahead = '0;
    for (int winner = 0; winner < NUM_SLICES; winner++) begin
      if (grant[winner]) begin
        ahead = ahead | order_from((winner + 1) % NUM_SLICES);
      end
    end
    return ahead;
  endfunction

  // GRANTS
  assign read_grant = first_requester(read_request, read_ahead);
  assign write_grant = write_room ? first_requester(write_request, write_ahead) : '0;

  // ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead <= order_from(0);
    end else if (|read_request) begin
      read_ahead <= order_after(read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ahead <= order_from(0);
    end else if (|write_grant) begin
      write_ahead <= order_after(write_grant);
    end
  end

endmodule
