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
  input  logic granted,

  output logic busy
);

  localparam int COUNT_W = DEPTH < 4 ? 2 : 3;  // counts 0 to DEPTH, DEPTH at most 7

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic push;
  logic pop;
  logic [COUNT_W-1:0] push_slot;

  // BID
  // The entries shift on a pop to keep the head in entry 0, which lets a queued bid come
  // straight from a register into the bank arbiters.
  assign busy = count != '0;
  assign bid_valid = busy | request_valid;
  assign bid = busy ? entry[0] : request;

  // PUSH AND POP
  assign pop = busy & granted;
  assign push = request_valid & (busy | !granted);
  assign push_slot = count - {{(COUNT_W-1){1'b0}}, pop};

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push != pop) begin
      count <= push ? count + 1'b1 : count - 1'b1;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_request;

    assign load_request = push && (push_slot == COUNT_W'(i));

    if (i < DEPTH - 1) begin : g_shift
      logic load_next;

      assign load_next = pop && (count > COUNT_W'(i + 1));

      always_ff @(posedge clk) begin
        if (load_request) begin
          entry[i] <= request;
        end else if (load_next) begin
          entry[i] <= entry[i + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load_request) begin
          entry[i] <= request;
        end
      end
    end
  end

endmodule
