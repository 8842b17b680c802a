// Context read-modify-write of the slice, with its forwarding and the chase entries.
module dqm_context_update
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic [2:0]                           slot_cycle,
  output logic                                 clear_done,

  input  logic                                 dequeue_valid,
  input  logic [TAG_W-1:0]                     dequeue_tag,
  input  logic [GEN_W-1:0]                     dequeue_generation,
  input  logic                                 enqueue_hit_valid,
  input  logic [TAG_W-1:0]                     enqueue_hit_tag,
  input  logic                                 enqueue_hit_zero,
  output logic                                 dequeue_stall,
  output logic                                 dequeue_live,
  output logic                                 dequeue_lost,
  output logic                                 dequeue_released,
  output cell_t                                dequeue_cell,
  output logic [LOCATION_W-1:0]                dequeue_location,

  input  logic                                 enqueue_read_valid,
  input  logic [TAG_W-1:0]                     enqueue_read_tag,
  input  logic                                 enqueue_valid,
  input  logic                                 enqueue_allocate,
  input  logic [TAG_W-1:0]                     enqueue_tag,
  input  cell_t                                enqueue_cell,
  input  logic [CLASS_W-1:0]                   enqueue_class,
  input  logic [LOCATION_W-1:0]                enqueue_location,
  input  logic [COUNT_W-1:0]                   enqueue_limit,
  output logic                                 enqueue_over,
  output logic                                 enqueue_broken,
  output logic [GEN_W-1:0]                     enqueue_generation,
  output logic                                 link_write_slot,
  output logic                                 link_write_valid,
  output logic [ADDR_W-1:0]                    link_write_address,
  output cell_t                                link_write_cell,
  output logic                                 head_valid,
  output logic [ADDR_W-1:0]                    head_address,
  output logic                                 head_taken,
  input  logic                                 head_in_flight,
  input  logic                                 tag_in_flight,

  input  logic                                 walk_read_valid,
  input  logic [TAG_W-1:0]                     walk_tag,
  output context_t                             walk_context,

  output logic [CHASE_ENTRIES-1:0]             entry_waiting,
  output logic [CHASE_ENTRIES-1:0][ADDR_W-1:0] entry_link_address,
  output logic [CHASE_ENTRIES-1:0]             entry_continue,
  output logic                                 chain_start,
  output logic [ENTRY_W-1:0]                   chain_start_entry,
  output logic [ADDR_W-1:0]                    chain_start_address,
  input  logic [CHASE_ENTRIES-1:0]             entry_outstanding,
  input  logic                                 return_valid,
  input  logic [ENTRY_W-1:0]                   return_entry,
  input  cell_t                                return_cell,
  input  logic                                 return_error,
  input  logic                                 return_reissued,

  output logic                                 busy
);

  logic [CONTEXT_ROW_W-1:0]   clear_row;

  logic                       read_enable;
  logic [TAG_W-1:0]           read_tag;
  logic [3:0][CONTEXT_W-1:0]  stored_pairs;
  logic                       write_enable;
  logic [TAG_W-1:0]           write_tag;
  logic [CONTEXT_W-1:0]       write_bits;

  logic [TAG_W-1:0]           compute_tag;
  logic [CHASE_ENTRIES-1:0]   entry_hit;
  logic                       any_entry_hit;
  logic [CHASE_ENTRIES-1:0]   entry_match_next;
  logic [CHASE_ENTRIES-1:0]   entry_match;      // the compute cycle's tag was in this entry at its read
  logic                       any_entry_match;
  logic                       newer_match;
  logic                       older_match_next;
  logic                       older_match;
  logic                       newer_hit;
  logic                       select_newer;
  logic                       select_older;
  logic [3:0]                 stored_select;    // SRAM pair of the compute, unless a register holds the tag
  logic [3:0]                 select_stored;
  context_t                   context_in;

  logic                       newer_valid;      // result of the previous cycle, written to the SRAM now
  logic                       newer_computed;
  logic                       newer_over;
  logic [TAG_W-1:0]           newer_tag;
  context_t                   newer_context;
  logic                       older_valid;      // result of two cycles ago, written last cycle
  context_t                   older_context;

  logic                       dequeue_compute;
  logic                       chase_needed;
  logic                       head_waiting;
  logic                       head_unread;
  logic [CHASE_ENTRIES-1:0]   read_unissued;
  logic                       kept_by_enqueue;
  logic                       dequeue_update;
  logic                       dequeue_sound;    // live and not broken
  context_t                   dequeued;

  logic                       enqueue_compute;
  logic                       enqueue_full;
  logic                       enqueue_update;
  logic                       tail_chased;      // the old tail's link entry will be read
  context_t                   enqueued;

  logic                       result_valid;
  context_t                   result;
  context_t                   kept_context;

  logic [CHASE_ENTRIES-1:0]   entry_active;
  logic [CHASE_ENTRIES-1:0][TAG_W-1:0] entry_tag;
  context_t                   entry_context [CHASE_ENTRIES];
  context_t                   entry_view [CHASE_ENTRIES];
  logic [CHASE_ENTRIES-1:0]   entry_complete;
  logic [CHASE_ENTRIES-1:0]   entry_settles;
  logic [CHASE_ENTRIES-1:0]   entry_extends;
  logic [CHASE_ENTRIES-1:0]   retire_select;
  logic [CHASE_ENTRIES-1:0]   retire_written;
  logic                       retire_valid;
  logic [CHASE_ENTRIES-1:0]   allocate_select;
  logic [CHASE_ENTRIES-1:0]   spare_select;
  logic                       entries_full;
  context_t                   retire_context;

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (clear_row == '1) begin
      clear_done <= 1'b1;
    end
  end

  // READ PORT
  always_comb begin
    read_enable = 1'b0;
    read_tag = walk_tag;
    if (slot_cycle[2]) begin
      read_enable = dequeue_valid;
      read_tag = dequeue_tag;
    end
    if (slot_cycle[0]) begin
      read_enable = enqueue_read_valid;
      read_tag = enqueue_read_tag;
    end
    if (slot_cycle[1]) begin
      read_enable = walk_read_valid;
    end
  end

  // WRITE PORT
  // The first cycle of the slot has no compute behind it, so a finished chase entry goes back then.
  assign retire_valid = slot_cycle[0] && (|retire_select) && clear_done;

  always_comb begin
    retire_context = entry_view[0];
    for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
      if (retire_select[e]) begin
        retire_context = entry_view[e];
      end
    end
  end

  always_comb begin
    write_enable = 1'b1;
    write_tag = {2'b00, clear_row};
    write_bits = '0;
    if (clear_done) begin
      write_enable = newer_valid || retire_valid;
      write_tag = newer_tag;
      write_bits = newer_context;
      if (!newer_valid) begin
        write_tag = entry_tag[0];
        for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
          if (retire_select[e]) begin
            write_tag = entry_tag[e];
          end
        end
        write_bits = retire_context;
      end
    end
  end

  dqm_context_store u_store (
    .clk              (clk),
    .test_mode        (test_mode),
    .read_enable      (read_enable),
    .read_tag         (read_tag),
    .pair_data        (stored_pairs),
    .write_enable     (write_enable),
    .write_every_pair (!clear_done),
    .write_tag        (write_tag),
    .write_data       (write_bits)
  );

  // The walk starts only when the slice is quiet, so no register holds its tag and the forwarding passes the
  // SRAM pair straight through.
  assign walk_context = context_in;

  // CHASE ENTRY VIEW
  // A chase return fills the first pending slot, or marks the queue broken on an uncorrectable error.
  always_comb begin
    context_t view;
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      view = entry_context[e];
      if (return_valid && (return_entry == ENTRY_W'(e))) begin
        if (return_error) begin
          view.broken = 1'b1;
          view.pending = '0;
        end else if (view.pending[0]) begin
          view.slot0 = return_cell;
          view.pending[0] = 1'b0;
        end else if (view.pending[1]) begin
          view.slot1 = return_cell;
          view.pending[1] = 1'b0;
        end else if (view.pending[2]) begin
          view.slot2 = return_cell;
          view.pending[2] = 1'b0;
        end
      end
      entry_view[e] = view;
    end
  end

  // FORWARDING
  // The read cycle compares its tag with what the compute cycle will find in the entries and the two result
  // registers, so the data mux after the SRAM has registered selects. An entry allocated in the read cycle is
  // not in that compare, but the newer result holds the same context then. The SRAM pair is selected by its own
  // one-hot flops, which spreads the select over four drivers of 128 loads each.
  assign compute_tag = slot_cycle[0] ? dequeue_tag : enqueue_tag;

  always_comb begin
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      entry_hit[e] = entry_active[e] && (entry_tag[e] == compute_tag);
      entry_match_next[e] = entry_active[e] && (entry_tag[e] == read_tag);
    end
  end

  assign older_match_next = newer_valid && (newer_tag == read_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_match <= '0;
      newer_match <= 1'b0;
      older_match <= 1'b0;
      stored_select <= '0;
    end else begin
      entry_match <= entry_match_next;
      newer_match <= compute_tag == read_tag;
      older_match <= older_match_next;
      for (int p = 0; p < 4; p++) begin
        stored_select[p] <= (read_tag[8:7] == 2'(p)) && !older_match_next && !(|entry_match_next);
      end
    end
  end

  assign any_entry_hit = |entry_hit;
  assign any_entry_match = |entry_match;
  assign newer_hit = newer_match && newer_valid;
  assign select_newer = newer_hit && !any_entry_match;
  assign select_older = older_match && !newer_hit && !any_entry_match;
  assign select_stored = stored_select & {4{!newer_hit}};

  always_comb begin
    logic [CONTEXT_W-1:0] merged;
    merged = ({CONTEXT_W{select_newer}} & newer_context)
           | ({CONTEXT_W{select_older}} & older_context);
    for (int p = 0; p < 4; p++) begin
      merged = merged | ({CONTEXT_W{select_stored[p]}} & stored_pairs[p]);
    end
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      merged = merged | ({CONTEXT_W{entry_match[e]}} & entry_view[e]);
    end
    context_in = merged;
  end

  // DEQUEUE COMPUTE
  assign dequeue_compute = slot_cycle[0] && dequeue_valid;
  assign entries_full = &entry_active;

  // A broken queue kept with no cells for the rest of a packet has nothing to give. Only the outcome waits for that
  // count compare, and the chase and the stalls, which need a queue that is not broken, go without it.
  assign dequeue_sound = context_in.valid && (context_in.generation == dequeue_generation) && !context_in.broken;
  assign dequeue_live = context_in.valid && (context_in.generation == dequeue_generation)
                      && !(context_in.broken && (context_in.count == '0));
  assign dequeue_lost = dequeue_live && context_in.broken;
  assign chase_needed = dequeue_sound && (context_in.count > COUNT_W'(3));
  assign head_waiting = dequeue_sound && context_in.pending[0];

  // A head whose own link entry is still to be read must not leave yet. Once it is back on the deq port the
  // buffer block may hand it out again, and a read issued later could find the entry of its new use. A return
  // that was not reissued leaves its entry with no read out, although the outstanding flag falls a cycle later.
  always_comb begin
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      read_unissued[e] = !entry_outstanding[e]
                       || (return_valid && (return_entry == ENTRY_W'(e)) && !return_reissued);
    end
  end

  assign head_unread = dequeue_sound && context_in.pending[1] && !context_in.pending[0]
                     && (|(entry_match & read_unissued));

  // A head whose link entry write is out and unacknowledged waits too, since that write could land after the
  // buffer block has handed the head out again. Uncontended, it is acknowledged before the head can leave. A LOST
  // has no head address and waits for every held write of its queue.
  assign dequeue_stall = head_waiting || head_unread || (dequeue_sound && head_in_flight)
                       || (dequeue_lost && tag_in_flight)
                       || (chase_needed && !any_entry_hit && entries_full);
  assign dequeue_update = dequeue_compute && dequeue_live && !dequeue_stall;

  // A cell of the same flow in this slot keeps a one-cell queue alive if it will join: the rest of a packet always
  // does, and a first cell unless the queue is broken or its class limit is 0. The enqueue side has already left out
  // a cell whose packet is being turned away. A broken queue is kept for the rest of a packet in progress, so that
  // its cells leave as LOST and none of them starts a new queue.
  assign kept_by_enqueue = enqueue_hit_valid && (enqueue_hit_tag == dequeue_tag)
                         && (context_in.open || (!context_in.broken && !enqueue_hit_zero));
  assign dequeue_released = dequeue_live && !dequeue_stall && (context_in.count == COUNT_W'(1)) && !kept_by_enqueue
                          && !(context_in.broken && context_in.open);
  assign dequeue_cell = context_in.slot0;
  assign dequeue_location = context_in.location;

  // Only a CELL cancels unsent writes to its head. The slots of a broken queue can hold a buffer that has come back
  // and been queued again, whose new write must not be cancelled.
  assign head_valid = dequeue_compute;
  assign head_address = context_in.slot0.address;
  assign head_taken = dequeue_update && dequeue_sound;

  always_comb begin
    dequeued = context_in;
    dequeued.count = context_in.count - 1'b1;
    dequeued.slot0 = context_in.slot1;
    dequeued.slot1 = context_in.slot2;
    dequeued.pending = {chase_needed, context_in.pending[2], context_in.pending[1]};
    if (dequeue_released) begin
      dequeued.valid = 1'b0;
    end
  end

  // ENQUEUE COMPUTE
  // Only a packet's first cell is tested, against a broken queue or the class limit. The rest of a packet joins.
  assign enqueue_compute = slot_cycle[1] && enqueue_valid;
  assign enqueue_full = !enqueue_allocate && !context_in.open
                      && (context_in.broken || (context_in.count >= enqueue_limit));
  assign enqueue_update = enqueue_compute && !enqueue_full;

  // A slot behind a pending one is left pending too, so the chase keeps filling the slots in order.
  always_comb begin
    enqueued = context_in;
    if (enqueue_allocate) begin
      enqueued = '0;
      enqueued.valid = 1'b1;
      enqueued.generation = context_in.generation + 1'b1;
      enqueued.queue_class = enqueue_class;
      enqueued.location = enqueue_location;
      enqueued.count = COUNT_W'(1);
      enqueued.slot0 = enqueue_cell;
      enqueued.tail = enqueue_cell.address;
      enqueued.open = !enqueue_cell.eop;
    end else begin
      enqueued.count = context_in.count + 1'b1;
      enqueued.tail = enqueue_cell.address;
      enqueued.open = !enqueue_cell.eop;
      case (context_in.count)
        COUNT_W'(0): begin
          enqueued.slot0 = enqueue_cell;
        end
        COUNT_W'(1): begin
          enqueued.slot1 = enqueue_cell;
          enqueued.pending[1] = context_in.pending[0];
        end
        COUNT_W'(2): begin
          enqueued.slot2 = enqueue_cell;
          enqueued.pending[2] = context_in.pending[1];
        end
        default: begin
        end
      endcase
    end
  end

  // ENQUEUE OUTCOME
  // Registered for the third cycle, which has no compute, so the report and the result start from flops.
  always_ff @(posedge clk) begin
    if (enqueue_compute) begin
      enqueue_over <= enqueue_full;
      enqueue_broken <= context_in.broken;
      enqueue_generation <= enqueued.generation;
    end
  end

  // LINK WRITE
  // Only an old tail whose entry the chase will read gets a link write, which is a tail in slot 2 or beyond or one
  // still pending. A cell that joins behind known slots goes straight into its own slot, and a write of the tail's
  // entry would then only hold the tail's dequeue until it was acknowledged. A queue emptied by this slot's dequeue
  // (count 0) writes nothing, because its old tail has gone back on the deq port already. The write is pushed in the
  // compute cycle, and only its valid bit waits for the limit check.
  assign tail_chased = (context_in.count > COUNT_W'(2))
                     || ((context_in.count == COUNT_W'(1)) && context_in.pending[0])
                     || ((context_in.count == COUNT_W'(2)) && context_in.pending[1]);

  assign link_write_slot = enqueue_compute && !enqueue_allocate;
  assign link_write_valid = enqueue_update && !enqueue_allocate && tail_chased;
  assign link_write_address = context_in.tail;
  assign link_write_cell = enqueue_cell;

  // RESULT
  // An entry loads on its early tag match and takes the unchanged context when the compute changes nothing, so
  // the late update decision steers one 128-bit mux instead of every entry's load enable.
  assign result_valid = dequeue_update || enqueue_update;
  assign result = slot_cycle[0] ? dequeued : enqueued;
  assign kept_context = result_valid ? result : context_in;

  // An enqueue result is kept as computed, and its limit check only clears the valid bit in the next cycle,
  // which has no compute to forward to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer_computed <= 1'b0;
      newer_over <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      newer_computed <= dequeue_update || enqueue_compute;
      newer_over <= enqueue_compute && enqueue_full;
      older_valid <= newer_valid;
    end
  end

  assign newer_valid = newer_computed && !newer_over;

  always_ff @(posedge clk) begin
    newer_tag <= compute_tag;
    newer_context <= result;
    older_context <= newer_context;
  end

  // CHASE ENTRY ALLOCATION
  // Every dequeue without an entry writes its result into the first free one, and only the chain start makes it
  // active, which keeps the late decision off the entry's data enables.
  always_comb begin
    spare_select = '0;
    if (dequeue_compute && !any_entry_hit) begin
      for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
        if (!entry_active[e]) begin
          spare_select = '0;
          spare_select[e] = 1'b1;
        end
      end
    end
  end

  assign allocate_select = (dequeue_compute && !dequeue_stall && chase_needed) ? spare_select : '0;

  // CHASE ENTRY RETIREMENT
  // An entry is written back in the first cycle of a slot, from its view so that a return of that very cycle
  // counts, and is let go at the end of the second cycle if nothing has become pending meanwhile.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    context_t current;
    context_t view;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      current = entry_context[e];
      view = entry_view[e];
      entry_complete[e] = entry_active[e] && (current.pending == '0) && !entry_outstanding[e];
      entry_settles[e] = entry_active[e] && (view.pending == '0)
                       && (!entry_outstanding[e] || (return_valid && (return_entry == ENTRY_W'(e))));
    end
  end

  always_comb begin
    retire_select = '0;
    for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
      if (entry_settles[e]) begin
        retire_select = '0;
        retire_select[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_written <= '0;
    end else if (slot_cycle[0]) begin
      retire_written <= retire_valid ? retire_select : '0;
    end else if (slot_cycle[1]) begin
      retire_written <= '0;
    end
  end

  // CHASE ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_active <= '0;
    end else begin
      for (int e = 0; e < CHASE_ENTRIES; e++) begin
        if (allocate_select[e]) begin
          entry_active[e] <= 1'b1;
        end else if (slot_cycle[1] && retire_written[e] && entry_complete[e]) begin
          entry_active[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      if (spare_select[e]) begin
        entry_tag[e] <= compute_tag;
      end

      if (entry_hit[e] && (dequeue_compute || enqueue_compute)) begin
        entry_context[e] <= kept_context;
      end else if (spare_select[e]) begin
        entry_context[e] <= result;
      end else begin
        entry_context[e] <= entry_view[e];
      end

      // Rewritten on every dequeue of a settled entry; it is only read once something pends.
      if (dequeue_compute && (entry_hit[e] || spare_select[e]) && (context_in.pending == '0)) begin
        entry_link_address[e] <= context_in.slot2.address;
      end else if (return_valid && (return_entry == ENTRY_W'(e))) begin
        entry_link_address[e] <= return_cell.address;
      end
    end
  end

  // CHASE REQUESTS
  // A dequeue that opens a chain hands its first address straight to the request register, which saves the
  // cycle that an entry would otherwise spend waiting. The address and entry are taken on every dequeue, and
  // only the late chain_start decides whether the request goes out.
  assign chain_start = dequeue_compute && !dequeue_stall && chase_needed && (context_in.pending == '0);
  assign chain_start_address = context_in.slot2.address;

  always_comb begin
    chain_start_entry = '0;
    for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
      if (entry_hit[e] || spare_select[e]) begin
        chain_start_entry = ENTRY_W'(e);
      end
    end
  end

  // The chained reissue needs to know at the return whether the chain goes on, so a dequeue of that very cycle
  // is evaluated here from the entry's own registers.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    context_t current;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      current = entry_context[e];
      entry_waiting[e] = entry_active[e] && (current.pending != '0) && !entry_outstanding[e];
      entry_extends[e] = slot_cycle[0] && dequeue_valid && entry_active[e] && (entry_tag[e] == dequeue_tag)
                       && current.valid && (current.generation == dequeue_generation) && !current.broken
                       && (current.count > COUNT_W'(3)) && !current.pending[0];
      entry_continue[e] = (current.pending[0] && current.pending[1])
                        || (current.pending[1] && current.pending[2])
                        || (current.pending[0] && current.pending[2])
                        || entry_extends[e];
    end
  end

  assign busy = !clear_done || (|entry_active) || newer_valid || older_valid;

endmodule
