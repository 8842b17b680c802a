// Link writes of the slice, held from the enqueue until their acknowledgement for credits and forwarding.
module dqm_link_write
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push_valid,
  input  logic [ADDR_W-1:0]      push_address,
  input  cell_t                  push_cell,

  output logic                   lnk_wr_valid,
  output logic [ADDR_W-1:0]      lnk_wr_addr,
  output logic [LINK_DATA_W-1:0] lnk_wr_data,
  input  logic                   lnk_wr_ack,

  input  logic                   returned_valid,
  input  logic [ADDR_W-1:0]      returned_address,

  input  logic [ADDR_W-1:0]      query_address,
  output logic                   query_hit,
  output cell_t                  query_cell,

  output logic [2:0]             occupancy,
  output logic                   busy
);

  // Four held when the admission check passes, plus the three enqueues still on their way behind them
  localparam int DEPTH = 7;

  logic [ADDR_W-1:0] entry_address [DEPTH];
  cell_t             entry_cell [DEPTH];
  logic [DEPTH-1:0]  entry_void;       // cancelled before it was sent
  logic [2:0]        count;            // writes held, oldest at entry 0
  logic [2:0]        sent;             // of those, already sent
  logic              acked;
  logic [DEPTH-1:0]  returned_match;
  logic              held;
  logic              head_void;
  logic              pop;
  logic              drop;
  logic [2:0]        count_after;
  logic [DEPTH-1:0]  shift;
  logic              credit;
  logic              send_held;
  logic              send_new;
  logic [DEPTH-1:0]  match;

  // ACKNOWLEDGEMENT
  // The acknowledgement is registered at the pin, so a credit comes back one cycle later than it could.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= 1'b0;
    end else begin
      acked <= lnk_wr_ack;
    end
  end

  // CANCELLED WRITES
  // A held write whose address has just left on the deq port as a cell is never sent, because the buffer block
  // may hand that buffer out again and the late write would overwrite the link entry of its new use. The match
  // is registered, and no held write is sent in the cycle of a returned cell meanwhile.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      returned_match[i] = returned_valid && (3'(i) >= sent) && (3'(i) < count)
                        && (entry_address[i] == returned_address);
    end
  end

  // CREDITS
  // A cancelled write at the head of the unsent ones is dropped in a cycle without an acknowledgement, so that
  // only one shift of the entries happens at a time.
  assign held = count != sent;
  assign head_void = held && entry_void[sent];
  assign pop = acked && (sent != 3'd0);
  assign drop = head_void && !pop;
  assign count_after = count - 3'(pop) - 3'(drop);
  assign credit = (sent - 3'(pop)) < 3'(WR_CREDITS);
  assign send_held = credit && held && !head_void && !returned_valid;
  assign send_new = credit && !held && push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      sent <= '0;
    end else begin
      count <= count_after + 3'(push_valid);
      sent <= sent - 3'(pop) + 3'(send_held || send_new);
    end
  end

  // HELD WRITES
  // An acknowledgement moves every entry down by one, and a drop moves the unsent ones above it.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = pop || (drop && (3'(i) >= sent));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && (count_after == 3'(i))) begin
        entry_address[i] <= push_address;
        entry_cell[i] <= push_cell;
      end else if (shift[i] && (i < DEPTH - 1)) begin
        entry_address[i] <= entry_address[i + 1];
        entry_cell[i] <= entry_cell[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_void <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && (count_after == 3'(i))) begin
          entry_void[i] <= 1'b0;
        end else if (shift[i] && (i < DEPTH - 1)) begin
          entry_void[i] <= entry_void[i + 1] || returned_match[i + 1];
        end else begin
          entry_void[i] <= entry_void[i] || returned_match[i];
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_wr_valid <= 1'b0;
      lnk_wr_addr <= '0;
      lnk_wr_data <= '0;
    end else begin
      lnk_wr_valid <= send_held || send_new;
      if (send_held) begin
        lnk_wr_addr <= entry_address[sent];
        lnk_wr_data <= entry_cell[sent];
      end else if (push_valid) begin
        lnk_wr_addr <= push_address;
        lnk_wr_data <= push_cell;
      end
    end
  end

  // FORWARDING LOOKUP
  // The newest matching write wins, because a buffer can come back and be linked again while its old write waits.
  always_comb begin
    query_hit = 1'b0;
    query_cell = entry_cell[0];
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = (3'(i) < count) && !entry_void[i] && (entry_address[i] == query_address);
      if (match[i]) begin
        query_hit = 1'b1;
        query_cell = entry_cell[i];
      end
    end
  end

  assign occupancy = count;
  assign busy = (count != 3'd0) || lnk_wr_valid || acked;

  // REQUEST RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && (count_after == 3'(DEPTH))));
      assert (!(acked && (sent == 3'd0)));
    end
  end

endmodule
