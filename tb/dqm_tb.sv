`timescale 1ns/1fs

module dqm_tb;

  // RESULT CODES
  localparam logic [2:0] CODE_CELL = 3'd0;
  localparam logic [2:0] CODE_DROP = 3'd1;
  localparam logic [2:0] CODE_OVER = 3'd2;
  localparam logic [2:0] CODE_EMPTY = 3'd3;
  localparam logic [2:0] CODE_LOST = 3'd4;
  localparam logic [2:0] CODE_REFUSED = 3'd5;
  localparam logic [2:0] CODE_APPLIED = 3'd6;

  // SIZES
  localparam int NS = 4;
  localparam int NUM_TAGS = 512;
  localparam int NUM_BUFFERS = 16384;
  localparam int MAX_CELLS = 1 << 19;
  localparam int MAX_FLOWS = 1 << 15;
  localparam int MIN_STASH = 8;
  localparam int MAX_STASH = 32;
  localparam int CLEAR_CYCLES = 256;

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
  localparam int OTHERS_FIRST = 3;

  // A port closes at the first edge of its own clock after a reset is asserted, so a transfer can still be made at that
  // edge, and the port must be quiet from the second.
  localparam int RESET_GRACE = 1;

  // CLOCKS AND CONTROLS
  real period_ns = 1.1299;
  real sched_period_ns = 1.25;
  real sched_phase_ns = 0.3719;
  logic clk = 1'b0;
  logic sched_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic sch_core_ready;
  logic [15:0] deq_ecc_count;

  // PORTS BY SLICE
  logic desc_valid [NS];
  logic desc_ready [NS];
  logic [63:0] desc_data [NS];
  logic deq_valid [NS];
  logic [2:0] deq_code [NS];
  logic [13:0] deq_addr [NS];
  logic [6:0] deq_bytes [NS];
  logic deq_eop [NS];
  logic [8:0] deq_tag [NS];
  logic cmd_valid [NS];
  logic cmd_ready [NS];
  logic [10:0] cmd_data [NS];
  logic ntf_valid [NS];
  logic [47:0] ntf_data [NS];

  dqm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sched_clk     (sched_clk),
    .sched_rst_n   (sched_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .deq0_valid    (deq_valid[0]),
    .deq0_code     (deq_code[0]),
    .deq0_addr     (deq_addr[0]),
    .deq0_bytes    (deq_bytes[0]),
    .deq0_eop      (deq_eop[0]),
    .deq0_tag      (deq_tag[0]),
    .deq1_valid    (deq_valid[1]),
    .deq1_code     (deq_code[1]),
    .deq1_addr     (deq_addr[1]),
    .deq1_bytes    (deq_bytes[1]),
    .deq1_eop      (deq_eop[1]),
    .deq1_tag      (deq_tag[1]),
    .deq2_valid    (deq_valid[2]),
    .deq2_code     (deq_code[2]),
    .deq2_addr     (deq_addr[2]),
    .deq2_bytes    (deq_bytes[2]),
    .deq2_eop      (deq_eop[2]),
    .deq2_tag      (deq_tag[2]),
    .deq3_valid    (deq_valid[3]),
    .deq3_code     (deq_code[3]),
    .deq3_addr     (deq_addr[3]),
    .deq3_bytes    (deq_bytes[3]),
    .deq3_eop      (deq_eop[3]),
    .deq3_tag      (deq_tag[3]),
    .deq_ecc_count (deq_ecc_count),
    .sch_cmd0_valid(cmd_valid[0]),
    .sch_cmd0_ready(cmd_ready[0]),
    .sch_cmd0_data (cmd_data[0]),
    .sch_cmd1_valid(cmd_valid[1]),
    .sch_cmd1_ready(cmd_ready[1]),
    .sch_cmd1_data (cmd_data[1]),
    .sch_cmd2_valid(cmd_valid[2]),
    .sch_cmd2_ready(cmd_ready[2]),
    .sch_cmd2_data (cmd_data[2]),
    .sch_cmd3_valid(cmd_valid[3]),
    .sch_cmd3_ready(cmd_ready[3]),
    .sch_cmd3_data (cmd_data[3]),
    .sch_ntf0_valid(ntf_valid[0]),
    .sch_ntf0_data (ntf_data[0]),
    .sch_ntf1_valid(ntf_valid[1]),
    .sch_ntf1_data (ntf_data[1]),
    .sch_ntf2_valid(ntf_valid[2]),
    .sch_ntf2_data (ntf_data[2]),
    .sch_ntf3_valid(ntf_valid[3]),
    .sch_ntf3_data (ntf_data[3]),
    .sch_core_ready(sch_core_ready)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint sched_cycle = 0;
  bit finished = 1'b0;

  initial begin
    for (int s = 0; s < NS; s++) begin
      desc_valid[s] = 1'b0;
      desc_data[s] = '0;
      cmd_valid[s] = 1'b0;
      cmd_data[s] = '0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(sched_phase_ns);
        forever #(sched_period_ns / 2.0) sched_clk = ~sched_clk;
      end
    join_none
  end

  // WATCHDOG
  // The workload run takes about 210,000 cycles, so it gets a longer limit, and the wait_slots run one that follows its
  // window count.
  int wait_windows = 50;

  initial begin
    #(60000.0);
    if (test_name == "workload") begin
      #(300000.0);
    end
    if (test_name == "wait_slots") begin
      #(real'(wait_windows) * 6000.0 * period_ns);
    end
    fail("watchdog expired");
  end

  // STIMULUS SETTINGS
  logic [63:0] descriptor_fifo [NS][$];
  int forced_tag [NS][$];
  int forced_gen [NS][$];
  bit forced_stale [NS][$];
  bit presented_stale [NS];
  int dequeue_policy = HOLD;
  int focus_flow [NS];
  int stale_percent = 0;
  int command_gap_percent = 0;
  int descriptor_gap_percent = 0;
  bit generate_traffic = 1'b0;
  int onecell_percent = 0;
  int focus_percent = 0;
  int bank_spread = 8;
  int fixed_bank [NS] = '{default: -1};  // bank of each new traffic buffer of a port, or -1 for one drawn from the spread
  int packet_limit = 0;  // longest packet in cells, or 0 for an end of packet drawn at random on every cell
  logic [38:0] traffic_keys [NS][$];
  int packet_left [NS][$];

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

  // Keys that differ by a combination of these share all four indexes under seed 0, because for a fixed seed the hash is
  // linear in the key.
  logic [38:0] collision_basis [$];

  function automatic logic [31:0] index_vector(input logic [38:0] key);
    return {table_index(key, 16'h0, 3), table_index(key, 16'h0, 2), table_index(key, 16'h0, 1), table_index(key, 16'h0, 0)};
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
  bit cell_skipped [MAX_CELLS];
  bit cell_after_walk [MAX_CELLS];
  int buffer_cell [NUM_BUFFERS];
  int turned_away_tag [NUM_BUFFERS];   // the tag of the last DROP or OVER result for the buffer
  bit buffer_in_use [NUM_BUFFERS];

  // FLOW RECORDS
  int next_flow = 0;
  int flow_index [logic [41:0]];
  int flow_slice [MAX_FLOWS];
  logic [38:0] flow_key [MAX_FLOWS];
  logic [2:0] flow_class [MAX_FLOWS];
  bit flow_live [MAX_FLOWS];
  bit flow_broken [MAX_FLOWS];
  bit flow_may_break [MAX_FLOWS];
  int flow_tag [MAX_FLOWS];
  int flow_gen [MAX_FLOWS];
  int flow_count [MAX_FLOWS];
  int flow_cells [MAX_FLOWS][$];
  int flow_queue [MAX_FLOWS][$];

  // SLICE RECORDS
  int waiting_cells [NS][$];
  logic [3:0] config_select [NS][$];
  logic [15:0] config_value [NS][$];
  int command_tag [NS][$];
  int command_gen [NS][$];
  bit command_stale [NS][$];
  int command_epoch [NS][$];
  int tag_owner [NS][NUM_TAGS];
  int tag_gen [NS][NUM_TAGS];
  int reserved [NS][NUM_TAGS];
  int result_fifo [NS][NUM_TAGS][$];
  int report_fifo [NS][NUM_TAGS][$];
  int report_info [NS][NUM_TAGS][$];
  int live_count [NS];
  int held_cells [NS];
  logic [14:0] class_limit [NS][8];
  logic [15:0] table_seed [NS][4];
  int view [NS];
  int epoch [NS];
  int walk_tag [NS][$];
  logic [31:0] walk_entry [NS][$];
  int walk_returned [NS][$];
  int walks_seen [NS];
  int state_reports [NS];

  // STATISTICS
  int count_accepted [NS];
  int count_cell [NS];
  int count_drop [NS];
  int count_over [NS];
  int count_empty [NS];
  int count_lost [NS];
  int count_applied [NS];
  int count_refused [NS];
  int count_first [NS];
  int count_merged [NS];

  // BUFFER POOL
  int free_buffers [8][$];

  // Cycles at which a buffer last came back, its entry was last read, and its entry was first written by the buffer's
  // next use, each -1 when none
  longint left_cycle [NUM_BUFFERS];
  longint read_cycle [NUM_BUFFERS];
  longint rewrite_cycle [NUM_BUFFERS];

  // Holders of each buffer
  int buffer_holders [NUM_BUFFERS][$];  // every cell that took the buffer, oldest first
  int landed_holder [NUM_BUFFERS];      // index of the holder that the last write landing on its entry served

  function automatic void reset_buffers();
    for (int a = 0; a < NUM_BUFFERS; a++) begin
      left_cycle[a] = -1;
      read_cycle[a] = -1;
      rewrite_cycle[a] = -1;
      landed_holder[a] = buffer_holders[a].size();
    end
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

  // The buffer block hands out a buffer that has just come back, as it may.
  function automatic void take_given_buffer(input logic [13:0] addr);
    int bank;
    bank = int'(addr[2:0]);
    if (buffer_in_use[addr]) begin
      fail($sformatf("bench wanted buffer %h again while it is still out", addr));
    end
    for (int i = 0; i < free_buffers[bank].size(); i++) begin
      if (free_buffers[bank][i] == int'(addr)) begin
        free_buffers[bank].delete(i);
        break;
      end
    end
    buffer_in_use[addr] = 1'b1;
  endfunction

  function automatic void give_back(input logic [13:0] addr);
    if (!buffer_in_use[addr]) begin
      fail($sformatf("buffer %h came back but was not handed out", addr));
    end
    buffer_in_use[addr] = 1'b0;
    buffer_cell[addr] = -1;
    free_buffers[addr[2:0]].push_back(int'(addr));
    left_cycle[addr] = cycle;
    rewrite_cycle[addr] = -1;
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
      end
    end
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
    presented_stale[s] = 1'b1;
    walk_tag[s].delete();
    walk_entry[s].delete();
    walk_returned[s].delete();
  endfunction

  function automatic void start_model();
    for (int a = 0; a < NUM_BUFFERS; a++) begin
      buffer_cell[a] = -1;
      buffer_in_use[a] = 1'b0;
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
    flow_may_break[f] = 1'b0;
    flow_tag[f] = -1;
    flow_gen[f] = 0;
    flow_count[f] = 0;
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
    cell_skipped[c] = 1'b0;
    cell_after_walk[c] = (view[s] == WALKING);
    cell_state[c] = WAITING;
    f = flow_of(s, key, data[10:8]);
    cell_flow[c] = f;
    flow_cells[f].push_back(c);
    waiting_cells[s].push_back(c);
    buffer_cell[cell_addr[c]] = c;
    buffer_holders[cell_addr[c]].push_back(c);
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

  // RESULT PORT
  function automatic void take_result(input int s, input logic [2:0] code, input logic [13:0] addr, input logic [6:0] bytes,
                                      input logic eop, input logic [8:0] tag);
    int c;
    int f;
    int command;
    bit stale;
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
          cell_state[c] = LEFT;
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

          // A packet that starts on a broken queue is dropped with the queue's tag.
          if (!(flow_may_break[f] && int'(tag) == flow_tag[f])) begin
            if (tag != 0) begin
              fail("DROP with a nonzero tag");
            end
            if (flow_live[f]) begin
              fail($sformatf("DROP for buffer %h of flow %h whose queue is live", addr, flow_key[f]));
            end
            if (live_count[s] < NUM_TAGS && !table_may_be_full(s, cell_key[c])) begin
              fail($sformatf("DROP for buffer %h with %0d tags in use and table room left", addr, live_count[s]));
            end
          end
        end else begin
          count_over[s]++;
          if (flow_live[f]) begin
            if (flow_count[f] < int'(class_limit[s][flow_class[f]])) begin
              fail($sformatf("OVER for buffer %h with %0d cells queued against a limit of %0d", addr, flow_count[f],
                             class_limit[s][flow_class[f]]));
            end
            if (int'(tag) != flow_tag[f]) begin
              fail($sformatf("OVER with tag %0d for a queue with tag %0d", tag, flow_tag[f]));
            end
          end else begin
            if (class_limit[s][cell_class[c]] != 0) begin
              fail($sformatf("OVER for new flow buffer %h with a class limit of %0d", addr, class_limit[s][cell_class[c]]));
            end
            if (tag != 0) begin
              fail("OVER for a new flow with a nonzero tag");
            end
          end
        end
        turned_away_tag[addr] = int'(tag);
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
      end else begin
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
      flow_class[f] = class_value;
      flow_tag[f] = tag;
      flow_gen[f] = gen;
      flow_count[f] = 0;
      flow_queue[f].delete();
    end else begin
      if (!flow_live[f]) begin
        fail($sformatf("enqueue report without the first-cell flag for flow %h, which has no queue", flow_key[f]));
      end
      if (tag != flow_tag[f] || gen != flow_gen[f]) begin
        fail($sformatf("enqueue report tag %0d generation %0d for a queue with tag %0d generation %0d", tag, gen,
                       flow_tag[f], flow_gen[f]));
      end
      if (!dequeue_same_tag && flow_count[f] >= int'(class_limit[s][flow_class[f]])) begin
        fail($sformatf("cell queued with %0d cells against a class limit of %0d", flow_count[f],
                       class_limit[s][flow_class[f]]));
      end
    end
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
    if (release_flag != (flow_count[f] == 0)) begin
      fail($sformatf("dequeue report for tag %0d with release %0d and %0d cells left", tag, release_flag, flow_count[f]));
    end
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
    bit placed [int];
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

    // Queues released unseen. Cells taken after the walk ended do not keep the old queue alive.
    for (int i = 0; i < NUM_TAGS; i++) begin
      f = tag_owner[s][i];
      if (f >= 0 && !holds_walked_cell(f)) begin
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

    // One state per held flow. A flow whose tag is reported with its generation and class keeps it. The others, whose
    // queue was released unseen and started again, are matched in a second pass to the tags left, by count, class and
    // head cell.
    for (int pass = 0; pass < 2; pass++) begin
      foreach (flow_index[k]) begin
        f = flow_index[k];
        if (flow_slice[f] != s || placed.exists(f)) begin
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
        if (pass == 0) begin
          entry = (flow_live[f] && entry_of[flow_tag[f]] >= 0) ? walk_entry[s][entry_of[flow_tag[f]]] : '0;
          if (flow_live[f] && entry_of[flow_tag[f]] >= 0 && !used[flow_tag[f]] && int'(entry[31:30]) == flow_gen[f] &&
              entry[29:27] == flow_class[f]) begin
            t = flow_tag[f];
          end else begin
            continue;
          end
        end else begin
          c = list[0];
          for (int i = 0; i < NUM_TAGS; i++) begin
            if (entry_of[i] >= 0 && !used[i]) begin
              entry = walk_entry[s][entry_of[i]];
              if (int'(entry[26:12]) == list.size() && entry[29:27] == cell_class[c] && entry[11:5] == cell_bytes[c] &&
                  entry[4] == cell_eop[c]) begin
                t = i;
                break;
              end
            end
          end
        end
        if (t < 0) begin
          fail($sformatf("state walk gave no notification for flow %h with %0d cells", flow_key[f], list.size()));
        end
        placed[f] = 1'b1;
        entry = walk_entry[s][entry_of[t]];
        used[t] = 1'b1;
        expected = list.size();
        if (int'(entry[26:12]) != expected) begin
          fail($sformatf("state walk: tag %0d count %0d, bench holds %0d cells", t, entry[26:12], expected));
        end
        if (entry[29:27] != ((pass == 0) ? flow_class[f] : cell_class[list[0]])) begin
          fail($sformatf("state walk: tag %0d class %0d, flow %h expects another", t, entry[29:27], flow_key[f]));
        end
        c = list[0];
        if (entry[11:5] != cell_bytes[c] || entry[4] != cell_eop[c]) begin
          fail($sformatf("state walk: tag %0d head bytes %0d eop %0d, head cell has %0d and %0d", t, entry[11:5], entry[4],
                         cell_bytes[c], cell_eop[c]));
        end
        if (pass == 1) begin
          if (flow_live[f] && tag_owner[s][flow_tag[f]] == f) begin
            tag_owner[s][flow_tag[f]] = -1;
          end
          tag_owner[s][t] = f;
          flow_live[f] = 1'b1;
          flow_tag[f] = t;
          flow_class[f] = entry[29:27];
        end
        flow_gen[f] = int'(entry[31:30]);
        tag_gen[s][t] = flow_gen[f];
        flow_broken[f] = 1'b0;
        flow_queue[f] = list;
        flow_count[f] = expected;
        foreach (list[j]) begin
          if (cell_state[list[j]] == WAITING) begin
            cell_state[list[j]] = QUEUED;
            remove_waiting(s, list[j]);
          end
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
    if (cmd_valid[s] && !presented_stale[s]) begin
      reserved[s][int'(cmd_data[s][8:0])]++;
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

  function automatic bit holds_walked_cell(input int f);
    foreach (flow_cells[f][j]) begin
      if (!cell_after_walk[flow_cells[f][j]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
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

  // STIMULUS
  function automatic logic [63:0] descriptor(input logic [38:0] key, input logic [13:0] addr, input logic [2:0] class_value,
                                             input logic [6:0] bytes, input logic eop);
    return {key, addr, class_value, bytes, eop};
  endfunction

  function automatic logic [6:0] random_bytes();
    return 7'(random_below(64) + 1);
  endfunction

  function automatic void send(input int s, input logic [38:0] key, input logic [2:0] class_value, input int bank);
    descriptor_fifo[s].push_back(descriptor(key, take_buffer(bank), class_value, random_bytes(), 1'(random_below(2))));
  endfunction

  // A packet of one cell, for runs that count cells against a limit or a broken queue.
  function automatic void send_single(input int s, input logic [38:0] key, input logic [2:0] class_value, input int bank);
    descriptor_fifo[s].push_back(descriptor(key, take_buffer(bank), class_value, random_bytes(), 1'b1));
  endfunction

  function automatic void send_config(input int s, input logic [3:0] select, input logic [15:0] value);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[63:57] = 7'h7F;
    data[56:53] = select;
    data[40:25] = value;
    descriptor_fifo[s].push_back(data);
  endfunction

  function automatic logic [2:0] key_class(input logic [38:0] key);
    return key[2:0] ^ key[10:8];
  endfunction

  function automatic int traffic_bank(input int s);
    return (fixed_bank[s] >= 0) ? fixed_bank[s] : int'(random_below(bank_spread));
  endfunction

  // With a packet limit, each traffic flow runs its own packet of one to that many cells, and the packets of a port's
  // flows interleave cell by cell.
  function automatic logic [63:0] traffic_descriptor(input int s);
    logic [38:0] key;
    logic eop;
    int pick;
    pick = -1;
    if (focus_flow[s] >= 0 && chance(focus_percent)) begin
      key = flow_key[focus_flow[s]];
    end else if (chance(onecell_percent) || traffic_keys[s].size() == 0) begin
      key = random_key();
    end else begin
      pick = int'(random_below(traffic_keys[s].size()));
      key = traffic_keys[s][pick];
    end
    if (packet_limit == 0 || pick < 0) begin
      return descriptor(key, take_buffer(traffic_bank(s)), key_class(key), random_bytes(), 1'(random_below(2)));
    end
    if (packet_left[s][pick] == 0) begin
      packet_left[s][pick] = 1 + int'(random_below(packet_limit));
    end
    packet_left[s][pick]--;
    eop = (packet_left[s][pick] == 0);
    return descriptor(key, take_buffer(traffic_bank(s)), key_class(key), random_bytes(), eop);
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
    int focus_tag;
    stale = 1'b0;
    gen = 0;
    if (forced_tag[s].size() > 0) begin
      gen = forced_gen[s].pop_front();
      stale = forced_stale[s].pop_front();
      return forced_tag[s].pop_front();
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
    focus_tag = -1;
    if (focus_flow[s] >= 0 && flow_live[focus_flow[s]] && available(s, flow_tag[focus_flow[s]]) > 0) begin
      focus_tag = flow_tag[focus_flow[s]];
    end
    if (dequeue_policy == FOCUS && focus_tag >= 0) begin
      gen = tag_gen[s][focus_tag];
      return focus_tag;
    end
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (i != focus_tag && available(s, i) > 0) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      if (focus_tag >= 0) begin
        gen = tag_gen[s][focus_tag];
        return focus_tag;
      end
      return -1;
    end
    t = candidates[random_below(candidates.size())];
    gen = tag_gen[s][t];
    return t;
  endfunction

  // RESET STATE SEEN BY THE BENCH
  bit core_in_reset = 1'b1;
  bit core_reset_in_sched_reset = 1'b0;
  bit sched_in_reset = 1'b1;
  int core_clk_edges = 0;
  int core_sched_edges = 0;
  int sched_clk_edges = 0;
  int sched_sched_edges = 0;
  int since_core_release = 0;
  longint last_desc_ready [NS];
  bit measuring = 1'b0;
  int window_descriptors [NS];
  int window_cells [NS];

  // COMMAND LANE READY
  // The lane is resynchronised at the sixth sched_clk edge after the last reset is released, and a command held
  // through the reset is taken at the eighth, one cycle after the write gate opens.
  localparam int LANE_OPEN_EDGES = 6;
  localparam int HELD_COMMAND_EDGE = LANE_OPEN_EDGES + 2;
  int lane_edges = 0;
  int valid_cycles [NS];  // consecutive cycles of sch_cmdN_valid before this one
  int held_rises_checked = 0;
  int gap_rises_checked = 0;

  function automatic void begin_core_reset();
    core_in_reset = 1'b1;
    core_reset_in_sched_reset = sched_in_reset;
    core_clk_edges = 0;
    core_sched_edges = 0;
    lane_edges = 0;
    for (int s = 0; s < NS; s++) begin
      reset_slice_model(s);
    end
    reset_buffers();
  endfunction

  function automatic int commands_in_epoch(input int s);
    int total;
    total = 0;
    foreach (command_epoch[s][i]) begin
      if (command_epoch[s][i] == epoch[s]) begin
        total++;
      end
    end
    return total;
  endfunction

  // The lane holds eight, so with at most four commands outstanding it cannot look full, whatever the pointer lag.
  function automatic void check_command_ready(input int s);
    if (cmd_valid[s] && cmd_ready[s]) begin
      if (valid_cycles[s] == 0) begin
        fail($sformatf("sch_cmd%0d_ready high in the first cycle of sch_cmd%0d_valid after a cycle without it", s, s));
      end
      if (lane_edges < HELD_COMMAND_EDGE && !core_in_reset && !sched_in_reset) begin
        fail($sformatf("sch_cmd%0d_ready high at sched_clk edge %0d after the reset, before edge %0d", s, lane_edges,
                       HELD_COMMAND_EDGE));
      end
    end
    if (cmd_valid[s] && valid_cycles[s] > 0 && !cmd_ready[s] && lane_edges >= HELD_COMMAND_EDGE && commands_in_epoch(s) <= 4) begin
      if (lane_edges == HELD_COMMAND_EDGE) begin
        fail($sformatf("sch_cmd%0d_ready low at sched_clk edge %0d after the reset, with sch_cmd%0d_valid held through it", s,
                       lane_edges, s));
      end
      fail($sformatf("sch_cmd%0d_ready low in the second cycle of sch_cmd%0d_valid with %0d commands outstanding", s, s,
                     commands_in_epoch(s)));
    end
    if (cmd_valid[s] && cmd_ready[s]) begin
      if (lane_edges == HELD_COMMAND_EDGE && valid_cycles[s] >= lane_edges) begin
        held_rises_checked++;
      end else if (valid_cycles[s] == 1 && lane_edges > HELD_COMMAND_EDGE) begin
        gap_rises_checked++;
      end
    end
  endfunction

  function automatic void begin_sched_reset();
    sched_in_reset = 1'b1;
    core_reset_in_sched_reset = core_in_reset;
    sched_clk_edges = 0;
    sched_sched_edges = 0;
    lane_edges = 0;
    for (int s = 0; s < NS; s++) begin
      silence(s);
    end
  endfunction

  // BUFFER BLOCK AND RESULT PORTS
  always @(posedge clk) begin
    bit core_quiet;
    bit sched_quiet;
    cycle++;
    core_clk_edges++;
    sched_clk_edges++;
    since_core_release++;
    core_quiet = core_in_reset && core_clk_edges > RESET_GRACE;
    sched_quiet = sched_in_reset && sched_clk_edges > RESET_GRACE;

    for (int s = 0; s < NS; s++) begin

      // results
      if (deq_valid[s]) begin
        if (core_quiet) begin
          fail($sformatf("deq%0d_valid while the core reset is asserted", s));
        end
        if (!core_in_reset) begin
          take_result(s, deq_code[s], deq_addr[s], deq_bytes[s], deq_eop[s], deq_tag[s]);
          if (measuring && deq_code[s] == CODE_CELL) begin
            window_cells[s]++;
          end
        end
      end

      // descriptors
      if (desc_ready[s] && !core_in_reset) begin
        if (cycle - last_desc_ready[s] < 3) begin
          fail($sformatf("desc%0d_ready high twice within three cycles", s));
        end
        last_desc_ready[s] = cycle;
      end
      if (desc_valid[s] && desc_ready[s]) begin
        if (core_quiet) begin
          fail($sformatf("desc%0d took a descriptor while the core reset is asserted", s));
        end
        if (sched_quiet) begin
          fail($sformatf("desc%0d took a descriptor while the scheduler reset is asserted", s));
        end
        if (!core_in_reset && since_core_release <= CLEAR_CYCLES) begin
          fail($sformatf("desc%0d took a descriptor %0d cycles after the core reset, during the table clear", s,
                         since_core_release));
        end
        if (core_in_reset) begin
          if (desc_data[s][63:57] != 7'h7F) begin
            give_back(desc_data[s][24:11]);
          end
        end else begin
          accept_descriptor(s, desc_data[s]);
          if (measuring) begin
            window_descriptors[s]++;
          end
        end
        desc_valid[s] <= 1'b0;
        if (descriptor_fifo[s].size() > 0) begin
          void'(descriptor_fifo[s].pop_front());
        end
      end

      // next descriptor
      if (!(desc_valid[s] && !desc_ready[s])) begin
        if (descriptor_fifo[s].size() == 0 && generate_traffic && !chance(descriptor_gap_percent)) begin
          descriptor_fifo[s].push_back(traffic_descriptor(s));
        end
        if (descriptor_fifo[s].size() > 0 && !chance(descriptor_gap_percent)) begin
          desc_valid[s] <= 1'b1;
          desc_data[s] <= descriptor_fifo[s][0];
        end
      end
    end
  end

  // LINK ORDER AT THE BANKS
  // A bank holds a committed write until a cycle without a read, so a write can land after its buffer came back and
  // was taken again. Writes to one entry land in commit order, so a landing write must name a later cell of the flow
  // of a holder no older than the one that the last write to the entry served.
  function automatic bit took_entry(input int c);
    return !(cell_state[c] == DROPPED || cell_state[c] == DISCARDED);
  endfunction

  function automatic bit names_later_cell(input int holder, input logic [13:0] named);
    int n;
    for (int j = buffer_holders[named].size() - 1; j >= 0 && buffer_holders[named][j] > holder; j--) begin
      n = buffer_holders[named][j];
      if (cell_flow[n] == cell_flow[holder] && took_entry(n)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit serves_holder(input logic [13:0] addr, input logic [13:0] named);
    int h;
    for (int i = landed_holder[addr]; i < buffer_holders[addr].size(); i++) begin
      h = buffer_holders[addr][i];
      if (took_entry(h) && names_later_cell(h, named)) begin
        landed_holder[addr] = i;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The queue that holds a buffer reads its entry only once a later cell of the flow has come, and only when at most
  // two cells are ahead of the buffer, counting the one whose dequeue starts the read.
  function automatic bit holder_may_read(input logic [13:0] addr);
    int c;
    int f;
    int ahead;
    bit later;
    c = buffer_cell[addr];
    if (c < 0 || !(cell_state[c] == WAITING || cell_state[c] == QUEUED)) begin
      return 1'b0;
    end
    f = cell_flow[c];
    ahead = 0;
    later = 1'b0;
    foreach (flow_cells[f][i]) begin
      if (flow_cells[f][i] < c && cell_state[flow_cells[f][i]] == QUEUED) begin
        ahead++;
      end
      if (flow_cells[f][i] > c) begin
        later = 1'b1;
      end
    end
    return later && ahead <= 2;
  endfunction

  // The bank model lists the accesses of each rising edge, and they are judged at the falling edge after it, once
  // the ports of that edge are taken. A read of an entry that the buffer's next use has written since the buffer
  // came back, and that the new holder cannot have made, is an older read that the write overtook. Such a read is
  // seen here only if it reached the bank after the write landed. One granted while the write was held is applied
  // ahead of it and takes the held data, and the crossbar's own bench judges that order.
  always @(negedge clk) begin
    bit [53:0] access;
    logic [13:0] addr;
    logic [13:0] named;
    while (dqm_link_fault_pkg::accesses.size() > 0) begin
      access = dqm_link_fault_pkg::accesses.pop_front();
      addr = {access[50:40], access[53:51]};
      named = access[21:8];
      if (core_in_reset) begin
        continue;
      end
      if (access[39]) begin
        entry_write_owner: assert (serves_holder(addr, named))
        else fail($sformatf("link write naming %h landed on the entry of buffer %h, and names no later cell of the flow of any holder since the entry's last write",
                            named, addr));
        if (left_cycle[addr] >= 0 && rewrite_cycle[addr] < 0 && buffer_cell[addr] >= 0
            && names_later_cell(buffer_cell[addr], named)) begin
          rewrite_cycle[addr] = cycle;
        end
      end else begin
        entry_read_order: assert (rewrite_cycle[addr] < 0 || holder_may_read(addr))
        else fail($sformatf("a write of buffer %h's next use (cycle %0d) overtook an older read of its entry in bank %0d (buffer back at cycle %0d)",
                            addr, rewrite_cycle[addr], access[53:51], left_cycle[addr]));
        read_cycle[addr] = cycle;
      end
    end
  end

  // SCHEDULER LANES
  always @(posedge sched_clk) begin
    bit core_quiet;
    bit sched_quiet;
    int next_tag;
    int next_gen;
    bit next_stale;
    sched_cycle++;
    core_sched_edges++;
    sched_sched_edges++;
    if (!core_in_reset && !sched_in_reset) begin
      lane_edges++;
    end
    core_quiet = core_in_reset && core_sched_edges > RESET_GRACE;
    sched_quiet = sched_in_reset && sched_sched_edges > RESET_GRACE;
    if ((core_quiet || sched_quiet) && sch_core_ready) begin
      fail("sch_core_ready high during a reset");
    end
    if (!core_in_reset && since_core_release > 2 * RESET_GRACE && since_core_release < CLEAR_CYCLES && sch_core_ready) begin
      fail($sformatf("sch_core_ready high %0d cycles after the core reset, during the table clear", since_core_release));
    end

    for (int s = 0; s < NS; s++) begin

      // notifications
      if (ntf_valid[s]) begin
        if (core_quiet || sched_quiet) begin
          fail($sformatf("sch_ntf%0d_valid during a reset", s));
        end
        if (!core_in_reset) begin
          take_notification(s, ntf_data[s]);
        end
      end

      // commands
      check_command_ready(s);
      valid_cycles[s] = cmd_valid[s] ? valid_cycles[s] + 1 : 0;
      if (cmd_valid[s] && cmd_ready[s]) begin
        if (core_quiet || sched_quiet) begin
          fail($sformatf("sch_cmd%0d took a command during a reset", s));
        end

        // A command taken at the first edge of a reset is flushed with the lane.
        if (!core_in_reset && !sched_in_reset) begin
          command_tag[s].push_back(int'(cmd_data[s][8:0]));
          command_gen[s].push_back(int'(cmd_data[s][10:9]));
          command_stale[s].push_back(presented_stale[s]);
          command_epoch[s].push_back(epoch[s]);
        end
        cmd_valid[s] <= 1'b0;
      end
      if (!(cmd_valid[s] && !cmd_ready[s])) begin
        next_tag = choose_command(s, next_gen, next_stale);
        if (next_tag >= 0) begin
          cmd_valid[s] <= 1'b1;
          cmd_data[s] <= {2'(next_gen), 9'(next_tag)};
          presented_stale[s] = next_stale;
          if (!next_stale) begin
            reserved[s][next_tag]++;
          end
        end
      end
    end
  end

  // OUTPUT EDGES
  // Every clk output may change only in the time step of a rising edge of clk, and every sch_* output only in that of
  // a rising edge of sched_clk. A port is judged from the first edge of its clock at which a reset is asserted, since
  // the outputs are not specified before the first reset. The resets are asserted between edges, so a port gate that
  // a reset clears at once fails here.
  realtime clk_edge_time = 0.0;
  realtime sched_edge_time = 0.0;
  bit clk_reset_seen = 1'b0;
  bit sched_reset_seen = 1'b0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_reset_seen = clk_reset_seen || !rst_n || !sched_rst_n;
  end

  always @(posedge sched_clk) begin
    sched_edge_time = $realtime;
    sched_reset_seen = sched_reset_seen || !rst_n || !sched_rst_n;
  end

  function automatic void check_edge(input string port, input bit scheduler_side);
    realtime edge_time;
    string clock_name;
    bit judged;
    edge_time = clk_edge_time;
    clock_name = "clk";
    judged = clk_reset_seen;
    if (scheduler_side) begin
      edge_time = sched_edge_time;
      clock_name = "sched_clk";
      judged = sched_reset_seen;
    end
    if (judged && $realtime != edge_time) begin
      fail($sformatf("%s changed %0.3f ns after a rising edge of %s", port, $realtime - edge_time, clock_name));
    end
  endfunction

  for (genvar s = 0; s < NS; s++) begin : g_output_edges
    always @(desc_ready[s]) begin
      check_edge($sformatf("desc%0d_ready", s), 1'b0);
    end

    always @(deq_valid[s]) begin
      check_edge($sformatf("deq%0d_valid", s), 1'b0);
    end

    always @(deq_code[s] or deq_addr[s] or deq_bytes[s] or deq_eop[s] or deq_tag[s]) begin
      check_edge($sformatf("deq%0d_code, _addr, _bytes, _eop or _tag", s), 1'b0);
    end

    always @(cmd_ready[s]) begin
      check_edge($sformatf("sch_cmd%0d_ready", s), 1'b1);
    end

    always @(ntf_valid[s]) begin
      check_edge($sformatf("sch_ntf%0d_valid", s), 1'b1);
    end

    always @(ntf_data[s]) begin
      check_edge($sformatf("sch_ntf%0d_data", s), 1'b1);
    end
  end

  always @(deq_ecc_count) begin
    check_edge("deq_ecc_count", 1'b0);
  end

  // scan_out is not judged here. It is a test port whose chains end in flops of either clock (chains 39:38 on
  // sched_clk), and the scan checks judge its timing in shift mode.

  always @(sch_core_ready) begin
    check_edge("sch_core_ready", 1'b1);
  end

  // TEST HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit settled(input int s);
    bit quiet;
    quiet = descriptor_fifo[s].size() == 0 && !desc_valid[s] && waiting_cells[s].size() == 0 && config_select[s].size() == 0 &&
            command_tag[s].size() == 0 && !cmd_valid[s] && forced_tag[s].size() == 0;
    for (int t = 0; t < NUM_TAGS && quiet; t++) begin
      if (result_fifo[s][t].size() > 0 || report_fifo[s][t].size() > 0) begin
        quiet = 1'b0;
      end
    end
    return quiet;
  endfunction

  function automatic bit all_settled();
    for (int s = 0; s < NS; s++) begin
      if (!settled(s)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int cells_held();
    int total;
    total = 0;
    for (int s = 0; s < NS; s++) begin
      total += held_cells[s];
    end
    return total;
  endfunction

  task automatic wait_settled(input string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40) begin
      @(posedge clk);
      waited++;
      calm = all_settled() ? calm + 1 : 0;
      if (waited > 20000) begin
        fail($sformatf("%s did not settle: slice 0 has %0d descriptors waiting and %0d commands outstanding", what,
                       waiting_cells[0].size(), command_tag[0].size()));
      end
    end
  endtask

  task automatic drain(input string what);
    int waited;
    generate_traffic = 1'b0;
    dequeue_policy = ANY;
    waited = 0;
    while (cells_held() > 0 || !all_settled()) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("%s: %0d cells never left", what, cells_held()));
      end
    end
    dequeue_policy = HOLD;
    wait_settled(what);
    for (int s = 0; s < NS; s++) begin
      if (live_count[s] != 0) begin
        fail($sformatf("%s: slice %0d has %0d queues live after every cell left", what, s, live_count[s]));
      end
    end
  endtask

  task automatic wait_core_ready(input string what);
    int waited;
    waited = 0;
    while (!(sch_core_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("sch_core_ready did not rise after %s", what));
      end
    end
  endtask

  task automatic wait_walks(input int walks_before [NS]);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int s = 0; s < NS; s++) begin
        if (walks_seen[s] == walks_before[s]) begin
          done = 1'b0;
        end
      end
      if (waited > 8000) begin
        fail("a slice sent no end-of-walk notification after the scheduler reset");
      end
    end
  endtask

  task automatic idle_check(input int length);
    repeat (length) begin
      @(posedge clk);
      for (int s = 0; s < NS; s++) begin
        if (deq_valid[s] || ntf_valid[s]) begin
          fail($sformatf("slice %0d gave an output with no traffic", s));
        end
      end
    end
  endtask

  // Resets are driven between clock edges, at times that follow no edge of either clock.
  task automatic assert_core_reset();
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    begin_core_reset();
  endtask

  task automatic release_core_reset();
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    since_core_release = 0;
  endtask

  task automatic assert_sched_reset();
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    sched_rst_n = 1'b0;
    begin_sched_reset();
  endtask

  // A scheduler reset that overlapped a core reset acts as the core reset alone, with no walk.
  task automatic release_sched_reset();
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    sched_rst_n = 1'b1;
    sched_in_reset = 1'b0;
    for (int s = 0; s < NS; s++) begin
      if (core_reset_in_sched_reset) begin
        view[s] = RUNNING;
      end else begin
        start_walk(s);
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    sched_rst_n = 1'b0;
    begin_core_reset();
    begin_sched_reset();
    wait_cycles(4 + int'(random_below(16)));
    sched_rst_n = 1'b1;
    sched_in_reset = 1'b0;
    for (int s = 0; s < NS; s++) begin
      view[s] = RUNNING;
    end
    wait_cycles(2 + int'(random_below(8)));
    release_core_reset();
    wait_core_ready("start-up");
    if (since_core_release < CLEAR_CYCLES) begin
      fail($sformatf("sch_core_ready rose %0d cycles after the core reset, before the table clear", since_core_release));
    end
    if (deq_ecc_count !== 16'h0000) begin
      fail("deq_ecc_count is not zero after the core reset");
    end
    idle_check(30);
  endtask

  function automatic void force_command(input int s, input int tag, input int gen, input bit stale);
    forced_tag[s].push_back(tag);
    forced_gen[s].push_back(gen);
    forced_stale[s].push_back(stale);
  endfunction

  function automatic void print_summary();
    for (int s = 0; s < NS; s++) begin
      $display("slice %0d: accepted %0d, first %0d, cell %0d, drop %0d, over %0d, empty %0d, lost %0d, applied %0d, refused %0d, merged slots %0d, state reports %0d, walks %0d",
               s, count_accepted[s], count_first[s], count_cell[s], count_drop[s], count_over[s], count_empty[s], count_lost[s],
               count_applied[s], count_refused[s], count_merged[s], state_reports[s], walks_seen[s]);
    end
    $display("deq_ecc_count %0d", deq_ecc_count);
  endfunction

  task automatic finish_run();
    drain("final drain");
    idle_check(40);
    for (int a = 0; a < NUM_BUFFERS; a++) begin
      if (buffer_in_use[a]) begin
        fail($sformatf("buffer %h never came back", a));
      end
    end
    if (!(sch_core_ready === 1'b1)) begin
      fail("sch_core_ready low at the end of the run");
    end
    print_summary();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void start_traffic(input int flows_per_slice);
    for (int s = 0; s < NS; s++) begin
      traffic_keys[s].delete();
      packet_left[s].delete();
      for (int i = 0; i < flows_per_slice; i++) begin
        traffic_keys[s].push_back(random_key());
        packet_left[s].push_back(0);
      end
    end
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
  endfunction

  function automatic void resume_traffic();
    generate_traffic = 1'b1;
    dequeue_policy = ANY;
  endfunction

  // The window is a whole number of slots, and the lowest rate of any slice comes back in Mcells/s.
  task automatic measure_window(input int slots, input string what, output real lowest);
    real start_ns;
    real length_ns;
    real rate;
    @(posedge clk);
    for (int s = 0; s < NS; s++) begin
      window_descriptors[s] = 0;
      window_cells[s] = 0;
    end
    start_ns = $realtime;
    measuring = 1'b1;
    wait_cycles(3 * slots);
    measuring = 1'b0;
    length_ns = $realtime - start_ns;
    lowest = 1.0e9;
    for (int s = 0; s < NS; s++) begin
      rate = 1000.0 * real'(window_descriptors[s]) / length_ns;
      if (rate < lowest) begin
        lowest = rate;
      end
      $display("%s slice %0d: %0d descriptors, %0.2f Mcells/s", what, s, window_descriptors[s], rate);
      rate = 1000.0 * real'(window_cells[s]) / length_ns;
      if (rate < lowest) begin
        lowest = rate;
      end
      $display("%s slice %0d: %0d cells out, %0.2f Mcells/s", what, s, window_cells[s], rate);
    end
  endtask

  // TESTS
  localparam int SPREAD_WINDOW_SLOTS = 2000;  // 6,000 cycles
  localparam int SHORT_WINDOWS = 30;

  task automatic test_workload();
    logic [38:0] backlog [NS];
    real lowest;
    real lowest_spread;
    int short_slice;
    int short_cells;
    int short_descriptors;
    real load_start;
    real load_end;
    real idle_start;
    real lowest_short;
    int backlog_cells;

    // backlogged flows
    for (int s = 0; s < NS; s++) begin
      backlog[s] = random_key();
      for (int i = 0; i < 60; i++) begin
        send(s, backlog[s], key_class(backlog[s]), -1);
      end
    end
    wait_settled("backlog");
    for (int s = 0; s < NS; s++) begin
      focus_flow[s] = find_flow(s, backlog[s]);
    end

    // Half the cells go to the backlog, and the rest to one-cell flows and eight others.
    focus_percent = 50;
    onecell_percent = 50;
    start_traffic(8);
    fork
      begin
        while (generate_traffic) begin
          dequeue_policy = FOCUS;
          wait_cycles(180);
          if (generate_traffic) begin
            dequeue_policy = OTHERS_FIRST;
            wait_cycles(180);
          end
        end
      end
    join_none
    wait_cycles(900);
    load_start = $realtime;
    measure_window(1500, "workload", lowest);
    load_end = $realtime;
    $display("FIGURE slice_mcells_per_s %0.2f", lowest);
    wait_cycles(60);
    generate_traffic = 1'b0;
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);

    // idle window
    drain("workload");
    wait_cycles(50);
    idle_start = $realtime;
    idle_check(1800);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // Many short queues over a standing backlog, every buffer from any bank. A head's link write is then often
    // young when the head is dequeued, which is where a held dequeue would show.
    for (int s = 0; s < NS; s++) begin
      focus_flow[s] = -1;
    end
    focus_percent = 0;
    onecell_percent = 0;
    start_traffic(32);
    dequeue_policy = HOLD;
    while (cells_held() < NS * 200) begin
      @(posedge clk);
    end
    dequeue_policy = ANY;
    wait_cycles(300);
    lowest_spread = 1.0e9;
    short_slice = -1;
    for (int window = 0; window < 3; window++) begin
      measure_window(SPREAD_WINDOW_SLOTS, "spread banks", lowest);
      for (int s = 0; s < NS; s++) begin
        $display("spread banks slice %0d: %0.4f cells a slot, %0d cells held", s,
                 real'(window_cells[s]) / real'(SPREAD_WINDOW_SLOTS), held_cells[s]);
        if (window_cells[s] < SPREAD_WINDOW_SLOTS || window_descriptors[s] < SPREAD_WINDOW_SLOTS) begin
          short_slice = s;
          short_cells = window_cells[s];
          short_descriptors = window_descriptors[s];
        end
      end
      if (lowest < lowest_spread) begin
        lowest_spread = lowest;
      end
    end
    $display("FIGURE spread_mcells_per_s %0.2f", lowest_spread);
    if (short_slice >= 0) begin
      fail($sformatf("slice %0d gave %0d cells for %0d descriptors in %0d slots with buffers in any bank", short_slice,
                     short_cells, short_descriptors, SPREAD_WINDOW_SLOTS));
    end

    // Short queues: two flows a port, interleaved packets of one to eight cells and every buffer from any bank, over a
    // backlog of six to fifteen cells a port. A slot lost to a held dequeue or to a descriptor port closed on write
    // credits shows as a window count below its slots. Such a loss comes in about one window of eight, so the phase
    // runs thirty.
    drain("spread banks");
    packet_limit = 8;
    start_traffic(2);
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    for (int s = 0; s < NS; s++) begin
      backlog_cells = 6 + int'(random_below(10));
      for (int i = 0; i < backlog_cells; i++) begin
        descriptor_fifo[s].push_back(traffic_descriptor(s));
      end
    end
    wait_settled("short queue backlog");
    for (int s = 0; s < NS; s++) begin
      $display("short queues slice %0d: backlog of %0d cells", s, held_cells[s]);
    end
    resume_traffic();
    wait_cycles(300);
    lowest_short = 1.0e9;
    for (int window = 0; window < SHORT_WINDOWS; window++) begin
      measure_window(SPREAD_WINDOW_SLOTS, "short queues", lowest);
      short_slice = -1;
      for (int s = 0; s < NS; s++) begin
        if (window_cells[s] < SPREAD_WINDOW_SLOTS || window_descriptors[s] < SPREAD_WINDOW_SLOTS) begin
          $display("short queues window %0d slice %0d: %0d descriptors and %0d cells in %0d slots, %0d cells held", window, s,
                   window_descriptors[s], window_cells[s], SPREAD_WINDOW_SLOTS, held_cells[s]);
          short_slice = s;
        end
      end
      if (lowest < lowest_short) begin
        lowest_short = lowest;
      end
      if (short_slice >= 0) begin
        fail($sformatf("short queues window %0d: slice %0d took %0d descriptors and gave %0d cells in %0d slots", window,
                       short_slice, window_descriptors[short_slice], window_cells[short_slice], SPREAD_WINDOW_SLOTS));
      end
    end
    $display("FIGURE short_mcells_per_s %0.2f", lowest_short);
    generate_traffic = 1'b0;
    packet_limit = 0;
  endtask

  // Two to four flows a port, interleaved packets of one to eight cells and every buffer from any bank, over a backlog
  // of six to fifteen cells a port, with a descriptor and a command offered in every slot. A head whose link write
  // still waits at its bank holds its dequeue a slot, and four unacknowledged writes close the descriptor port, so
  // either shows as a window with fewer than one descriptor and one cell a slot. Every window is counted before the
  // run fails, so that its figures can be quoted.
  task automatic test_wait_slots();
    int backlog_cells;
    int short_windows;
    int worst_slice;
    int worst_window;
    int worst_descriptors;
    int worst_cells;
    int fewer;
    real window_ns;

    // Cell records are not reused, and each window takes 8,000 of them.
    if (wait_windows > 60) begin
      fail($sformatf("%0d windows asked for, and the cell table holds 60", wait_windows));
    end
    packet_limit = 8;
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    for (int s = 0; s < NS; s++) begin
      traffic_keys[s].delete();
      packet_left[s].delete();
      repeat (2 + int'(random_below(3))) begin
        traffic_keys[s].push_back(random_key());
        packet_left[s].push_back(0);
      end
    end

    // backlog
    for (int s = 0; s < NS; s++) begin
      backlog_cells = 6 + int'(random_below(10));
      for (int i = 0; i < backlog_cells; i++) begin
        descriptor_fifo[s].push_back(traffic_descriptor(s));
      end
    end
    wait_settled("wait slots backlog");
    for (int s = 0; s < NS; s++) begin
      $display("wait slots slice %0d: %0d flows, backlog of %0d cells", s, traffic_keys[s].size(), held_cells[s]);
    end

    // windows, back to back
    resume_traffic();
    wait_cycles(300);
    short_windows = 0;
    worst_slice = -1;
    worst_window = -1;
    worst_descriptors = SPREAD_WINDOW_SLOTS;
    worst_cells = SPREAD_WINDOW_SLOTS;
    window_ns = 3.0 * real'(SPREAD_WINDOW_SLOTS) * period_ns;
    for (int window = 0; window < wait_windows; window++) begin
      for (int s = 0; s < NS; s++) begin
        window_descriptors[s] = 0;
        window_cells[s] = 0;
      end
      measuring = 1'b1;
      wait_cycles(3 * SPREAD_WINDOW_SLOTS);
      measuring = 1'b0;
      for (int s = 0; s < NS; s++) begin
        if (window_descriptors[s] < SPREAD_WINDOW_SLOTS || window_cells[s] < SPREAD_WINDOW_SLOTS) begin
          short_windows++;
          $display("wait slots window %0d slice %0d: %0d descriptors and %0d cells in %0d slots, %0d cells held", window, s,
                   window_descriptors[s], window_cells[s], SPREAD_WINDOW_SLOTS, held_cells[s]);
          fewer = (window_descriptors[s] < window_cells[s]) ? window_descriptors[s] : window_cells[s];
          if (fewer < ((worst_descriptors < worst_cells) ? worst_descriptors : worst_cells)) begin
            worst_slice = s;
            worst_window = window;
            worst_descriptors = window_descriptors[s];
            worst_cells = window_cells[s];
          end
        end
      end
    end
    generate_traffic = 1'b0;
    packet_limit = 0;

    // figures
    $display("FIGURE wait_slots_windows %0d", NS * wait_windows);
    $display("FIGURE wait_slots_short %0d", short_windows);
    $display("FIGURE wait_slots_worst_descriptors %0d", worst_descriptors);
    $display("FIGURE wait_slots_worst_cells %0d", worst_cells);
    $display("FIGURE wait_slots_worst_mcells_per_s %0.2f",
             1000.0 * real'((worst_descriptors < worst_cells) ? worst_descriptors : worst_cells) / window_ns);
    if (short_windows > 0) begin
      fail($sformatf("%0d of %0d slice windows short of one descriptor and one cell a slot, worst slice %0d window %0d: %0d descriptors and %0d cells in %0d slots",
                     short_windows, NS * wait_windows, worst_slice, worst_window, worst_descriptors, worst_cells,
                     SPREAD_WINDOW_SLOTS));
    end
  endtask

  // One flow a port over a backlog of four cells, so that each head's link entry was written three slots before it
  // leaves, and each port's buffer in a slot from a bank of its own (port N from bank 2N plus the slot). A burst of
  // slots in which every port takes its buffer from bank 3 then puts four link writes a slot and the chase reads of
  // those entries at one bank. The control window has no burst.
  localparam int BURST_BANK = 3;
  localparam int BURST_SLOT = 1000;

  task automatic rotate_banks(input int slots, input int burst);
    for (int slot = 0; slot < slots; slot++) begin
      for (int s = 0; s < NS; s++) begin
        fixed_bank[s] = (slot >= BURST_SLOT && slot < BURST_SLOT + burst) ? BURST_BANK : (2 * s + slot) % 8;
      end
      wait_cycles(3);
    end
  endtask

  task automatic run_burst_window(input int burst, input string what, output int short_windows);
    for (int s = 0; s < NS; s++) begin
      window_descriptors[s] = 0;
      window_cells[s] = 0;
    end
    measuring = 1'b1;
    rotate_banks(SPREAD_WINDOW_SLOTS, burst);
    measuring = 1'b0;
    short_windows = 0;
    for (int s = 0; s < NS; s++) begin
      $display("%s slice %0d: %0d descriptors and %0d cells in %0d slots, %0d cells held", what, s, window_descriptors[s],
               window_cells[s], SPREAD_WINDOW_SLOTS, held_cells[s]);
      if (window_descriptors[s] < SPREAD_WINDOW_SLOTS || window_cells[s] < SPREAD_WINDOW_SLOTS) begin
        short_windows++;
      end
    end
  endtask

  task automatic test_wait_burst();
    int burst;
    int control_short;
    int burst_short;
    int worst_descriptors;
    int worst_cells;

    burst = 2;
    void'($value$plusargs("burst=%d", burst));
    packet_limit = 8;
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    for (int s = 0; s < NS; s++) begin
      traffic_keys[s].delete();
      packet_left[s].delete();
      traffic_keys[s].push_back(random_key());
      packet_left[s].push_back(0);
      for (int i = 0; i < 4; i++) begin
        fixed_bank[s] = (2 * s + i) % 8;
        descriptor_fifo[s].push_back(traffic_descriptor(s));
      end
    end
    wait_settled("burst backlog");

    // control window, then the burst
    resume_traffic();
    rotate_banks(100, 0);
    run_burst_window(0, "bank burst control", control_short);
    run_burst_window(burst, "bank burst", burst_short);
    for (int s = 0; s < NS; s++) begin
      fixed_bank[s] = -1;
    end
    generate_traffic = 1'b0;
    packet_limit = 0;

    worst_descriptors = SPREAD_WINDOW_SLOTS;
    worst_cells = SPREAD_WINDOW_SLOTS;
    for (int s = 0; s < NS; s++) begin
      if (window_descriptors[s] + window_cells[s] < worst_descriptors + worst_cells) begin
        worst_descriptors = window_descriptors[s];
        worst_cells = window_cells[s];
      end
    end
    $display("FIGURE wait_burst_short %0d", burst_short);
    $display("FIGURE wait_burst_worst_descriptors %0d", worst_descriptors);
    $display("FIGURE wait_burst_worst_cells %0d", worst_cells);
    $display("FIGURE wait_burst_worst_mcells_per_s %0.2f",
             1000.0 * real'((worst_descriptors < worst_cells) ? worst_descriptors : worst_cells)
             / (3.0 * real'(SPREAD_WINDOW_SLOTS) * period_ns));
    if (control_short > 0) begin
      fail($sformatf("%0d slices short of one descriptor and one cell a slot in the control window, with no burst",
                     control_short));
    end
    if (burst_short > 0) begin
      fail($sformatf("%0d slices short of one descriptor and one cell a slot after %0d slots of buffers from bank %0d, worst %0d descriptors and %0d cells in %0d slots",
                     burst_short, burst, BURST_BANK, worst_descriptors, worst_cells, SPREAD_WINDOW_SLOTS));
    end
  endtask

  // The banks of wait_burst, but in one slot every port takes its buffer from bank 5, and port 1 again in the next.
  // A write is of the old tail's entry, so a slot later all four slices write bank 5 in one cycle, in the order 1, 2,
  // 3 and 0, since port 0 wrote it in the slot before, and slices 1 and 3 write it again in the next slot. The chase
  // reads of those entries then bid there, each slice's own read forwarded from the write that it reads. A bank that
  // held two writes and let such a read hold its own slice's write back kept slice 3's second write nine cycles, and
  // its head's dequeue lost a slot.
  localparam int MEET_BANK = 5;
  localparam int MEET_SLOT = 1006;

  task automatic rotate_meet(input int slots, input bit meet);
    for (int slot = 0; slot < slots; slot++) begin
      for (int s = 0; s < NS; s++) begin
        fixed_bank[s] = (2 * s + slot) % 8;
        if (meet && (slot == MEET_SLOT || (slot == MEET_SLOT + 1 && s == 1))) begin
          fixed_bank[s] = MEET_BANK;
        end
      end
      wait_cycles(3);
    end
  endtask

  task automatic run_meet_window(input bit meet, input string what, output int short_windows);
    for (int s = 0; s < NS; s++) begin
      window_descriptors[s] = 0;
      window_cells[s] = 0;
    end
    measuring = 1'b1;
    rotate_meet(SPREAD_WINDOW_SLOTS, meet);
    measuring = 1'b0;
    short_windows = 0;
    for (int s = 0; s < NS; s++) begin
      $display("%s slice %0d: %0d descriptors and %0d cells in %0d slots, %0d cells held", what, s, window_descriptors[s],
               window_cells[s], SPREAD_WINDOW_SLOTS, held_cells[s]);
      if (window_descriptors[s] < SPREAD_WINDOW_SLOTS || window_cells[s] < SPREAD_WINDOW_SLOTS) begin
        short_windows++;
      end
    end
  endtask

  task automatic test_wait_chase();
    int control_short;
    int meet_short;

    packet_limit = 8;
    generate_traffic = 1'b0;
    dequeue_policy = HOLD;
    for (int s = 0; s < NS; s++) begin
      traffic_keys[s].delete();
      packet_left[s].delete();
      traffic_keys[s].push_back(random_key());
      packet_left[s].push_back(0);
      for (int i = 0; i < 4; i++) begin
        fixed_bank[s] = (2 * s + i) % 8;
        descriptor_fifo[s].push_back(traffic_descriptor(s));
      end
    end
    wait_settled("chase meet backlog");

    // control window, then the meeting at bank 5
    resume_traffic();
    rotate_meet(104, 1'b0);
    run_meet_window(1'b0, "chase meet control", control_short);
    run_meet_window(1'b1, "chase meet", meet_short);
    for (int s = 0; s < NS; s++) begin
      fixed_bank[s] = -1;
    end
    generate_traffic = 1'b0;
    packet_limit = 0;

    $display("FIGURE wait_chase_short %0d", meet_short);
    if (control_short > 0) begin
      fail($sformatf("%0d slices short of one descriptor and one cell a slot in the control window", control_short));
    end
    if (meet_short > 0) begin
      fail($sformatf("%0d slices short of one descriptor and one cell a slot after four writes and their chase reads met at bank %0d",
                     meet_short, MEET_BANK));
    end
  endtask

  task automatic test_onecell();
    real lowest;
    onecell_percent = 100;
    generate_traffic = 1'b1;
    dequeue_policy = HOLD;
    wait_cycles(150);
    dequeue_policy = ANY;
    wait_cycles(600);
    measure_window(1000, "one-cell flows", lowest);
    $display("FIGURE onecell_mcells_per_s %0.2f", lowest);
    if (lowest < 295.0) begin
      fail($sformatf("one-cell flows run at %0.2f Mcells/s, below 295", lowest));
    end
    generate_traffic = 1'b0;
  endtask

  // Each round draws its own settings.
  task automatic test_random();
    int flows;
    int rounds;
    rounds = 1;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        drain("random round");
      end
      flows = 4 + int'(random_below(24));
      descriptor_gap_percent = int'(random_below(30));
      command_gap_percent = int'(random_below(30));
      onecell_percent = int'(random_below(40));
      stale_percent = 4;
      $display("random: %0d flows a slice, gaps %0d%% %0d%%, one-cell %0d%%", flows, descriptor_gap_percent, command_gap_percent,
               onecell_percent);
      start_traffic(flows);
      for (int phase = 0; phase < 6; phase++) begin
        dequeue_policy = (phase == 2) ? HOLD : ANY;
        wait_cycles(700);
      end
      stale_percent = 0;
      generate_traffic = 1'b0;
    end
  endtask

  task automatic arm_fault(input logic [13:0] addr, input logic [38:0] flip);
    dqm_link_fault_pkg::row[addr[2:0]] = addr[13:3];
    dqm_link_fault_pkg::mask[addr[2:0]] = flip;
    dqm_link_fault_pkg::armed[addr[2:0]] = 1'b1;
  endtask

  task automatic disarm_faults();
    for (int bank = 0; bank < 8; bank++) begin
      dqm_link_fault_pkg::armed[bank] = 1'b0;
    end
  endtask

  task automatic test_ecc();
    logic [38:0] flip;
    int f;
    int first_bit;
    int second_bit;
    int lost_before_slice [NS];
    logic [38:0] keys [NS];
    int lost_total [NS];
    int cells_before;
    int cells_after;
    logic [15:0] count_before;

    // Link entries read for the first time since power-up. The chase reads entries whose write its slice still
    // holds, and with no fault armed none of those returns may be counted.
    for (int s2 = 0; s2 < NS; s2++) begin
      for (int w = 0; w < 4; w++) begin
        send_config(s2, 4'(w), 16'($urandom));
      end
    end
    wait_settled("seed writes");
    start_traffic(1);
    for (int phase = 0; phase < 4; phase++) begin
      bank_spread = (phase % 2 == 0) ? 1 : 8;
      command_gap_percent = (phase < 2) ? 0 : 50;
      wait_cycles(1500);
      if (deq_ecc_count != 16'h0000) begin
        fail($sformatf("deq_ecc_count is %0d after phase %0d of power-up traffic with no bank fault", deq_ecc_count,
                       phase));
      end
    end
    command_gap_percent = 0;
    drain("power-up traffic");
    bank_spread = 8;
    if (deq_ecc_count != 16'h0000) begin
      fail($sformatf("deq_ecc_count is %0d after power-up traffic with no bank fault", deq_ecc_count));
    end

    // Each round arms one entry on every slice, in bank 2s or 2s+1 by turns. Rounds 0 and 1 flip a data bit, rounds 2
    // and 3 a check bit, and the last two rounds flip two bits.
    for (int round = 0; round < 6; round++) begin
      for (int s2 = 0; s2 < NS; s2++) begin
        keys[s2] = random_key();
        for (int i = 0; i < 12; i++) begin
          send_single(s2, keys[s2], key_class(keys[s2]), (i == 4) ? 2 * s2 + round % 2 : -1);
        end
      end
      wait_settled("queues before the link errors");
      count_before = deq_ecc_count;
      for (int s2 = 0; s2 < NS; s2++) begin
        f = find_flow(s2, keys[s2]);
        first_bit = (round < 2) ? int'(random_below(22)) : 32 + int'(random_below(7));
        second_bit = (first_bit + 1 + int'(random_below(38))) % 39;
        flip = 39'd1 << first_bit;
        if (round >= 4) begin
          flow_may_break[f] = 1'b1;
          flip |= 39'd1 << second_bit;
        end
        arm_fault(cell_addr[flow_queue[f][4]], flip);
        lost_before_slice[s2] = count_lost[s2];
        focus_flow[s2] = f;
      end
      dequeue_policy = FOCUS;
      wait_cycles(30);
      for (int s2 = 0; s2 < NS; s2++) begin
        send_single(s2, keys[s2], key_class(keys[s2]), -1);
        send_single(s2, keys[s2], key_class(keys[s2]), -1);
      end
      wait_cycles(80);
      dequeue_policy = HOLD;
      wait_settled("queues after the link errors");
      disarm_faults();
      for (int s2 = 0; s2 < NS; s2++) begin
        f = find_flow(s2, keys[s2]);
        if (flow_live[f]) begin
          fail($sformatf("round %0d, slice %0d: queue not released after its cells left", round, s2));
        end
        if (round < 4 && count_lost[s2] != lost_before_slice[s2]) begin
          fail($sformatf("round %0d, slice %0d: a single-bit error gave LOST", round, s2));
        end
        if (round >= 4 && count_lost[s2] == lost_before_slice[s2]) begin
          fail($sformatf("round %0d, slice %0d: a double-bit error gave no LOST", round, s2));
        end
      end
      if (round < 4 && (deq_ecc_count - count_before < NS || deq_ecc_count - count_before > 2 * NS)) begin
        fail($sformatf("round %0d: %0d corrected errors counted for %0d corrupted entries", round, deq_ecc_count - count_before,
                       NS));
      end
      if (round >= 4 && deq_ecc_count != count_before) begin
        fail($sformatf("round %0d: double-bit errors were counted as corrected", round));
      end
      $display("round %0d: ecc count %0d to %0d", round, count_before, deq_ecc_count);
    end

    // corrected errors under traffic
    count_before = deq_ecc_count;
    cells_before = 0;
    for (int s2 = 0; s2 < NS; s2++) begin
      lost_total[s2] = count_lost[s2];
      cells_before += count_cell[s2];
    end
    start_traffic(6);
    for (int i = 0; i < 12; i++) begin
      dequeue_policy = (i % 2 == 0) ? HOLD : ANY;
      wait_cycles(150);
      disarm_faults();
      for (int s2 = 0; s2 < NS; s2++) begin
        for (int t = 0; t < NUM_TAGS; t++) begin
          f = tag_owner[s2][t];
          if (f >= 0 && flow_queue[f].size() > 5) begin
            arm_fault(cell_addr[flow_queue[f][3 + random_below(flow_queue[f].size() - 5)]], 39'd1 << random_below(39));
          end
        end
      end
    end
    generate_traffic = 1'b0;
    drain("traffic with corrected errors");
    disarm_faults();
    if (deq_ecc_count <= count_before) begin
      fail("corrected errors during traffic were not counted");
    end
    cells_after = 0;
    for (int s2 = 0; s2 < NS; s2++) begin
      cells_after += count_cell[s2];
    end
    if (int'(deq_ecc_count - count_before) > 2 * (cells_after - cells_before)) begin
      fail($sformatf("%0d corrected errors counted for %0d cells", deq_ecc_count - count_before, cells_after - cells_before));
    end
    for (int s2 = 0; s2 < NS; s2++) begin
      if (count_lost[s2] != lost_total[s2]) begin
        fail($sformatf("slice %0d: single-bit errors during traffic gave LOST", s2));
      end
    end

    // Every check bit in every bank. Slice s reads one corrupted entry in bank s or s+4 and its other entries in the
    // bank across, so the corrupted word is the last that its bank returns, and the count must then stand still.
    for (int round = 0; round < 14; round++) begin
      for (int s2 = 0; s2 < NS; s2++) begin
        keys[s2] = random_key();
        lost_before_slice[s2] = count_lost[s2];
        for (int i = 0; i < 8; i++) begin
          send(s2, keys[s2], key_class(keys[s2]), (i == 4) ? s2 + 4 * (round / 7) : s2 + 4 * (1 - round / 7));
        end
      end
      wait_settled("queues for the check-bit errors");
      for (int s2 = 0; s2 < NS; s2++) begin
        f = find_flow(s2, keys[s2]);
        arm_fault(cell_addr[flow_queue[f][4]], 39'd1 << (32 + round % 7));
        for (int i = 0; i < 8; i++) begin
          force_command(s2, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
      count_before = deq_ecc_count;
      wait_settled("check-bit errors");
      disarm_faults();
      if (deq_ecc_count - count_before < NS || deq_ecc_count - count_before > 2 * NS) begin
        fail($sformatf("check bit %0d: %0d corrected errors counted for %0d corrupted entries", round % 7,
                       deq_ecc_count - count_before, NS));
      end
      count_before = deq_ecc_count;
      wait_cycles(40);
      if (deq_ecc_count != count_before) begin
        fail($sformatf("check bit %0d: deq_ecc_count moved from %0d to %0d with no link read", round % 7, count_before,
                       deq_ecc_count));
      end
      for (int s2 = 0; s2 < NS; s2++) begin
        if (count_lost[s2] != lost_before_slice[s2]) begin
          fail($sformatf("slice %0d: an error in check bit %0d gave LOST", s2, round % 7));
        end
      end
    end
  endtask

  task automatic test_config();
    int applied_before [NS];

    // seed writes, queues live
    start_traffic(8);
    wait_cycles(500);
    dequeue_policy = HOLD;
    generate_traffic = 1'b0;
    wait_settled("queues before the seed write");
    for (int s = 0; s < NS; s++) begin
      if (live_count[s] == 0) begin
        send(s, random_key(), 3'd0, -1);
      end
    end
    wait_settled("one queue a slice");
    for (int s = 0; s < NS; s++) begin
      send_config(s, 4'(random_below(4)), 16'($urandom));
      send_config(s, 4'(4 + random_below(4)), 16'($urandom));
    end
    wait_settled("seed writes with queues live");

    // stale commands
    for (int s = 0; s < NS; s++) begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (tag_owner[s][t] >= 0) begin
          force_command(s, t, (tag_gen[s][t] + 3) % 4, 1'b1);
          force_command(s, t, (tag_gen[s][t] + 2) % 4, 1'b1);
          break;
        end
      end
      if (tag_owner[s][511 - s] < 0) begin
        force_command(s, 511 - s, tag_gen[s][511 - s], 1'b1);
      end
    end
    wait_settled("stale commands");
    drain("before the seed write");
    for (int s = 0; s < NS; s++) begin
      for (int t = 0; t < 8; t++) begin
        force_command(s, t, tag_gen[s][t], 1'b1);
      end
    end
    wait_settled("commands for freed tags");

    // seed writes, empty slices
    for (int s = 0; s < NS; s++) begin
      applied_before[s] = count_applied[s];
      for (int w = 0; w < 4; w++) begin
        send_config(s, 4'(w), 16'($urandom));
      end
      send_config(s, 4'(8 + random_below(8)), 16'h7FFF);
    end
    wait_settled("seed writes on empty slices");
    for (int s = 0; s < NS; s++) begin
      if (count_applied[s] - applied_before[s] != 5) begin
        fail($sformatf("slice %0d: configuration writes on an empty slice were not all applied", s));
      end
    end
    start_traffic(10);
    stale_percent = 3;
    wait_cycles(1500);
    stale_percent = 0;
    generate_traffic = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [38:0] held [NS];
    int f;
    for (int round = 0; round < 2; round++) begin
      start_traffic(12);
      wait_cycles(800 + int'(random_below(300)));
      dequeue_policy = HOLD;
      wait_cycles(60);
      generate_traffic = 1'b0;

      // The second reset is asserted in a cycle that gives a result, so that deqN_valid is high when it comes.
      if (round == 1) begin
        dequeue_policy = ANY;
        @(posedge deq_valid[0] or posedge deq_valid[1] or posedge deq_valid[2] or posedge deq_valid[3]);
      end

      // transfers waiting through it
      assert_core_reset();
      dequeue_policy = HOLD;
      for (int s = 0; s < NS; s++) begin
        held[s] = random_key();
        send(s, held[s], 3'd2, -1);
        force_command(s, int'(random_below(NUM_TAGS)), 0, 1'b1);
      end
      wait_cycles(8 + int'(random_below(25)));
      release_core_reset();
      wait_core_ready("core reset in mid-traffic");
      if (deq_ecc_count !== 16'h0000) begin
        fail("deq_ecc_count is not zero after the core reset");
      end
      wait_settled("first transfers after the core reset");
      for (int s = 0; s < NS; s++) begin
        f = find_flow(s, held[s]);
        if (f < 0 || !flow_live[f] || flow_gen[f] != 1) begin
          fail($sformatf("slice %0d: first descriptor after the core reset did not start a queue at generation 1", s));
        end
      end
      resume_traffic();
      wait_cycles(800);
      drain("after the core reset");
    end
  endtask

  task automatic test_sched_reset();
    int walks_before [NS];
    int reports_before [NS];
    for (int round = 0; round < 3; round++) begin
      start_traffic(16);
      stale_percent = 2;
      wait_cycles(700 + int'(random_below(300)));
      dequeue_policy = HOLD;
      wait_cycles(60);
      dequeue_policy = ANY;
      wait_cycles(int'(random_below(20)));
      stale_percent = 0;
      for (int s = 0; s < NS; s++) begin
        walks_before[s] = walks_seen[s];
        reports_before[s] = state_reports[s];
      end

      // transfers waiting through it
      assert_sched_reset();
      generate_traffic = 1'b0;
      for (int s = 0; s < NS; s++) begin
        send(s, traffic_keys[s][0], key_class(traffic_keys[s][0]), -1);
      end
      repeat (10 + int'(random_below(30))) @(posedge sched_clk);
      release_sched_reset();
      if (round == 1) begin

        // A second scheduler reset during the walk must start it over.
        wait_cycles(40 + int'(random_below(100)));
        for (int s = 0; s < NS; s++) begin
          if (walks_seen[s] != walks_before[s]) begin
            fail($sformatf("slice %0d ended its walk before the bench could interrupt it", s));
          end
        end
        assert_sched_reset();
        repeat (4 + int'(random_below(20))) @(posedge sched_clk);
        release_sched_reset();
      end
      wait_walks(walks_before);
      for (int s = 0; s < NS; s++) begin
        $display("scheduler reset %0d, slice %0d: %0d queue states", round, s, state_reports[s] - reports_before[s]);
      end
      wait_core_ready("the scheduler reset");
      start_traffic(16);
      wait_cycles(600);
    end
    generate_traffic = 1'b0;
  endtask

  task automatic test_idle_resets();
    int walks_before [NS];
    int reports_before [NS];
    logic [38:0] held [NS];
    int f;
    for (int round = 0; round < 3; round++) begin

      // core reset alone
      assert_core_reset();
      for (int s = 0; s < NS; s++) begin
        held[s] = random_key();
        send(s, held[s], 3'(s), -1);
        force_command(s, s, 0, 1'b1);
      end
      wait_cycles(8 + int'(random_below(20)));
      release_core_reset();
      wait_core_ready("an idle core reset");
      wait_settled("first transfers after an idle core reset");
      for (int s = 0; s < NS; s++) begin
        f = find_flow(s, held[s]);
        if (f < 0 || !flow_live[f] || flow_gen[f] != 1) begin
          fail($sformatf("slice %0d: first descriptor after an idle core reset was not queued at generation 1", s));
        end
      end
      drain("after an idle core reset");
      idle_check(20);

      // scheduler reset alone
      for (int s = 0; s < NS; s++) begin
        walks_before[s] = walks_seen[s];
        reports_before[s] = state_reports[s];
      end
      assert_sched_reset();
      for (int s = 0; s < NS; s++) begin
        held[s] = random_key();
        send(s, held[s], 3'(s), -1);
        force_command(s, 500 + s, tag_gen[s][500 + s], 1'b1);
      end
      repeat (1 + int'(random_below(20))) @(posedge sched_clk);
      release_sched_reset();
      wait_walks(walks_before);
      for (int s = 0; s < NS; s++) begin
        if (state_reports[s] != reports_before[s]) begin
          fail($sformatf("slice %0d: state walk with no queue reported one", s));
        end
      end
      wait_core_ready("an idle scheduler reset");
      wait_settled("first transfers after an idle scheduler reset");
      for (int s = 0; s < NS; s++) begin
        f = find_flow(s, held[s]);
        if (f < 0 || !flow_live[f]) begin
          fail($sformatf("slice %0d: first descriptor after an idle scheduler reset was not queued", s));
        end
      end
      drain("after an idle scheduler reset");
      idle_check(20);

      // both resets, either order
      for (int s = 0; s < NS; s++) begin
        walks_before[s] = walks_seen[s];
      end
      assert_sched_reset();
      assert_core_reset();
      wait_cycles(8 + int'(random_below(10)));
      if (round % 2 == 0) begin
        release_sched_reset();
        wait_cycles(1 + int'(random_below(10)));
        release_core_reset();
      end else begin
        release_core_reset();
        wait_cycles(1 + int'(random_below(300)));
        release_sched_reset();
      end
      wait_core_ready("both resets");
      idle_check(40);
      for (int s = 0; s < NS; s++) begin
        if (walks_seen[s] != walks_before[s]) begin
          fail($sformatf("slice %0d walked its tags after both resets", s));
        end
      end
    end

    // ready timing seen
    $display("sch_cmdN_ready rises checked: %0d with the command held through a reset, %0d after a cycle without it",
             held_rises_checked, gap_rises_checked);
    if (held_rises_checked == 0 || gap_rises_checked == 0) begin
      fail("the rise of sch_cmdN_ready was not checked in both cases");
    end
  endtask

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

  // Keys whose rows are at least two bits away from the base's rows in every way, and that have a row in some way that
  // no other live flow of the slice uses. A filler whose four entries are all taken by earlier fillers goes to the
  // stash, and the next family then places one flow less. The slice may pick any free way, but a row of the filler's
  // own is always free.
  function automatic void add_fillers(input int s, input logic [38:0] base, input int count);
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
      if (tag_owner[s][t] >= 0) begin
        rows = index_vector(flow_key[tag_owner[s][t]]);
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
      if (!near && alone && find_flow(s, key) < 0) begin
        send(s, key, 3'd6, -1);
        for (int w = 0; w < 4; w++) begin
          row_users[w][rows[8*w +: 8]]++;
        end
        added++;
      end
    end
  endfunction

  function automatic logic [38:0] family_key(input logic [38:0] base, input logic [38:0] vectors [$], input logic [38:0] split,
                                             input int number);
    logic [38:0] key;
    key = base ^ ((split != 0 && number[0]) ? split : 39'd0);
    for (int b = 0; b < vectors.size() && b < 8; b++) begin
      if (number[b + (split != 0 ? 1 : 0)]) begin
        key ^= vectors[b];
      end
    end
    return key;
  endfunction

  // Fill one row set on every slice, count what each places, then release the families. Family f keeps its differences
  // clear at key bits 3f to 3f+2, and a nonzero split sends every second key to rows moved by that difference.
  task automatic fill_families(input logic [38:0] bases [NS], input int family, input logic [38:0] split, input bit hits,
                               output int counts [NS]);
    logic [38:0] vectors [$];
    logic [38:0] pivot;
    int bit_index;
    int found;
    int start_count [NS];
    int members [$];
    int f;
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
    for (int number = 0; members.size() < 4 + MAX_STASH + 6; number++) begin
      bit usable;
      usable = 1'b1;
      for (int s = 0; s < NS; s++) begin
        if (family_key(bases[s], vectors, split, number)[38:32] == 7'h7F) begin
          usable = 1'b0;
        end
      end
      if (usable) begin
        members.push_back(number);
      end
    end
    for (int s = 0; s < NS; s++) begin
      start_count[s] = live_count[s];
      foreach (members[i]) begin
        send(s, family_key(bases[s], vectors, split, members[i]), 3'd3, -1);
      end
    end
    wait_settled("colliding families");
    for (int s = 0; s < NS; s++) begin
      counts[s] = live_count[s] - start_count[s];
      for (int i = 0; i < members.size() && hits; i++) begin
        send(s, family_key(bases[s], vectors, split, members[i]), 3'd3, -1);
      end
    end
    wait_settled("hits on colliding families");
    for (int s = 0; s < NS; s++) begin
      foreach (members[i]) begin
        f = find_flow(s, family_key(bases[s], vectors, split, members[i]));
        for (int n = 0; f >= 0 && flow_live[f] && n < flow_count[f]; n++) begin
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
    end
    wait_settled("release colliding families");
  endtask

  task automatic test_table();
    logic [38:0] bases [NS];
    int placed [NS];
    int counts [NS];
    int expected;
    logic [38:0] difference;

    // fill ways and stash
    for (int s = 0; s < NS; s++) begin
      bases[s] = base_key();
      for (int i = 0; i < 4 + MAX_STASH + 4; i++) begin
        send(s, colliding_key(bases[s], i), 3'd1, -1);
      end
    end
    wait_settled("colliding flows");
    for (int s = 0; s < NS; s++) begin
      placed[s] = live_count[s];
      $display("slice %0d: colliding flows placed %0d of %0d", s, placed[s], 4 + MAX_STASH + 4);
      if (placed[s] < 4 + MIN_STASH || placed[s] > 4 + MAX_STASH) begin
        fail($sformatf("slice %0d: %0d colliding flows placed, four ways and a stash of %0d to %0d expected", s, placed[s],
                       MIN_STASH, MAX_STASH));
      end
    end

    // hits on a full row set
    for (int s = 0; s < NS; s++) begin
      for (int i = 0; i < placed[s]; i++) begin
        send(s, colliding_key(bases[s], i), 3'd1, -1);
      end
    end
    wait_settled("hits with a full stash");
    drain("colliding flows");

    // Filler flows hold the low tags, so that stash entries carry high tag numbers.
    for (int s = 0; s < NS; s++) begin
      add_fillers(s, bases[s], 150);
    end
    wait_settled("filler flows");

    // Every family of keys that share all four indexes must place the same number of flows.
    for (int family = 0; family < 13; family++) begin
      if (family == 7) begin
        for (int s = 0; s < NS; s++) begin
          add_fillers(s, bases[s], 200);
        end
        wait_settled("more filler flows");
      end
      fill_families(bases, family, '0, family % 3 == 0, counts);
      for (int s = 0; s < NS; s++) begin
        if (counts[s] != placed[s]) begin
          fail($sformatf("slice %0d: colliding family %0d placed %0d flows, the first family %0d", s, family, counts[s],
                         placed[s]));
        end
      end
    end

    // Two half-families whose indexes differ by one bit in some ways gain one entry for each such way.
    for (int split = 0; split < 16; split++) begin
      difference = split_difference(split);
      if (difference == 0) begin
        fail($sformatf("bench found no key difference for index split %0d", split));
      end
      fill_families(bases, 0, difference, 1'b0, counts);
      for (int s = 0; s < NS; s++) begin
        expected = placed[s];
        for (int w = 0; w < 4; w++) begin
          if (index_vector(difference) >> (8 * w) & 32'hFF) begin
            expected++;
          end
        end
        if (counts[s] != expected) begin
          fail($sformatf("slice %0d: half-families %0b apart placed %0d flows, expected %0d", s, index_vector(difference),
                         counts[s], expected));
        end
      end
    end
  endtask

  task automatic test_pool();
    logic [38:0] bases [NS];
    logic [38:0] limited [NS];
    int dropped_before [NS];
    int over_before [NS];
    int tags [NS];
    int gens [NS];
    logic [13:0] addrs [NS][3];
    int f;

    // Keys come in pairs that share every index, each pair on its own rows, so the table never fills.
    for (int s = 0; s < NS; s++) begin
      bases[s] = base_key();
      bases[s][7:0] = 8'h00;
      for (int pair = 0; pair < 256; pair++) begin
        send(s, bases[s] ^ 39'(pair), 3'(pair % 8), -1);
        send(s, colliding_key(bases[s] ^ 39'(pair), 1), 3'(pair % 8), -1);
      end
    end
    wait_settled("512 flows a slice");
    for (int s = 0; s < NS; s++) begin
      if (live_count[s] != NUM_TAGS) begin
        fail($sformatf("slice %0d: %0d of 512 flows placed", s, live_count[s]));
      end
      dropped_before[s] = count_drop[s];
      send(s, colliding_key(bases[s] ^ 39'd7, 2), 3'd7, -1);
      send(s, bases[s] ^ 39'd9, 3'd1, -1);
    end

    // 513th flow
    wait_settled("513th flow");
    for (int s = 0; s < NS; s++) begin
      if (count_drop[s] - dropped_before[s] != 1) begin
        fail($sformatf("slice %0d: the 513th flow was not dropped", s));
      end
      f = find_flow(s, bases[s] ^ 39'(5 + 40 * s));
      tags[s] = flow_tag[f];
      gens[s] = flow_gen[f];
      force_command(s, tags[s], gens[s], 1'b0);
    end

    // one tag freed
    wait_settled("free one tag");
    for (int s = 0; s < NS; s++) begin
      send(s, colliding_key(bases[s] ^ 39'd7, 3), 3'd7, -1);
    end
    wait_settled("514th flow");
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, colliding_key(bases[s] ^ 39'd7, 3));
      if (!flow_live[f] || flow_tag[f] != tags[s] || flow_gen[f] != (gens[s] + 1) % 4) begin
        fail($sformatf("slice %0d: a new flow did not take the only free tag at the next generation", s));
      end
      force_command(s, tags[s], gens[s], 1'b1);
    end
    wait_settled("stale command on a full pool");

    // every queue leaves, high tags included
    drain("512 flows a slice");

    // class limits, one cell at a time
    for (int s = 0; s < NS; s++) begin
      limited[s] = random_key();
      send_config(s, 4'(8 + s), 16'd3);
      over_before[s] = count_over[s];
    end
    wait_settled("limit writes");
    for (int i = 0; i < 5; i++) begin
      for (int s = 0; s < NS; s++) begin
        send_single(s, limited[s], 3'(s), -1);
      end
      wait_settled("cells against a limit");
    end
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, limited[s]);
      if (flow_count[f] != 3 || count_over[s] - over_before[s] != 2) begin
        fail($sformatf("slice %0d: limit 3 gave %0d queued and %0d OVER", s, flow_count[f], count_over[s] - over_before[s]));
      end
      send_config(s, 4'(8 + s), 16'd2);
    end

    // limit below the count
    wait_settled("lower limits");
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < NS; s++) begin
        f = find_flow(s, limited[s]);
        if (i > 0) begin
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
      wait_settled("dequeue under a lowered limit");
      for (int s = 0; s < NS; s++) begin
        send_single(s, limited[s], 3'(s), -1);
      end
      wait_settled("cell under a lowered limit");
    end
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, limited[s]);
      if (count_over[s] - over_before[s] != 4 || flow_count[f] != 2) begin
        fail($sformatf("slice %0d: lowered limit gave %0d OVER and %0d queued, expected 4 and 2", s,
                       count_over[s] - over_before[s], flow_count[f]));
      end
      send_config(s, 4'(8 + (s + 1) % 8), 16'd0);
    end

    // zero limit
    wait_settled("zero limits");
    for (int s = 0; s < NS; s++) begin
      over_before[s] = count_over[s];
      send_single(s, random_key(), 3'((s + 1) % 8), -1);
    end
    wait_settled("new flows against a zero limit");
    for (int s = 0; s < NS; s++) begin
      if (count_over[s] - over_before[s] != 1) begin
        fail($sformatf("slice %0d: a new flow was placed against a zero limit", s));
      end
    end

    // A packet turned away at its first cell keeps its code to its end cell, which frees the record, so the flow's
    // next packet is tested afresh once the limit is raised.
    for (int s = 0; s < NS; s++) begin
      limited[s] = random_key();
      over_before[s] = count_over[s];
      for (int i = 0; i < 3; i++) begin
        descriptor_fifo[s].push_back(descriptor(limited[s], take_buffer(-1), 3'((s + 1) % 8), random_bytes(), 1'(i == 2)));
      end
    end
    wait_settled("packets against a zero limit");
    for (int s = 0; s < NS; s++) begin
      if (count_over[s] - over_before[s] != 3) begin
        fail($sformatf("slice %0d: a packet of three cells against a zero limit gave %0d OVER", s, count_over[s] - over_before[s]));
      end
      send_config(s, 4'(8 + (s + 1) % 8), 16'h7FFF);
    end
    wait_settled("raised limits");
    for (int s = 0; s < NS; s++) begin
      send_single(s, limited[s], 3'((s + 1) % 8), -1);
    end
    wait_settled("packet after one turned away");
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, limited[s]);
      if (f < 0 || !flow_live[f] || flow_count[f] != 1) begin
        fail($sformatf("slice %0d: the packet after one turned away whole was not queued", s));
      end
    end

    // A packet turned away by a live queue carries the queue's tag in every result: its first cell, which the queue's
    // limit check turns away, and the cells after it, which the packet's record turns away while the table still finds
    // the queue. The queues here hold tags other than 0, which a result with no tag would also give.
    for (int s = 0; s < NS; s++) begin
      send_config(s, 4'(8 + (s + 1) % 8), 16'd1);
    end
    wait_settled("limits of one");
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, limited[s]);
      tags[s] = flow_tag[f];
      if (tags[s] == 0) begin
        fail($sformatf("slice %0d: the queue for the turned-away tags holds tag 0", s));
      end
      over_before[s] = count_over[s];
      for (int i = 0; i < 3; i++) begin
        addrs[s][i] = take_buffer(-1);
        descriptor_fifo[s].push_back(descriptor(limited[s], addrs[s][i], 3'((s + 1) % 8), random_bytes(), 1'(i == 2)));
      end
    end
    wait_settled("packets at their queues' limits");
    for (int s = 0; s < NS; s++) begin
      f = find_flow(s, limited[s]);
      if (count_over[s] - over_before[s] != 3 || !flow_live[f] || flow_count[f] != 1) begin
        fail($sformatf("slice %0d: a packet of three cells at its queue's limit gave %0d OVER and %0d queued, expected 3 and 1",
                       s, count_over[s] - over_before[s], flow_count[f]));
      end
      for (int i = 0; i < 3; i++) begin
        if (turned_away_tag[addrs[s][i]] != tags[s]) begin
          fail($sformatf("slice %0d: cell %0d of a packet turned away by its live queue has tag %0d, the queue's is %0d", s, i,
                         turned_away_tag[addrs[s][i]], tags[s]));
        end
      end
      send_config(s, 4'(8 + (s + 1) % 8), 16'h7FFF);
    end
    wait_settled("limits raised again");
  endtask

  task automatic test_contention();
    logic [38:0] keys [NS];
    logic [38:0] pair [NS][2];
    int f;

    // Every buffer sits in banks 0 and 1, so all four slices meet at two banks.
    bank_spread = 2;
    for (int s = 0; s < NS; s++) begin
      traffic_keys[s].delete();
      for (int i = 0; i < 6; i++) begin
        traffic_keys[s].push_back(random_key());
      end
      keys[s] = traffic_keys[s][0];
      focus_flow[s] = flow_of(s, keys[s], key_class(keys[s]));
    end

    // deep queues, back-to-back dequeues
    focus_percent = 50;
    generate_traffic = 1'b1;
    dequeue_policy = HOLD;
    wait_cycles(300);
    dequeue_policy = FOCUS;
    wait_cycles(600);

    // short queues, same-slot enqueue and dequeue
    dequeue_policy = ANY;
    wait_cycles(200);
    focus_percent = 100;
    dequeue_policy = FOCUS;
    wait_cycles(600);

    // Every buffer sits in bank 0, so four chase reads meet at one bank and the chains fall behind.
    bank_spread = 1;
    focus_percent = 50;
    dequeue_policy = HOLD;
    wait_cycles(300);
    dequeue_policy = FOCUS;
    wait_cycles(600);
    focus_percent = 100;
    wait_cycles(300);

    // mixed and one-cell flows
    bank_spread = 2;
    focus_percent = 0;
    onecell_percent = 30;
    dequeue_policy = ANY;
    stale_percent = 3;
    wait_cycles(900);
    stale_percent = 0;
    generate_traffic = 1'b0;

    // Two chains a slice at bank 0, dequeued by turns, so each slice has both its reads waiting at the top.
    drain("contention");
    for (int s = 0; s < NS; s++) begin
      for (int k = 0; k < 2; k++) begin
        pair[s][k] = random_key();
        for (int i = 0; i < 24; i++) begin
          send(s, pair[s][k], key_class(pair[s][k]), 0);
        end
      end
    end
    wait_settled("two chains a slice");
    for (int i = 0; i < 24; i++) begin
      for (int s = 0; s < NS; s++) begin
        for (int k = 0; k < 2; k++) begin
          f = find_flow(s, pair[s][k]);
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
    end
  endtask

  // Slices 1 to 3 drain queues held in bank 0, so bank 0 reads in every cycle and takes no write. Slice 0 dequeues
  // cell A while the write of A's entry (B behind A) is at the top, and A goes straight to slice 1 as the fourth cell
  // of flow G, with C behind it. A is the third cell of flow F, because only an entry that the chase reads is written.
  // Round 0 puts slice 1 ahead of slice 0 in bank 0's write rotation, so a write of slice 0 that lands after A left
  // would leave B in the entry, and G would run on into slice 0's buffers.
  task automatic test_reuse();
    localparam int BACKLOG = 48;
    logic [38:0] backlog [NS];
    logic [38:0] primer;
    logic [38:0] flow_f;
    logic [38:0] flow_g;
    logic [13:0] cell_a;
    int f;
    int waited;
    longint command_cycle;
    for (int round = 0; round < 2; round++) begin

      // backlogs in bank 0, and G's first three cells elsewhere
      for (int s = 1; s < NS; s++) begin
        backlog[s] = random_key();
        for (int i = 0; i < BACKLOG; i++) begin
          send(s, backlog[s], key_class(backlog[s]), 0);
        end
      end
      flow_g = random_key();
      for (int i = 0; i < 3; i++) begin
        send(1, flow_g, key_class(flow_g), 3 + i);
      end
      wait_settled("backlogs in bank 0");

      // A lone write to bank 0 moves its write rotation to the slice after the writer.
      primer = random_key();
      send(round, primer, key_class(primer), 0);
      send(round, primer, key_class(primer), 0);
      wait_settled("write rotation of bank 0");

      // back-to-back dequeues of the backlogs
      for (int s = 1; s < NS; s++) begin
        f = find_flow(s, backlog[s]);
        for (int i = 0; i < BACKLOG; i++) begin
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
      wait_cycles(40);

      // F holds two cells and A, and B joins
      flow_f = random_key();
      send(0, flow_f, key_class(flow_f), 1);
      send(0, flow_f, key_class(flow_f), 2);
      cell_a = take_buffer(0);
      descriptor_fifo[0].push_back(descriptor(flow_f, cell_a, key_class(flow_f), random_bytes(), 1'b0));
      send(0, flow_f, key_class(flow_f), 7);
      f = -1;
      waited = 0;
      while (f < 0 || flow_count[f] < 4) begin
        @(posedge clk);
        f = find_flow(0, flow_f);
        waited++;
        if (waited > 200) begin
          fail("reuse: cells A and B of flow F were not both queued");
        end
      end
      wait_cycles(3);
      for (int i = 0; i < 3; i++) begin
        force_command(0, flow_tag[f], flow_gen[f], 1'b0);
      end
      command_cycle = cycle;

      // A to slice 1 as soon as it is back
      waited = 0;
      while (buffer_in_use[cell_a]) begin
        @(posedge clk);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("reuse: buffer %h never left slice 0", cell_a));
        end
      end
      $display("reuse round %0d: buffer %h left slice 0 %0d cycles after F's first command", round, cell_a,
               cycle - command_cycle);
      take_given_buffer(cell_a);
      descriptor_fifo[1].push_back(descriptor(flow_g, cell_a, key_class(flow_g), random_bytes(), 1'(random_below(2))));
      send(1, flow_g, key_class(flow_g), 6);
      wait_settled("reuse of A in slice 1");
      drain("reuse");
    end
  endtask

  // The same race through a broken queue. Flow F on the broken slice holds F0 to F5 of one packet, with F5 in bank 0,
  // and the read of F2's entry has a double-bit error. While the other slices keep bank 0 reading, Y ends F's packet,
  // so the write of F5's entry waits at bank 0. F5 goes to the next slice as soon as its LOST is back, as the fourth
  // cell of flow G with C behind it, and that slice is ahead in bank 0's write rotation. A write of the broken slice
  // that lands after the LOST leaves Y in F5's entry, and G runs on into the broken slice's buffers.
  task automatic test_lost_reuse(input int broken);
    localparam int BACKLOG = 48;
    logic [38:0] backlog [NS];
    logic [38:0] primer;
    logic [38:0] flow_f;
    logic [38:0] flow_g;
    logic [13:0] cells_f [6];
    int reuser;
    int f;
    int waited;
    reuser = (broken + 1) % NS;

    // backlogs in bank 0, G's first three cells and F's packet elsewhere
    for (int s = 0; s < NS; s++) begin
      if (s != broken) begin
        backlog[s] = random_key();
        for (int i = 0; i < BACKLOG; i++) begin
          send(s, backlog[s], key_class(backlog[s]), 0);
        end
      end
    end
    flow_g = random_key();
    for (int i = 0; i < 3; i++) begin
      send(reuser, flow_g, key_class(flow_g), 3 + i);
    end
    flow_f = random_key();
    for (int i = 0; i < 6; i++) begin
      cells_f[i] = take_buffer((i == 5) ? 0 : 1 + i);
      descriptor_fifo[broken].push_back(descriptor(flow_f, cells_f[i], key_class(flow_f), random_bytes(), 1'b0));
    end
    wait_settled("backlogs in bank 0 and flow F");
    f = find_flow(broken, flow_f);
    flow_may_break[f] = 1'b1;
    arm_fault(cells_f[2], 39'd3 << (2 * random_below(16)));

    // A lone write to bank 0 moves its write rotation to the slice after the writer.
    primer = random_key();
    send(broken, primer, key_class(primer), 0);
    send(broken, primer, key_class(primer), 0);
    wait_settled("write rotation of bank 0");

    // back-to-back dequeues of the backlogs
    for (int s = 0; s < NS; s++) begin
      if (s != broken) begin
        f = find_flow(s, backlog[s]);
        for (int i = 0; i < BACKLOG; i++) begin
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
    end
    wait_cycles(40);

    // Y ends the packet, then F is dequeued whole
    send_single(broken, flow_f, key_class(flow_f), 6);
    f = find_flow(broken, flow_f);
    waited = 0;
    while (flow_count[f] < 7) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("lost reuse: cell Y of flow F was not queued");
      end
    end
    for (int i = 0; i < 7; i++) begin
      force_command(broken, flow_tag[f], flow_gen[f], 1'b0);
    end

    // F5 to the next slice as soon as it is back
    waited = 0;
    while (buffer_in_use[cells_f[5]]) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("lost reuse: buffer %h never came back from slice %0d", cells_f[5], broken));
      end
    end
    $display("lost reuse: buffer %h came back from slice %0d at cycle %0d", cells_f[5], broken, cycle);
    take_given_buffer(cells_f[5]);
    descriptor_fifo[reuser].push_back(descriptor(flow_g, cells_f[5], key_class(flow_g), random_bytes(), 1'b0));
    send(reuser, flow_g, key_class(flow_g), 7);
    wait_settled("reuse of F5 in the next slice");
    disarm_faults();
    if (count_lost[broken] == 0) begin
      fail("lost reuse: the double-bit error gave no LOST");
    end
    drain("lost reuse");
  endtask

  // Slices 0 to 2 drain queues held in bank 0, where slice 3's read for flow P then waits, and the read of buffer A's
  // entry for flow F waits behind it without bidding at bank 7. F is dequeued back to back, so A can leave while its
  // entry is still to be read, and A goes at once to slice 1 as the fourth cell of flow G with C behind it. The write
  // of A's entry from slice 1 then meets no read bid at bank 7, and only the crossbar's four-cycle bound on slice 3's
  // older read keeps it behind the read of slice 3.
  task automatic test_read_reuse();
    localparam int BACKLOG = 48;
    logic [38:0] backlog [NS];
    logic [38:0] flow_p;
    logic [38:0] flow_f;
    logic [38:0] flow_g;
    logic [13:0] cell_a;
    int f;
    int waited;

    // backlogs in bank 0, P in bank 0, F with A in bank 7, G elsewhere
    for (int s = 0; s < 3; s++) begin
      backlog[s] = random_key();
      for (int i = 0; i < BACKLOG; i++) begin
        send(s, backlog[s], key_class(backlog[s]), 0);
      end
    end
    flow_g = random_key();
    for (int i = 0; i < 3; i++) begin
      send(1, flow_g, key_class(flow_g), 3 + i);
    end
    flow_p = random_key();
    for (int i = 0; i < 6; i++) begin
      send(3, flow_p, key_class(flow_p), 0);
    end
    flow_f = random_key();
    cell_a = 14'h0;
    for (int i = 0; i < 6; i++) begin
      if (i == 2) begin
        cell_a = take_buffer(7);
        descriptor_fifo[3].push_back(descriptor(flow_f, cell_a, key_class(flow_f), random_bytes(), 1'(random_below(2))));
      end else begin
        send(3, flow_f, key_class(flow_f), 1 + i % 5);
      end
    end
    wait_settled("backlogs in bank 0 and flows P and F");

    // back-to-back dequeues of the backlogs
    for (int s = 0; s < 3; s++) begin
      f = find_flow(s, backlog[s]);
      for (int i = 0; i < BACKLOG; i++) begin
        force_command(s, flow_tag[f], flow_gen[f], 1'b0);
      end
    end
    wait_cycles(40);

    // one cell of P, then F's first three cells in three slots
    f = find_flow(3, flow_p);
    force_command(3, flow_tag[f], flow_gen[f], 1'b0);
    f = find_flow(3, flow_f);
    for (int i = 0; i < 3; i++) begin
      force_command(3, flow_tag[f], flow_gen[f], 1'b0);
    end

    // A to slice 1 as soon as it is back
    waited = 0;
    while (buffer_in_use[cell_a]) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("read reuse: buffer %h never left slice 3", cell_a));
      end
    end
    take_given_buffer(cell_a);
    descriptor_fifo[1].push_back(descriptor(flow_g, cell_a, key_class(flow_g), random_bytes(), 1'b0));
    send(1, flow_g, key_class(flow_g), 6);
    wait_settled("reuse of A in slice 1");
    $display("read reuse: buffer %h back at cycle %0d, its entry last read at cycle %0d and written by slice 1 at cycle %0d",
             cell_a, left_cycle[cell_a], read_cycle[cell_a], rewrite_cycle[cell_a]);
    drain("read reuse");
  endtask

  // A LOST must cancel no link write by address. Flow T on slice 0 breaks at its first dequeue, and its slots then keep
  // showing T2, which comes back with the second LOST and joins flow Q on slice 0 behind Q0, Q1 and Q2. The writes of
  // K's entries and of Q2's entry wait at bank 0 while the other slices read it, so the write of T2's entry for S is
  // held unsent for want of credits when T's next LOST is taken. If that LOST cancels the write, Q reads T2's entry
  // from its bank and finds T3. K and Q hold three cells before the joins, so that each join writes an entry.
  task automatic test_stale_head();
    localparam int BACKLOG = 48;
    logic [38:0] backlog [NS];
    logic [38:0] flow_t;
    logic [38:0] flow_q;
    logic [38:0] flow_k;
    logic [13:0] cells_t [8];
    int f;
    int waited;

    // backlogs in bank 0; T, Q0 and Q1 away from it; Q2 and K's first three cells in it
    for (int s = 1; s < NS; s++) begin
      backlog[s] = random_key();
      for (int i = 0; i < BACKLOG; i++) begin
        send(s, backlog[s], key_class(backlog[s]), 0);
      end
    end
    flow_t = random_key();
    for (int i = 0; i < 8; i++) begin
      cells_t[i] = take_buffer(1 + i % 7);
      descriptor_fifo[0].push_back(descriptor(flow_t, cells_t[i], key_class(flow_t), random_bytes(), 1'(i == 7)));
    end
    flow_q = random_key();
    send(0, flow_q, key_class(flow_q), 2);
    send(0, flow_q, key_class(flow_q), 1);
    send(0, flow_q, key_class(flow_q), 0);
    flow_k = random_key();
    for (int i = 0; i < 3; i++) begin
      send(0, flow_k, key_class(flow_k), 0);
    end
    wait_settled("backlogs in bank 0 and flows T, Q and K");
    f = find_flow(0, flow_t);
    flow_may_break[f] = 1'b1;
    arm_fault(cells_t[2], 39'd3 << (2 * random_below(16)));

    // back-to-back dequeues of the backlogs
    for (int s = 1; s < NS; s++) begin
      f = find_flow(s, backlog[s]);
      for (int i = 0; i < BACKLOG; i++) begin
        force_command(s, flow_tag[f], flow_gen[f], 1'b0);
      end
    end
    wait_cycles(40);

    // T breaks, and its second LOST brings T2 back
    f = find_flow(0, flow_t);
    force_command(0, flow_tag[f], flow_gen[f], 1'b0);
    wait_cycles(20);
    force_command(0, flow_tag[f], flow_gen[f], 1'b0);
    force_command(0, flow_tag[f], flow_gen[f], 1'b0);
    waited = 0;
    while (buffer_in_use[cells_t[2]]) begin
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("stale head: buffer %h never came back", cells_t[2]));
      end
    end

    // three writes of K's entries wait at bank 0
    for (int i = 0; i < 3; i++) begin
      send(0, flow_k, key_class(flow_k), (i < 2) ? 0 : 5);
    end
    f = find_flow(0, flow_k);
    waited = 0;
    while (flow_count[f] < 6) begin
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        fail("stale head: flow K was not queued");
      end
    end

    // T2 joins Q, whose write of Q2's entry waits too, and S's write of T2's entry is held unsent
    take_given_buffer(cells_t[2]);
    descriptor_fifo[0].push_back(descriptor(flow_q, cells_t[2], key_class(flow_q), random_bytes(), 1'b0));
    send(0, flow_q, key_class(flow_q), 6);
    f = find_flow(0, flow_q);
    waited = 0;
    while (flow_count[f] < 5) begin
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        fail("stale head: T2 and S did not join flow Q");
      end
    end

    // T's next LOST, with T2 still in its head slot
    f = find_flow(0, flow_t);
    force_command(0, flow_tag[f], flow_gen[f], 1'b0);
    wait_settled("stale head");
    disarm_faults();
    drain("stale head");
  endtask

  // A LOST must wait for the writes of its queue that are still at the top, as well as for those in the slice. Flow F
  // on the broken slice holds F0 to F5 of one packet, with F5 in bank 0, and the read of F2's entry has a double-bit
  // error. While the other slices keep bank 0 reading, the writes of one more cell on the backlogs of the two slices
  // other than the next one and then of two of K's entries fill bank 0's four held writes, so the write of F5's entry
  // for Y, which ends F's packet, is held at the top unacknowledged, and it is the only write that the broken slice
  // holds. F5 goes to the next slice
  // as soon as its LOST is back, as the fourth cell of flow G with C behind it, and K's writes leave that slice first
  // in bank 0's write rotation. A LOST that leaves before Y's write is committed lets C's write of F5's entry land
  // first, and Y's then lands after it.
  task automatic test_lost_in_flight(input int broken);
    localparam int BACKLOG = 64;
    logic [38:0] backlog [NS];
    logic [38:0] flow_f;
    logic [38:0] flow_g;
    logic [38:0] flow_k;
    logic [13:0] cells_f [6];
    longint command_cycle;
    int reuser;
    int f;
    int waited;
    reuser = (broken + 1) % NS;

    // backlogs, K's first three cells and F5 in bank 0, G's first three cells and the rest of F elsewhere
    for (int s = 0; s < NS; s++) begin
      if (s != broken) begin
        backlog[s] = random_key();
        for (int i = 0; i < BACKLOG; i++) begin
          send(s, backlog[s], key_class(backlog[s]), 0);
        end
      end
    end
    flow_g = random_key();
    for (int i = 0; i < 3; i++) begin
      send(reuser, flow_g, key_class(flow_g), 3 + i);
    end
    flow_f = random_key();
    for (int i = 0; i < 6; i++) begin
      cells_f[i] = take_buffer((i == 5) ? 0 : 1 + i);
      descriptor_fifo[broken].push_back(descriptor(flow_f, cells_f[i], key_class(flow_f), random_bytes(), 1'b0));
    end
    flow_k = random_key();
    for (int i = 0; i < 3; i++) begin
      send(broken, flow_k, key_class(flow_k), 0);
    end
    wait_settled("backlogs in bank 0 and flows F, G and K");
    f = find_flow(broken, flow_f);
    flow_may_break[f] = 1'b1;
    arm_fault(cells_f[2], 39'd3 << (2 * random_below(16)));

    // back-to-back dequeues of the backlogs
    for (int s = 0; s < NS; s++) begin
      if (s != broken) begin
        f = find_flow(s, backlog[s]);
        for (int i = 0; i < BACKLOG; i++) begin
          force_command(s, flow_tag[f], flow_gen[f], 1'b0);
        end
      end
    end
    wait_cycles(40);

    // a write on two of the backlogs, then two writes of K's entries, fill bank 0's held writes
    for (int s = 0; s < NS; s++) begin
      if (s != broken && s != reuser) begin
        send(s, backlog[s], key_class(backlog[s]), 0);
      end
    end
    wait_cycles(12);
    send(broken, flow_k, key_class(flow_k), 0);
    send(broken, flow_k, key_class(flow_k), 5);
    f = find_flow(broken, flow_k);
    waited = 0;
    while (flow_count[f] < 5) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("lost in flight: flow K was not queued");
      end
    end

    // Y ends the packet, then F is dequeued whole
    send_single(broken, flow_f, key_class(flow_f), 6);
    f = find_flow(broken, flow_f);
    waited = 0;
    while (flow_count[f] < 7) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("lost in flight: cell Y of flow F was not queued");
      end
    end
    for (int i = 0; i < 7; i++) begin
      force_command(broken, flow_tag[f], flow_gen[f], 1'b0);
    end

    // F5 to the next slice as soon as it is back
    command_cycle = cycle;
    waited = 0;
    while (buffer_in_use[cells_f[5]]) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("lost in flight: buffer %h never came back from slice %0d", cells_f[5], broken));
      end
    end
    $display("lost in flight: buffer %h came back from slice %0d %0d cycles after F's commands", cells_f[5], broken,
             cycle - command_cycle);
    take_given_buffer(cells_f[5]);
    descriptor_fifo[reuser].push_back(descriptor(flow_g, cells_f[5], key_class(flow_g), random_bytes(), 1'b0));
    send(reuser, flow_g, key_class(flow_g), 7);
    wait_settled("reuse of F5 in the next slice");
    disarm_faults();
    if (count_lost[broken] == 0) begin
      fail("lost in flight: the double-bit error gave no LOST");
    end
    drain("lost in flight");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", wait_windows));
    void'($urandom(seed));
    for (int s = 0; s < NS; s++) begin
      focus_flow[s] = -1;
      presented_stale[s] = 1'b0;
      last_desc_ready[s] = -10;
    end
    disarm_faults();
    start_model();
    build_hash_rows();
    find_collision_basis();
    start_up();
    case (test_name)
      "workload": test_workload();
      "onecell": test_onecell();
      "wait_slots": test_wait_slots();
      "wait_burst": test_wait_burst();
      "wait_chase": test_wait_chase();
      "random": test_random();
      "ecc": test_ecc();
      "config": test_config();
      "core_reset": test_core_reset();
      "sched_reset": test_sched_reset();
      "idle_resets": test_idle_resets();
      "table": test_table();
      "pool": test_pool();
      "contention": test_contention();
      "reuse": begin
        test_reuse();
        for (int s = 0; s < NS; s++) begin
          test_lost_reuse(s);
        end
        test_read_reuse();
        test_stale_head();
        for (int s = 0; s < NS; s++) begin
          test_lost_in_flight(s);
        end
      end
      "lost_reuse": test_lost_reuse(0);
      "read_reuse": test_read_reuse();
      "stale_head": test_stale_head();
      "lost_in_flight": begin
        for (int s = 0; s < NS; s++) begin
          test_lost_in_flight(s);
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
