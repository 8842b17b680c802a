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
  logic [2:0]       count;
  logic [1:0]       spacing;
  logic [23:0]      enqueue_half;
  logic [21:0]      dequeue_half;
  logic             slot_push;
  logic             push;
  logic             push_slot;        // slot reports are pushed in cycle 1 of the slot, walk notifications in cycle 2
  logic [NTF_W-1:0] push_data;
  logic             pop;
  logic [2:0]       count_after_pop;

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

  assign slot_push = slot_cycle[1] && report_enable && (enqueue_valid || dequeue_valid);
  assign push = slot_push || walk_push;
  assign push_slot = slot_cycle[1] || slot_cycle[2];
  assign push_data = slot_cycle[2] ? walk_data : {NTF_SLOT, enqueue_half, dequeue_half};

  // QUEUE
  // Everything queued is dropped while the scheduler side is in reset, since its lane is flushed too.
  assign pop = ntf_valid && ntf_ready;
  assign count_after_pop = count - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!sched_ready) begin
      count <= '0;
    end else begin
      count <= count_after_pop + 3'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot && (count_after_pop == 3'(i))) begin
        entry[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[i + 1];
      end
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
  assign ntf_data = entry[0];

  assign occupancy = count;
  assign busy = (count != 3'd0) || (spacing != 2'd0);

endmodule
