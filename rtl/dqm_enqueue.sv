// Enqueue side of the slice: descriptor stages, table lookup, allocation and the enqueue outcome.
module dqm_enqueue
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              slot_cycle,

  input  logic                    desc_take,
  input  logic [DESC_W-1:0]       desc_data,

  output logic                    lookup_valid,
  output logic [KEY_W-1:0]        lookup_key,
  input  logic                    found_hit,
  input  logic [TAG_W-1:0]        found_tag,
  input  logic [CLASS_W-1:0]      found_class,
  input  logic                    room_valid,
  input  logic [LOCATION_W-1:0]   room_loc,
  output logic                    insert_valid,
  output logic [KEY_W-1:0]        insert_key,
  output logic [TAG_W-1:0]        insert_tag,
  output logic [CLASS_W-1:0]      insert_class,
  output logic [LOCATION_W-1:0]   insert_loc,

  input  logic                    free_any,
  input  logic [TAG_W-1:0]        free_tag,
  output logic                    alloc,

  output logic                    config_valid,
  output logic [3:0]              config_select,
  output logic [15:0]             config_value,
  input  logic                    config_applied,
  input  logic [7:0][COUNT_W-1:0] limits,
  input  logic [7:0]              limit_zero,

  output logic                    enqueue_hit_valid,
  output logic [TAG_W-1:0]        enqueue_hit_tag,
  output logic                    enqueue_hit_zero,
  output logic                    context_read_valid,
  output logic [TAG_W-1:0]        context_read_tag,
  output logic                    enqueue_valid,
  output logic                    enqueue_allocate,
  output logic [TAG_W-1:0]        enqueue_tag,
  output cell_t                   enqueue_cell,
  output logic [CLASS_W-1:0]      enqueue_class,
  output logic [LOCATION_W-1:0]   enqueue_location,
  output logic [COUNT_W-1:0]      enqueue_limit,
  input  logic                    enqueue_over,
  input  logic                    enqueue_broken,
  input  logic [GEN_W-1:0]        enqueue_generation,

  output logic                    result_valid,
  output logic [2:0]              result_code,
  output cell_t                   result_cell,
  output logic [TAG_W-1:0]        result_tag,
  output logic                    report_valid,
  output logic                    report_first,
  output logic [TAG_W-1:0]        report_tag,
  output logic [GEN_W-1:0]        report_generation,
  output logic [CLASS_W-1:0]      report_class,
  output logic [BYTES_W-1:0]      report_bytes,
  output logic                    report_eop,

  output logic                    busy
);

  logic                  arrival_valid;
  logic                  arrival_config;
  logic [KEY_W-1:0]      arrival_key;
  cell_t                 arrival_cell;
  logic [CLASS_W-1:0]    arrival_class;
  logic [3:0]            arrival_select;
  logic [15:0]           arrival_value;
  logic                  arrival_zero_limit;

  localparam int DROP_RECORDS = 4;
  localparam int RECORD_W = 2;

  logic [DROP_RECORDS-1:0]            record_valid;
  logic [KEY_W-1:0]                   record_key [DROP_RECORDS];
  logic [DROP_RECORDS-1:0]            record_drop;      // DROP rather than OVER
  logic [RECORD_W-1:0]                replace_index;
  logic [DROP_RECORDS-1:0]            record_equal;
  logic                               record_free;
  logic [RECORD_W-1:0]                record_slot;      // where a new record goes
  logic                               record_late;      // this slot's compute turns a packet away
  logic                               record_late_match;
  logic [DROP_RECORDS-1:0]            record_replaced;  // overwritten by this cycle's late record
  logic                               record_add;
  logic                               record_add_drop;
  logic [KEY_W-1:0]                   record_add_key;
  logic                               record_clear;
  logic                               matched;          // the arrival's packet is being turned away
  logic                               matched_drop;
  logic [RECORD_W-1:0]                matched_index;

  logic                  decide;
  logic                  is_cell;
  logic                  new_over;
  logic                  no_room;
  logic                  allocate;
  logic                  compute;

  logic                  decided_valid;
  logic                  decided_compute;
  logic                  decided_allocate;
  logic                  decided_config;
  logic                  decided_tagged;
  logic [2:0]            decided_code;
  logic [TAG_W-1:0]      decided_tag;
  logic [KEY_W-1:0]      decided_key;
  cell_t                 decided_cell;
  logic [CLASS_W-1:0]    decided_class;
  logic [LOCATION_W-1:0] decided_location;
  logic [COUNT_W-1:0]    decided_limit;

  logic                  outcome;
  logic                  joined;

  // ARRIVAL STAGE
  // Filled in the first cycle of the slot and decided three cycles later, when the next descriptor takes its place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else if (slot_cycle[0]) begin
      arrival_valid <= desc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_config <= 1'b0;
    end else if (desc_take) begin
      arrival_config <= desc_data[DESC_W-1 -: 7] == RESERVED_KEY_TOP;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      arrival_key <= desc_data[DESC_W-1:DESC_KEY_LSB];
      arrival_cell <= {desc_data[DESC_KEY_LSB-1:DESC_ADDR_LSB], desc_data[DESC_CLASS_LSB-1:0]};
      arrival_class <= desc_data[DESC_ADDR_LSB-1:DESC_CLASS_LSB];
      arrival_select <= desc_data[CONFIG_SELECT_LSB +: 4];
      arrival_value <= desc_data[CONFIG_VALUE_LSB +: 16];
    end
  end

  // LOOKUP
  assign lookup_valid = slot_cycle[1] && arrival_valid && !arrival_config;
  assign lookup_key = arrival_key;

  // The previous slot's configuration write has taken effect by the third cycle.
  always_ff @(posedge clk) begin
    if (slot_cycle[2]) begin
      arrival_zero_limit <= limit_zero[arrival_class];
    end
  end

  // PACKET RECORDS
  // The records are searched in the third cycle, after the last slot's decide and compute have updated them. A packet
  // that the last slot's compute turns away is recorded only at the end of this cycle, so its key is compared here
  // too, and the record it replaces is masked out. The mask comes from registers alone and stays off the key compare.
  assign record_replaced = record_late && !record_free ? DROP_RECORDS'(1) << replace_index : '0;

  always_comb begin
    for (int e = 0; e < DROP_RECORDS; e++) begin
      record_equal[e] = record_valid[e] && !record_replaced[e] && (record_key[e] == arrival_key);
    end
  end

  assign record_free = !(&record_valid);

  always_comb begin
    record_slot = replace_index;
    for (int e = DROP_RECORDS - 1; e >= 0; e--) begin
      if (!record_valid[e]) begin
        record_slot = RECORD_W'(e);
      end
    end
  end

  assign record_late = outcome && decided_compute && enqueue_over && !decided_cell.eop;
  assign record_late_match = record_late && (decided_key == arrival_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched <= 1'b0;
    end else if (slot_cycle[2]) begin
      matched <= arrival_valid && !arrival_config && ((|record_equal) || record_late_match);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle[2]) begin
      matched_drop <= record_late_match ? enqueue_broken : |(record_equal & record_drop);
      matched_index <= record_slot;
      for (int e = 0; e < DROP_RECORDS; e++) begin
        if (record_equal[e] && !record_late_match) begin
          matched_index <= RECORD_W'(e);
        end
      end
    end
  end

  // A record is made when a packet's first cell is turned away without the end-of-packet bit, at the decide for a
  // flow with no queue and at the outcome for a queued flow, and the packet's end cell frees it.
  assign record_add = (decide && is_cell && !matched && !found_hit && (new_over || no_room) && !arrival_cell.eop)
                    || record_late;
  assign record_add_drop = slot_cycle[0] ? !new_over : enqueue_broken;
  assign record_add_key = slot_cycle[0] ? arrival_key : decided_key;
  assign record_clear = decide && is_cell && matched && arrival_cell.eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      replace_index <= '0;
    end else begin
      if (record_add) begin
        record_valid[record_slot] <= 1'b1;
        if (!record_free) begin
          replace_index <= replace_index + 1'b1;
        end
      end
      if (record_clear) begin
        record_valid[matched_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_add) begin
      record_key[record_slot] <= record_add_key;
      record_drop[record_slot] <= record_add_drop;
    end
  end

  // DECIDE
  // A new flow of a class with a limit of 0 is turned away before it takes a tag or a table place.
  assign decide = slot_cycle[0] && arrival_valid;
  assign is_cell = !arrival_config;
  assign new_over = !found_hit && arrival_zero_limit;
  assign no_room = !found_hit && !(room_valid && free_any);
  assign allocate = is_cell && !matched && !found_hit && !new_over && !no_room;
  assign compute = is_cell && !matched && (found_hit || allocate);

  assign alloc = decide && allocate;
  assign insert_valid = decide && allocate;
  assign insert_key = arrival_key;
  assign insert_tag = free_tag;
  assign insert_class = arrival_class;
  assign insert_loc = room_loc;

  assign config_valid = decide && arrival_config;
  assign config_select = arrival_select;
  assign config_value = arrival_value;

  assign enqueue_hit_valid = decide && is_cell && found_hit && !matched;
  assign enqueue_hit_tag = found_tag;
  assign enqueue_hit_zero = limit_zero[found_class];
  assign context_read_valid = decide && compute;
  assign context_read_tag = found_hit ? found_tag : free_tag;

  // DECIDED STAGE
  // Held through the third cycle, where the outcome is given.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
    end else if (slot_cycle[0]) begin
      decided_valid <= decide;
    end else if (slot_cycle[2]) begin
      decided_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_compute <= 1'b0;
      decided_allocate <= 1'b0;
      decided_config <= 1'b0;
      decided_tagged <= 1'b0;
      decided_code <= '0;
      decided_tag <= '0;
    end else if (decide) begin
      decided_compute <= compute;
      decided_allocate <= allocate;
      decided_config <= arrival_config;
      decided_tagged <= compute || (matched && found_hit);
      decided_tag <= context_read_tag;
      if (arrival_config) begin
        decided_code <= config_applied ? CODE_APPLIED : CODE_REFUSED;
      end else if (matched) begin
        decided_code <= matched_drop ? CODE_DROP : CODE_OVER;
      end else if (new_over) begin
        decided_code <= CODE_OVER;
      end else begin
        decided_code <= CODE_DROP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decided_cell <= arrival_cell;
      decided_class <= arrival_class;
      decided_key <= arrival_key;
      decided_location <= room_loc;
      decided_limit <= limits[found_class];
    end
  end

  // CONTEXT UPDATE REQUEST
  assign enqueue_valid = decided_valid && decided_compute;
  assign enqueue_allocate = decided_allocate;
  assign enqueue_tag = decided_tag;
  assign enqueue_cell = decided_cell;
  assign enqueue_class = decided_class;
  assign enqueue_location = decided_location;
  assign enqueue_limit = decided_limit;

  // OUTCOME
  // The limit check of the context update is registered, so the outcome waits for the third cycle.
  assign outcome = slot_cycle[2] && decided_valid;
  assign joined = decided_compute && (decided_allocate || !enqueue_over);

  assign result_valid = outcome && !joined;
  assign result_code = decided_compute ? (enqueue_broken ? CODE_DROP : CODE_OVER) : decided_code;
  assign result_cell = decided_config ? '0 : decided_cell;
  assign result_tag = decided_tagged ? decided_tag : '0;

  assign report_valid = outcome && joined;
  assign report_first = decided_allocate;
  assign report_tag = decided_tag;
  assign report_generation = enqueue_generation;
  assign report_class = decided_class;
  assign report_bytes = decided_cell.bytes;
  assign report_eop = decided_cell.eop;

  assign busy = arrival_valid || decided_valid;

endmodule
