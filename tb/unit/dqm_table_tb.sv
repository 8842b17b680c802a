// Unit bench of the flow table and the tag free pool against their own models.
module dqm_table_tb #(
  parameter int STASH_DEPTH = 32
);

  localparam int TIMEOUT_CYCLES = 40000;
  localparam logic [31:0] POLYNOMIALS = 32'h9B2F1D07;   // ways 3 to 0

  // CLOCK AND DUT PORTS
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  logic [3:0][15:0] seeds = '0;
  logic             lookup_valid = 1'b0;
  logic [38:0]      lookup_key = '0;
  logic             found_valid;
  logic             found_hit;
  logic [8:0]       found_tag;
  logic [10:0]      found_loc;
  logic             room_valid;
  logic [10:0]      room_loc;
  logic             insert_valid = 1'b0;
  logic [38:0]      insert_key = '0;
  logic [8:0]       insert_tag = '0;
  logic [10:0]      insert_loc = '0;
  logic             delete_valid = 1'b0;
  logic [10:0]      delete_loc = '0;
  logic             clear_done;

  logic             free_any;
  logic [8:0]       free_tag;
  logic             alloc = 1'b0;
  logic             release_valid = 1'b0;
  logic [8:0]       release_tag = '0;
  logic             any_allocated;

  always #1 clk = ~clk;

  // The class stored with an entry is the low bits of its tag here, so a hit can be checked against it
  logic [2:0] found_class;

  always @(posedge clk) begin
    if (found_valid && found_hit && found_class !== found_tag[2:0]) begin
      $display("BENCH FAIL class %0d returned with tag %0d", found_class, found_tag);
      $finish;
    end
  end

  dqm_table #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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
    .insert_class (insert_tag[2:0]),
    .insert_loc   (insert_loc),
    .delete_valid (delete_valid),
    .delete_loc   (delete_loc),
    .clear_done   (clear_done)
  );

  dqm_free_pool u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .free_any      (free_any),
    .free_tag      (free_tag),
    .alloc         (alloc),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .any_allocated (any_allocated)
  );

  // TABLE MODEL
  typedef struct packed {
    logic        hit;
    logic [8:0]  tag;
    logic [10:0] loc;
    logic        room;
    logic [10:0] room_loc;
  } lookup_t;

  // Row i of a way is the CRC of key bit i alone, with each of its eight bits inverted by a seed bit that an LFSR picks.
  logic [7:0] crc_row [4][39];
  logic [3:0] seed_choice [4][39][8];

  function automatic void build_hash_rows();
    logic [7:0]  polynomial;
    logic [7:0]  crc;
    logic [15:0] state;
    logic [15:0] used;
    logic [3:0]  choice;
    state = 16'hACE1;
    for (int w = 0; w < 4; w++) begin
      polynomial = POLYNOMIALS[8*w +: 8];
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

  // The loop bounds are variables, because Verilator unrolls constant loops into every caller.
  int key_bits = 39;
  int index_bits = 8;

  function automatic logic [7:0] model_hash(logic [38:0] key, logic [15:0] seed, int way);
    logic [7:0] index;
    logic [7:0] row;
    index = 8'h00;
    for (int i = 0; i < key_bits; i++) begin
      if (key[i]) begin
        row = crc_row[way][i];
        for (int b = 0; b < index_bits; b++) begin
          row[b] ^= seed[seed_choice[way][i][b]];
        end
        index ^= row;
      end
    end
    return index;
  endfunction

  class table_model;
    logic [15:0] seed [4];
    bit          way_valid [1024];     // way * 256 + index
    logic [38:0] way_key [1024];
    logic [8:0]  way_tag [1024];
    bit          stash_valid [STASH_DEPTH];
    logic [38:0] stash_key [STASH_DEPTH];
    logic [8:0]  stash_tag [STASH_DEPTH];

    function void clear();
      for (int r = 0; r < 1024; r++) begin
        way_valid[r] = 1'b0;
      end
      for (int s = 0; s < STASH_DEPTH; s++) begin
        stash_valid[s] = 1'b0;
      end
    endfunction

    // Hit, and else the first free way or stash slot
    function lookup_t lookup(logic [38:0] key);
      lookup_t    result;
      int         row [4];
      result = '0;
      for (int w = 0; w < 4; w++) begin
        row[w] = w * 256 + int'(model_hash(key, seed[w], w));
      end
      for (int s = STASH_DEPTH - 1; s >= 0; s--) begin
        if (stash_valid[s] && stash_key[s] == key) begin
          result.hit = 1'b1;
          result.tag = stash_tag[s];
          result.loc = {1'b1, 5'd0, 5'(s)};
        end
        if (!stash_valid[s]) begin
          result.room = 1'b1;
          result.room_loc = {1'b1, 5'd0, 5'(s)};
        end
      end
      for (int w = 3; w >= 0; w--) begin
        if (way_valid[row[w]] && way_key[row[w]] == key) begin
          result.hit = 1'b1;
          result.tag = way_tag[row[w]];
          result.loc = {1'b0, 10'(row[w])};
        end
        if (!way_valid[row[w]]) begin
          result.room = 1'b1;
          result.room_loc = {1'b0, 10'(row[w])};
        end
      end
      return result;
    endfunction

    function void write(logic [10:0] loc, bit valid, logic [38:0] key, logic [8:0] tag);
      if (loc[10]) begin
        stash_valid[int'(loc[4:0])] = valid;
        stash_key[int'(loc[4:0])] = key;
        stash_tag[int'(loc[4:0])] = tag;
      end else begin
        way_valid[int'(loc[9:0])] = valid;
        way_key[int'(loc[9:0])] = key;
        way_tag[int'(loc[9:0])] = tag;
      end
    endfunction

    function logic [38:0] key_at(logic [10:0] loc);
      return loc[10] ? stash_key[int'(loc[4:0])] : way_key[int'(loc[9:0])];
    endfunction
  endclass

  // BENCH STATE
  table_model  model = new();
  int          cycle = 0;
  int          high_cycles = 0;
  int          reset_request = 3;
  bit          reset_history [4];     // rst_n of the cycles before this one

  // Table traffic
  logic [10:0] live_loc [1100];
  int          live_count = 0;
  bit          lookup_history [4];
  logic [38:0] key_history [4];
  int          last_lookup_cycle = -10;
  bit          pending_valid = 1'b0;
  bit          pending_forced = 1'b0;
  int          pending_ready = 0;
  logic [38:0] pending_key;
  logic [8:0]  pending_tag;
  logic [10:0] pending_loc;
  logic [38:0] last_deleted_key = '0;
  int          lookup_percent = 60;
  int          delete_percent = 20;

  // Colliding keys
  logic [38:0] kernel [39];
  int          kernel_count = 0;
  logic [38:0] collide_base [2];

  // Events reached
  int          forwarded_insert_hits = 0;
  int          forwarded_insert_rooms = 0;
  int          forwarded_delete_hits = 0;
  int          forwarded_delete_rooms = 0;
  int          way_hits [4] = '{0, 0, 0, 0};
  int          way_rooms [4] = '{0, 0, 0, 0};
  int          stash_hits = 0;
  int          stash_rooms = 0;
  int          no_rooms = 0;
  int          lookups_checked = 0;

  // POOL MODEL
  bit          tag_allocated [512];
  int          tag_released_cycle [512];
  int          allocated_tags [512];
  int          allocated_count = 0;
  bit          alloc_history [4];
  bit          any_free_history [4];
  int          alloc_percent = 100;
  int          release_percent = 0;
  int          pool_full_cycles = 0;

  // HELPERS
  function automatic logic [38:0] random_key();
    return {7'($urandom), $urandom};
  endfunction

  function automatic logic [38:0] collide_key(int set, int member);
    logic [38:0] key;
    key = collide_base[set];
    for (int k = 0; k < 7; k++) begin
      if (member[k]) begin
        key = key ^ kernel[k];
      end
    end
    return key;
  endfunction

  // The first mismatch ends the run, before it can set off the DUT's own assertions.
  function automatic void fail(string what);
    $display("cycle %0d: %s", cycle, what);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Null space of the hash under the present seeds over GF(2), so that keys differing by a kernel vector share all four
  // indexes. A fixed seed makes the hash linear in the key.
  function automatic void find_kernel();
    logic [31:0] pivot_vector [32];
    logic [38:0] pivot_combo [32];
    bit          pivot_used [32];
    kernel_count = 0;
    for (int b = 0; b < 32; b++) begin
      pivot_used[b] = 1'b0;
    end
    for (int i = 0; i < 39; i++) begin
      logic [31:0] vector;
      logic [38:0] combo;
      bit          placed;
      combo = 39'd1 << i;
      for (int w = 0; w < 4; w++) begin
        vector[8*w +: 8] = model_hash(combo, seeds[w], w);
      end
      placed = 1'b0;
      for (int b = 31; b >= 0 && !placed; b--) begin
        if (vector[b]) begin
          if (pivot_used[b]) begin
            vector = vector ^ pivot_vector[b];
            combo = combo ^ pivot_combo[b];
          end else begin
            pivot_used[b] = 1'b1;
            pivot_vector[b] = vector;
            pivot_combo[b] = combo;
            placed = 1'b1;
          end
        end
      end
      if (!placed) begin
        kernel[kernel_count] = combo;
        kernel_count++;
      end
    end
  endfunction

  // TABLE CHECKS
  // Sampled at the edge, so that the enables are those of the cycle that ends
  always @(posedge clk) begin
    if (!rst_n) begin
      if (u_table.gen_way[0].ram_enable) fail("way 0 enabled in reset");
      if (u_table.gen_way[1].ram_enable) fail("way 1 enabled in reset");
      if (u_table.gen_way[2].ram_enable) fail("way 2 enabled in reset");
      if (u_table.gen_way[3].ram_enable) fail("way 3 enabled in reset");
    end
  end

  task automatic check_table();
    bit      expect_found;
    lookup_t expected;

    if (clear_done !== (high_cycles >= 256)) begin
      fail($sformatf("clear_done %b after %0d cycles out of reset", clear_done, high_cycles));
    end

    expect_found = lookup_history[1] && reset_history[1] && reset_history[0];
    if (found_valid !== expect_found) begin
      fail($sformatf("found_valid %b, expected %b", found_valid, expect_found));
    end
    if (!(found_valid && expect_found)) begin
      return;
    end

    lookups_checked++;
    expected = model.lookup(key_history[1]);
    if (found_hit !== expected.hit) begin
      fail($sformatf("key %h hit %b, expected %b", key_history[1], found_hit, expected.hit));
    end else if (expected.hit && (found_tag !== expected.tag || found_loc !== expected.loc)) begin
      fail($sformatf("key %h tag %h loc %h, expected %h %h", key_history[1], found_tag, found_loc,
                     expected.tag, expected.loc));
    end
    if (room_valid !== expected.room) begin
      fail($sformatf("key %h room %b, expected %b", key_history[1], room_valid, expected.room));
    end else if (expected.room && room_loc !== expected.room_loc) begin
      fail($sformatf("key %h room %h, expected %h", key_history[1], room_loc, expected.room_loc));
    end

    // Events reached
    if (expected.hit && expected.loc[10]) stash_hits++;
    if (expected.hit && !expected.loc[10]) way_hits[expected.loc[9:8]]++;
    if (!expected.hit && expected.room && expected.room_loc[10]) stash_rooms++;
    if (!expected.hit && expected.room && !expected.room_loc[10]) way_rooms[expected.room_loc[9:8]]++;
    if (!expected.hit && !expected.room) no_rooms++;

    // New flow
    if (!expected.hit && expected.room) begin
      if (pending_valid) begin
        fail("bench left an insert behind");
      end
      pending_valid = 1'b1;
      pending_forced = 1'b0;
      pending_ready = cycle + 1;
      pending_key = key_history[1];
      pending_tag = 9'($urandom);
      pending_loc = room_loc;
    end
  endtask

  // TABLE TRAFFIC
  // Counts an insert or delete that changed the result of the lookup one cycle before it
  task automatic count_forwarding(logic [38:0] key, lookup_t earlier, bit is_insert);
    lookup_t later;
    later = model.lookup(key);
    if (later.hit != earlier.hit || (later.hit && later.loc != earlier.loc)) begin
      if (is_insert) forwarded_insert_hits++;
      else forwarded_delete_hits++;
    end else if (later.room != earlier.room || (later.room && later.room_loc != earlier.room_loc)) begin
      if (is_insert) forwarded_insert_rooms++;
      else forwarded_delete_rooms++;
    end
  endtask

  // The core's rules: one operation a cycle, a lookup at most every three cycles, and the insert
  // for a lookup issued no later than one cycle after the next lookup.
  task automatic drive_table();
    lookup_t earlier;
    int      pick;

    lookup_valid = 1'b0;
    insert_valid = 1'b0;
    delete_valid = 1'b0;
    for (int i = 3; i > 0; i--) begin
      lookup_history[i] = lookup_history[i-1];
      key_history[i] = key_history[i-1];
    end
    lookup_history[0] = 1'b0;

    // Operations still driven in the first reset cycle must be ignored
    if (!rst_n && reset_history[0]) begin
      pick = $urandom_range(2, 0);
      lookup_valid = pick == 0;
      insert_valid = pick == 1;
      delete_valid = pick == 2;
      lookup_key = random_key();
      insert_key = random_key();
      insert_loc = {1'($urandom), 2'($urandom), 8'($urandom)};
      delete_loc = {1'($urandom), 2'($urandom), 8'($urandom)};
    end
    if (!rst_n || !clear_done) begin
      return;
    end

    // Result of the lookup one cycle back, before this cycle's operation
    earlier = '0;
    if (lookup_history[1]) begin
      earlier = model.lookup(key_history[1]);
    end

    if (pending_valid && cycle >= pending_ready && (pending_forced || $urandom_range(1, 0) == 1)) begin
      insert_valid = 1'b1;
      insert_key = pending_key;
      insert_tag = pending_tag;
      insert_loc = pending_loc;
      model.write(pending_loc, 1'b1, pending_key, pending_tag);
      live_loc[live_count] = pending_loc;
      live_count++;
      pending_valid = 1'b0;
      if (lookup_history[1]) count_forwarding(key_history[1], earlier, 1'b1);
    end else if (cycle - last_lookup_cycle >= 3 && ($urandom_range(99, 0) < lookup_percent || high_cycles == 256)) begin
      logic [38:0] key;
      pick = $urandom_range(99, 0);
      if (pick < 15 && pending_valid) begin
        key = pending_key;
      end else if (pick < 35 && live_count > 0) begin
        key = model.key_at(live_loc[$urandom_range(live_count - 1, 0)]);
      end else if (pick < 75) begin
        key = collide_key($urandom_range(1, 0), $urandom_range(127, 0));
      end else if (pick < 85) begin
        key = last_deleted_key;
      end else begin
        key = random_key();
      end
      lookup_valid = 1'b1;
      lookup_key = key;
      lookup_history[0] = 1'b1;
      key_history[0] = key;
      last_lookup_cycle = cycle;
      pending_forced = pending_valid;
    end else if (live_count > 0 && $urandom_range(99, 0) < delete_percent) begin
      int victim;
      victim = $urandom_range(live_count - 1, 0);
      // Sometimes delete the key just looked up, to make its lookup miss
      if (lookup_history[1] && earlier.hit && $urandom_range(2, 0) == 0) begin
        for (int i = 0; i < live_count; i++) begin
          if (live_loc[i] == earlier.loc) victim = i;
        end
      end
      delete_valid = 1'b1;
      delete_loc = live_loc[victim];
      last_deleted_key = model.key_at(live_loc[victim]);
      model.write(live_loc[victim], 1'b0, '0, '0);
      live_count--;
      live_loc[victim] = live_loc[live_count];
      if (lookup_history[1]) count_forwarding(key_history[1], earlier, 1'b0);
    end
  endtask

  // POOL CHECKS
  // The search lags the map by two cycles, and reset and every alloc hold free_any low for two.
  task automatic check_pool();
    bit expect_any;
    expect_any = reset_history[0] && reset_history[1] && !alloc_history[0] && !alloc_history[1]
                 && any_free_history[2];
    if (free_any !== expect_any) begin
      fail($sformatf("free_any %b, expected %b", free_any, expect_any));
    end
    if (free_any && tag_allocated[free_tag]) begin
      fail($sformatf("free_tag %0d is allocated", free_tag));
    end
    if (free_any && cycle - tag_released_cycle[free_tag] < 3) begin
      fail($sformatf("free_tag %0d released %0d cycles ago", free_tag, cycle - tag_released_cycle[free_tag]));
    end
    if (any_allocated !== (reset_history[0] && allocated_count > 0)) begin
      fail($sformatf("any_allocated %b with %0d allocated", any_allocated, allocated_count));
    end
    if (allocated_count == 512 && rst_n) begin
      pool_full_cycles++;
    end
  endtask

  // POOL TRAFFIC
  task automatic drive_pool();
    int victim;
    alloc = 1'b0;
    release_valid = 1'b0;
    for (int i = 3; i > 0; i--) begin
      alloc_history[i] = alloc_history[i-1];
      any_free_history[i] = any_free_history[i-1];
    end
    alloc_history[0] = 1'b0;

    if (!rst_n) begin
      if (reset_history[0]) begin
        alloc = free_any;
        release_valid = allocated_count > 0;
        release_tag = 9'(allocated_tags[0]);
      end
      for (int t = 0; t < 512; t++) begin
        tag_allocated[t] = 1'b0;
        tag_released_cycle[t] = -10;
      end
      allocated_count = 0;
      any_free_history[0] = 1'b1;
      return;
    end

    if (allocated_count > 0 && $urandom_range(99, 0) < release_percent) begin
      victim = $urandom_range(allocated_count - 1, 0);
      release_valid = 1'b1;
      release_tag = 9'(allocated_tags[victim]);
      tag_allocated[allocated_tags[victim]] = 1'b0;
      tag_released_cycle[allocated_tags[victim]] = cycle;
      allocated_count--;
      allocated_tags[victim] = allocated_tags[allocated_count];
    end
    if (free_any && $urandom_range(99, 0) < alloc_percent) begin
      alloc = 1'b1;
      alloc_history[0] = 1'b1;
      tag_allocated[free_tag] = 1'b1;
      allocated_tags[allocated_count] = int'(free_tag);
      allocated_count++;
    end
    any_free_history[0] = allocated_count < 512;
  endtask

  // RESET
  task automatic fill_ways_with_noise();
    for (int r = 0; r < 256; r++) begin
      u_table.gen_way[0].u_ram.u_macro.mem[r] = {$urandom, $urandom};
      u_table.gen_way[1].u_ram.u_macro.mem[r] = {$urandom, $urandom};
      u_table.gen_way[2].u_ram.u_macro.mem[r] = {$urandom, $urandom};
      u_table.gen_way[3].u_ram.u_macro.mem[r] = {$urandom, $urandom};
    end
  endtask

  task automatic check_cleared();
    for (int r = 0; r < 256; r++) begin
      if (u_table.gen_way[0].u_ram.u_macro.mem[r] != '0) fail($sformatf("way 0 row %0d not cleared", r));
      if (u_table.gen_way[1].u_ram.u_macro.mem[r] != '0) fail($sformatf("way 1 row %0d not cleared", r));
      if (u_table.gen_way[2].u_ram.u_macro.mem[r] != '0) fail($sformatf("way 2 row %0d not cleared", r));
      if (u_table.gen_way[3].u_ram.u_macro.mem[r] != '0) fail($sformatf("way 3 row %0d not cleared", r));
    end
  endtask

  // In the first reset cycle the ways are filled with noise that the clear must overwrite, and the
  // seeds change, since no queue survives the reset.
  task automatic start_reset();
    fill_ways_with_noise();
    for (int w = 0; w < 4; w++) begin
      seeds[w] = 16'($urandom);
      model.seed[w] = seeds[w];
    end
    find_kernel();
    model.clear();
    live_count = 0;
    pending_valid = 1'b0;
  endtask

  // ONE CYCLE
  // Outputs are checked and inputs driven at the falling edge. Operations are still driven in the
  // first reset cycle, and the table is looked up in the first cycle after its clear.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > TIMEOUT_CYCLES) begin
      fail("watchdog");
    end
    if (cycle > 1) begin
      check_table();
      check_pool();
    end
    if (clear_done && high_cycles == 256) begin
      check_cleared();
    end

    rst_n = reset_request == 0;
    if (reset_request > 0) begin
      reset_request--;
    end
    drive_table();
    drive_pool();
    if (!rst_n && (reset_history[0] || cycle == 1)) begin
      start_reset();
    end

    for (int i = 3; i > 0; i--) begin
      reset_history[i] = reset_history[i-1];
    end
    reset_history[0] = rst_n;
    high_cycles = rst_n ? high_cycles + 1 : 0;
  endtask

  // STIMULUS
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Colliding key sets
    build_hash_rows();
    find_kernel();
    collide_base[0] = random_key();
    collide_base[1] = random_key();
    if (kernel_count < 7) begin
      fail($sformatf("only %0d kernel vectors", kernel_count));
    end
    for (int m = 1; m < 128; m++) begin
      for (int w = 0; w < 4; w++) begin
        if (model_hash(collide_key(0, m), seeds[w], w) != model_hash(collide_key(0, 0), seeds[w], w)) begin
          fail("colliding keys do not collide");
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      reset_history[i] = 1'b0;
      alloc_history[i] = 1'b0;
      any_free_history[i] = 1'b1;
      lookup_history[i] = 1'b0;
    end
    forever begin
      step();
    end
  end

  // SEQUENCE
  // Phases change at the rising edge, between the bench's falling-edge steps.
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_and_clear(int length);
    reset_request = length;
    wait_cycles(length + 1);
    while (!clear_done) begin
      wait_cycles(1);
    end
  endtask

  initial begin
    // Reset from noise
    reset_and_clear(3);

    // Filling, with the pool run up to all 512 tags
    lookup_percent = 70;
    delete_percent = 10;
    alloc_percent = 100;
    release_percent = 0;
    wait_cycles(1700);
    alloc_percent = 60;
    release_percent = 40;
    wait_cycles(3000);

    // Draining
    lookup_percent = 50;
    delete_percent = 60;
    alloc_percent = 10;
    release_percent = 90;
    wait_cycles(3000);

    // Reset in mid-traffic
    lookup_percent = 60;
    delete_percent = 25;
    alloc_percent = 70;
    release_percent = 40;
    wait_cycles(500);
    reset_and_clear(2);
    alloc_percent = 100;
    release_percent = 0;
    wait_cycles(1600);
    alloc_percent = 50;
    release_percent = 50;
    wait_cycles(3000);

    // Events that the run must have reached
    if (forwarded_insert_hits == 0) fail("no insert forwarded as a hit");
    if (forwarded_insert_rooms == 0) fail("no insert forwarded into the room");
    if (forwarded_delete_hits == 0) fail("no delete forwarded as a miss");
    if (forwarded_delete_rooms == 0) fail("no delete forwarded into the room");
    if (stash_hits == 0 || stash_rooms == 0 || no_rooms == 0) fail("stash not exercised");
    for (int w = 0; w < 4; w++) begin
      if (way_hits[w] == 0 || way_rooms[w] == 0) fail($sformatf("way %0d not exercised", w));
    end
    if (pool_full_cycles == 0) fail("pool never full");

    $display("lookups %0d, forwarded inserts %0d/%0d, deletes %0d/%0d, stash hits %0d rooms %0d, no room %0d",
             lookups_checked, forwarded_insert_hits, forwarded_insert_rooms, forwarded_delete_hits,
             forwarded_delete_rooms, stash_hits, stash_rooms, no_rooms);
    $display("way hits %0d %0d %0d %0d, way rooms %0d %0d %0d %0d, cycles with all tags allocated %0d",
             way_hits[0], way_hits[1], way_hits[2], way_hits[3], way_rooms[0], way_rooms[1], way_rooms[2],
             way_rooms[3], pool_full_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
