`timescale 1ns/1fs

module dqm_slice_tb;

  // RESULT CODES
  localparam logic [2:0] CODE_CELL = 3'd0;
  localparam logic [2:0] CODE_DROP = 3'd1;
  localparam logic [2:0] CODE_OVER = 3'd2;
  localparam logic [2:0] CODE_EMPTY = 3'd3;
  localparam logic [2:0] CODE_LOST = 3'd4;
  localparam logic [2:0] CODE_REFUSED = 3'd5;
  localparam logic [2:0] CODE_APPLIED = 3'd6;

  // SIZES
  localparam int NS = 1;

  // Per-slice arrays hold one spare entry, because Verilator 5 loses queue updates inside a one-entry unpacked array.
  localparam int MODEL_SLICES = NS + 1;
  localparam int NUM_TAGS = 512;
  localparam int NUM_BUFFERS = 16384;
  localparam int MAX_CELLS = 1 << 16;
  localparam int MAX_FLOWS = 1 << 15;
  localparam int MIN_STASH = 8;
  localparam int MAX_STASH = 32;
  localparam int STASH_DEPTH = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int WRITE_CREDITS = 4;

  // ENQUEUE LATENCY
  // From the first cycle of desc_valid to the link write at the slice's pins, without contention. It holds the wait
  // of up to two cycles for the first cycle of the descriptor's slot.
  localparam int INPUT_LATENCY_LIMIT = 7;

  // CELL STATES
  localparam int WAITING = 0;
  localparam int QUEUED = 1;
  localparam int DROPPED = 2;
  localparam int LEFT = 3;
  localparam int LOST = 4;
  localparam int DISCARDED = 5;

  // SCHEDULER VIEW
  localparam int RUNNING = 0;
  localparam int SILENT = 1;
  localparam int WALKING = 2;

  // DEQUEUE POLICIES
  localparam int HOLD = 0;
  localparam int ANY = 1;
  localparam int FOCUS = 2;

  // CLOCK AND CONTROLS
  real period_ns = 1.1299;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic slice_ready;

  // DESCRIPTOR LINK
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;

  // RESULTS
  logic deq_valid;
  logic [2:0] deq_code;
  logic [13:0] deq_addr;
  logic [6:0] deq_bytes;
  logic deq_eop;
  logic [8:0] deq_tag;

  // COMMAND AND NOTIFICATION LANES
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [10:0] cmd_data = '0;
  logic ntf_valid;
  logic ntf_ready = 1'b1;
  logic [47:0] ntf_data;

  // LINK PORT
  logic lnk_wr_valid;
  logic [13:0] lnk_wr_addr;
  logic [21:0] lnk_wr_data;
  logic lnk_wr_ack = 1'b0;
  logic lnk_rd_valid;
  logic [13:0] lnk_rd_addr;
  logic lnk_rd_id;
  logic [1:0] lnk_rd_forwarded;
  logic lnk_ret_valid = 1'b0;
  logic lnk_ret_id = 1'b0;
  logic [21:0] lnk_ret_data = '0;
  logic lnk_ret_err = 1'b0;

  // INPUTS AT THE PINS
  // Inputs reach the slice 0.1 ns after the edge that the bench drives them on. The netlist's flops sit behind
  // clock gates, and an input that changed on the clock edge itself would race the gated clock in a zero-delay netlist.
  localparam real DRIVE_DELAY_NS = 0.1;
  wire pin_rst_n;
  wire pin_sched_ready;
  wire pin_desc_valid;
  wire [63:0] pin_desc_data;
  wire pin_cmd_valid;
  wire [10:0] pin_cmd_data;
  wire pin_ntf_ready;
  wire pin_lnk_wr_ack;
  wire pin_lnk_ret_valid;
  wire pin_lnk_ret_id;
  wire [21:0] pin_lnk_ret_data;
  wire pin_lnk_ret_err;
  wire pin_scan_en;
  wire pin_test_mode;
  wire [7:0] pin_scan_in;

  assign #(DRIVE_DELAY_NS) pin_rst_n = rst_n;
  assign #(DRIVE_DELAY_NS) pin_sched_ready = sched_ready;
  assign #(DRIVE_DELAY_NS) pin_desc_valid = desc_valid;
  assign #(DRIVE_DELAY_NS) pin_desc_data = desc_data;
  assign #(DRIVE_DELAY_NS) pin_cmd_valid = cmd_valid;
  assign #(DRIVE_DELAY_NS) pin_cmd_data = cmd_data;
  assign #(DRIVE_DELAY_NS) pin_ntf_ready = ntf_ready;
  assign #(DRIVE_DELAY_NS) pin_lnk_wr_ack = lnk_wr_ack;
  assign #(DRIVE_DELAY_NS) pin_lnk_ret_valid = lnk_ret_valid;
  assign #(DRIVE_DELAY_NS) pin_lnk_ret_id = lnk_ret_id;
  assign #(DRIVE_DELAY_NS) pin_lnk_ret_data = lnk_ret_data;
  assign #(DRIVE_DELAY_NS) pin_lnk_ret_err = lnk_ret_err;
  assign #(DRIVE_DELAY_NS) pin_scan_en = scan_en;
  assign #(DRIVE_DELAY_NS) pin_test_mode = test_mode;
  assign #(DRIVE_DELAY_NS) pin_scan_in = scan_in;

  dqm_slice dut (
    .clk          (clk),
    .rst_n        (pin_rst_n),
    .sched_ready  (pin_sched_ready),
    .slice_ready  (slice_ready),
    .desc_valid   (pin_desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (pin_desc_data),
    .deq_valid    (deq_valid),
    .deq_code     (deq_code),
    .deq_addr     (deq_addr),
    .deq_bytes    (deq_bytes),
    .deq_eop      (deq_eop),
    .deq_tag      (deq_tag),
    .cmd_valid    (pin_cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (pin_cmd_data),
    .ntf_valid    (ntf_valid),
    .ntf_ready    (pin_ntf_ready),
    .ntf_data     (ntf_data),
    .lnk_wr_valid (lnk_wr_valid),
    .lnk_wr_addr  (lnk_wr_addr),
    .lnk_wr_data  (lnk_wr_data),
    .lnk_wr_ack   (pin_lnk_wr_ack),
    .lnk_rd_valid (lnk_rd_valid),
    .lnk_rd_addr  (lnk_rd_addr),
    .lnk_rd_id    (lnk_rd_id),
    .lnk_rd_forwarded(lnk_rd_forwarded),
    .lnk_ret_valid(pin_lnk_ret_valid),
    .lnk_ret_id   (pin_lnk_ret_id),
    .lnk_ret_data (pin_lnk_ret_data),
    .lnk_ret_err  (pin_lnk_ret_err),
    .scan_en      (pin_scan_en),
    .test_mode    (pin_test_mode),
    .scan_in      (pin_scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "hazards";
  int seed = 1;
  longint cycle = 0;
  bit finished = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
  end

  // WATCHDOG
  initial begin
    #(100000.0);
    fail("watchdog expired");
  end

  // STIMULUS QUEUES
  logic [63:0] descriptor_fifo [$];
  int forced_tag [$];
  int forced_gen [$];
  bit forced_stale [$];
  bit presented_stale = 1'b0;
  int dequeue_policy = HOLD;
  int focus_flow = -1;
  int stale_percent = 0;
  int command_gap_percent = 0;
  int descriptor_gap_percent = 0;
  int ntf_busy_percent = 0;
  int read_delay_percent = 0;
  int write_delay_percent = 0;
  int write_delay_floor = 0;
  int read_delay_floor = 0;
  int read_delay_longest = 3;
  int write_delay_longest = 3;
  bit measure_latency = 1'b0;
  bit generate_traffic = 1'b0;
  int onecell_percent = 0;
  int focus_percent = 0;
  longint ntf_hold_until = 0;
  logic [38:0] traffic_keys [$];

  function automatic void fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // TABLE HASH
  // Row i of a way is the CRC of key bit i alone, with each of its eight bits inverted by a seed bit that an LFSR picks.
  logic [7:0] crc_row [4][39];
  logic [3:0] seed_choice [4][39][8];

  function automatic void build_hash_rows();
    logic [7:0] polynomial;
    logic [7:0] crc;
    logic [15:0] state;
    logic [15:0] used;
    logic [3:0] choice;
    state = 16'hACE1;
    for (int w = 0; w < 4; w++) begin
      case (w)
        0: polynomial = 8'h07;
        1: polynomial = 8'h1D;
        2: polynomial = 8'h2F;
        default: polynomial = 8'h9B;
      endcase
      crc = polynomial;
      for (int i = 0; i < 39; i++) begin
        crc_row[w][i] = crc;
        crc = {crc[6:0], 1'b0} ^ (crc[7] ? polynomial : 8'h00);
        used = '0;
        for (int b = 0; b < 8; b++) begin
          for (int step = 0; step < 4; step++) begin
            state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
          end
          choice = state[3:0];
          while (used[choice]) begin
            choice++;
          end
          used[choice] = 1'b1;
          seed_choice[w][i][b] = choice;
        end
      end
    end
  endfunction

  // The loop bounds are variables, because Verilator unrolls constant loops into every caller and the bench then takes
  // about 20 minutes to build.
  int key_bits = 39;
  int index_bits = 8;

  function automatic logic [7:0] table_index(input logic [38:0] key, input logic [15:0] seed_value, input int way);
    logic [7:0] index;
    logic [7:0] row;
    index = 8'h00;
    for (int i = 0; i < key_bits; i++) begin
      if (key[i]) begin
        row = crc_row[way][i];
        for (int b = 0; b < index_bits; b++) begin
          row[b] ^= seed_value[seed_choice[way][i][b]];
        end
        index ^= row;
      end
    end
    return index;
  endfunction

  // Keys that differ by a combination of these share all four indexes under basis_seed, because for a fixed seed the
  // hash is linear in the key.
  logic [15:0] basis_seed [4] = '{default: 16'h0000};
  logic [38:0] collision_basis [$];

  function automatic logic [31:0] index_vector(input logic [38:0] key);
    return {table_index(key, basis_seed[3], 3), table_index(key, basis_seed[2], 2), table_index(key, basis_seed[1], 1),
            table_index(key, basis_seed[0], 0)};
  endfunction

  logic [31:0] pivot_vector [32];
  logic [38:0] pivot_key [32];
  bit pivot_used [32];

  function automatic void find_collision_basis();
    logic [31:0] vector;
    logic [38:0] combination;
    int top;
    for (int b = 0; b < 32; b++) begin
      pivot_used[b] = 1'b0;
    end
    collision_basis.delete();
    for (int i = 0; i < 39; i++) begin
      combination = 39'd1 << i;
      vector = index_vector(combination);
      while (vector != 0) begin
        top = 31;
        while (!vector[top]) begin
          top--;
        end
        if (!pivot_used[top]) begin
          pivot_used[top] = 1'b1;
          pivot_vector[top] = vector;
          pivot_key[top] = combination;
          break;
        end
        vector ^= pivot_vector[top];
        combination ^= pivot_key[top];
      end
      if (vector == 0) begin
        collision_basis.push_back(combination);
      end
    end
  endfunction

  // A key difference that moves the four indexes by the given XOR pattern, or zero when none exists.
  function automatic logic [38:0] index_difference(input logic [31:0] target);
    logic [31:0] rest;
    logic [38:0] key;
    int top;
    rest = target;
    key = '0;
    while (rest != 0) begin
      top = 31;
      while (!rest[top]) begin
        top--;
      end
      if (!pivot_used[top]) begin
        return '0;
      end
      rest ^= pivot_vector[top];
      key ^= pivot_key[top];
    end
    return key;
  endfunction

  function automatic logic [38:0] colliding_key(input logic [38:0] base, input int number);
    logic [38:0] key;
    key = base;
    for (int b = 0; b < collision_basis.size(); b++) begin
      if (number[b]) begin
        key ^= collision_basis[b];
      end
    end
    return key;
  endfunction

  // Keys next to the reserved range are mixed in, since only 7'h7F in bits 38:32 is configuration.
  function automatic logic [38:0] random_key();
    logic [38:0] key;
    key = 39'({$urandom, $urandom});
    if (chance(5)) begin
      key[38:32] = chance(50) ? 7'h7E : 7'h3F;
    end
    if (key[38:32] == 7'h7F) begin
      key[38] = 1'b0;
    end
    return key;
  endfunction

  // Bit 38 stays clear so that no colliding key made from a base becomes a configuration write.
  function automatic logic [38:0] base_key();
    logic [38:0] key;
    key = 39'({$urandom, $urandom});
    key[38] = 1'b0;
    return key;
  endfunction

  // CELL RECORDS
  int next_cell = 0;
  int cell_slice [MAX_CELLS];
  int cell_flow [MAX_CELLS];
  int cell_state [MAX_CELLS];
  logic [38:0] cell_key [MAX_CELLS];
  logic [13:0] cell_addr [MAX_CELLS];
  logic [2:0] cell_class [MAX_CELLS];
  logic [6:0] cell_bytes [MAX_CELLS];
  logic cell_eop [MAX_CELLS];
  longint cell_offer [MAX_CELLS];
  longint cell_accept [MAX_CELLS];
  longint cell_write [MAX_CELLS];
  logic [13:0] cell_write_addr [MAX_CELLS];
  int cell_pred [MAX_CELLS];
  bit cell_write_due [MAX_CELLS];      // the old tail's entry will be read, so it must be written
  int cell_packet [MAX_CELLS];
  int cell_index [MAX_CELLS];
  bit cell_skipped [MAX_CELLS];
  bit cell_after_walk [MAX_CELLS];
  int buffer_cell [NUM_BUFFERS];
  int last_cell [NUM_BUFFERS];
  int turned_away_tag [NUM_BUFFERS];   // the tag of the last DROP or OVER result for the buffer
  longint left_cycle [NUM_BUFFERS];
  bit buffer_in_use [NUM_BUFFERS];

  // FLOW RECORDS
  int next_flow = 0;
  int flow_index [logic [41:0]];
  int flow_slice [MAX_FLOWS];
  logic [38:0] flow_key [MAX_FLOWS];
  logic [2:0] flow_class [MAX_FLOWS];
  bit flow_live [MAX_FLOWS];
  bit flow_broken [MAX_FLOWS];
  int flow_tag [MAX_FLOWS];
  int flow_gen [MAX_FLOWS];
  int flow_count [MAX_FLOWS];
  int flow_last [MAX_FLOWS];
  int flow_cells [MAX_FLOWS][$];
  int flow_queue [MAX_FLOWS][$];

  // PACKETS AT THE RECEIVER
  // The sender numbers each flow's packets, and the receiver builds frames per flow by the end-of-packet bit.
  int flow_packet [MAX_FLOWS];
  int flow_index_next [MAX_FLOWS];
  int frame_packet [MAX_FLOWS];
  int frame_next [MAX_FLOWS];
  int frames_built = 0;
  bit packet_exempt [longint];

  // PACKETS TURNED AWAY
  // Four records in the slice's order: a new one takes the first free place, else the places in turn.
  localparam int DROP_RECORDS = 4;
  bit record_valid [DROP_RECORDS];
  int record_flow [DROP_RECORDS];
  int record_packet [DROP_RECORDS];
  int record_first [DROP_RECORDS];
  bit record_drop [DROP_RECORDS];
  int replace_index = 0;
  int count_replaced = 0;

  // BROKEN QUEUES
  bit flow_error [MAX_FLOWS];
  longint flow_error_cycle [MAX_FLOWS];
  bit flow_held [MAX_FLOWS];
  int flow_cells_left [MAX_FLOWS];

  // SLICE RECORDS
  int waiting_cells [MODEL_SLICES][$];
  logic [3:0] config_select [MODEL_SLICES][$];
  logic [15:0] config_value [MODEL_SLICES][$];
  int command_tag [MODEL_SLICES][$];
  int command_gen [MODEL_SLICES][$];
  bit command_stale [MODEL_SLICES][$];
  int command_epoch [MODEL_SLICES][$];
  int tag_owner [MODEL_SLICES][NUM_TAGS];
  int tag_gen [MODEL_SLICES][NUM_TAGS];
  int reserved [MODEL_SLICES][NUM_TAGS];
  int result_fifo [MODEL_SLICES][NUM_TAGS][$];
  int report_fifo [MODEL_SLICES][NUM_TAGS][$];
  int report_info [MODEL_SLICES][NUM_TAGS][$];
  int live_count [MODEL_SLICES];
  int held_cells [MODEL_SLICES];
  logic [14:0] class_limit [MODEL_SLICES][8];
  logic [15:0] table_seed [MODEL_SLICES][4];
  int view [MODEL_SLICES];
  int epoch [MODEL_SLICES];
  int walk_tag [MODEL_SLICES][$];
  logic [31:0] walk_entry [MODEL_SLICES][$];
  int walk_returned [MODEL_SLICES][$];
  int walks_seen [MODEL_SLICES];
  int state_reports [MODEL_SLICES];

  // STATISTICS
  int count_accepted [MODEL_SLICES];
  int count_cell [MODEL_SLICES];
  int count_drop [MODEL_SLICES];
  int count_over [MODEL_SLICES];
  int count_empty [MODEL_SLICES];
  int count_lost [MODEL_SLICES];
  int count_applied [MODEL_SLICES];
  int count_refused [MODEL_SLICES];
  int count_first [MODEL_SLICES];
  int count_merged [MODEL_SLICES];
  int latency_max = -1;
  int input_latency_max = -1;
  int latency_samples = 0;
  int awaiting_write [$];

  // BUFFER POOL
  int free_buffers [8][$];

  function automatic void reset_buffers();
    for (int bank = 0; bank < 8; bank++) begin
      free_buffers[bank].delete();
      for (int row = 0; row < 2048; row++) begin
        if (!buffer_in_use[row * 8 + bank]) begin
          free_buffers[bank].push_back(row * 8 + bank);
        end
      end
    end
  endfunction

  function automatic logic [13:0] take_buffer(input int bank);
    int chosen;
    int index;
    chosen = (bank < 0) ? int'(random_below(8)) : bank;
    if (free_buffers[chosen].size() == 0) begin
      fail($sformatf("bench ran out of buffers in bank %0d", chosen));
    end
    index = (free_buffers[chosen].size() > 64) ? int'(random_below(64)) : 0;
    take_buffer = 14'(free_buffers[chosen][index]);
    free_buffers[chosen].delete(index);
    buffer_in_use[take_buffer] = 1'b1;
    turned_away_tag[take_buffer] = -1;
  endfunction

  function automatic void give_back(input logic [13:0] addr);
    if (!buffer_in_use[addr]) begin
      fail($sformatf("buffer %h came back but was not handed out", addr));
    end
    buffer_in_use[addr] = 1'b0;
    buffer_cell[addr] = -1;
    free_buffers[addr[2:0]].push_back(int'(addr));
  endfunction

  // MODEL RESET
  function automatic void reset_slice_model(input int s);
    int f;
    for (int c = 0; c < next_cell; c++) begin
      if (cell_slice[c] == s && (cell_state[c] == WAITING || cell_state[c] == QUEUED)) begin
        cell_state[c] = DISCARDED;
        buffer_in_use[cell_addr[c]] = 1'b0;
        buffer_cell[cell_addr[c]] = -1;
      end
    end
    foreach (flow_index[k]) begin
      f = flow_index[k];
      if (flow_slice[f] == s) begin
        flow_cells[f].delete();
        flow_queue[f].delete();
        flow_live[f] = 1'b0;
        flow_broken[f] = 1'b0;
        flow_count[f] = 0;
        if (flow_index_next[f] != 0) begin
          flow_packet[f]++;
        end
        flow_index_next[f] = 0;
        frame_packet[f] = -1;
        frame_next[f] = 0;
        flow_error[f] = 1'b0;
        flow_held[f] = 1'b0;
      end
    end
    for (int r = 0; r < DROP_RECORDS; r++) begin
      record_valid[r] = 1'b0;
    end
    replace_index = 0;
    waiting_cells[s].delete();
    config_select[s].delete();
    config_value[s].delete();
    command_tag[s].delete();
    command_gen[s].delete();
    command_stale[s].delete();
    command_epoch[s].delete();
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_owner[s][t] = -1;
      tag_gen[s][t] = 0;
      reserved[s][t] = 0;
      result_fifo[s][t].delete();
      report_fifo[s][t].delete();
      report_info[s][t].delete();
    end
    for (int k = 0; k < 8; k++) begin
      class_limit[s][k] = 15'h7FFF;
    end
    for (int w = 0; w < 4; w++) begin
      table_seed[s][w] = 16'h0000;
    end
    live_count[s] = 0;
    held_cells[s] = 0;
    view[s] = RUNNING;
    presented_stale = 1'b1;
    walk_tag[s].delete();
    walk_entry[s].delete();
    walk_returned[s].delete();
    awaiting_write.delete();
  endfunction

  function automatic void start_model();
    for (int a = 0; a < NUM_BUFFERS; a++) begin
      buffer_cell[a] = -1;
      last_cell[a] = -1;
      left_cycle[a] = -1;
      buffer_in_use[a] = 1'b0;
      link_written[a] = 1'b0;
      poisoned[a] = 1'b0;
    end
    for (int s = 0; s < NS; s++) begin
      reset_slice_model(s);
      epoch[s] = 0;
      walks_seen[s] = 0;
      state_reports[s] = 0;
      count_accepted[s] = 0;
      count_cell[s] = 0;
      count_drop[s] = 0;
      count_over[s] = 0;
      count_empty[s] = 0;
      count_lost[s] = 0;
      count_applied[s] = 0;
      count_refused[s] = 0;
      count_first[s] = 0;
      count_merged[s] = 0;
    end
    flush_link();
    reset_buffers();
  endfunction

  // FLOWS
  function automatic int flow_of(input int s, input logic [38:0] key, input logic [2:0] class_value);
    logic [41:0] name;
    int f;
    name = {3'(s), key};
    if (flow_index.exists(name)) begin
      return flow_index[name];
    end
    if (next_flow >= MAX_FLOWS) begin
      fail("bench flow table is full");
    end
    f = next_flow;
    next_flow++;
    flow_index[name] = f;
    flow_slice[f] = s;
    flow_key[f] = key;
    flow_class[f] = class_value;
    flow_live[f] = 1'b0;
    flow_broken[f] = 1'b0;
    flow_tag[f] = -1;
    flow_gen[f] = 0;
    flow_count[f] = 0;
    flow_last[f] = -1;
    flow_packet[f] = 0;
    flow_index_next[f] = 0;
    frame_packet[f] = -1;
    frame_next[f] = 0;
    flow_error[f] = 1'b0;
    flow_held[f] = 1'b0;
    flow_cells_left[f] = 0;
    return f;
  endfunction

  function automatic int find_flow(input int s, input logic [38:0] key);
    logic [41:0] name;
    name = {3'(s), key};
    return flow_index.exists(name) ? flow_index[name] : -1;
  endfunction

  function automatic void remove_waiting(input int s, input int c);
    for (int i = 0; i < waiting_cells[s].size(); i++) begin
      if (waiting_cells[s][i] == c) begin
        waiting_cells[s].delete(i);
        return;
      end
    end
  endfunction

  function automatic void remove_from_flow(input int f, input int c);
    for (int i = 0; i < flow_cells[f].size(); i++) begin
      if (flow_cells[f][i] == c) begin
        flow_cells[f].delete(i);
        return;
      end
    end
  endfunction

  // A cell may leave only when every earlier cell of its flow has left or is yet to be dropped.
  function automatic void leave_in_order(input int f, input int c);
    int position;
    position = -1;
    for (int i = 0; i < flow_cells[f].size(); i++) begin
      if (flow_cells[f][i] == c) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("buffer %h left but its flow does not hold it", cell_addr[c]));
    end
    for (int i = 0; i < position; i++) begin
      if (cell_state[flow_cells[f][i]] == QUEUED) begin
        fail($sformatf("buffer %h of flow %h left ahead of earlier buffer %h", cell_addr[c], flow_key[f],
                       cell_addr[flow_cells[f][i]]));
      end
      cell_skipped[flow_cells[f][i]] = 1'b1;
    end
    flow_cells[f].delete(position);
    held_cells[cell_slice[c]]--;
    forget_writes_into(c);
  endfunction

  function automatic longint packet_name(input int c);
    return {32'(cell_flow[c]), 32'(cell_packet[c])};
  endfunction

  function automatic int record_of(input int f);
    for (int r = 0; r < DROP_RECORDS; r++) begin
      if (record_valid[r] && record_flow[r] == f) begin
        return r;
      end
    end
    return -1;
  endfunction

  // A replaced record's packet is no longer known to the slice, and the rest of it may be queued without its head.
  function automatic void add_record(input int c, input bit drop);
    int r;
    r = -1;
    for (int i = DROP_RECORDS - 1; i >= 0; i--) begin
      if (!record_valid[i]) begin
        r = i;
      end
    end
    if (r < 0) begin
      r = replace_index;
      replace_index = (replace_index + 1) % DROP_RECORDS;
      packet_exempt[{32'(record_flow[r]), 32'(record_packet[r])}] = 1'b1;
      count_replaced++;
    end
    record_valid[r] = 1'b1;
    record_flow[r] = cell_flow[c];
    record_packet[r] = cell_packet[c];
    record_first[r] = cell_index[c];
    record_drop[r] = drop;
  endfunction

  // The slice tests a packet at its first cell as it sees it: the packet's own first cell, or any cell of a packet
  // whose record was replaced.
  function automatic bit slice_first(input int c);
    return cell_index[c] == 0 || packet_exempt.exists(packet_name(c));
  endfunction

  // RECEIVER
  // Cells of a flow must reach the receiver as whole packets. A frame may be cut short only by a result that comes in
  // queue order: a LOST, or a cell turned away after every earlier cell of its packet has left.
  function automatic void receive_cell(input int c);
    int f;
    f = cell_flow[c];
    if (frame_packet[f] < 0) begin
      if (cell_index[c] != 0 && !packet_exempt.exists(packet_name(c))) begin
        fail($sformatf("buffer %h of flow %h starts a frame but is cell %0d of its packet", cell_addr[c], flow_key[f],
                       cell_index[c]));
      end
      frame_packet[f] = cell_packet[c];
      frame_next[f] = cell_index[c];
    end
    if (cell_packet[c] != frame_packet[f] || cell_index[c] != frame_next[f]) begin
      fail($sformatf("buffer %h of flow %h (packet %0d, cell %0d) joins a frame of packet %0d after %0d cells", cell_addr[c],
                     flow_key[f], cell_packet[c], cell_index[c], frame_packet[f], frame_next[f]));
    end
    frame_next[f]++;
    if (cell_eop[c]) begin
      frame_packet[f] = -1;
      frames_built++;
    end
  endfunction

  function automatic void receive_turned_away(input int c);
    int f;
    int other;
    f = cell_flow[c];
    foreach (flow_cells[f][i]) begin
      other = flow_cells[f][i];
      if (other != c && cell_packet[other] == cell_packet[c] && cell_index[other] < cell_index[c] &&
          cell_state[other] == QUEUED) begin
        fail($sformatf("buffer %h of flow %h turned away while buffer %h of its packet is still queued", cell_addr[c],
                       flow_key[f], cell_addr[other]));
      end
    end
    if (frame_packet[f] == cell_packet[c]) begin
      frame_packet[f] = -1;
    end
  endfunction

  // ACCEPTED DESCRIPTOR
  function automatic void accept_descriptor(input int s, input logic [63:0] data);
    logic [38:0] key;
    int c;
    int f;
    key = data[63:25];
    if (key[38:32] == 7'h7F) begin
      config_select[s].push_back(data[56:53]);
      config_value[s].push_back(data[40:25]);
      return;
    end
    if (next_cell >= MAX_CELLS) begin
      fail("bench cell table is full");
    end
    c = next_cell;
    next_cell++;
    cell_slice[c] = s;
    cell_key[c] = key;
    cell_addr[c] = data[24:11];
    cell_class[c] = data[10:8];
    cell_bytes[c] = data[7:1];
    cell_eop[c] = data[0];
    cell_offer[c] = desc_offered;
    cell_accept[c] = cycle;
    cell_write[c] = -1;
    cell_pred[c] = -1;
    cell_write_due[c] = 1'b0;
    cell_skipped[c] = 1'b0;
    cell_after_walk[c] = (view[s] == WALKING);
    cell_state[c] = WAITING;
    f = flow_of(s, key, data[10:8]);
    cell_flow[c] = f;
    cell_packet[c] = flow_packet[f];
    cell_index[c] = flow_index_next[f];
    if (data[0]) begin
      flow_packet[f]++;
      flow_index_next[f] = 0;
    end else begin
      flow_index_next[f]++;
    end
    flow_cells[f].push_back(c);
    waiting_cells[s].push_back(c);
    buffer_cell[cell_addr[c]] = c;
    last_cell[cell_addr[c]] = c;
    left_cycle[cell_addr[c]] = -1;
    held_cells[s]++;
    count_accepted[s]++;
  endfunction

  // TABLE ROOM
  function automatic bit table_may_be_full(input int s, input logic [38:0] key);
    int crowded;
    bit way_taken [4];
    int f;
    crowded = 0;
    for (int w = 0; w < 4; w++) begin
      way_taken[w] = 1'b0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      f = tag_owner[s][t];
      if (f >= 0) begin
        crowded++;
        for (int w = 0; w < 4; w++) begin
          if (table_index(flow_key[f], table_seed[s][w], w) == table_index(key, table_seed[s][w], w)) begin
            way_taken[w] = 1'b1;
          end
        end
      end
    end
    return way_taken[0] && way_taken[1] && way_taken[2] && way_taken[3] && crowded + 4 >= 4 + MIN_STASH;
  endfunction

  // A packet's first cell, as the slice sees it, is turned away by its broken queue, its queue's class limit, a class
  // limit of 0 for a flow with no queue, or a lack of tags or table room. The rest of a packet whose queue was released
  // in its middle finds no queue either. A cell of the slot that releases a queue still meets that queue, and the
  // release may reach the bench first, so a broken queue counts until its flow has a new queue.
  function automatic void check_turned_away(input int s, input int c, input logic [2:0] code);
    int f;
    bit broken_first;
    bit limit_first;
    f = cell_flow[c];
    broken_first = slice_first(c) && flow_error[f];
    if (code == CODE_DROP) begin
      if (flow_live[f] ? !broken_first
                       : !(broken_first || live_count[s] >= NUM_TAGS || table_may_be_full(s, cell_key[c]))) begin
        fail($sformatf("DROP for buffer %h of flow %h (queue live %0d, broken %0d) with %0d tags in use and table room left",
                       cell_addr[c], flow_key[f], flow_live[f], flow_error[f], live_count[s]));
      end
    end else begin
      limit_first = slice_first(c) && (flow_count[f] >= int'(class_limit[s][flow_class[f]])
                                       || class_limit[s][flow_class[f]] == 0);
      if (flow_live[f] ? !limit_first : !(class_limit[s][cell_class[c]] == 0 || limit_first)) begin
        fail($sformatf("OVER for buffer %h (packet cell %0d, queue live %0d) with %0d cells queued against a limit of %0d",
                       cell_addr[c], cell_index[c], flow_live[f], flow_count[f], class_limit[s][flow_class[f]]));
      end
    end
  endfunction

  // RESULT PORT
  function automatic void take_result(input int s, input logic [2:0] code, input logic [13:0] addr, input logic [6:0] bytes,
                                      input logic eop, input logic [8:0] tag);
    int c;
    int f;
    int command;
    bit stale;
    int r;
    logic [3:0] select;
    logic [15:0] value;
    bit expect_applied;
    case (code)
      CODE_CELL, CODE_LOST, CODE_EMPTY: begin
        if (command_tag[s].size() == 0) begin
          fail($sformatf("dequeue result %0d with no command outstanding", code));
        end
        command = command_tag[s].pop_front();
        void'(command_gen[s].pop_front());
        stale = command_stale[s].pop_front();
        void'(command_epoch[s].pop_front());
        if (int'(tag) != command) begin
          fail($sformatf("result tag %0d for a command naming tag %0d", tag, command));
        end
        if (code == CODE_EMPTY) begin
          count_empty[s]++;
          if (!stale) begin
            fail($sformatf("EMPTY for tag %0d whose queue holds cells", tag));
          end
          if (addr != 0 || bytes != 0 || eop != 0) begin
            fail("EMPTY result with nonzero address, bytes or end of packet");
          end
          return;
        end
        if (stale) begin
          fail($sformatf("result %0d for a command with a free tag or an old generation (tag %0d)", code, tag));
        end
        if (code == CODE_CELL) begin
          count_cell[s]++;
          c = buffer_cell[addr];
          if (c < 0 || cell_slice[c] != s || !(cell_state[c] == WAITING || cell_state[c] == QUEUED)) begin
            fail($sformatf("CELL with buffer %h that is not queued", addr));
          end
          if (bytes != cell_bytes[c] || eop != cell_eop[c]) begin
            fail($sformatf("CELL %h with bytes %0d eop %0d, queued with %0d and %0d", addr, bytes, eop, cell_bytes[c],
                           cell_eop[c]));
          end
          f = cell_flow[c];
          leave_in_order(f, c);
          receive_cell(c);
          check_entry_landed(addr);
          cell_state[c] = LEFT;
          left_cycle[addr] = cycle;
          give_back(addr);
          if (view[s] == WALKING) begin
            walk_returned[s].push_back(c);
          end
          if (view[s] != SILENT) begin
            result_fifo[s][tag].push_back(c);
          end
        end else begin
          count_lost[s]++;
          if (addr != 0 || bytes != 0 || eop != 0) begin
            fail("LOST result with nonzero address, bytes or end of packet");
          end
          if (view[s] != RUNNING) begin
            fail("LOST while the scheduler view is being rebuilt; the bench cannot place it");
          end
          if (tag_owner[s][tag] >= 0) begin
            frame_packet[tag_owner[s][tag]] = -1;
          end
          result_fifo[s][tag].push_back(-1);
        end
        pair_reports(s, int'(tag));
      end
      CODE_DROP, CODE_OVER: begin
        c = buffer_cell[addr];
        if (c < 0 || cell_slice[c] != s || cell_state[c] != WAITING) begin
          fail($sformatf("result %0d with buffer %h that is not waiting for an outcome", code, addr));
        end
        if (bytes != cell_bytes[c] || eop != cell_eop[c]) begin
          fail($sformatf("result %0d for %h with bytes %0d eop %0d, sent with %0d and %0d", code, addr, bytes, eop,
                         cell_bytes[c], cell_eop[c]));
        end
        f = cell_flow[c];
        if (code == CODE_DROP) begin
          count_drop[s]++;
        end else begin
          count_over[s]++;
        end
        r = record_of(f);
        if (r >= 0) begin
          if (record_packet[r] != cell_packet[c]) begin
            fail($sformatf("buffer %h of flow %h (packet %0d) turned away as the rest of packet %0d", addr, flow_key[f],
                           cell_packet[c], record_packet[r]));
          end
          if ((code == CODE_DROP) != record_drop[r]) begin
            fail($sformatf("result %0d for buffer %h, whose packet was turned away with the other code", code, addr));
          end
          if (eop) begin
            record_valid[r] = 1'b0;
          end
        end else begin
          check_turned_away(s, c, code);
          if (!eop) begin
            add_record(c, code == CODE_DROP);
          end
        end
        if (tag != 0 && int'(tag) != flow_tag[f]) begin
          fail($sformatf("result %0d for buffer %h of flow %h with tag %0d, its queue has tag %0d", code, addr, flow_key[f],
                         tag, flow_tag[f]));
        end
        turned_away_tag[addr] = int'(tag);
        receive_turned_away(c);
        remove_waiting(s, c);
        remove_from_flow(f, c);
        held_cells[s]--;
        cell_state[c] = DROPPED;
        give_back(addr);
      end
      CODE_REFUSED, CODE_APPLIED: begin
        if (config_select[s].size() == 0) begin
          fail($sformatf("configuration result %0d with no configuration write waiting", code));
        end
        select = config_select[s].pop_front();
        value = config_value[s].pop_front();
        if (addr != 0 || bytes != 0 || eop != 0 || tag != 0) begin
          fail("configuration result with nonzero address, bytes, end of packet or tag");
        end
        if (select < 4) begin
          expect_applied = (live_count[s] == 0 && waiting_cells[s].size() == 0);
        end else begin
          expect_applied = (select >= 8);
        end
        if (expect_applied && code != CODE_APPLIED) begin
          fail($sformatf("configuration select %0d refused, expected APPLIED", select));
        end
        if (!expect_applied && code != CODE_REFUSED) begin
          fail($sformatf("configuration select %0d applied with %0d queues live, expected REFUSED", select, live_count[s]));
        end
        if (code == CODE_APPLIED) begin
          count_applied[s]++;
          if (select < 4) begin
            table_seed[s][select[1:0]] = value;
          end else begin
            class_limit[s][select[2:0]] = value[14:0];
          end
        end else begin
          count_refused[s]++;
        end
      end
      default: begin
        fail($sformatf("unknown result code %0d", code));
      end
    endcase
  endfunction

  // RESULTS AGAINST REPORTS
  function automatic void pair_reports(input int s, input int t);
    int result;
    int c;
    int info;
    int f;
    while (result_fifo[s][t].size() > 0 && report_fifo[s][t].size() > 0) begin
      result = result_fifo[s][t].pop_front();
      c = report_fifo[s][t].pop_front();
      info = report_info[s][t].pop_front();
      f = cell_flow[c];
      if (result >= 0) begin
        if (info[8]) begin
          fail($sformatf("tag %0d: CELL result but the dequeue report says lost", t));
        end
        if (result != c) begin
          fail($sformatf("tag %0d: CELL %h but the queue's head was %h", t, cell_addr[result], cell_addr[c]));
        end
        if (info[7:1] != int'(cell_bytes[c]) || info[0] != cell_eop[c]) begin
          fail($sformatf("tag %0d: dequeue report bytes %0d eop %0d, cell has %0d and %0d", t, info[7:1], info[0],
                         cell_bytes[c], cell_eop[c]));
        end
        if (flow_broken[f] && flow_tag[f] == t) begin
          fail($sformatf("tag %0d: CELL after LOST in one queue", t));
        end
        flow_cells_left[f]++;
      end else begin

        // The buffer block names a broken queue's flow from the cells it gave before its first LOST.
        if (flow_tag[f] == t && !flow_broken[f] && flow_cells_left[f] == 0) begin
          fail($sformatf("tag %0d: first LOST of a queue that gave no CELL", t));
        end
        if (!info[8]) begin
          fail($sformatf("tag %0d: LOST result but the dequeue report is not marked lost", t));
        end
        if (!(cell_state[c] == QUEUED || cell_state[c] == WAITING)) begin
          fail($sformatf("tag %0d: lost cell %h was not queued", t, cell_addr[c]));
        end
        leave_in_order(f, c);
        cell_state[c] = LOST;
        give_back(cell_addr[c]);
        if (flow_tag[f] == t) begin
          flow_broken[f] = 1'b1;
        end
      end
    end
  endfunction

  // NOTIFICATIONS
  function automatic void take_notification(input int s, input logic [47:0] data);
    logic [1:0] kind;
    kind = data[47:46];
    if (view[s] == SILENT) begin
      return;
    end
    case (kind)
      2'd0: begin
        if (view[s] != RUNNING) begin
          fail("slot report before the state walk ended");
        end
        if (!data[45] && !data[21]) begin
          fail("slot report with neither an enqueue nor a dequeue");
        end
        if (!data[45] && data[44:22] != 0) begin
          fail("slot report with nonzero bits in its unused enqueue half");
        end
        if (!data[21] && data[20:0] != 0) begin
          fail("slot report with nonzero bits in its unused dequeue half");
        end
        if (data[45]) begin
          enqueue_report(s, data[44], int'(data[43:35]), int'(data[34:33]), data[32:30], data[29:23], data[22],
                         data[21] && data[19:11] == data[43:35]);
        end
        if (data[21]) begin
          if (data[45] && data[19:11] == data[43:35]) begin
            count_merged[s]++;
          end
          dequeue_report(s, int'(data[19:11]), int'(data[10:9]), data[20], data[8:2], data[1], data[0]);
        end
      end
      2'd1: begin
        if (view[s] != WALKING) begin
          fail("queue state notification outside a state walk");
        end
        if (data[8:0] != 0) begin
          fail("queue state notification with nonzero bits 8:0");
        end
        walk_tag[s].push_back(int'(data[45:37]));
        walk_entry[s].push_back({data[36:9], 4'h0});
        state_reports[s]++;
      end
      2'd2: begin
        if (view[s] != WALKING) begin
          fail("end-of-walk notification outside a state walk");
        end
        if (data[45:0] != 0) begin
          fail("end-of-walk notification with nonzero bits 45:0");
        end
        finish_walk(s);
      end
      default: begin
        fail("notification of kind 3");
      end
    endcase
  endfunction

  function automatic void enqueue_report(input int s, input bit first, input int tag, input int gen, input logic [2:0] class_value,
                                         input logic [6:0] bytes, input logic eop, input bit dequeue_same_tag);
    int c;
    int f;
    int r;
    if (waiting_cells[s].size() == 0) begin
      fail("enqueue report with no descriptor waiting for an outcome");
    end
    c = waiting_cells[s].pop_front();
    f = cell_flow[c];
    if (class_value != cell_class[c] || bytes != cell_bytes[c] || eop != cell_eop[c]) begin
      fail($sformatf("enqueue report (class %0d bytes %0d eop %0d) does not match the oldest waiting descriptor %h", class_value,
                     bytes, eop, cell_addr[c]));
    end
    if (cell_skipped[c]) begin
      fail($sformatf("buffer %h was queued after a later cell of its flow had left", cell_addr[c]));
    end
    if (first) begin
      count_first[s]++;
      if (flow_live[f]) begin
        fail($sformatf("first-cell report for flow %h whose queue (tag %0d) is live", flow_key[f], flow_tag[f]));
      end
      if (tag_owner[s][tag] >= 0) begin
        fail($sformatf("tag %0d given to a new flow while another queue holds it", tag));
      end
      if (gen != (tag_gen[s][tag] + 1) % 4) begin
        fail($sformatf("tag %0d allocated with generation %0d after %0d", tag, gen, tag_gen[s][tag]));
      end
      if (class_limit[s][class_value] == 0) begin
        fail("new flow queued with a class limit of 0");
      end
      tag_owner[s][tag] = f;
      tag_gen[s][tag] = gen;
      live_count[s]++;
      flow_live[f] = 1'b1;
      flow_broken[f] = 1'b0;
      flow_error[f] = 1'b0;
      flow_cells_left[f] = 0;
      flow_class[f] = class_value;
      flow_tag[f] = tag;
      flow_gen[f] = gen;
      flow_count[f] = 0;
      flow_queue[f].delete();
      flow_last[f] = -1;
      cell_pred[c] = -1;
    end else begin
      if (!flow_live[f]) begin
        fail($sformatf("enqueue report without the first-cell flag for flow %h, which has no queue", flow_key[f]));
      end
      if (tag != flow_tag[f] || gen != flow_gen[f]) begin
        fail($sformatf("enqueue report tag %0d generation %0d for a queue with tag %0d generation %0d", tag, gen,
                       flow_tag[f], flow_gen[f]));
      end
      if (cell_index[c] == 0 && !dequeue_same_tag && flow_count[f] >= int'(class_limit[s][flow_class[f]])) begin
        fail($sformatf("packet started with %0d cells queued against a class limit of %0d", flow_count[f],
                       class_limit[s][flow_class[f]]));
      end
      if (cell_index[c] == 0 && flow_error[f] && cell_accept[c] >= flow_error_cycle[f] + 2) begin
        fail($sformatf("buffer %h started a packet on the broken queue of flow %h", cell_addr[c], flow_key[f]));
      end

      // When the slot's dequeue takes the old tail itself, or a broken queue was kept with no cells, the new cell is
      // alone in its queue, and the old tail's entry, whose buffer is on its way back, may go unwritten. Behind one or
      // two cells the new cell usually goes straight into the context, and its write is only checked if it comes.
      cell_pred[c] = (flow_queue[f].size() == 0 || (dequeue_same_tag && flow_queue[f].size() == 1)) ? -1 : flow_last[f];
      cell_write_due[c] = flow_queue[f].size() - int'(dequeue_same_tag) >= 3;
      check_link_write(c);
    end
    r = record_of(f);
    if (r >= 0 && record_packet[r] == cell_packet[c] && cell_index[c] > record_first[r]) begin
      fail($sformatf("buffer %h joined a queue after cell %0d of its packet was turned away", cell_addr[c], record_first[r]));
    end
    flow_held[f] = 1'b0;
    flow_last[f] = c;
    flow_queue[f].push_back(c);
    flow_count[f]++;
    if (cell_state[c] == WAITING) begin
      cell_state[c] = QUEUED;
    end
  endfunction

  function automatic void dequeue_report(input int s, input int tag, input int gen, input bit release_flag, input logic [6:0] bytes,
                                         input logic eop, input bit lost);
    int f;
    int c;
    bit held;
    f = tag_owner[s][tag];
    if (f < 0) begin
      fail($sformatf("dequeue report for free tag %0d", tag));
    end
    if (gen != flow_gen[f]) begin
      fail($sformatf("dequeue report for tag %0d generation %0d, queue has %0d", tag, gen, flow_gen[f]));
    end
    if (flow_queue[f].size() == 0) begin
      fail($sformatf("dequeue report for tag %0d whose queue is empty", tag));
    end
    c = flow_queue[f].pop_front();
    flow_count[f]--;
    if (reserved[s][tag] > 0) begin
      reserved[s][tag]--;
    end
    // A broken queue is kept while the packet of its last cell is unfinished.
    held = lost && flow_count[f] == 0 && !cell_eop[flow_last[f]];
    if (release_flag != (flow_count[f] == 0 && !held)) begin
      fail($sformatf("dequeue report for tag %0d with release %0d and %0d cells left", tag, release_flag, flow_count[f]));
    end
    flow_held[f] = held;
    report_fifo[s][tag].push_back(c);
    report_info[s][tag].push_back({lost, bytes, eop});
    pair_reports(s, tag);
    if (release_flag) begin
      tag_owner[s][tag] = -1;
      live_count[s]--;
      flow_live[f] = 1'b0;
    end
  endfunction

  // SCHEDULER VIEW AFTER A SCHEDULER RESET
  function automatic void silence(input int s);
    view[s] = SILENT;
    epoch[s]++;
    for (int t = 0; t < NUM_TAGS; t++) begin
      result_fifo[s][t].delete();
      report_fifo[s][t].delete();
      report_info[s][t].delete();
    end
  endfunction

  function automatic void start_walk(input int s);
    view[s] = WALKING;
    walk_tag[s].delete();
    walk_entry[s].delete();
    walk_returned[s].delete();
  endfunction

  function automatic void finish_walk(input int s);
    int f;
    int c;
    int t;
    int expected;
    int list [$];
    bit used [NUM_TAGS];
    int entry_of [NUM_TAGS];
    logic [31:0] entry;
    walks_seen[s]++;
    for (int i = 0; i < NUM_TAGS; i++) begin
      used[i] = 1'b0;
      entry_of[i] = -1;
    end
    for (int i = 0; i < walk_tag[s].size(); i++) begin
      if (entry_of[walk_tag[s][i]] >= 0) begin
        fail($sformatf("two state notifications for tag %0d", walk_tag[s][i]));
      end
      entry_of[walk_tag[s][i]] = i;
    end

    // queues released unseen
    for (int i = 0; i < NUM_TAGS; i++) begin
      f = tag_owner[s][i];
      if (f >= 0 && flow_held[f] && entry_of[i] >= 0) begin
        if (walk_entry[s][entry_of[i]][26:12] != 0) begin
          fail($sformatf("state walk: kept broken queue of tag %0d reported with %0d cells", i, walk_entry[s][entry_of[i]][26:12]));
        end
        used[i] = 1'b1;
      end else if (f >= 0 && flow_cells[f].size() == 0) begin
        bit returned_in_walk;
        returned_in_walk = 1'b0;
        foreach (walk_returned[s][j]) begin
          if (cell_flow[walk_returned[s][j]] == f) begin
            returned_in_walk = 1'b1;
          end
        end
        if (!returned_in_walk) begin
          tag_owner[s][i] = -1;
          flow_live[f] = 1'b0;
        end
      end
    end

    // one state per held flow
    foreach (flow_index[k]) begin
      f = flow_index[k];
      if (flow_slice[f] != s) begin
        continue;
      end
      list.delete();
      foreach (walk_returned[s][j]) begin
        if (cell_flow[walk_returned[s][j]] == f) begin
          list.push_back(walk_returned[s][j]);
        end
      end
      foreach (flow_cells[f][j]) begin
        if (!cell_after_walk[flow_cells[f][j]]) begin
          list.push_back(flow_cells[f][j]);
        end
      end
      if (list.size() == 0) begin
        continue;
      end
      t = -1;
      if (flow_live[f] && entry_of[flow_tag[f]] >= 0 && !used[flow_tag[f]]) begin
        t = flow_tag[f];
      end else if (!flow_live[f]) begin
        for (int i = 0; i < NUM_TAGS; i++) begin
          if (entry_of[i] >= 0 && !used[i] && tag_owner[s][i] < 0) begin
            if (int'(walk_entry[s][entry_of[i]][26:12]) == list.size() &&
                walk_entry[s][entry_of[i]][29:27] == cell_class[list[0]]) begin
              t = i;
              break;
            end
          end
        end
      end
      if (t < 0) begin
        fail($sformatf("state walk gave no notification for flow %h with %0d cells", flow_key[f], list.size()));
      end
      entry = walk_entry[s][entry_of[t]];
      used[t] = 1'b1;
      expected = list.size();
      if (int'(entry[26:12]) != expected) begin
        fail($sformatf("state walk: tag %0d count %0d, bench holds %0d cells", t, entry[26:12], expected));
      end
      if (entry[29:27] != flow_class[f]) begin
        fail($sformatf("state walk: tag %0d class %0d, flow has class %0d", t, entry[29:27], flow_class[f]));
      end
      c = list[0];
      if (entry[11:5] != cell_bytes[c] || entry[4] != cell_eop[c]) begin
        fail($sformatf("state walk: tag %0d head bytes %0d eop %0d, head cell has %0d and %0d", t, entry[11:5], entry[4],
                       cell_bytes[c], cell_eop[c]));
      end
      if (flow_live[f] && int'(entry[31:30]) != flow_gen[f]) begin
        fail($sformatf("state walk: tag %0d generation %0d, queue has %0d", t, entry[31:30], flow_gen[f]));
      end
      if (!flow_live[f]) begin
        tag_owner[s][t] = f;
        flow_live[f] = 1'b1;
        flow_tag[f] = t;
      end
      flow_gen[f] = int'(entry[31:30]);
      tag_gen[s][t] = flow_gen[f];
      flow_broken[f] = 1'b0;
      flow_queue[f] = list;
      flow_count[f] = expected;
      flow_last[f] = list[list.size() - 1];
      foreach (list[j]) begin
        if (cell_state[list[j]] == WAITING) begin
          cell_state[list[j]] = QUEUED;
          cell_pred[list[j]] = -2;
          remove_waiting(s, list[j]);
        end
      end
    end
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (entry_of[i] >= 0 && !used[i]) begin
        fail($sformatf("state walk reported tag %0d, which holds no cells the bench knows of", i));
      end
    end

    // recount, drop flushed commands
    live_count[s] = 0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (tag_owner[s][i] >= 0) begin
        live_count[s]++;
      end
      reserved[s][i] = 0;
    end
    for (int i = command_tag[s].size() - 1; i >= 0; i--) begin
      if (command_epoch[s][i] != epoch[s]) begin
        command_tag[s].delete(i);
        command_gen[s].delete(i);
        command_stale[s].delete(i);
        command_epoch[s].delete(i);
      end
    end
    for (int i = 0; i < command_tag[s].size(); i++) begin
      if (!command_stale[s][i]) begin
        reserved[s][command_tag[s][i]]++;
      end
    end
    if (cmd_valid && !presented_stale) begin
      reserved[s][int'(cmd_data[8:0])]++;
    end
    for (int i = 0; i < NUM_TAGS; i++) begin
      report_fifo[s][i].delete();
      report_info[s][i].delete();
      while (result_fifo[s][i].size() > 0 && !cell_in_queue(result_fifo[s][i][0])) begin
        void'(result_fifo[s][i].pop_front());
      end
    end
    view[s] = RUNNING;
  endfunction

  function automatic bit cell_in_queue(input int c);
    int f;
    if (c < 0) begin
      return 1'b0;
    end
    f = cell_flow[c];
    foreach (flow_queue[f][j]) begin
      if (flow_queue[f][j] == c) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // LINK WRITE OF A JOINING CELL
  function automatic void check_link_write(input int c);
    if (cell_pred[c] < 0) begin
      return;
    end
    if (cell_write[c] < 0) begin
      awaiting_write.push_back(c);
      return;
    end
    if (cell_write_addr[c] != cell_addr[cell_pred[c]]) begin
      fail($sformatf("link entry for buffer %h written at %h, its old tail is %h", cell_addr[c], cell_write_addr[c],
                     cell_addr[cell_pred[c]]));
    end
    if (measure_latency) begin
      latency_samples++;
      if (int'(cell_write[c] - cell_accept[c]) > latency_max) begin
        latency_max = int'(cell_write[c] - cell_accept[c]);
      end
      if (int'(cell_write[c] - cell_offer[c]) > input_latency_max) begin
        input_latency_max = int'(cell_write[c] - cell_offer[c]);
      end
      if (cell_write[c] - cell_offer[c] > INPUT_LATENCY_LIMIT) begin
        fail($sformatf("link write for buffer %h left %0d cycles after the first cycle of desc_valid (%0d waiting), more than %0d",
                       cell_addr[c], cell_write[c] - cell_offer[c], cell_accept[c] - cell_offer[c], INPUT_LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic int first_due_write();
    foreach (awaiting_write[i]) begin
      if (cell_write_due[awaiting_write[i]]) begin
        return awaiting_write[i];
      end
    end
    return -1;
  endfunction

  // A write still held when its old tail leaves may be dropped, since nothing will read that entry again.
  function automatic void forget_writes_into(input int c);
    for (int i = awaiting_write.size() - 1; i >= 0; i--) begin
      if (cell_pred[awaiting_write[i]] == c) begin
        awaiting_write.delete(i);
      end
    end
  endfunction

  // The buffer block may hand a buffer out again as soon as it leaves as CELL, possibly to another slice, and the top
  // orders writes only within a slice. A later write to its entry could land after the new owner's, so none may follow.
  function automatic void check_link_address(input logic [13:0] addr, input string what);
    if (left_cycle[addr] >= 0 && cycle > left_cycle[addr]) begin
      fail($sformatf("link %s names buffer %h, which left as CELL %0d cycles before", what, addr, cycle - left_cycle[addr]));
    end
  endfunction

  // A write held back by its credits may name a next cell that has already left through the head fields.
  function automatic void observe_link_write(input logic [13:0] addr, input logic [21:0] data);
    int c;
    c = last_cell[data[21:8]];
    if (c < 0 || cell_state[c] == DROPPED || cell_state[c] == DISCARDED) begin
      fail($sformatf("link write at %h names buffer %h, which never joined a queue", addr, data[21:8]));
    end
    check_link_address(addr, "write");
    if (data[7:1] != cell_bytes[c] || data[0] != cell_eop[c]) begin
      fail($sformatf("link write for buffer %h carries bytes %0d eop %0d, cell has %0d and %0d", data[21:8], data[7:1], data[0],
                     cell_bytes[c], cell_eop[c]));
    end
    if (cell_write[c] >= 0) begin
      return;
    end
    cell_write[c] = cycle;
    cell_write_addr[c] = addr;
    for (int i = 0; i < awaiting_write.size(); i++) begin
      if (awaiting_write[i] == c) begin
        awaiting_write.delete(i);
        check_link_write(c);
        break;
      end
    end
  endfunction

  function automatic logic [63:0] descriptor(input logic [38:0] key, input logic [13:0] addr, input logic [2:0] class_value,
                                             input logic [6:0] bytes, input logic eop);
    return {key, addr, class_value, bytes, eop};
  endfunction

  function automatic logic [6:0] random_bytes();
    return 7'(random_below(64) + 1);
  endfunction

  function automatic void send(input logic [38:0] key, input logic [2:0] class_value, input int bank);
    descriptor_fifo.push_back(descriptor(key, take_buffer(bank), class_value, random_bytes(), 1'(random_below(2))));
  endfunction

  function automatic void send_cell(input logic [38:0] key, input logic [2:0] class_value, input logic [6:0] bytes,
                                    input logic eop);
    descriptor_fifo.push_back(descriptor(key, take_buffer(-1), class_value, bytes, eop));
  endfunction

  // A packet of one cell, so that a cell turned away leaves no packet in progress behind it.
  function automatic void send_single(input logic [38:0] key, input logic [2:0] class_value);
    send_cell(key, class_value, random_bytes(), 1'b1);
  endfunction

  function automatic void send_config(input logic [3:0] select, input logic [15:0] value);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[63:57] = 7'h7F;
    data[56:53] = select;
    data[40:25] = value;
    descriptor_fifo.push_back(data);
  endfunction

  function automatic logic [2:0] key_class(input logic [38:0] key);
    return key[2:0] ^ key[10:8];
  endfunction

  function automatic logic [63:0] traffic_descriptor();
    logic [38:0] key;
    if (focus_flow >= 0 && chance(focus_percent)) begin
      key = flow_key[focus_flow];
    end else if (chance(onecell_percent)) begin
      key = random_key();
    end else begin
      key = traffic_keys[random_below(traffic_keys.size())];
    end
    return descriptor(key, take_buffer(-1), key_class(key), random_bytes(), 1'(random_below(2)));
  endfunction

  function automatic int available(input int s, input int t);
    int f;
    f = tag_owner[s][t];
    if (f < 0 || view[s] != RUNNING) begin
      return 0;
    end
    return flow_count[f] - reserved[s][t];
  endfunction

  // A stale command names a free tag with its current generation, or a live tag with the generation before its own,
  // so it can never match.
  function automatic int choose_command(input int s, output int gen, output bit stale);
    int candidates [$];
    int t;
    stale = 1'b0;
    gen = 0;
    if (forced_tag.size() > 0) begin
      gen = forced_gen.pop_front();
      stale = forced_stale.pop_front();
      return forced_tag.pop_front();
    end
    if (dequeue_policy == HOLD || view[s] != RUNNING || chance(command_gap_percent)) begin
      return -1;
    end
    if (chance(stale_percent)) begin
      t = int'(random_below(NUM_TAGS));
      stale = 1'b1;
      if (tag_owner[s][t] < 0) begin
        gen = tag_gen[s][t];
        return t;
      end
      if (available(s, t) > 0) begin
        gen = (tag_gen[s][t] + 3) % 4;
        return t;
      end
      stale = 1'b0;
    end
    if (dequeue_policy == FOCUS) begin
      if (focus_flow >= 0 && flow_live[focus_flow] && available(s, flow_tag[focus_flow]) > 0) begin
        gen = flow_gen[focus_flow];
        return flow_tag[focus_flow];
      end
      return -1;
    end
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (available(s, i) > 0) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    t = candidates[random_below(candidates.size())];
    gen = tag_gen[s][t];
    return t;
  endfunction

  // LINK MODEL
  logic [21:0] link_memory [NUM_BUFFERS];
  bit link_written [NUM_BUFFERS];
  bit poisoned [NUM_BUFFERS];
  int read_id [$];
  int read_addr [$];
  longint read_due [$];
  int write_addr [$];
  logic [21:0] write_data [$];
  longint write_due [$];
  int return_id [$];
  logic [21:0] return_data [$];
  bit return_err [$];
  bit return_written [$];
  bit returned_written = 1'b0;  // the entry of the return at the pins had been written
  bit read_busy [2];
  int unacked_writes = 0;
  int reads_poisoned = 0;
  int link_reads = 0;
  int slow_read_addr = -1;      // held one cycle past its due

  // The buffer block may hand a buffer to another slice as soon as it leaves as CELL, and that slice's write of the
  // entry could overtake one still waiting at the top, so every write of the entry must have landed by then.
  function automatic void check_entry_landed(input logic [13:0] addr);
    foreach (write_addr[i]) begin
      if (write_addr[i] == int'(addr)) begin
        fail($sformatf("buffer %h left as CELL while a write of its link entry was still unacknowledged", addr));
      end
    end
  endfunction

  function automatic void flush_link();
    read_id.delete();
    read_addr.delete();
    read_due.delete();
    write_addr.delete();
    write_data.delete();
    write_due.delete();
    return_id.delete();
    return_data.delete();
    return_err.delete();
    return_written.delete();
    read_busy[0] = 1'b0;
    read_busy[1] = 1'b0;
    unacked_writes = 0;
  endfunction

  function automatic int extra_delay(input int percent, input int floor, input int longest);
    if (!chance(percent)) begin
      return 0;
    end
    return 1 + floor + int'(random_below(longest));
  endfunction

  // RESET AND SCHEDULER STATE SEEN AT THE PINS
  int reset_cycles = 0;
  int since_reset = 1 << 20;
  int sched_low_cycles = 0;
  int walk_cycles = 0;
  bit sched_seen = 1'b0;
  longint last_desc_ready = -10;
  longint desc_offered = -1;

  // MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit bank_busy [8];
    bit wrote;
    int next_tag;
    int next_gen;
    bit next_stale;
    cycle++;

    if (!rst_n) begin
      reset_cycles++;
      since_reset = 0;
      if (reset_cycles == 1) begin
        reset_slice_model(0);
        reset_buffers();
        sched_seen = 1'b0;
      end else begin

        // Outputs are judged from the third cycle of a reset, because in the synthesised view the notification
        // register behind its clock gate takes a second reset edge to clear.
        if (reset_cycles > 2 && (deq_valid || ntf_valid || lnk_wr_valid || lnk_rd_valid)) begin
          fail("output valid while the core reset is asserted");
        end
        if (desc_valid && desc_ready) begin
          fail("descriptor taken while the core reset is asserted");
        end
        if (cmd_valid && cmd_ready) begin
          fail("command taken while the core reset is asserted");
        end
      end
      flush_link();
      lnk_wr_ack <= 1'b0;
      lnk_ret_valid <= 1'b0;
      desc_offered = -1;
    end else begin
      reset_cycles = 0;
      since_reset++;

      // A fall counts as a scheduler reset only if the side was up since the core reset.
      if (!sched_ready) begin
        sched_low_cycles++;
        if (view[0] != SILENT && sched_seen) begin
          silence(0);
        end
      end else begin
        sched_low_cycles = 0;
        sched_seen = 1'b1;
        if (view[0] == SILENT) begin
          start_walk(0);
          walk_cycles = 0;
        end
      end

      // slice_ready checks
      if (slice_ready && since_reset <= CLEAR_CYCLES) begin
        fail($sformatf("slice_ready high %0d cycles after the core reset, during the table clear", since_reset));
      end
      if (view[0] == WALKING) begin
        walk_cycles++;
        if (slice_ready && walk_cycles > 2 && !(ntf_valid && ntf_data[47:46] == 2'd2)) begin
          fail("slice_ready high during the state walk");
        end
      end

      // notifications
      if (ntf_valid && ntf_ready) begin
        take_notification(0, ntf_data);
      end

      // results
      if (deq_valid) begin
        take_result(0, deq_code, deq_addr, deq_bytes, deq_eop, deq_tag);
      end

      // descriptor handshake
      if (desc_valid && desc_offered < 0) begin
        desc_offered = cycle;
      end
      if (desc_ready) begin
        if (cycle - last_desc_ready < 3) begin
          fail("desc_ready high twice within three cycles");
        end
        last_desc_ready = cycle;
      end
      if (desc_valid && desc_ready) begin
        if (since_reset <= CLEAR_CYCLES) begin
          fail($sformatf("descriptor taken %0d cycles after the core reset, during the table clear", since_reset));
        end
        if (sched_low_cycles > 2) begin
          fail("descriptor taken while the scheduler side is in reset");
        end
        if (view[0] == WALKING) begin
          fail("descriptor taken before the state walk ended");
        end
        accept_descriptor(0, desc_data);
        desc_offered = -1;
      end

      // command handshake
      if (cmd_valid && cmd_ready) begin
        if (sched_low_cycles > 2) begin
          fail("command taken while the scheduler side is in reset");
        end
        if (view[0] == WALKING) begin
          fail("command taken before the state walk ended");
        end
        command_tag[0].push_back(int'(cmd_data[8:0]));
        command_gen[0].push_back(int'(cmd_data[10:9]));
        command_stale[0].push_back(presented_stale);
        command_epoch[0].push_back(epoch[0]);
      end

      // The top counts corrected errors on the returns that are not flagged as forwarded, so such a return must
      // be of an entry that has been written.
      if (lnk_ret_valid && !lnk_rd_forwarded[lnk_ret_id] && !returned_written) begin
        fail($sformatf("return of an entry never written, with lnk_rd_forwarded low for id %0d", lnk_ret_id));
      end

      // link requests
      if (lnk_rd_valid) begin
        if (read_busy[lnk_rd_id]) begin
          fail($sformatf("link read with id %0d while one with that id is outstanding", lnk_rd_id));
        end
        read_busy[lnk_rd_id] = 1'b1;
        check_link_address(lnk_rd_addr, "read");
        read_id.push_back(int'(lnk_rd_id));
        read_addr.push_back(int'(lnk_rd_addr));
        read_due.push_back(cycle + extra_delay(read_delay_percent, read_delay_floor, read_delay_longest)
                           + longint'(int'(lnk_rd_addr) == slow_read_addr));
        link_reads++;
      end
      if (lnk_wr_valid) begin
        if (unacked_writes >= WRITE_CREDITS) begin
          fail("link write sent with four writes unacknowledged");
        end
        unacked_writes++;
        write_addr.push_back(int'(lnk_wr_addr));
        write_data.push_back(lnk_wr_data);
        write_due.push_back(cycle + extra_delay(write_delay_percent, write_delay_floor, write_delay_longest));
        observe_link_write(lnk_wr_addr, lnk_wr_data);
      end

      // bank arbitration
      for (int b = 0; b < 8; b++) begin
        bank_busy[b] = 1'b0;
      end
      for (int i = 0; i < read_id.size(); i++) begin
        if (read_due[i] <= cycle && !bank_busy[read_addr[i] % 8]) begin
          bank_busy[read_addr[i] % 8] = 1'b1;
          return_id.push_back(read_id[i]);
          return_written.push_back(link_written[read_addr[i]]);
          if (poisoned[read_addr[i]]) begin
            poisoned[read_addr[i]] = 1'b0;
            reads_poisoned++;
            if (buffer_cell[read_addr[i]] >= 0) begin
              flow_error[cell_flow[buffer_cell[read_addr[i]]]] = 1'b1;
              flow_error_cycle[cell_flow[buffer_cell[read_addr[i]]]] = cycle;
            end
            return_data.push_back(22'($urandom));
            return_err.push_back(1'b1);
          end else begin
            return_data.push_back(link_written[read_addr[i]] ? link_memory[read_addr[i]] : 22'($urandom));
            return_err.push_back(1'b0);
          end
          read_id.delete(i);
          read_addr.delete(i);
          read_due.delete(i);
          i--;
        end
      end
      wrote = 1'b0;
      if (write_addr.size() > 0 && write_due[0] <= cycle && !bank_busy[write_addr[0] % 8]) begin
        link_memory[write_addr[0]] = write_data[0];
        link_written[write_addr[0]] = 1'b1;
        void'(write_addr.pop_front());
        void'(write_data.pop_front());
        void'(write_due.pop_front());
        unacked_writes--;
        wrote = 1'b1;
      end
      lnk_wr_ack <= wrote;
      if (return_id.size() > 0) begin
        lnk_ret_valid <= 1'b1;
        lnk_ret_id <= 1'(return_id[0]);
        lnk_ret_data <= return_data.pop_front();
        lnk_ret_err <= return_err.pop_front();
        returned_written <= return_written.pop_front();
        read_busy[return_id.pop_front()] = 1'b0;
      end else begin
        lnk_ret_valid <= 1'b0;
        lnk_ret_err <= 1'b0;
      end
    end

    // next descriptor
    if (desc_valid && desc_ready && rst_n) begin
      desc_valid <= 1'b0;
      if (descriptor_fifo.size() > 0) begin
        void'(descriptor_fifo.pop_front());
      end
    end
    if (!(desc_valid && !(desc_ready && rst_n))) begin
      if (descriptor_fifo.size() == 0 && generate_traffic && !chance(descriptor_gap_percent)) begin
        descriptor_fifo.push_back(traffic_descriptor());
      end
      if (descriptor_fifo.size() > 0 && !chance(descriptor_gap_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= descriptor_fifo[0];
      end
    end

    // next command
    if (cmd_valid && cmd_ready && rst_n) begin
      cmd_valid <= 1'b0;
    end
    if (!(cmd_valid && !(cmd_ready && rst_n))) begin
      next_tag = choose_command(0, next_gen, next_stale);
      if (next_tag >= 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= {2'(next_gen), 9'(next_tag)};
        presented_stale = next_stale;
        if (!next_stale) begin
          reserved[0][next_tag]++;
        end
      end
    end

    // notification lane
    ntf_ready <= (view[0] == SILENT) || (cycle >= ntf_hold_until && !chance(ntf_busy_percent));
  end

  // TEST HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit settled(input int s);
    bit quiet;
    quiet = descriptor_fifo.size() == 0 && !desc_valid && waiting_cells[s].size() == 0 && config_select[s].size() == 0 &&
            command_tag[s].size() == 0 && !cmd_valid && forced_tag.size() == 0;
    for (int t = 0; t < NUM_TAGS && quiet; t++) begin
      if (result_fifo[s][t].size() > 0 || report_fifo[s][t].size() > 0) begin
        quiet = 1'b0;
      end
    end
    return quiet;
  endfunction

  task automatic wait_settled(input string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 12) begin
      @(posedge clk);
      waited++;
      calm = settled(0) ? calm + 1 : 0;
      if (waited > 20000) begin
        fail($sformatf("%s did not settle: %0d descriptors waiting, %0d commands outstanding", what, waiting_cells[0].size(),
                       command_tag[0].size()));
      end
    end
  endtask

  // The sender ends every packet it has started, since a broken queue is kept until the end of its last packet.
  task automatic drain(input string what);
    int waited;
    generate_traffic = 1'b0;
    foreach (flow_index[k]) begin
      if (flow_slice[flow_index[k]] == 0 && flow_index_next[flow_index[k]] != 0) begin
        send_cell(flow_key[flow_index[k]], flow_class[flow_index[k]], random_bytes(), 1'b1);
      end
    end
    dequeue_policy = ANY;
    waited = 0;
    while (held_cells[0] > 0 || !settled(0)) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("%s: %0d cells never left", what, held_cells[0]));
      end
    end
    dequeue_policy = HOLD;
    wait_settled(what);
    if (live_count[0] != 0) begin
      fail($sformatf("%s: %0d queues still live after every cell left", what, live_count[0]));
    end
  endtask

  // Every outcome and link write must still leave once traffic stops, which catches a clock gate that closes on
  // held-back work.
  task automatic quiet_check(input string what);
    int waited;
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    waited = 0;
    while (descriptor_fifo.size() > 0 || desc_valid || cmd_valid || forced_tag.size() > 0 || command_tag[0].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: transfers did not finish", what));
      end
    end
    ntf_hold_until = cycle + 20 + random_below(40);
    wait_cycles(250);
    if (waiting_cells[0].size() > 0) begin
      fail($sformatf("%s: buffer %h has no outcome long after traffic stopped", what, cell_addr[waiting_cells[0][0]]));
    end
    if (first_due_write() >= 0) begin
      fail($sformatf("%s: the link write for buffer %h never left after traffic stopped", what, cell_addr[first_due_write()]));
    end
  endtask

  // The top stretches every core reset through its synchroniser, so the slice never sees a pulse of one cycle.
  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic wait_slice_ready();
    int waited;
    waited = 0;
    while (!(slice_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * CLEAR_CYCLES) begin
        fail("slice_ready did not rise after the core reset");
      end
    end
    if (since_reset < CLEAR_CYCLES) begin
      fail($sformatf("slice_ready rose %0d cycles after the core reset, before the table clear", since_reset));
    end
  endtask

  task automatic wait_walk(input int walks_before);
    int waited;
    waited = 0;
    while (walks_seen[0] == walks_before) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail("no end-of-walk notification after the scheduler side came back");
      end
    end
  endtask

  task automatic idle_check(input int length);
    repeat (length) begin
      @(posedge clk);
      if (deq_valid || ntf_valid || lnk_wr_valid || lnk_rd_valid) begin
        fail("output valid with no traffic");
      end
    end
  endtask

  task automatic start_up();
    rst_n <= 1'b0;
    sched_ready <= 1'b0;
    wait_cycles(3 + int'(random_below(20)));
    sched_ready <= 1'b1;
    rst_n <= 1'b1;
    @(posedge clk);
    wait_slice_ready();
    idle_check(20);
  endtask

  task automatic send_burst(input logic [38:0] key, input int count, input int bank);
    for (int i = 0; i < count; i++) begin
      send(key, key_class(key), bank < 0 ? -1 : (bank + i) % 8);
    end
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (descriptor_fifo.size() > 0 || desc_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("descriptors were not taken");
      end
    end
  endtask

  function automatic int flow_tag_of(input logic [38:0] key);
    int f;
    f = find_flow(0, key);
    if (f < 0 || !flow_live[f]) begin
      fail($sformatf("bench expected flow %h to be live", key));
    end
    return flow_tag[f];
  endfunction

  function automatic void force_command(input int tag, input int gen, input bit stale);
    forced_tag.push_back(tag);
    forced_gen.push_back(gen);
    forced_stale.push_back(stale);
  endfunction

  function automatic void print_summary();
    $display("summary: accepted %0d, first %0d, cell %0d, drop %0d, over %0d, empty %0d, lost %0d, applied %0d, refused %0d, merged slots %0d, state reports %0d, walks %0d, link reads %0d",
             count_accepted[0], count_first[0], count_cell[0], count_drop[0], count_over[0], count_empty[0], count_lost[0],
             count_applied[0], count_refused[0], count_merged[0], state_reports[0], walks_seen[0], link_reads);
  endfunction

  task automatic finish_run();
    drain("final drain");
    idle_check(30);

    // A read id or chase entry left busy keeps the clock running, which shows only as a slice that never parks.
    park_check("end of run");
    if (first_due_write() >= 0) begin
      fail($sformatf("buffer %h joined a queue but its old tail's link entry was never written", cell_addr[first_due_write()]));
    end
    if (measure_latency && latency_samples == 0) begin
      fail("no cell joined a non-empty queue, so latency was not measured");
    end
    if (!finished) begin
      print_summary();
      if (measure_latency) begin
        $display("FIGURE enqueue_latency_cycles %0d", latency_max);
        $display("FIGURE enqueue_input_latency_cycles %0d", input_latency_max);
      end
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // BACK-TO-BACK RATES
  longint handshake_times [$];
  longint cell_times [$];
  bit record_rates = 1'b0;
  int rate_flow = -1;

  always @(posedge clk) begin
    if (record_rates && rst_n) begin
      if (desc_valid && desc_ready) begin
        handshake_times.push_back(cycle);
      end
      if (deq_valid && deq_code == CODE_CELL && rate_flow >= 0 && flow_live[rate_flow] && int'(deq_tag) == flow_tag[rate_flow]) begin
        cell_times.push_back(cycle);
      end
    end
  end

  function automatic void check_spacing(input bit cells, input int first, input int count, input string what);
    longint start;
    longint stop;
    if ((cells ? cell_times.size() : handshake_times.size()) < first + count) begin
      fail($sformatf("%s: too few events", what));
    end
    start = cells ? cell_times[first] : handshake_times[first];
    stop = cells ? cell_times[first + count - 1] : handshake_times[first + count - 1];
    if (stop - start != 3 * (count - 1)) begin
      fail($sformatf("%s: %0d events took %0d cycles, expected one a slot (%0d)", what, count, stop - start, 3 * (count - 1)));
    end
  endfunction

  // TESTS
  task automatic release_against_new_cell(input logic [38:0] key, input logic [2:0] class_value);
    int f;
    int tag;
    int gen;
    for (int offset = 0; offset < 8; offset++) begin
      f = find_flow(0, key);
      if (!flow_live[f]) begin
        send(key, class_value, -1);
        wait_settled("one-cell queue");
      end
      while (flow_count[f] > 1) begin
        force_command(flow_tag[f], flow_gen[f], 1'b0);
        wait_settled("trim");
      end
      tag = flow_tag[f];
      gen = flow_gen[f];
      force_command(tag, gen, 1'b0);
      wait_cycles(offset);
      send(key, class_value, -1);
      wait_settled("release against a new cell");
    end
  endtask

  // PARKED SLICE
  // An idle slice stops with both ready outputs low, and a request wakes it through a register on the free-running
  // clock. The first slot after the wake-up takes the descriptor in its first cycle and the command in its second.
  task automatic park_check(input string what);
    wait_cycles(12);
    repeat (8) begin
      @(posedge clk);
      if (desc_ready || cmd_ready) begin
        fail($sformatf("%s: an idle slice did not park", what));
      end
    end
  endtask

  task automatic wake_from_park(input logic [38:0] key, input bit with_descriptor, input bit with_command,
                                input string what);
    int f;
    int waited;
    int desc_wait;
    int cmd_wait;
    bit desc_pending;
    bit cmd_pending;
    wait_settled(what);
    park_check(what);

    f = find_flow(0, key);
    if (with_command) begin
      force_command(flow_tag[f], flow_gen[f], 1'b0);
    end
    if (with_descriptor) begin
      send(key, key_class(key), -1);
    end

    desc_pending = with_descriptor;
    cmd_pending = with_command;
    desc_wait = 0;
    cmd_wait = 0;
    waited = 0;
    while (desc_pending || cmd_pending) begin
      @(posedge clk);
      if (desc_pending && desc_valid) begin
        if (desc_ready) begin
          desc_pending = 1'b0;
        end else begin
          desc_wait++;
        end
      end
      if (cmd_pending && cmd_valid) begin
        if (cmd_ready) begin
          cmd_pending = 1'b0;
        end else begin
          cmd_wait++;
        end
      end
      waited++;
      if (waited > 30) begin
        fail($sformatf("%s: the parked slice did not wake", what));
      end
    end
    if (desc_wait > 2) begin
      fail($sformatf("%s: descriptor waited %0d cycles at a parked slice, more than 2", what, desc_wait));
    end
    if (cmd_wait > 3) begin
      fail($sformatf("%s: command waited %0d cycles at a parked slice, more than 3", what, cmd_wait));
    end
    $display("%s: descriptor waited %0d cycles, command %0d", what, desc_wait, cmd_wait);
    wait_settled(what);
  endtask

  // DISPLACED CHAIN START
  // Three queues of four cells are dequeued in consecutive slots, so the first two chains take ids 0 and 1. The
  // second read is held a cycle, and its return reaches the pins in the third dequeue's compute cycle (S+3), where
  // it displaces that chain start. The entry then waits and must issue at once on id 0, the first free id, so its
  // read leaves in S+5.
  task automatic displaced_chain_start();
    logic [38:0] keys [3];
    int flows [3];
    int take [3];
    int takes;
    int edges;
    int return_edge;
    int read_edge;
    int read_id_seen;
    logic [13:0] third_read;

    for (int i = 0; i < 3; i++) begin
      keys[i] = random_key();
      send_burst(keys[i], 4, 2 * i);
    end
    wait_sent();
    wait_settled("queues for a displaced chain start");

    for (int i = 0; i < 3; i++) begin
      flows[i] = find_flow(0, keys[i]);
      force_command(flow_tag[flows[i]], flow_gen[flows[i]], 1'b0);
    end
    slow_read_addr = int'(cell_addr[flow_queue[flows[1]][2]]);
    third_read = cell_addr[flow_queue[flows[2]][2]];

    // watch the pins
    takes = 0;
    edges = 0;
    return_edge = -1;
    read_edge = -1;
    read_id_seen = -1;
    while (read_edge < 0 && edges < 100) begin
      @(posedge clk);
      edges++;
      if (cmd_valid && cmd_ready && takes < 3) begin
        take[takes] = edges;
        takes++;
      end
      if (lnk_ret_valid && lnk_ret_id) begin
        return_edge = edges;
      end
      if (lnk_rd_valid && lnk_rd_addr == third_read) begin
        read_edge = edges;
        read_id_seen = int'(lnk_rd_id);
      end
    end
    slow_read_addr = -1;

    // setup
    if (takes < 3 || take[1] != take[0] + 3 || take[2] != take[1] + 3) begin
      fail("displaced chain start: the three dequeues were not taken in consecutive slots");
    end
    if (return_edge != take[2] + 2) begin
      fail("displaced chain start: the held return did not reach the pins in the third dequeue's S+3");
    end

    // cycle and id of the displaced read
    if (read_edge != take[2] + 4 || read_id_seen != 0) begin
      fail($sformatf("displaced chain start: read of %h left in S+%0d on id %0d, expected S+5 on id 0", third_read,
                     read_edge - take[2] + 1, read_id_seen));
    end
    wait_settled("displaced chain start");
  endtask

  task automatic test_hazards();
    logic [38:0] backlog;
    logic [38:0] single;
    logic [38:0] base;
    logic [38:0] parked;
    logic [38:0] held;
    int waited;
    int tag;
    int gen;
    int f;
    logic [38:0] left_flow;
    logic [38:0] right_flow;
    logic [38:0] key;
    int accepted_before;
    longint next_stall;
    measure_latency = 1'b1;

    // back-to-back enqueues
    backlog = random_key();
    record_rates = 1'b1;
    handshake_times.delete();
    send_burst(backlog, 48, 0);
    wait_sent();
    wait_settled("back-to-back enqueue");
    check_spacing(1'b0, 0, 48, "back-to-back descriptors of one flow");

    // colliding inserts and hits
    base = base_key();
    for (int i = 0; i < 6; i++) begin
      send(colliding_key(base, i), key_class(base), -1);
      send(colliding_key(base, i), key_class(base), -1);
    end
    for (int i = 6; i < 10; i++) begin
      send(colliding_key(base, i), key_class(base), -1);
    end
    wait_sent();
    wait_settled("colliding inserts");

    // back-to-back dequeues
    rate_flow = find_flow(0, backlog);
    focus_flow = rate_flow;
    cell_times.delete();
    dequeue_policy = FOCUS;
    wait_cycles(200);
    dequeue_policy = HOLD;
    wait_settled("back-to-back dequeue");
    check_spacing(1'b1, 2, 40, "back-to-back dequeues of one queue");

    // descriptor and dequeue in every slot
    send_burst(backlog, 24, -1);
    wait_sent();
    wait_settled("backlog for full-rate slots");
    handshake_times.delete();
    cell_times.delete();
    dequeue_policy = FOCUS;
    send_burst(backlog, 60, -1);
    wait_sent();
    dequeue_policy = HOLD;
    wait_settled("descriptor and dequeue in every slot");
    check_spacing(1'b0, 0, 60, "descriptors beside a dequeue in every slot");
    check_spacing(1'b1, 2, 50, "dequeues beside a descriptor in every slot");
    record_rates = 1'b0;

    // same-slot enqueue and dequeue
    single = random_key();
    send(single, key_class(single), -1);
    wait_settled("single cell");
    focus_flow = find_flow(0, single);
    dequeue_policy = FOCUS;
    send_burst(single, 60, -1);
    wait_sent();
    wait_settled("same-slot enqueue and dequeue");
    dequeue_policy = HOLD;

    // release against a new cell
    release_against_new_cell(single, key_class(single));

    // The keys placed fifth and seventh above sit in stash slots 0 and 2, where a wrong slot number in the lookup
    // result would keep a deleted entry.
    release_against_new_cell(colliding_key(base, 4), key_class(base));
    release_against_new_cell(colliding_key(base, 6), key_class(base));

    // requests at a parked slice
    parked = random_key();
    send_burst(parked, 4, -1);
    wake_from_park(parked, 1'b1, 1'b0, "descriptor at a parked slice");
    wake_from_park(parked, 1'b0, 1'b1, "command at a parked slice");
    wake_from_park(parked, 1'b1, 1'b1, "descriptor and command at a parked slice");

    // stale commands
    send_burst(backlog, 4, -1);
    wait_settled("queue for stale commands");
    f = find_flow(0, backlog);
    tag = flow_tag[f];
    gen = flow_gen[f];
    force_command(tag, (gen + 3) % 4, 1'b1);
    force_command(tag, (gen + 2) % 4, 1'b1);
    force_command(int'(random_below(64)) + 400, 0, 1'b1);
    wait_settled("stale commands");
    if (!flow_live[f] || flow_count[f] == 0) begin
      fail("stale commands changed a live queue");
    end
    drain("hazards");
    force_command(tag, gen, 1'b1);
    wait_settled("command for a freed tag");

    // head with a slow link write
    // B joins behind X, Y and A, so A's entry is written, and A is dequeued while that write may still wait.
    held = random_key();
    write_delay_percent = 100;
    write_delay_longest = 40;
    for (int round = 0; round < 4; round++) begin
      send_burst(held, 3, -1);
      wait_settled("three cells ahead of a slow write");
      f = find_flow(0, held);
      send(held, key_class(held), -1);
      waited = 0;
      while (flow_count[f] < 4) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          fail("slow write: the fourth cell was not queued");
        end
      end
      for (int i = 0; i < 4; i++) begin
        force_command(flow_tag[f], flow_gen[f], 1'b0);
      end
      wait_settled("dequeues behind a slow write");
      drain("dequeues behind a slow write");
    end
    write_delay_percent = 0;
    write_delay_longest = 3;

    // displaced chain start
    displaced_chain_start();
    drain("displaced chain start");

    // mixed and one-cell flows
    for (int i = 0; i < 12; i++) begin
      traffic_keys.push_back(random_key());
    end
    onecell_percent = 30;
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    stale_percent = 5;
    wait_cycles(3000);
    stale_percent = 0;
    generate_traffic = 1'b0;
    drain("mixed and one-cell flows");

    // held dequeues against a full lane
    // The lane stalls for 14 to 16 cycles every 80 to 110, and every link write is acknowledged 12 cycles after it
    // leaves, so commands are often held on their head's write while the lane fills behind them. Writes wait for
    // credits here, so the latency figure is left out.
    measure_latency = 1'b0;
    left_flow = random_key();
    right_flow = random_key();
    write_delay_percent = 100;
    write_delay_floor = 10;
    write_delay_longest = 1;
    dequeue_policy = ANY;
    accepted_before = count_accepted[0];
    next_stall = cycle + 40;
    repeat (4000) begin
      @(posedge clk);
      if (descriptor_fifo.size() < 2) begin
        key = chance(50) ? left_flow : right_flow;
        send_single(key, key_class(key));
      end
      if (cycle >= next_stall) begin
        ntf_hold_until = cycle + 15 + random_below(3);
        next_stall = cycle + 80 + random_below(31);
      end
    end
    $display("held dequeues against a full lane: %0d descriptors in 4000 cycles", count_accepted[0] - accepted_before);
    dequeue_policy = HOLD;
    drain("held dequeues against a full lane");
    write_delay_percent = 0;
    write_delay_floor = 0;
    write_delay_longest = 3;
    measure_latency = 1'b1;
  endtask

  task automatic test_random();
    int flows;
    flows = 4 + int'(random_below(40));
    for (int i = 0; i < flows; i++) begin
      traffic_keys.push_back(random_key());
    end
    focus_flow = flow_of(0, traffic_keys[0], key_class(traffic_keys[0]));
    read_delay_percent = 10 + int'(random_below(20));
    write_delay_percent = 10 + int'(random_below(30));
    ntf_busy_percent = 10 + int'(random_below(40));
    descriptor_gap_percent = int'(random_below(30));
    command_gap_percent = int'(random_below(30));
    onecell_percent = int'(random_below(40));
    stale_percent = 4;
    $display("random: %0d flows, read delay %0d%%, write delay %0d%%, ntf busy %0d%%, gaps %0d%% %0d%%, one-cell %0d%%", flows,
             read_delay_percent, write_delay_percent, ntf_busy_percent, descriptor_gap_percent, command_gap_percent,
             onecell_percent);

    // mixed flows
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    wait_cycles(1200);

    // deep queue, slow reads
    dequeue_policy = HOLD;
    focus_percent = 40;
    wait_cycles(400);
    read_delay_percent = 30 + int'(random_below(30));
    dequeue_policy = FOCUS;
    wait_cycles(600);

    // Every read waits two to four cycles, so the chase falls two reads behind and chains.
    dequeue_policy = HOLD;
    wait_cycles(300);
    read_delay_percent = 100;
    read_delay_floor = 1;
    dequeue_policy = FOCUS;
    wait_cycles(600);

    // several deep queues, slow reads
    dequeue_policy = HOLD;
    focus_percent = 0;
    onecell_percent = 0;
    wait_cycles(400);
    dequeue_policy = ANY;
    wait_cycles(600);
    read_delay_percent = 20;
    read_delay_floor = 0;
    focus_percent = 40;

    // short queue, slow writes
    dequeue_policy = ANY;
    wait_cycles(300);
    focus_percent = 100;
    write_delay_percent = 50 + int'(random_below(40));
    dequeue_policy = FOCUS;
    wait_cycles(600);

    // Writes wait up to twenty cycles, so all four credits are taken and chase reads meet unacknowledged writes.
    write_delay_percent = 100;
    write_delay_longest = 20;
    wait_cycles(600);

    // long notification stalls
    focus_percent = 0;
    dequeue_policy = ANY;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(150 + int'(random_below(100)));
      ntf_hold_until = cycle + 20 + random_below(50);
    end

    // stop with work held back
    stale_percent = 0;
    quiet_check("random traffic");
  endtask

  task automatic test_table();
    logic [38:0] base;
    int placed;
    int dropped_before;
    int f;
    int freed;
    int count;
    int expected;
    base = base_key();

    // fill ways and stash
    dropped_before = count_drop[0];
    for (int i = 0; i < 4 + MAX_STASH + 4; i++) begin
      send_single(colliding_key(base, i), 3'd1);
    end
    wait_sent();
    wait_settled("colliding flows");
    placed = live_count[0];
    $display("colliding flows placed: %0d of %0d", placed, 4 + MAX_STASH + 4);
    if (placed != 4 + STASH_DEPTH) begin
      fail($sformatf("%0d colliding flows placed, four ways and a stash of %0d expected", placed, STASH_DEPTH));
    end
    if (count_drop[0] - dropped_before != 4 + MAX_STASH + 4 - placed) begin
      fail("colliding flows: placed and dropped do not add up");
    end
    for (int i = 0; i < placed; i++) begin
      if (find_flow(0, colliding_key(base, i)) < 0 || !flow_live[find_flow(0, colliding_key(base, i))]) begin
        fail($sformatf("colliding flow %0d dropped although a later one was placed", i));
      end
    end

    // hits on a full row set
    for (int i = 0; i < placed; i++) begin
      send_single(colliding_key(base, i), 3'd1);
    end
    send_single(random_key(), 3'd2);
    wait_settled("hits with a full stash");

    // deletes make room
    freed = 0;
    for (int i = 0; i < placed; i += 3) begin
      f = find_flow(0, colliding_key(base, i));
      while (flow_live[f]) begin
        force_command(flow_tag[f], flow_gen[f], 1'b0);
        wait_settled("release colliding flow");
      end
      freed++;
    end
    dropped_before = count_drop[0];
    for (int i = 0; i < freed + 2; i++) begin
      send_single(colliding_key(base, 100 + i), 3'd1);
    end
    wait_sent();
    wait_settled("refill colliding flows");
    if (count_drop[0] - dropped_before != 2) begin
      fail($sformatf("after %0d deletes, %0d of %0d new colliding flows dropped, expected 2", freed,
                     count_drop[0] - dropped_before, freed + 2));
    end
    for (int i = 0; i < freed; i++) begin
      send_single(colliding_key(base, 100 + i), 3'd1);
    end
    wait_settled("hits on refilled entries");
    drain("colliding flows");

    // Filler flows hold the low tags, so that stash entries carry high tag numbers. Family cells are of class 3 or 5,
    // limited to two cells, while classes 1 and 7 keep no limit. A stash entry that keeps a wrong class bit then lets a
    // third cell in.
    add_fillers(base, 150);
    send_config(4'd11, 16'd2);
    send_config(4'd13, 16'd2);
    wait_settled("filler flows");

    // Every family of keys that share all four indexes must place the same number of flows, so a
    // hash that drops a key bit shows up as a larger family.
    for (int family = 0; family < 13; family++) begin
      if (family == 7) begin
        add_fillers(base, 200);
        wait_settled("more filler flows");
      end
      fill_family(base, family, 0, family % 3 == 0, count);
      if (count != placed) begin
        fail($sformatf("colliding family %0d placed %0d flows, the first family %0d", family, count, placed));
      end
    end

    // Two half-families whose indexes differ by one bit in some ways gain one entry for each such way.
    for (int split = 0; split < 16; split++) begin
      logic [38:0] difference;
      difference = split_difference(split);
      if (difference == 0) begin
        fail($sformatf("bench found no key difference for index split %0d", split));
      end
      expected = placed;
      for (int w = 0; w < 4; w++) begin
        if (index_vector(difference) >> (8 * w) & 32'hFF) begin
          expected++;
        end
      end
      fill_family(base, 0, difference, 1'b0, count);
      if (count != expected) begin
        fail($sformatf("half-families %0b apart in their indexes placed %0d flows, expected %0d", index_vector(difference),
                       count, expected));
      end
    end
  endtask

  // Keys whose rows are at least two bits away from the base's rows in every way, and that have a row in some way that
  // no other live flow uses. A filler whose four entries are all taken by earlier fillers goes to the stash, and the
  // next family then places one flow less. The slice may pick any free way, but a row of the filler's own is always free.
  function automatic void add_fillers(input logic [38:0] base, input int count);
    logic [31:0] base_rows;
    logic [31:0] rows;
    logic [38:0] key;
    bit near;
    bit alone;
    int row_users [4][256];
    base_rows = index_vector(base);
    for (int w = 0; w < 4; w++) begin
      for (int r = 0; r < 256; r++) begin
        row_users[w][r] = 0;
      end
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (tag_owner[0][t] >= 0) begin
        rows = index_vector(flow_key[tag_owner[0][t]]);
        for (int w = 0; w < 4; w++) begin
          row_users[w][rows[8*w +: 8]]++;
        end
      end
    end

    for (int added = 0; added < count;) begin
      key = random_key();
      rows = index_vector(key);
      near = 1'b0;
      alone = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if ($countones(rows[8*w +: 8] ^ base_rows[8*w +: 8]) < 2) begin
          near = 1'b1;
        end
        if (row_users[w][rows[8*w +: 8]] == 0) begin
          alone = 1'b1;
        end
      end
      if (!near && alone && find_flow(0, key) < 0) begin
        send_single(key, 3'd6);
        for (int w = 0; w < 4; w++) begin
          row_users[w][rows[8*w +: 8]]++;
        end
        added++;
      end
    end
  endfunction

  // Ways 0, 2 and 3 use polynomials of even weight, so their index parities always move together. Bit k of way 1 moves
  // alone, and bit k of ways 0, 2 and 3 moves as a triple.
  function automatic logic [38:0] split_difference(input int split);
    int k;
    k = split % 8;
    if (split < 8) begin
      return index_difference(32'd1 << (8 + k));
    end
    return index_difference((32'd1 << k) | (32'd1 << (16 + k)) | (32'd1 << (24 + k)));
  endfunction

  // Fill one row set, count what is placed, then release the family. Family f keeps its differences clear at key bits
  // 3f to 3f+2, and a nonzero split sends every second key to rows moved by that difference.
  task automatic fill_family(input logic [38:0] base, input int family, input logic [38:0] split, input bit hits,
                             output int count);
    logic [38:0] vectors [$];
    logic [38:0] pivot;
    logic [38:0] key;
    int bit_index;
    int found;
    int number;
    int start_count;
    int members [$];
    logic [2:0] family_class;
    family_class = family[0] ? 3'd5 : 3'd3;
    vectors = collision_basis;
    for (int k = 0; k < 3 && split == 0; k++) begin
      bit_index = 3 * family + k;
      found = -1;
      for (int i = 0; i < vectors.size(); i++) begin
        if (vectors[i][bit_index]) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        pivot = vectors[found];
        vectors.delete(found);
        for (int i = 0; i < vectors.size(); i++) begin
          if (vectors[i][bit_index]) begin
            vectors[i] ^= pivot;
          end
        end
      end
    end
    start_count = live_count[0];
    number = 0;
    for (int sent = 0; sent < 4 + MAX_STASH + 6; number++) begin
      key = base ^ ((split != 0 && number[0]) ? split : 39'd0);
      for (int b = 0; b < vectors.size() && b < 8; b++) begin
        if (number[b + (split != 0 ? 1 : 0)]) begin
          key ^= vectors[b];
        end
      end
      if (key[38:32] != 7'h7F) begin
        send_single(key, family_class);
        members.push_back(number);
        sent++;
      end
    end
    wait_settled("colliding family");
    count = live_count[0] - start_count;
    for (int round = 0; round < 2 && hits; round++) begin
      for (int i = 0; i < members.size(); i++) begin
        key = base ^ ((split != 0 && members[i][0]) ? split : 39'd0);
        for (int b = 0; b < vectors.size() && b < 8; b++) begin
          if (members[i][b + (split != 0 ? 1 : 0)]) begin
            key ^= vectors[b];
          end
        end
        send_single(key, family_class);
      end
      wait_settled("hits on a colliding family");
    end

    // release the family and leave the fillers
    for (int i = 0; i < members.size(); i++) begin
      key = base ^ ((split != 0 && members[i][0]) ? split : 39'd0);
      for (int b = 0; b < vectors.size() && b < 8; b++) begin
        if (members[i][b + (split != 0 ? 1 : 0)]) begin
          key ^= vectors[b];
        end
      end
      for (int n = 0; find_flow(0, key) >= 0 && flow_live[find_flow(0, key)] && n < flow_count[find_flow(0, key)]; n++) begin
        force_command(flow_tag[find_flow(0, key)], flow_gen[find_flow(0, key)], 1'b0);
      end
    end
    wait_settled("release colliding family");
  endtask

  task automatic test_pool();
    logic [38:0] base;
    logic [38:0] key;
    int f;
    int tag;
    int gen;
    int dropped_before;

    // Keys come in pairs that share every index, each pair on its own rows, so the table never fills.
    base = base_key();
    base[7:0] = 8'h00;
    for (int pair = 0; pair < 256; pair++) begin
      send(base ^ 39'(pair), 3'(pair % 8), -1);
      send(colliding_key(base ^ 39'(pair), 1), 3'(pair % 8), -1);
    end
    wait_sent();
    wait_settled("512 flows");
    if (live_count[0] != NUM_TAGS) begin
      fail($sformatf("%0d of 512 flows placed", live_count[0]));
    end

    // 513th flow
    dropped_before = count_drop[0];
    send(colliding_key(base ^ 39'd7, 2), 3'd7, -1);
    send(base ^ 39'd9, 3'd1, -1);
    wait_settled("513th flow");
    if (count_drop[0] - dropped_before != 1) begin
      fail("the 513th flow was not dropped");
    end

    // one tag freed
    f = find_flow(0, base ^ 39'd5);
    tag = flow_tag[f];
    gen = flow_gen[f];
    force_command(tag, gen, 1'b0);
    wait_settled("free one tag");
    key = colliding_key(base ^ 39'd7, 3);
    @(posedge clk);
    send(key, 3'd7, -1);
    wait_sent();
    wait_settled("514th flow");
    f = find_flow(0, key);
    if (!flow_live[f] || flow_tag[f] != tag || flow_gen[f] != (gen + 1) % 4) begin
      fail("a new flow did not take the only free tag at the next generation");
    end
    dropped_before = count_drop[0];
    send(colliding_key(base ^ 39'd8, 3), 3'd0, -1);
    wait_settled("515th flow");
    if (count_drop[0] - dropped_before != 1) begin
      fail("a new flow was placed with no tag free");
    end

    // stale commands, full pool
    force_command(tag, gen, 1'b1);
    force_command(flow_tag[find_flow(0, base)], (flow_gen[find_flow(0, base)] + 3) % 4, 1'b1);
    wait_settled("stale commands on a full pool");
  endtask

  task automatic test_limits();
    logic [38:0] key;
    logic [38:0] other;
    logic [38:0] late;
    logic [38:0] keys [$];
    logic [38:0] queued_key;
    logic [13:0] addrs [$];
    int f;
    int over_before;
    int first;
    key = random_key();
    other = random_key();

    // limit of 5 on class 3
    send_config(4'd11, 16'd5);
    wait_settled("limit write");
    over_before = count_over[0];
    for (int i = 0; i < 8; i++) begin
      send_single(key, 3'd3);
      wait_settled("cell against a limit");
    end
    f = find_flow(0, key);
    if (flow_count[f] != 5 || count_over[0] - over_before != 3) begin
      fail($sformatf("limit 5: %0d queued and %0d OVER", flow_count[f], count_over[0] - over_before));
    end

    // limit below the count
    send_config(4'd11, 16'd2);
    wait_settled("lower limit");
    over_before = count_over[0];
    send_single(key, 3'd3);
    wait_settled("cell over a lowered limit");
    for (int i = 0; i < 5; i++) begin
      if (i < 4) begin
        force_command(flow_tag[f], flow_gen[f], 1'b0);
        wait_settled("dequeue below limit");
      end
      send_single(key, 3'd3);
      wait_settled("cell near a lowered limit");
    end
    if (count_over[0] - over_before != 5 || flow_count[f] != 2) begin
      fail($sformatf("lowered limit: %0d OVER and %0d queued, expected 5 and 2", count_over[0] - over_before, flow_count[f]));
    end

    // zero limit
    send_config(4'd13, 16'd0);
    send_single(other, 3'd5);
    send_single(random_key(), 3'd6);
    wait_settled("zero limit");
    if (find_flow(0, other) >= 0 && flow_live[find_flow(0, other)]) begin
      fail("new flow placed against a zero limit");
    end

    // unused selects, raised limits
    send_config(4'd4, 16'd9);
    send_config(4'd7, 16'd9);
    send_config(4'd11, 16'h7FFF);
    send_config(4'd13, 16'd1);
    wait_settled("refused selects");
    for (int i = 0; i < 6; i++) begin
      send_single(key, 3'd3);
    end
    wait_settled("raised limit");
    over_before = count_over[0];
    send_single(other, 3'd5);
    wait_settled("limit of one");
    send_single(other, 3'd5);
    wait_settled("limit of one");
    if (count_over[0] - over_before != 1) begin
      fail("limit of one: the second cell was not dropped");
    end

    // Four open packets turned away fill the records. A first cell turned away at its queue's limit then replaces
    // record 0 in the slot just before the replaced flow's next cell, which must start a packet.
    send_config(4'd10, 16'd1);
    wait_settled("limit of one on class 2");
    late = random_key();
    send_single(late, 3'd2);
    wait_settled("queue at a limit of one");
    send_config(4'd9, 16'd0);
    over_before = count_over[0];
    for (int i = 0; i < 4; i++) begin
      keys.push_back(random_key());
      send_cell(keys[i], 3'd1, 7'd64, 1'b0);
    end
    wait_settled("four records");
    if (count_over[0] - over_before != 4 || !(record_valid[0] && record_valid[1] && record_valid[2] && record_valid[3])) begin
      fail("four packets against a zero limit did not fill the records");
    end
    send_config(4'd9, 16'h7FFF);
    wait_settled("class 1 raised");
    over_before = count_over[0];
    first = next_cell;
    send_cell(late, 3'd2, 7'd64, 1'b0);
    send_cell(keys[0], 3'd1, 7'd64, 1'b0);
    wait_settled("record replaced at the limit check");
    if (cell_accept[first + 1] - cell_accept[first] != 3) begin
      fail("the cell after a replacing first cell was not taken in the next slot");
    end
    f = find_flow(0, keys[0]);
    if (count_over[0] - over_before != 1 || !flow_live[f] || flow_count[f] != 1) begin
      fail("the cell of a flow whose record was just replaced did not start a packet");
    end

    // The replacing packet stays out whole, even once its queue is released.
    f = find_flow(0, late);
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("queue at a limit of one emptied");
    over_before = count_over[0];
    send_cell(keys[0], 3'd1, 7'd5, 1'b1);
    send_cell(late, 3'd2, 7'd64, 1'b0);
    send_cell(late, 3'd2, 7'd9, 1'b1);
    wait_settled("ends of both packets");
    if (count_over[0] - over_before != 2 || flow_live[f] || flow_count[find_flow(0, keys[0])] != 2) begin
      fail("a packet turned away at the limit check was not turned away whole");
    end

    // A packet turned away by a live queue carries the queue's tag in every result: its first cell, which the queue's
    // limit check turns away, and the cells after it, which the packet's record turns away while the table still finds
    // the queue. The general result check also takes tag 0, since the queue may be released before the bench hears of
    // it, so the tags are checked here, on a queue whose tag is not 0.
    send_config(4'd12, 16'd1);
    wait_settled("limit of one on class 4");
    queued_key = random_key();
    send_single(queued_key, 3'd4);
    wait_settled("queue at a limit of one on class 4");
    f = find_flow(0, queued_key);
    if (f < 0 || !flow_live[f] || flow_tag[f] == 0) begin
      fail("the queue for the turned-away tags was not placed, or holds tag 0");
    end
    over_before = count_over[0];
    for (int i = 0; i < 3; i++) begin
      addrs.push_back(take_buffer(-1));
      descriptor_fifo.push_back(descriptor(queued_key, addrs[i], 3'd4, random_bytes(), 1'(i == 2)));
    end
    wait_settled("packet at its queue's limit");
    if (count_over[0] - over_before != 3 || flow_count[f] != 1) begin
      fail($sformatf("a packet of three cells at its queue's limit gave %0d OVER and %0d queued, expected 3 and 1",
                     count_over[0] - over_before, flow_count[f]));
    end
    for (int i = 0; i < 3; i++) begin
      if (turned_away_tag[addrs[i]] != flow_tag[f]) begin
        fail($sformatf("cell %0d of a packet turned away by its live queue has tag %0d, the queue's is %0d", i,
                       turned_away_tag[addrs[i]], flow_tag[f]));
      end
    end
    send_config(4'd12, 16'h7FFF);
    wait_settled("class 4 raised");
  endtask

  task automatic apply_new_seeds();
    int applied_before;
    applied_before = count_applied[0];
    for (int w = 0; w < 4; w++) begin
      send_config(4'(w), 16'($urandom));
    end
    wait_settled("new seeds");
    if (count_applied[0] - applied_before != 4) begin
      fail("new seeds on an empty slice were not all applied");
    end
  endtask

  task automatic test_config();
    logic [38:0] base;
    logic [38:0] table_keys [$];
    int applied_before;
    int dropped_before;
    int family_size;

    // seed writes, queues live
    for (int i = 0; i < 8; i++) begin
      traffic_keys.push_back(random_key());
    end
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    ntf_busy_percent = 20;
    wait_cycles(300);
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    wait_settled("traffic before the seed write");
    if (live_count[0] == 0) begin
      send(random_key(), 3'd0, -1);
      wait_settled("one queue");
    end
    send_config(4'd0, 16'hBEEF);
    send_config(4'd3, 16'h1234);
    wait_settled("seed write with queues live");
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    wait_cycles(300);
    drain("before the seed write");

    // seed writes, empty slice
    applied_before = count_applied[0];
    send_config(4'd0, 16'($urandom));
    send_config(4'd1, 16'($urandom));
    send_config(4'd2, 16'($urandom));
    send_config(4'd3, 16'($urandom));
    wait_settled("seed write on an empty slice");
    if (count_applied[0] - applied_before != 4) begin
      fail("seed writes on an empty slice were not all applied");
    end

    // A family that shares all four rows under the applied seeds fills the ways and the stash, and spreads out under
    // other seeds. With a seed that only moved every index by a constant, the same two keys would be dropped again.
    basis_seed = table_seed[0];
    find_collision_basis();
    base = base_key();
    family_size = 4 + STASH_DEPTH + 2;
    dropped_before = count_drop[0];
    for (int i = 0; i < family_size; i++) begin
      send_single(colliding_key(base, i), 3'd2);
    end
    wait_sent();
    wait_settled("colliding keys under the applied seeds");
    if (live_count[0] != 4 + STASH_DEPTH || count_drop[0] - dropped_before != 2) begin
      fail($sformatf("%0d colliding flows placed and %0d dropped under the applied seeds, expected %0d and 2", live_count[0],
                     count_drop[0] - dropped_before, 4 + STASH_DEPTH));
    end
    drain("colliding keys under the applied seeds");
    apply_new_seeds();
    dropped_before = count_drop[0];
    for (int i = 0; i < family_size; i++) begin
      send_single(colliding_key(base, i), 3'd2);
    end
    wait_sent();
    wait_settled("the same keys under new seeds");
    if (live_count[0] != family_size || count_drop[0] != dropped_before) begin
      fail($sformatf("%0d of %0d keys that collided under the old seeds placed under new ones", live_count[0], family_size));
    end
    drain("the same keys under new seeds");

    // A table that overflows its stash under one set of seeds holds every one of its flows after new seeds.
    basis_seed = table_seed[0];
    find_collision_basis();
    base = base_key();
    table_keys.delete();
    for (int i = 0; i < 4 + STASH_DEPTH + 8; i++) begin
      table_keys.push_back(colliding_key(base, i));
    end
    while (table_keys.size() < 300) begin
      table_keys.push_back(random_key());
    end
    table_keys.shuffle();
    dropped_before = count_drop[0];
    foreach (table_keys[i]) begin
      send_single(table_keys[i], 3'(i));
    end
    wait_sent();
    wait_settled("a table that overflows its stash");
    if (count_drop[0] - dropped_before < 8) begin
      fail($sformatf("only %0d flows dropped from a table that overflows its stash", count_drop[0] - dropped_before));
    end
    drain("a table that overflows its stash");
    apply_new_seeds();
    dropped_before = count_drop[0];
    foreach (table_keys[i]) begin
      send_single(table_keys[i], 3'(i));
    end
    wait_sent();
    wait_settled("the same table under new seeds");
    if (live_count[0] != table_keys.size() || count_drop[0] != dropped_before) begin
      fail($sformatf("%0d of %0d flows placed under new seeds", live_count[0], table_keys.size()));
    end
    drain("the same table under new seeds");

    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    wait_cycles(600);
    dequeue_policy = HOLD;
    wait_cycles(100);
    send_config(4'd2, 16'h0F0F);
    wait_cycles(100);
    dequeue_policy = ANY;
    wait_cycles(600);
    generate_traffic = 1'b0;
  endtask

  task automatic test_lost();
    logic [38:0] victim;
    logic [38:0] bystander;
    int f;
    int lost_before;
    victim = random_key();
    bystander = random_key();

    // uncorrectable chase reads
    for (int round = 0; round < 3; round++) begin
      send_burst(victim, 12, -1);
      send_burst(bystander, 6, -1);
      wait_sent();
      wait_settled("queues before the error");
      f = find_flow(0, victim);
      poisoned[cell_addr[flow_queue[f][4 + round]]] = 1'b1;
      lost_before = count_lost[0];
      focus_flow = f;
      dequeue_policy = FOCUS;
      wait_cycles(30);
      send_burst(victim, 3, -1);
      send_cell(victim, key_class(victim), random_bytes(), 1'b1);
      wait_cycles(60);
      dequeue_policy = HOLD;
      wait_settled("broken queue");
      if (count_lost[0] == lost_before) begin
        fail("no LOST after an uncorrectable link error");
      end
      if (flow_live[f]) begin
        fail("broken queue not released when its count reached zero");
      end
      drain("after the broken queue");
      if (reads_poisoned != round + 1) begin
        fail("the poisoned link entry was never read");
      end
    end

    // errors during mixed traffic, with slow reads and writes
    read_delay_percent = 30;
    write_delay_percent = 30;
    for (int i = 0; i < 6; i++) begin
      traffic_keys.push_back(random_key());
    end
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200);
      for (int a = 0; a < 40; a++) begin
        int candidate;
        candidate = int'(random_below(NUM_BUFFERS));
        if (buffer_cell[candidate] >= 0 && cell_state[buffer_cell[candidate]] == QUEUED) begin
          poisoned[candidate] = 1'b1;
          break;
        end
      end
    end
    generate_traffic = 1'b0;
    drain("mixed traffic with errors");
    for (int a = 0; a < NUM_BUFFERS; a++) begin
      poisoned[a] = 1'b0;
    end
  endtask

  // The queue limit is four and every frame is a 64-byte cell and a 1-byte end cell. A frame that starts below the
  // limit must be queued whole, and one turned away must stay out whole even when room appears before its end.
  task automatic test_packets();
    logic [38:0] key;
    logic [38:0] other;
    logic [38:0] base;
    logic [38:0] keys [$];
    int f;
    int over_before;
    int drop_before;
    int placed;
    key = random_key();
    send_config(4'd13, 16'd4);
    wait_settled("limit write");

    // frame started below the limit
    for (int p = 0; p < 2; p++) begin
      send_cell(key, 3'd5, 7'd64, 1'b0);
      send_cell(key, 3'd5, 7'd1, 1'b1);
    end
    wait_settled("two frames");
    f = find_flow(0, key);
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("one cell out");
    send_cell(key, 3'd5, 7'd64, 1'b0);
    send_cell(key, 3'd5, 7'd1, 1'b1);
    wait_settled("third frame");
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("two cells out");
    send_cell(key, 3'd5, 7'd64, 1'b0);
    send_cell(key, 3'd5, 7'd1, 1'b1);
    wait_settled("fourth frame");

    // frame turned away at the limit, with room made before its end
    while (flow_count[f] < 4) begin
      send_cell(key, 3'd5, 7'd64, 1'b1);
      wait_settled("fill to the limit");
    end
    send_cell(key, 3'd5, 7'd64, 1'b0);
    wait_settled("first cell at the limit");
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("room before the end");
    send_cell(key, 3'd5, 7'd64, 1'b0);
    send_cell(key, 3'd5, 7'd9, 1'b1);
    wait_settled("rest of the turned-away frame");

    // back-to-back cells of a frame turned away at the limit
    send_cell(key, 3'd5, 7'd64, 1'b1);
    send_cell(key, 3'd5, 7'd64, 1'b1);
    wait_settled("refill to the limit");
    over_before = count_over[0];
    for (int i = 0; i < 3; i++) begin
      send_cell(key, 3'd5, 7'd64, 1'(i == 2));
    end
    wait_settled("back-to-back frame at the limit");
    if (count_over[0] - over_before != 3) begin
      fail($sformatf("back-to-back frame at the limit: %0d of 3 cells turned away", count_over[0] - over_before));
    end

    // frame turned away whose queue empties before its end
    send_cell(key, 3'd5, 7'd64, 1'b0);
    wait_settled("first cell at the limit");
    while (flow_live[f]) begin
      force_command(flow_tag[f], flow_gen[f], 1'b0);
      wait_settled("empty the queue");
    end
    over_before = count_over[0];
    send_cell(key, 3'd5, 7'd64, 1'b0);
    send_cell(key, 3'd5, 7'd20, 1'b1);
    send_cell(key, 3'd5, 7'd64, 1'b1);
    wait_settled("rest of a frame with no queue");
    if (count_over[0] - over_before != 2 || !flow_live[f] || flow_count[f] != 1) begin
      fail("the rest of a turned-away frame was queued after its queue was released");
    end

    // frame whose queue empties in its middle
    other = random_key();
    send_cell(other, 3'd1, 7'd64, 1'b0);
    wait_settled("first cell alone");
    force_command(flow_tag[find_flow(0, other)], flow_gen[find_flow(0, other)], 1'b0);
    wait_settled("queue emptied in a frame");
    send_cell(other, 3'd1, 7'd64, 1'b0);
    send_cell(other, 3'd1, 7'd5, 1'b1);
    wait_settled("rest in a new queue");

    // zero limit, raised in the middle of a frame
    send_config(4'd14, 16'd0);
    other = random_key();
    send_cell(other, 3'd6, 7'd64, 1'b0);
    send_cell(other, 3'd6, 7'd64, 1'b0);
    send_config(4'd14, 16'd8);
    send_cell(other, 3'd6, 7'd64, 1'b1);
    send_cell(other, 3'd6, 7'd64, 1'b1);
    wait_settled("frame against a zero limit");
    if (!flow_live[find_flow(0, other)] || flow_count[find_flow(0, other)] != 1) begin
      fail("a frame turned away at a zero limit was not turned away whole");
    end

    // More frames turned away at once than the slice has records. The first record is replaced, so the rest of
    // its frame is taken as a new frame once the limit allows it.
    send_config(4'd14, 16'd0);
    for (int i = 0; i < 5; i++) begin
      keys.push_back(random_key());
      send_cell(keys[i], 3'd6, 7'd64, 1'b0);
    end
    send_config(4'd14, 16'd8);
    for (int i = 0; i < 5; i++) begin
      send_cell(keys[i], 3'd6, 7'd64, 1'b1);
    end
    wait_settled("five frames turned away");
    if (count_replaced == 0 || !flow_live[find_flow(0, keys[0])] || flow_live[find_flow(0, keys[1])]) begin
      fail("a fifth frame turned away did not replace the first record");
    end

    // A full row set drops a new flow's frame whole, even when a place frees before its end. A queue emptied in the
    // middle of a frame that then finds no place gives DROP after its cells.
    base = base_key();
    for (int i = 0; count_drop[0] == drop_before; i++) begin
      send_single(colliding_key(base, i), 3'd4);
      wait_settled("fill a row set");
      placed = i;
    end
    drop_before = count_drop[0];
    send_cell(colliding_key(base, placed), 3'd4, 7'd64, 1'b0);
    wait_settled("first cell with no place");
    f = find_flow(0, colliding_key(base, 0));
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("free a place");
    send_cell(colliding_key(base, placed), 3'd4, 7'd64, 1'b0);
    send_cell(colliding_key(base, placed), 3'd4, 7'd2, 1'b1);
    wait_settled("rest of a dropped frame");
    if (count_drop[0] - drop_before != 3) begin
      fail($sformatf("new flow with no place: %0d of 3 cells dropped", count_drop[0] - drop_before));
    end
    send_cell(colliding_key(base, 1), 3'd4, 7'd64, 1'b0);
    wait_settled("open frame in a full row set");
    f = find_flow(0, colliding_key(base, 1));
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    force_command(flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("queue emptied in a frame");
    send_single(colliding_key(base, placed + 1), 3'd4);
    send_single(colliding_key(base, placed + 2), 3'd4);
    wait_settled("places taken by other flows");
    drop_before = count_drop[0];
    send_cell(colliding_key(base, 1), 3'd4, 7'd64, 1'b0);
    send_cell(colliding_key(base, 1), 3'd4, 7'd8, 1'b1);
    wait_settled("rest of a frame that lost its queue");
    if (count_drop[0] - drop_before != 2) begin
      fail($sformatf("frame that lost its queue: %0d of 2 cells dropped", count_drop[0] - drop_before));
    end

    // Five new flows of the full row set start frames at once, so every record holds a DROP and the first is replaced.
    // The record due for the next replacement ends first, while all four are in use.
    keys.delete();
    drop_before = count_drop[0];
    for (int i = 0; i < 5; i++) begin
      keys.push_back(colliding_key(base, placed + 3 + i));
      send_cell(keys[i], 3'd4, 7'd64, 1'b0);
    end
    wait_settled("five frames with no place");
    keys.push_front(flow_key[record_flow[replace_index]]);
    for (int i = 0; i < 6; i++) begin
      send_single(colliding_key(base, 2), 3'd4);
      if (i == 0 || keys[i] != keys[0]) begin
        send_cell(keys[i], 3'd4, 7'd7, 1'b1);
      end
    end
    wait_settled("ends of five frames with no place");
    if (count_drop[0] - drop_before != 10) begin
      fail($sformatf("five frames with no place: %0d of 10 cells dropped", count_drop[0] - drop_before));
    end
    drain("whole frames");
  endtask

  // A flow runs at one cell a slot in and out with a backlog of six when a chase read fails. The queue must drain,
  // be released and start again within a few hundred slots.
  task automatic test_broken();
    logic [38:0] key;
    int f;
    int tag;
    int gen;
    int lost_before;
    int first_before;
    int waited;
    key = random_key();

    // steady backlog
    send_burst(key, 6, -1);
    wait_settled("backlog");
    f = find_flow(0, key);
    focus_flow = f;
    focus_percent = 100;
    traffic_keys.push_back(key);
    generate_traffic = 1'b1;
    dequeue_policy = FOCUS;
    wait_cycles(90);
    tag = flow_tag[f];
    gen = flow_gen[f];
    lost_before = count_lost[0];
    first_before = count_first[0];
    poisoned[cell_addr[flow_queue[f][3]]] = 1'b1;

    // released and started again
    waited = 0;
    while (!(count_lost[0] > lost_before && count_first[0] > first_before && flow_live[f] &&
             (flow_tag[f] != tag || flow_gen[f] != gen))) begin
      @(posedge clk);
      waited++;
      if (waited > 900) begin
        fail($sformatf("broken queue of flow %h not released after 300 slots of steady traffic (%0d LOST, %0d cells queued)",
                       key, count_lost[0] - lost_before, flow_count[f]));
      end
    end
    $display("broken: queue released and started again %0d cycles after the error was armed", waited);
    wait_cycles(150);
    generate_traffic = 1'b0;
    focus_percent = 0;
    drain("after the steady flow");

    // A frame in progress when its queue breaks, whose queue drains before the rest of the frame arrives.
    key = random_key();
    for (int i = 0; i < 7; i++) begin
      send_cell(key, 3'd2, 7'd64, 1'b0);
    end
    wait_settled("open frame");
    f = find_flow(0, key);
    poisoned[cell_addr[flow_queue[f][4]]] = 1'b1;
    focus_flow = f;
    dequeue_policy = FOCUS;
    wait_cycles(60);
    dequeue_policy = HOLD;
    wait_settled("open frame drained");
    if (!flow_live[f] || !flow_held[f]) begin
      fail("a broken queue was released before the end of the frame in progress");
    end
    force_command(flow_tag[f], flow_gen[f], 1'b1);
    wait_settled("command for a kept queue with no cells");
    send_cell(key, 3'd2, 7'd64, 1'b0);
    send_cell(key, 3'd2, 7'd30, 1'b1);
    send_cell(key, 3'd2, 7'd64, 1'b0);
    send_cell(key, 3'd2, 7'd3, 1'b1);
    wait_settled("rest of the broken frame");
    drain("after the broken frame");
  endtask

  task automatic test_resets();
    logic [38:0] held;
    int walks_before;
    int live_before;
    for (int i = 0; i < 10; i++) begin
      traffic_keys.push_back(random_key());
    end

    // idle resets
    for (int i = 0; i < 3; i++) begin
      core_reset(2 + int'(random_below(12)));
      wait_slice_ready();
      idle_check(10);
      walks_before = walks_seen[0];
      sched_ready <= 1'b0;
      wait_cycles(2 + int'(random_below(12)));
      sched_ready <= 1'b1;
      wait_walk(walks_before);
      if (state_reports[0] != 0) begin
        fail("state walk of an empty slice reported a queue");
      end
      idle_check(10);
    end

    // A scheduler side held down across a core reset acts as the core reset alone, with no walk.
    sched_ready <= 1'b0;
    wait_cycles(3);
    core_reset(2 + int'(random_below(10)));
    wait_cycles(20 + int'(random_below(300)));
    sched_ready <= 1'b1;
    wait_slice_ready();
    idle_check(40);
    if (walks_seen[0] != 3) begin
      fail("a state walk followed a core reset");
    end

    // core resets under traffic
    for (int round = 0; round < 3; round++) begin
      generate_traffic = 1'b1;
      dequeue_policy = ANY;
      read_delay_percent = 10 * round;
      write_delay_percent = 10 * round;
      wait_cycles(200 + int'(random_below(200)));
      core_reset(2 + int'(random_below(6)));
      generate_traffic = 1'b0;
      dequeue_policy = HOLD;
      wait_slice_ready();
      generate_traffic = 1'b1;
      dequeue_policy = ANY;
      wait_cycles(100);
      drain("after a core reset in mid-traffic");
    end

    // core reset, transfers waiting
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    ntf_busy_percent = 20;
    read_delay_percent = 10;
    wait_cycles(500 + int'(random_below(200)));
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    @(posedge clk);
    rst_n <= 1'b0;
    held = random_key();
    wait_cycles(2);
    force_command(int'(random_below(NUM_TAGS)), 0, 1'b1);
    send(held, 3'd4, -1);
    wait_cycles(4 + int'(random_below(10)));
    rst_n <= 1'b1;
    @(posedge clk);
    wait_slice_ready();
    wait_settled("first transfers after the core reset");
    if (find_flow(0, held) < 0 || !flow_live[find_flow(0, held)] || flow_gen[find_flow(0, held)] != 1) begin
      fail("first descriptor after the core reset did not start a queue at generation 1");
    end
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
    wait_cycles(600);

    // scheduler reset, transfers waiting
    for (int round = 0; round < 2; round++) begin
      generate_traffic = 1'b1;
      dequeue_policy = ANY;
      wait_cycles(300 + int'(random_below(100)));
      dequeue_policy = HOLD;
      wait_cycles(100);
      walks_before = walks_seen[0];
      live_before = state_reports[0];
      sched_ready <= 1'b0;
      generate_traffic = 1'b0;
      wait_cycles(3);
      send(traffic_keys[0], key_class(traffic_keys[0]), -1);
      wait_cycles(20 + int'(random_below(20)));
      sched_ready <= 1'b1;
      if (round == 1) begin

        // The scheduler side drops again during the walk, which must start over.
        wait_cycles(30 + int'(random_below(100)));
        if (walks_seen[0] != walks_before) begin
          fail("state walk ended before the bench could interrupt it");
        end
        sched_ready <= 1'b0;
        wait_cycles(5 + int'(random_below(20)));
        sched_ready <= 1'b1;
      end
      wait_walk(walks_before);
      $display("scheduler reset %0d: %0d queue states reported", round, state_reports[0] - live_before);
      if (state_reports[0] == live_before) begin
        fail("state walk after a scheduler reset in mid-traffic reported no queue");
      end
      dequeue_policy = ANY;
      generate_traffic = 1'b1;
      wait_cycles(300);
    end
    generate_traffic = 1'b0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_model();
    build_hash_rows();
    find_collision_basis();
    @(posedge clk);
    start_up();
    case (test_name)
      "hazards": test_hazards();
      "random": test_random();
      "table": test_table();
      "pool": test_pool();
      "limits": test_limits();
      "config": test_config();
      "lost": test_lost();
      "packets": test_packets();
      "broken": test_broken();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
