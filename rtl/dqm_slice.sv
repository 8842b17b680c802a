// One slice of the dynamic queue manager, the partition that is hardened once and placed four times.
module dqm_slice
  import dqm_pkg::*;
  import dqm_context_pkg::*;
#(
  parameter int STASH_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sched_ready,
  output logic                   slice_ready,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,

  output logic                   deq_valid,
  output logic [2:0]             deq_code,
  output logic [ADDR_W-1:0]      deq_addr,
  output logic [BYTES_W-1:0]     deq_bytes,
  output logic                   deq_eop,
  output logic [TAG_W-1:0]       deq_tag,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CMD_W-1:0]       cmd_data,

  output logic                   ntf_valid,
  input  logic                   ntf_ready,
  output logic [NTF_W-1:0]       ntf_data,

  output logic                   lnk_wr_valid,
  output logic [ADDR_W-1:0]      lnk_wr_addr,
  output logic [LINK_DATA_W-1:0] lnk_wr_data,
  input  logic                   lnk_wr_ack,
  output logic                   lnk_rd_valid,
  output logic [ADDR_W-1:0]      lnk_rd_addr,
  output logic                   lnk_rd_id,
  output logic [READ_IDS-1:0]    lnk_rd_forwarded,
  input  logic                   lnk_ret_valid,
  input  logic                   lnk_ret_id,
  input  logic [LINK_DATA_W-1:0] lnk_ret_data,
  input  logic                   lnk_ret_err,

  // The flow stitches the chains into the netlist, so the RTL leaves the scan inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  // CLOCKING
  logic                                 gated_clk;
  logic                                 gate_enable;
  logic [2:0]                           slot_cycle;        // one-hot cycle of the three-cycle slot
  logic [1:0]                           linger;
  logic                                 wake;              // on the free-running clock

  // ADMISSION
  logic                                 desc_open;
  logic                                 cmd_open;
  logic                                 desc_take;
  logic                                 cmd_take;
  logic                                 all_clear;

  // TABLE AND POOL
  logic [NUM_WAYS-1:0][SEED_W-1:0]      seeds;
  logic                                 lookup_valid;
  logic [KEY_W-1:0]                     lookup_key;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                 found_valid;
  logic                                 found_hit;
  logic [TAG_W-1:0]                     found_tag;
  logic [CLASS_W-1:0]                   found_class;
  logic [LOCATION_W-1:0]                found_loc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                 room_valid;
  logic [LOCATION_W-1:0]                room_loc;
  logic                                 insert_valid;
  logic [KEY_W-1:0]                     insert_key;
  logic [TAG_W-1:0]                     insert_tag;
  logic [CLASS_W-1:0]                   insert_class;
  logic [LOCATION_W-1:0]                insert_loc;
  logic                                 delete_valid;
  logic [LOCATION_W-1:0]                delete_loc;
  logic                                 table_clear_done;
  logic                                 free_any;
  logic [TAG_W-1:0]                     free_tag;
  logic                                 alloc;
  logic                                 release_valid;
  logic [TAG_W-1:0]                     release_tag;
  logic                                 any_allocated;

  // CONFIGURATION
  logic                                 config_valid;
  logic [3:0]                           config_select;
  logic [15:0]                          config_value;
  logic                                 config_applied;
  logic [7:0][COUNT_W-1:0]              limits;
  logic [7:0]                           limit_zero;

  // ENQUEUE
  logic                                 enqueue_hit_valid;
  logic [TAG_W-1:0]                     enqueue_hit_tag;
  logic                                 enqueue_hit_zero;
  logic                                 context_read_valid;
  logic [TAG_W-1:0]                     context_read_tag;
  logic                                 enqueue_valid;
  logic                                 enqueue_allocate;
  logic [TAG_W-1:0]                     enqueue_tag;
  cell_t                                enqueue_cell;
  logic [CLASS_W-1:0]                   enqueue_class;
  logic [LOCATION_W-1:0]                enqueue_location;
  logic [COUNT_W-1:0]                   enqueue_limit;
  logic                                 enqueue_over;
  logic                                 enqueue_broken;
  logic [GEN_W-1:0]                     enqueue_generation;
  logic                                 enqueue_result_valid;
  logic [2:0]                           enqueue_result_code;
  cell_t                                enqueue_result_cell;
  logic [TAG_W-1:0]                     enqueue_result_tag;
  logic                                 enqueue_report_valid;
  logic                                 enqueue_report_first;
  logic [TAG_W-1:0]                     enqueue_report_tag;
  logic [GEN_W-1:0]                     enqueue_report_generation;
  logic [CLASS_W-1:0]                   enqueue_report_class;
  logic [BYTES_W-1:0]                   enqueue_report_bytes;
  logic                                 enqueue_report_eop;
  logic                                 enqueue_busy;

  // DEQUEUE
  logic                                 command_pending;
  logic [TAG_W-1:0]                     command_tag;
  logic [GEN_W-1:0]                     command_generation;
  logic                                 dequeue_stall;
  logic                                 dequeue_live;
  logic                                 dequeue_lost;
  logic                                 dequeue_released;
  cell_t                                dequeue_cell;
  logic [LOCATION_W-1:0]                dequeue_location;
  logic                                 dequeue_result_valid;
  logic [2:0]                           dequeue_result_code;
  cell_t                                dequeue_result_cell;
  logic [TAG_W-1:0]                     dequeue_result_tag;
  logic                                 dequeue_report_valid;
  logic                                 dequeue_report_released;
  logic [TAG_W-1:0]                     dequeue_report_tag;
  logic [GEN_W-1:0]                     dequeue_report_generation;
  logic [BYTES_W-1:0]                   dequeue_report_bytes;
  logic                                 dequeue_report_eop;
  logic                                 dequeue_report_lost;
  logic                                 dequeue_busy;

  // CONTEXTS AND LINKS
  logic                                 context_clear_done;
  logic                                 context_busy;
  logic                                 link_write_slot;
  logic                                 link_write_valid;
  logic                                 head_valid;
  logic [ADDR_W-1:0]                    head_address;
  logic                                 head_taken;
  logic                                 head_in_flight;
  logic                                 tag_in_flight;
  logic [ADDR_W-1:0]                    link_write_address;
  cell_t                                link_write_cell;
  logic [2:0]                           link_occupancy;
  logic                                 link_write_busy;
  logic                                 buffer_returned;   // a cell left on the deq port in this cycle
  logic                                 forward_hit;
  cell_t                                forward_cell;
  logic [CHASE_ENTRIES-1:0]             entry_waiting;
  logic [CHASE_ENTRIES-1:0][ADDR_W-1:0] entry_link_address;
  logic [CHASE_ENTRIES-1:0]             entry_continue;
  logic [CHASE_ENTRIES-1:0]             entry_outstanding;
  logic                                 chain_start;
  logic [ENTRY_W-1:0]                   chain_start_entry;
  logic [ADDR_W-1:0]                    chain_start_address;
  logic                                 return_valid;
  logic [ENTRY_W-1:0]                   return_entry;
  cell_t                                return_cell;
  logic                                 return_error;
  logic                                 return_reissued;
  logic                                 chase_busy;

  // NOTIFICATIONS AND WALK
  logic [2:0]                           ntf_occupancy;
  logic                                 notify_busy;
  logic                                 walk_read_valid;
  logic [TAG_W-1:0]                     walk_tag;
  context_t                             walk_context;
  logic                                 walk_push;
  logic [NTF_W-1:0]                     walk_data;
  logic                                 walk_needed;
  logic                                 sched_change;
  logic                                 walk_busy;
  logic                                 quiet;
  logic                                 activity;

  // RETURNED BUFFERS
  logic [7:0]                           recent_valid;
  logic [7:0][ADDR_W-1:0]               recent_address;
  logic [7:0]                           recent_kept;

  // SLOT PHASE
  // The phase stops with the gate, and the gate only closes in the third cycle of a slot, so an idle slice parks
  // there with both ready outputs low and the whole partition stays on one gated clock.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_cycle <= 3'b001;
    end else begin
      slot_cycle <= {slot_cycle[1:0], slot_cycle[2]};
    end
  end

  // ROOT CLOCK GATE
  // The enable holds the reset, the clears, every unit with work in flight and every request at the pins. The
  // linger keeps the clock for three more cycles, for the one-cycle pulses and the free pool search that follow.
  // Link returns and acknowledgements only come while a read or write is out, which keeps the gate open, so they
  // are left out of the enable.
  assign quiet = !enqueue_busy && !dequeue_busy && !context_busy && !chase_busy;
  assign activity = !quiet || link_write_busy || notify_busy || walk_busy || deq_valid || !all_clear;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      linger <= 2'd3;
    end else if (activity || desc_valid || cmd_valid) begin
      linger <= 2'd3;
    end else if (linger != 2'd0) begin
      linger <= linger - 1'b1;
    end
  end

  // WAKE-UP
  // Requests reach the gate only through this flop on the ungated clock, because the gate is clocked well ahead
  // of the registers it feeds. A parked slice therefore opens one cycle after a request. Its ready outputs are
  // low while parked, so no transfer is taken before the gated logic runs. The reset is a register at the top
  // and enters the enable directly, so that every register still sees the first edge of a two-cycle reset.
  always_ff @(posedge clk) begin
    wake <= desc_valid || cmd_valid || sched_change;
  end

  assign gate_enable = !rst_n || wake || !slot_cycle[2] || activity || (linger != 2'd0);

  dqm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ADMISSION
  // The room checks are registered a cycle ahead. A descriptor is taken only while fewer than four link writes are
  // unacknowledged. Slot reports are pushed in the third cycle of the next slot, so a check leaves room for three
  // of them. A held command pushes its report in whatever slot it completes, which may have no descriptor, so the
  // descriptor check counts the command register as one more queued report.
  assign all_clear = table_clear_done && context_clear_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      desc_open <= 1'b0;
      cmd_open <= 1'b0;
    end else begin
      desc_open <= all_clear && !walk_needed && (link_occupancy <= 3'd3)
                   && (ntf_occupancy + 3'(command_pending) <= 3'd1);
      cmd_open <= all_clear && !walk_needed && (ntf_occupancy <= 3'd1);
    end
  end

  assign desc_ready = slot_cycle[0] && desc_open && sched_ready && rst_n;
  assign cmd_ready = slot_cycle[1] && cmd_open && !command_pending && sched_ready && rst_n;
  assign desc_take = desc_valid && desc_ready;
  assign cmd_take = cmd_valid && cmd_ready;

  // TABLE, POOL AND CONFIGURATION
  dqm_table #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_table (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .seeds        (seeds),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .found_valid  (found_valid),
    .found_hit    (found_hit),
    .found_tag    (found_tag),
    .found_class  (found_class),
    .found_loc    (found_loc),
    .room_valid   (room_valid),
    .room_loc     (room_loc),
    .insert_valid (insert_valid),
    .insert_key   (insert_key),
    .insert_tag   (insert_tag),
    .insert_class (insert_class),
    .insert_loc   (insert_loc),
    .delete_valid (delete_valid),
    .delete_loc   (delete_loc),
    .clear_done   (table_clear_done)
  );

  dqm_free_pool u_free_pool (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .free_any      (free_any),
    .free_tag      (free_tag),
    .alloc         (alloc),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .any_allocated (any_allocated)
  );

  dqm_config u_config (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_valid   (config_valid),
    .write_select  (config_select),
    .write_value   (config_value),
    .any_allocated (any_allocated),
    .write_applied (config_applied),
    .seeds         (seeds),
    .limits        (limits),
    .limit_zero    (limit_zero)
  );

  // ENQUEUE AND DEQUEUE
  dqm_enqueue u_enqueue (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .slot_cycle         (slot_cycle),
    .desc_take          (desc_take),
    .desc_data          (desc_data),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .found_hit          (found_hit),
    .found_tag          (found_tag),
    .found_class        (found_class),
    .room_valid         (room_valid),
    .room_loc           (room_loc),
    .insert_valid       (insert_valid),
    .insert_key         (insert_key),
    .insert_tag         (insert_tag),
    .insert_class       (insert_class),
    .insert_loc         (insert_loc),
    .free_any           (free_any),
    .free_tag           (free_tag),
    .alloc              (alloc),
    .config_valid       (config_valid),
    .config_select      (config_select),
    .config_value       (config_value),
    .config_applied     (config_applied),
    .limits             (limits),
    .limit_zero         (limit_zero),
    .enqueue_hit_valid  (enqueue_hit_valid),
    .enqueue_hit_tag    (enqueue_hit_tag),
    .enqueue_hit_zero   (enqueue_hit_zero),
    .context_read_valid (context_read_valid),
    .context_read_tag   (context_read_tag),
    .enqueue_valid      (enqueue_valid),
    .enqueue_allocate   (enqueue_allocate),
    .enqueue_tag        (enqueue_tag),
    .enqueue_cell       (enqueue_cell),
    .enqueue_class      (enqueue_class),
    .enqueue_location   (enqueue_location),
    .enqueue_limit      (enqueue_limit),
    .enqueue_over       (enqueue_over),
    .enqueue_broken     (enqueue_broken),
    .enqueue_generation (enqueue_generation),
    .result_valid       (enqueue_result_valid),
    .result_code        (enqueue_result_code),
    .result_cell        (enqueue_result_cell),
    .result_tag         (enqueue_result_tag),
    .report_valid       (enqueue_report_valid),
    .report_first       (enqueue_report_first),
    .report_tag         (enqueue_report_tag),
    .report_generation  (enqueue_report_generation),
    .report_class       (enqueue_report_class),
    .report_bytes       (enqueue_report_bytes),
    .report_eop         (enqueue_report_eop),
    .busy               (enqueue_busy)
  );

  dqm_dequeue u_dequeue (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .slot_cycle         (slot_cycle),
    .cmd_take           (cmd_take),
    .cmd_data           (cmd_data),
    .command_pending    (command_pending),
    .command_tag        (command_tag),
    .command_generation (command_generation),
    .dequeue_stall      (dequeue_stall),
    .dequeue_live       (dequeue_live),
    .dequeue_lost       (dequeue_lost),
    .dequeue_released   (dequeue_released),
    .dequeue_cell       (dequeue_cell),
    .dequeue_location   (dequeue_location),
    .result_valid       (dequeue_result_valid),
    .result_code        (dequeue_result_code),
    .result_cell        (dequeue_result_cell),
    .result_tag         (dequeue_result_tag),
    .report_valid       (dequeue_report_valid),
    .report_released    (dequeue_report_released),
    .report_tag         (dequeue_report_tag),
    .report_generation  (dequeue_report_generation),
    .report_bytes       (dequeue_report_bytes),
    .report_eop         (dequeue_report_eop),
    .report_lost        (dequeue_report_lost),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .delete_valid       (delete_valid),
    .delete_loc         (delete_loc),
    .busy               (dequeue_busy)
  );

  // CONTEXTS
  dqm_context_update u_context_update (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .slot_cycle         (slot_cycle),
    .clear_done         (context_clear_done),
    .dequeue_valid      (command_pending),
    .dequeue_tag        (command_tag),
    .dequeue_generation (command_generation),
    .enqueue_hit_valid  (enqueue_hit_valid),
    .enqueue_hit_tag    (enqueue_hit_tag),
    .enqueue_hit_zero   (enqueue_hit_zero),
    .dequeue_stall      (dequeue_stall),
    .dequeue_live       (dequeue_live),
    .dequeue_lost       (dequeue_lost),
    .dequeue_released   (dequeue_released),
    .dequeue_cell       (dequeue_cell),
    .dequeue_location   (dequeue_location),
    .enqueue_read_valid (context_read_valid),
    .enqueue_read_tag   (context_read_tag),
    .enqueue_valid      (enqueue_valid),
    .enqueue_allocate   (enqueue_allocate),
    .enqueue_tag        (enqueue_tag),
    .enqueue_cell       (enqueue_cell),
    .enqueue_class      (enqueue_class),
    .enqueue_location   (enqueue_location),
    .enqueue_limit      (enqueue_limit),
    .enqueue_over       (enqueue_over),
    .enqueue_broken     (enqueue_broken),
    .enqueue_generation (enqueue_generation),
    .link_write_slot    (link_write_slot),
    .link_write_valid   (link_write_valid),
    .link_write_address (link_write_address),
    .link_write_cell    (link_write_cell),
    .walk_read_valid    (walk_read_valid),
    .walk_tag           (walk_tag),
    .walk_context       (walk_context),
    .entry_waiting      (entry_waiting),
    .entry_link_address (entry_link_address),
    .entry_continue     (entry_continue),
    .chain_start        (chain_start),
    .chain_start_entry  (chain_start_entry),
    .chain_start_address(chain_start_address),
    .entry_outstanding  (entry_outstanding),
    .return_valid       (return_valid),
    .return_entry       (return_entry),
    .return_cell        (return_cell),
    .return_error       (return_error),
    .return_reissued    (return_reissued),
    .head_valid         (head_valid),
    .head_address       (head_address),
    .head_taken         (head_taken),
    .head_in_flight     (head_in_flight),
    .tag_in_flight      (tag_in_flight),
    .busy               (context_busy)
  );

  // LINKS
  assign buffer_returned = deq_valid && (deq_code == CODE_CELL);

  dqm_link_write u_link_write (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .push_slot        (link_write_slot),
    .push_valid       (link_write_valid),
    .push_address     (link_write_address),
    .push_cell        (link_write_cell),
    .push_tag         (enqueue_tag),
    .lnk_wr_valid     (lnk_wr_valid),
    .lnk_wr_addr      (lnk_wr_addr),
    .lnk_wr_data      (lnk_wr_data),
    .lnk_wr_ack       (lnk_wr_ack),
    .head_valid       (head_valid),
    .head_address     (head_address),
    .head_taken       (head_taken),
    .head_in_flight   (head_in_flight),
    .dequeue_tag      (command_tag),
    .tag_in_flight    (tag_in_flight),
    .returned_valid   (buffer_returned),
    .returned_address (deq_addr),
    .query_address    (lnk_rd_addr),
    .query_hit        (forward_hit),
    .query_cell       (forward_cell),
    .occupancy        (link_occupancy),
    .busy             (link_write_busy)
  );

  dqm_link_chase u_link_chase (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .lnk_rd_valid       (lnk_rd_valid),
    .lnk_rd_addr        (lnk_rd_addr),
    .lnk_rd_id          (lnk_rd_id),
    .lnk_rd_forwarded   (lnk_rd_forwarded),
    .lnk_ret_valid      (lnk_ret_valid),
    .lnk_ret_id         (lnk_ret_id),
    .lnk_ret_data       (lnk_ret_data),
    .lnk_ret_err        (lnk_ret_err),
    .forward_hit        (forward_hit),
    .forward_cell       (forward_cell),
    .entry_waiting      (entry_waiting),
    .entry_link_address (entry_link_address),
    .entry_continue     (entry_continue),
    .chain_start        (chain_start),
    .chain_start_entry  (chain_start_entry),
    .chain_start_address(chain_start_address),
    .entry_outstanding  (entry_outstanding),
    .return_valid       (return_valid),
    .return_entry       (return_entry),
    .return_cell        (return_cell),
    .return_error       (return_error),
    .return_reissued    (return_reissued),
    .busy               (chase_busy)
  );

  // RESULTS AND NOTIFICATIONS
  dqm_result_out u_result_out (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .dequeue_slot  (slot_cycle[0] && command_pending),
    .dequeue_valid (dequeue_result_valid),
    .dequeue_code  (dequeue_result_code),
    .dequeue_cell  (dequeue_result_cell),
    .dequeue_tag   (dequeue_result_tag),
    .enqueue_slot  (slot_cycle[2]),
    .enqueue_valid (enqueue_result_valid),
    .enqueue_code  (enqueue_result_code),
    .enqueue_cell  (enqueue_result_cell),
    .enqueue_tag   (enqueue_result_tag),
    .deq_valid     (deq_valid),
    .deq_code      (deq_code),
    .deq_addr      (deq_addr),
    .deq_bytes     (deq_bytes),
    .deq_eop       (deq_eop),
    .deq_tag       (deq_tag)
  );

  // Slot reports made between a scheduler reset and the end of its walk are dropped, as the walk carries their effect.
  dqm_notify u_notify (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .sched_ready        (sched_ready),
    .slot_cycle         (slot_cycle),
    .report_enable      (sched_ready && !walk_needed),
    .enqueue_valid      (enqueue_report_valid),
    .enqueue_first      (enqueue_report_first),
    .enqueue_tag        (enqueue_report_tag),
    .enqueue_generation (enqueue_report_generation),
    .enqueue_class      (enqueue_report_class),
    .enqueue_bytes      (enqueue_report_bytes),
    .enqueue_eop        (enqueue_report_eop),
    .dequeue_valid      (dequeue_report_valid),
    .dequeue_released   (dequeue_report_released),
    .dequeue_tag        (dequeue_report_tag),
    .dequeue_generation (dequeue_report_generation),
    .dequeue_bytes      (dequeue_report_bytes),
    .dequeue_eop        (dequeue_report_eop),
    .dequeue_lost       (dequeue_report_lost),
    .walk_push          (walk_push),
    .walk_data          (walk_data),
    .ntf_valid          (ntf_valid),
    .ntf_ready          (ntf_ready),
    .ntf_data           (ntf_data),
    .occupancy          (ntf_occupancy),
    .busy               (notify_busy)
  );

  dqm_state_walk u_state_walk (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .slot_cycle      (slot_cycle),
    .sched_ready     (sched_ready),
    .clear_done      (all_clear),
    .quiet           (quiet),
    .ntf_occupancy   (ntf_occupancy),
    .walk_read_valid (walk_read_valid),
    .walk_tag        (walk_tag),
    .walk_context    (walk_context),
    .walk_push       (walk_push),
    .walk_data       (walk_data),
    .walk_needed     (walk_needed),
    .slice_ready     (slice_ready),
    .sched_change    (sched_change),
    .busy            (walk_busy)
  );

  // RETURNED BUFFERS
  // The last eight cells given back on the deq port, each one forgotten when a descriptor brings its buffer back.
  // A link request must never name one of them, because the buffer block may have handed it to another slice.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      recent_kept[i] = recent_valid[i]
                     && !(desc_take && (recent_address[i] == desc_data[DESC_KEY_LSB-1:DESC_ADDR_LSB]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (buffer_returned) begin
      recent_valid <= {recent_kept[6:0], 1'b1};
    end else begin
      recent_valid <= recent_kept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (buffer_returned) begin
      recent_address <= {recent_address[6:0], deq_addr};
    end
  end

  // Rules are judged only once a reset has been seen, because at the top the slice's reset is a register that
  // holds no known value before the first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen) begin
      for (int i = 0; i < 8; i++) begin
        assert (!(recent_valid[i] && lnk_wr_valid && (lnk_wr_addr == recent_address[i])));
        assert (!(recent_valid[i] && lnk_rd_valid && (lnk_rd_addr == recent_address[i])));
      end
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
