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

  output logic                   lnk_wr_valid,
  output logic [ADDR_W-1:0]      lnk_wr_addr,
  output logic [LINK_DATA_W-1:0] lnk_wr_data,
  input  logic                   lnk_wr_ack,

  input  logic [ADDR_W-1:0]      query_address,
  output logic                   query_hit,
  output cell_t                  query_cell,

  output logic [2:0]             occupancy,
  output logic                   busy
);

  // Four sent and unacknowledged, plus the two enqueues that the admission check lets in behind them
  localparam int DEPTH = 6;

  logic [ADDR_W-1:0] entry_address [DEPTH];
  cell_t             entry_cell [DEPTH];
  logic [2:0]        count;            // writes held, oldest at entry 0
  logic [2:0]        sent;             // of those, already sent
  logic              pop;
  logic [2:0]        count_after_pop;
  logic [2:0]        sent_after_pop;
  logic              credit;
  logic              send_held;
  logic              send_new;
  logic [DEPTH-1:0]  match;

  // CREDITS
  assign pop = lnk_wr_ack && (sent != 3'd0);
  assign count_after_pop = count - 3'(pop);
  assign sent_after_pop = sent - 3'(pop);
  assign credit = sent_after_pop < 3'(WR_CREDITS);
  assign send_held = credit && (count != sent);
  assign send_new = credit && (count == sent) && push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      sent <= '0;
    end else begin
      count <= count_after_pop + 3'(push_valid);
      sent <= sent_after_pop + 3'(send_held || send_new);
    end
  end

  // HELD WRITES
  // Entry `sent` is the oldest unsent write whether or not this cycle pops, since the pop shifts both down. The
  // next free entry is written in every cycle that might push, and only the count waits for the limit check.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot && (count_after_pop == 3'(i))) begin
        entry_address[i] <= push_address;
        entry_cell[i] <= push_cell;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_address[i] <= entry_address[i + 1];
        entry_cell[i] <= entry_cell[i + 1];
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
      match[i] = (3'(i) < count) && (entry_address[i] == query_address);
      if (match[i]) begin
        query_hit = 1'b1;
        query_cell = entry_cell[i];
      end
    end
  end

  assign occupancy = count;
  assign busy = (count != 3'd0) || lnk_wr_valid;

endmodule
