// Walk of the 512 contexts after a scheduler reset, and the slice's own ready status.
module dqm_state_walk
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       slot_cycle,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             sched_ready,
  input  logic             clear_done,
  input  logic             quiet,
  input  logic [2:0]       ntf_occupancy,

  output logic             walk_read_valid,
  output logic [TAG_W-1:0] walk_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t         walk_context,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             walk_push,
  output logic [NTF_W-1:0] walk_data,

  output logic             walk_needed,
  output logic             slice_ready,
  output logic             sched_change,
  output logic             busy
);

  logic             sched_seen;
  logic             sched_fall;
  logic             walking;
  logic             start;
  logic             abort;
  logic             tags_done;
  logic             reading;
  logic [TAG_W-1:0] reading_tag;
  logic             state_push;
  logic             end_push;
  logic             ending;
  logic             finish;
  logic [BYTES_W-1:0] head_bytes;
  logic               head_eop;

  // SCHEDULER STATUS
  // Only a fall seen after the core reset asks for a walk, so a reset of both sides starts without one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_seen <= 1'b0;
    end else begin
      sched_seen <= sched_ready;
    end
  end

  assign sched_change = sched_ready != sched_seen;
  assign sched_fall = sched_seen && !sched_ready;

  // WALK CONTROL
  // The walk waits until all work in flight has finished, so that the contexts in the SRAM are final.
  assign start = walk_needed && !walking && sched_ready && quiet && clear_done;
  assign abort = walking && !sched_ready;
  assign finish = ending && (ntf_occupancy == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_needed <= 1'b0;
    end else if (sched_fall) begin
      walk_needed <= 1'b1;
    end else if (finish) begin
      walk_needed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (abort || finish) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end
  end

  // TAG SCAN
  // The next notification is pushed in the third cycle of the slot, so a read needs two free places.
  assign walk_read_valid = slot_cycle[1] && walking && sched_ready && !tags_done && (ntf_occupancy <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_tag <= '0;
      tags_done <= 1'b0;
    end else if (abort || finish || start) begin
      walk_tag <= '0;
      tags_done <= 1'b0;
    end else if (walk_read_valid) begin
      walk_tag <= walk_tag + 1'b1;
      tags_done <= walk_tag == '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_tag <= '0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (slot_cycle[1]) begin
      reading <= walk_read_valid;
      reading_tag <= walk_tag;
    end else if (slot_cycle[2]) begin
      reading <= 1'b0;
    end
  end

  // NOTIFICATIONS
  assign state_push = slot_cycle[2] && reading && sched_ready && walk_context.valid;
  assign end_push = slot_cycle[2] && walking && sched_ready && tags_done && !reading && !ending && (ntf_occupancy <= 3'd3);
  assign walk_push = state_push || end_push;

  // A broken queue's head is lost, so its head fields go out as 0.
  assign head_bytes = walk_context.broken ? '0 : walk_context.slot0.bytes;
  assign head_eop = walk_context.slot0.eop && !walk_context.broken;

  always_comb begin
    walk_data = {NTF_WALK_END, {(NTF_W - 2){1'b0}}};
    if (!end_push) begin
      walk_data = {NTF_STATE, reading_tag, walk_context.generation, walk_context.queue_class, walk_context.count,
                   head_bytes, head_eop, 9'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else if (abort || finish) begin
      ending <= 1'b0;
    end else if (end_push) begin
      ending <= 1'b1;
    end
  end

  // READY STATUS
  // Held low while the scheduler side is out too, so that the top sees it low after sched_ready rises even when
  // no walk follows, which is how it tells a finished walk from one that has not started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= clear_done && !walk_needed && sched_ready;
    end
  end

  assign busy = walk_needed || walking;

endmodule
