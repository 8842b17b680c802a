// Link writes of the slice, held from the enqueue until their acknowledgement for credits and forwarding.
module dqm_link_write
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push_slot,
  input  logic                   push_valid,
  input  logic [ADDR_W-1:0]      push_address,
  input  cell_t                  push_cell,
  input  logic [TAG_W-1:0]       push_tag,

  output logic                   lnk_wr_valid,
  output logic [ADDR_W-1:0]      lnk_wr_addr,
  output logic [LINK_DATA_W-1:0] lnk_wr_data,
  input  logic                   lnk_wr_ack,

  input  logic                   head_valid,
  input  logic [ADDR_W-1:0]      head_address,
  input  logic                   head_taken,
  output logic                   head_in_flight,

  input  logic [TAG_W-1:0]       dequeue_tag,
  output logic                   tag_in_flight,

  input  logic                   returned_valid,
  input  logic [ADDR_W-1:0]      returned_address,

  input  logic [ADDR_W-1:0]      query_address,
  output logic                   query_hit,
  output cell_t                  query_cell,

  output logic [2:0]             occupancy,
  output logic                   busy
);

  // Three unacknowledged when the admission check passes, one acknowledged but not yet popped, and the two
  // enqueues still on their way behind them
  localparam int DEPTH = 6;

  logic [ADDR_W-1:0] entry_address [DEPTH];
  cell_t             entry_cell [DEPTH];
  logic [TAG_W-1:0]  entry_tag [DEPTH];
  logic [DEPTH-1:0]  entry_void;       // cancelled before it was sent
  logic [2:0]        count;            // writes held, oldest at entry 0
  logic [2:0]        sent;             // of those, already sent
  logic              acked;
  logic [DEPTH-1:0]  head_match;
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

  // HEAD CHECK
  // A write must never land after its old tail has left on the deq port, because the buffer block may hand that
  // buffer to another slice, and the top orders writes only within a slice. The dequeue compares its head with
  // every held write. One not yet sent is cancelled if the head leaves, and one already sent holds the dequeue
  // back until its acknowledgement, which counts when it is popped or seen at the pins in this cycle.
  always_comb begin
    head_in_flight = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_match[i] = head_valid && (3'(i) < count) && (entry_address[i] == head_address);
      if (head_match[i] && (3'(i) < sent) && !((i == 0) && acked) && !((3'(i) == 3'(acked)) && lnk_wr_ack)) begin
        head_in_flight = 1'b1;
      end
    end
  end

  // QUEUE CHECK
  // A LOST result names no buffer, so it cannot be compared with the held writes by address. It waits instead until
  // no write of its queue is held, sent or not, because the buffer block hands out again the buffer that the LOST
  // stands for, and any of those writes may be to that buffer's entry.
  always_comb begin
    tag_in_flight = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if ((3'(i) < count) && !entry_void[i] && (entry_tag[i] == dequeue_tag) && !((i == 0) && acked)
          && !((3'(i) < sent) && (3'(i) == 3'(acked)) && lnk_wr_ack)) begin
        tag_in_flight = 1'b1;
      end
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
  assign send_held = credit && held && !head_void && !head_match[sent];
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

  // The next free entry is written in every cycle that might push, and only the count waits for the limit check.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot && (count_after == 3'(i))) begin
        entry_address[i] <= push_address;
        entry_cell[i] <= push_cell;
        entry_tag[i] <= push_tag;
      end else if (shift[i] && (i < DEPTH - 1)) begin
        entry_address[i] <= entry_address[i + 1];
        entry_cell[i] <= entry_cell[i + 1];
        entry_tag[i] <= entry_tag[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_void <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_slot && (count_after == 3'(i))) begin
          entry_void[i] <= 1'b0;
        end else if (shift[i] && (i < DEPTH - 1)) begin
          entry_void[i] <= entry_void[i + 1] || (head_taken && head_match[i + 1] && (3'(i + 1) >= sent));
        end else begin
          entry_void[i] <= entry_void[i] || (head_taken && head_match[i] && (3'(i) >= sent));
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
      end else if (push_slot) begin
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

  // Writes still unacknowledged in the next cycle, counting the acknowledgement at the pins now.
  assign occupancy = count_after - 3'(lnk_wr_ack);
  assign busy = (count != 3'd0) || lnk_wr_valid || acked;

  // REQUEST RULES
  // A cell on the deq port has no live write to its entry left in the slice, sent or not.
  // Judged only once a reset has been seen, because at the top the slice's reset holds no known value before the
  // first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen) begin
      assert (!(push_valid && (count_after == 3'(DEPTH))));
      assert (!(acked && (sent == 3'd0)));
      for (int i = 0; i < DEPTH; i++) begin
        assert (!(returned_valid && (3'(i) < count) && !entry_void[i] && !((i == 0) && acked)
                  && (entry_address[i] == returned_address)));
      end
    end
  end

endmodule
