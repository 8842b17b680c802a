// Request queue of one slice at the top, bidding its head or a fresh request.
module dqm_link_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic rst_n,

  input  logic request_valid,
  input  logic [WIDTH-1:0] request,

  output logic bid_valid,
  output logic [WIDTH-1:0] bid,
  output logic [WIDTH-1:0] head_entry,  // the stored head, without the fresh request
  input  logic granted,

  output logic busy
);

  localparam int COUNT_W = DEPTH < 4 ? 2 : 3;  // counts 0 to DEPTH, DEPTH at most 7
  localparam int INDEX_W = DEPTH < 3 ? 1 : DEPTH < 5 ? 2 : 3;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic push;
  logic pop;

  // BID
  assign busy = count != '0;
  assign bid_valid = busy | request_valid;
  assign bid = busy ? entry[head] : request;
  assign head_entry = entry[head];

  // PUSH AND POP
  assign pop = busy & granted;
  assign push = request_valid & (busy | !granted);

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return index == INDEX_W'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // COUNT
  // The count's reset is a gate of its own after the count logic. Merged into that logic by
  // synthesis, it had become Q AND NOT Q under reset, which a four-state simulation never resolves,
  // so the queues looked busy after reset.
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] count_gated;

  always_comb begin
    count_next = count;
    if (push != pop) begin
      count_next = push ? count + 1'b1 : count - 1'b1;
    end
  end

  for (genvar i = 0; i < COUNT_W; i++) begin : g_count_reset
    dqm_reset_gate u_reset (
      .rst_n(rst_n),
      .next(count_next[i]),
      .gated(count_gated[i])
    );
  end

  always_ff @(posedge clk) begin
    count <= count_gated;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        head <= next_index(head);
      end
      if (push) begin
        tail <= next_index(tail);
      end
    end
  end

  // ENTRIES
  // A fresh request is written at the tail whether or not it is granted at once, so that no
  // entry waits for the bank arbiters. A request granted at once leaves the tail where it was.
  // A full queue takes a request only in a cycle whose grant frees its head, which is the tail.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (request_valid && tail == INDEX_W'(i)) begin
        entry[i] <= request;
      end
    end
  end

endmodule
