// Notification queue of the slice toward the scheduler lane, one transfer a cell slot at most.
module dqm_notify
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sched_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]         slot_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               report_enable,

  input  logic               enqueue_valid,
  input  logic               enqueue_first,
  input  logic [TAG_W-1:0]   enqueue_tag,
  input  logic [GEN_W-1:0]   enqueue_generation,
  input  logic [CLASS_W-1:0] enqueue_class,
  input  logic [BYTES_W-1:0] enqueue_bytes,
  input  logic               enqueue_eop,

  input  logic               dequeue_valid,
  input  logic               dequeue_released,
  input  logic [TAG_W-1:0]   dequeue_tag,
  input  logic [GEN_W-1:0]   dequeue_generation,
  input  logic [BYTES_W-1:0] dequeue_bytes,
  input  logic               dequeue_eop,
  input  logic               dequeue_lost,

  input  logic               walk_push,
  input  logic [NTF_W-1:0]   walk_data,

  output logic               ntf_valid,
  input  logic               ntf_ready,
  output logic [NTF_W-1:0]   ntf_data,

  output logic [2:0]         occupancy,
  output logic               busy
);

  localparam int DEPTH = 4;

  logic [NTF_W-1:0] entry [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [1:0]       spacing;
  logic [23:0]      enqueue_half;
  logic [21:0]      dequeue_half;
  logic             slot_push;
  logic             push;
  logic [NTF_W-1:0] push_data;
  logic             pop;

  // SLOT REPORT
  always_comb begin
    enqueue_half = '0;
    if (enqueue_valid) begin
      enqueue_half = {1'b1, enqueue_first, enqueue_tag, enqueue_generation, enqueue_class, enqueue_bytes, enqueue_eop};
    end
    dequeue_half = '0;
    if (dequeue_valid) begin
      dequeue_half = {1'b1, dequeue_released, dequeue_tag, dequeue_generation, dequeue_bytes, dequeue_eop,
                      dequeue_lost};
    end
  end

  // Both kinds are pushed in the third cycle of the slot. They never meet, since slot reports are dropped while
  // a walk is due.
  assign slot_push = slot_cycle[2] && report_enable && (enqueue_valid || dequeue_valid);
  assign push = slot_push || walk_push;
  assign push_data = report_enable ? {NTF_SLOT, enqueue_half, dequeue_half} : walk_data;

  // QUEUE
  // A ring, so that ntf_ready only steps the read index and the count. Everything queued is dropped while the
  // scheduler side is in reset, since its lane is flushed too.
  assign pop = ntf_valid && ntf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else if (!sched_ready) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count - 3'(pop) + 3'(push);
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(pop);
    end
  end

  // The free place is written in every third cycle whether or not a push follows, unless the ring is full and
  // its oldest entry stays.
  always_ff @(posedge clk) begin
    if (slot_cycle[2] && ((count != 3'(DEPTH)) || pop)) begin
      entry[write_index] <= push_data;
    end
  end

  // SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (pop) begin
      spacing <= 2'd2;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 1'b1;
    end
  end

  assign ntf_valid = (count != 3'd0) && (spacing == 2'd0);
  assign ntf_data = entry[read_index];

  assign occupancy = count;
  assign busy = (count != 3'd0) || (spacing != 2'd0);

  // REQUEST RULES
  // Judged only once a reset has been seen, because at the top the slice's reset holds no known value before the
  // first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen && sched_ready) begin
      assert (!(push && !pop && (count == 3'(DEPTH))));
    end
  end

endmodule
