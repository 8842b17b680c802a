// Arbiter of one link bank, reads ahead of writes, each in rotation among the slices.
module dqm_bank_arbiter
  import dqm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_SLICES-1:0] read_request,
  input  logic [NUM_SLICES-1:0] write_request,
  output logic [NUM_SLICES-1:0] read_grant,
  output logic [NUM_SLICES-1:0] write_grant
);

  localparam int SLICE_W = 2;

  logic [SLICE_W-1:0] read_pointer;
  logic [SLICE_W-1:0] write_pointer;

  // FIRST REQUESTER FROM THE POINTER
  function automatic logic [NUM_SLICES-1:0] rotate_pick(
    input logic [NUM_SLICES-1:0] request,
    input logic [SLICE_W-1:0] pointer
  );
    logic [NUM_SLICES-1:0] rotated;
    logic [NUM_SLICES-1:0] first;
    rotated = NUM_SLICES'({request, request} >> pointer);
    first = rotated & ~(rotated - 1'b1);
    return NUM_SLICES'({first, first} >> (NUM_SLICES - int'(pointer)));
  endfunction

  // SLOT AFTER THE WINNER
  function automatic logic [SLICE_W-1:0] after_winner(input logic [NUM_SLICES-1:0] grant);
    logic [SLICE_W-1:0] next;
    next = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (grant[slice]) begin
        next = SLICE_W'(slice + 1);
      end
    end
    return next;
  endfunction

  // GRANTS
  assign read_grant = rotate_pick(read_request, read_pointer);
  assign write_grant = (|read_request) ? '0 : rotate_pick(write_request, write_pointer);

  // ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (|read_request) begin
      read_pointer <= after_winner(read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (|write_grant) begin
      write_pointer <= after_winner(write_grant);
    end
  end

endmodule
