module dqm_link_xbar_tb;

  import dqm_pkg::*;
  import dqm_secded_pkg::*;
  import dqm_link_fault_pkg::*;

  logic clk;
  logic rst_n;
  logic link_clk;
  logic clock_enable;

  logic [NUM_SLICES-1:0] write_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:0] write_addr;
  logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] write_data;
  logic [NUM_SLICES-1:0] write_ack;
  logic [NUM_SLICES-1:0] read_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:0] read_addr;
  logic [NUM_SLICES-1:0] read_id;
  logic [NUM_SLICES-1:0][1:0] read_forwarded;
  logic [NUM_SLICES-1:0] return_valid;
  logic [NUM_SLICES-1:0] return_id;
  logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] return_data;
  logic [NUM_SLICES-1:0] return_error;
  logic [LINK_BANKS-1:0] bank_enable;
  logic [LINK_BANKS-1:0] bank_write;
  logic [LINK_BANKS-1:0][LINK_ROW_W-1:0] bank_row;
  logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_write_data;
  logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_read_data;
  logic [15:0] ecc_count;

  // DESIGN
  dqm_clock_gate u_link_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gated_clk(link_clk)
  );

  dqm_link_xbar u_link_xbar (
    .clk(link_clk),
    .rst_n(rst_n),
    .clock_enable(clock_enable),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_ack(write_ack),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_id(read_id),
    .read_forwarded(read_forwarded),
    .return_valid(return_valid),
    .return_id(return_id),
    .return_data(return_data),
    .return_error(return_error),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_row(bank_row),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .ecc_count(ecc_count)
  );

  for (genvar bank = 0; bank < LINK_BANKS; bank++) begin : g_bank
    dqm_link_ram u_link_ram (
      .clk(link_clk),
      .enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .row(bank_row[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  initial begin
    clk = 1'b0;
    forever #565 clk = !clk;
  end

  // AGENT STATE
  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [LINK_DATA_W-1:0] data;
    int cycle;
    bit alone;
    int limit;  // longest wait allowed for a scripted write, or 0
  } write_record_t;

  // A read sees every write acknowledged up to the cycle in which it first bids at its bank, which is its request
  // cycle, or the return cycle of its slice's older read if that was still out. No write of its entry is committed
  // while it bids, so its data is known from then on.
  typedef struct {
    bit busy;
    logic [ADDR_W-1:0] addr;
    int cycle;
    bit alone;
    bit forwarded;
    bit bidding;
    logic [LINK_DATA_W-1:0] expected;
  } read_record_t;

  write_record_t writes [NUM_SLICES][$];
  read_record_t reads [NUM_SLICES][2];
  logic [LINK_DATA_W-1:0] shadow [int];

  int cycle;
  bit issuing;
  bit saturating;
  int write_chance;
  int read_chance;
  int forward_chance;
  int failures;
  int returns_checked;
  int acks_checked;
  int lone_writes;
  int lone_reads;
  int expected_ecc;
  int held_returns;
  logic [ADDR_W-1:0] acked_recent [NUM_SLICES][$];  // acknowledged in this cycle or the one before
  int acked_count [NUM_SLICES];
  int scripted_limit [NUM_SLICES];

  // Requests driven in given cycles, for the directed cases
  typedef struct {
    int at;
    int slice;
    bit read;
    logic [ADDR_W-1:0] addr;
    int limit;
  } scripted_t;
  scripted_t script [$];
  int forwarded_returns;
  bit forward_drawn [NUM_SLICES];
  int flagged;
  int longest_write;
  int longest_read;

  function automatic int weight(input logic [38:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 39; i++) begin
      count = count + int'(value[i]);
    end
    return count;
  endfunction

  function automatic bit bank_quiet(input int bank);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      foreach (writes[slice][n]) begin
        if (int'(writes[slice][n].addr[2:0]) == bank) return 1'b0;
      end
      for (int id = 0; id < 2; id++) begin
        if (reads[slice][id].busy && int'(reads[slice][id].addr[2:0]) == bank) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Reads that bid from this cycle on take the bank contents as acknowledged so far.
  function automatic void start_bids();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int id = 0; id < 2; id++) begin
        if (reads[slice][id].busy && !reads[slice][id].bidding && !reads[slice][1 - id].busy) begin
          reads[slice][id].bidding = 1'b1;
          reads[slice][id].expected = shadow[int'(reads[slice][id].addr)];
        end
      end
    end
  endfunction

  function automatic int requests_at(input int bank);
    int count;
    count = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (write_valid[slice] && int'(write_addr[slice][2:0]) == bank) count++;
      if (read_valid[slice] && int'(read_addr[slice][2:0]) == bank) count++;
    end
    return count;
  endfunction

  function automatic logic [ADDR_W-1:0] pick_address(input bit for_read);
    logic [ADDR_W-1:0] addr;
    int bank;
    if (saturating) begin
      bank = $urandom_range(LINK_BANKS - 1);
      return {row[bank], 3'(bank)};
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      addr = {11'($urandom_range(3)), 3'($urandom_range(LINK_BANKS - 1))};
      if (!for_read || shadow.exists(int'(addr))) return addr;
    end
    return '1;
  endfunction

  // CHECKS AND NEXT REQUESTS
  always @(posedge clk) begin
    logic [ADDR_W-1:0] addr;
    int bank;
    int wait_cycles;
    cycle++;

    if (rst_n) begin
      // RETURNS
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (return_valid[slice]) begin
          if (!reads[slice][return_id[slice]].busy) begin
            $display("FAIL cycle %0d slice %0d: return for idle id %0d", cycle, slice, return_id[slice]);
            failures++;
          end else begin
            addr = reads[slice][return_id[slice]].addr;
            bank = int'(addr[2:0]);
            wait_cycles = cycle - reads[slice][return_id[slice]].cycle;
            if (wait_cycles > longest_read) longest_read = wait_cycles;
            if (reads[slice][return_id[slice]].alone && wait_cycles != 1) begin
              $display("FAIL cycle %0d slice %0d: lone read returned after %0d cycles", cycle, slice, wait_cycles);
              failures++;
            end
            // A read of a write that the bank still holds never reaches the faulty word.
            if (u_link_xbar.bypass_valid[slice]) begin
              held_returns++;
            end
            // The slice replaces the data and error of a forwarded read, so only its order is checked.
            if (reads[slice][return_id[slice]].forwarded) begin
              forwarded_returns++;
              if (!reads[slice][return_id[slice]].bidding) begin
                $display("FAIL cycle %0d slice %0d: read %h returned ahead of the slice's older read", cycle, slice, addr);
                failures++;
              end
            end else if (armed[bank] && row[bank] == addr[13:3] && weight(mask[bank]) == 2
                && !u_link_xbar.bypass_valid[slice]) begin
              flagged++;
              if (return_error[slice] !== 1'b1) begin
                $display("FAIL cycle %0d slice %0d: double error not flagged", cycle, slice);
                failures++;
              end
            end else begin
              if (armed[bank] && row[bank] == addr[13:3] && weight(mask[bank]) == 1
                  && !u_link_xbar.bypass_valid[slice]) begin
                expected_ecc++;
              end
              if (!reads[slice][return_id[slice]].bidding) begin
                $display("FAIL cycle %0d slice %0d: read %h returned ahead of the slice's older read", cycle, slice, addr);
                failures++;
              end else if (return_error[slice] !== 1'b0 || return_data[slice] !== reads[slice][return_id[slice]].expected) begin
                $display("FAIL cycle %0d slice %0d: read %h gave %h error %b, expected %h", cycle, slice, addr, return_data[slice], return_error[slice], reads[slice][return_id[slice]].expected);
                failures++;
              end
            end
            returns_checked++;
            reads[slice][return_id[slice]].busy = 1'b0;
          end
        end
      end

      // ACKNOWLEDGES, IN WRITE ORDER
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (write_ack[slice]) begin
          if (writes[slice].size() == 0) begin
            $display("FAIL cycle %0d slice %0d: acknowledge with no write outstanding", cycle, slice);
            failures++;
          end else begin
            wait_cycles = cycle - writes[slice][0].cycle;
            if (wait_cycles > longest_write) longest_write = wait_cycles;
            if (writes[slice][0].limit > 0 && wait_cycles > writes[slice][0].limit) begin
              $display("FAIL cycle %0d slice %0d: write %h acknowledged after %0d cycles, at most %0d expected", cycle,
                       slice, writes[slice][0].addr, wait_cycles, writes[slice][0].limit);
              failures++;
            end
            acked_recent[slice].push_back(writes[slice][0].addr);
            if (writes[slice][0].alone && wait_cycles != 1) begin
              $display("FAIL cycle %0d slice %0d: lone write acknowledged after %0d cycles", cycle, slice, wait_cycles);
              failures++;
            end
            shadow[int'(writes[slice][0].addr)] = writes[slice][0].data;
            void'(writes[slice].pop_front());
            acks_checked++;
          end
        end
      end
      start_bids();

      // REQUESTS OF THIS CYCLE
      // A request is alone when nothing else is at its bank, and its slice has no earlier
      // request of its kind still waiting at the top.
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (write_valid[slice]) begin
          write_record_t record;
          bank = int'(write_addr[slice][2:0]);
          record.addr = write_addr[slice];
          record.data = write_data[slice];
          record.cycle = cycle;
          record.alone = requests_at(bank) == 1 && bank_quiet(bank) && writes[slice].size() == 0;
          record.limit = scripted_limit[slice];
          if (record.alone) lone_writes++;
          writes[slice].push_back(record);
        end
      end
      // A slice forwards every read of an entry that one of its unacknowledged writes covers, and some others from
      // writes that it has not sent yet. Its flag for the id follows one cycle after the request.
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (read_valid[slice]) begin
          bank = int'(read_addr[slice][2:0]);
          reads[slice][read_id[slice]].alone = requests_at(bank) == 1 && bank_quiet(bank) && !reads[slice][!read_id[slice]].busy;
          reads[slice][read_id[slice]].busy = 1'b1;
          reads[slice][read_id[slice]].addr = read_addr[slice];
          reads[slice][read_id[slice]].cycle = cycle;
          reads[slice][read_id[slice]].forwarded = forward_drawn[slice];
          foreach (writes[slice][n]) begin
            if (writes[slice][n].addr == read_addr[slice]) reads[slice][read_id[slice]].forwarded = 1'b1;
          end
          foreach (acked_recent[slice][n]) begin
            if (acked_recent[slice][n] == read_addr[slice]) reads[slice][read_id[slice]].forwarded = 1'b1;
          end
          read_forwarded[slice][read_id[slice]] <= reads[slice][read_id[slice]].forwarded;
          reads[slice][read_id[slice]].bidding = 1'b0;
          if (reads[slice][read_id[slice]].alone) lone_reads++;
        end
      end
      start_bids();
    end

    // NEXT REQUESTS, WITHIN FOUR WRITE CREDITS AND TWO READ IDS
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      // The slice keeps a write for forwarding until the cycle after its acknowledgement.
      repeat (acked_count[slice]) void'(acked_recent[slice].pop_front());
      acked_count[slice] = acked_recent[slice].size();
      write_valid[slice] <= 1'b0;
      read_valid[slice] <= 1'b0;
      scripted_limit[slice] = 0;
      foreach (script[n]) begin
        if (script[n].at == cycle + 1 && script[n].slice == slice) begin
          if (script[n].read) begin
            read_valid[slice] <= 1'b1;
            read_addr[slice] <= script[n].addr;
            read_id[slice] <= 1'b0;
            forward_drawn[slice] = 1'b0;
          end else begin
            write_valid[slice] <= 1'b1;
            write_addr[slice] <= script[n].addr;
            write_data[slice] <= LINK_DATA_W'($urandom);
            scripted_limit[slice] = script[n].limit;
          end
        end
      end
      if (issuing && rst_n) begin
        if (writes[slice].size() < WR_CREDITS && !saturating && $urandom_range(99) < write_chance) begin
          write_valid[slice] <= 1'b1;
          write_addr[slice] <= pick_address(1'b0);
          write_data[slice] <= LINK_DATA_W'($urandom);
        end
        for (int id = 0; id < 2; id++) begin
          if (!reads[slice][id].busy && $urandom_range(99) < read_chance) begin
            addr = pick_address(1'b1);
            if (addr != '1) begin
              read_valid[slice] <= 1'b1;
              read_addr[slice] <= addr;
              read_id[slice] <= 1'(id);
              forward_drawn[slice] = $urandom_range(99) < forward_chance;
            end
            break;
          end
        end
      end
    end
  end

  // PHASES
  task automatic quiesce();
    issuing = 1'b0;
    repeat (60) @(posedge clk);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (writes[slice].size() != 0 || reads[slice][0].busy || reads[slice][1].busy) begin
        $display("FAIL slice %0d still has requests waiting after 60 idle cycles", slice);
        failures++;
      end
    end
  endtask

  task automatic traffic(input int cycles, input int writes_percent, input int reads_percent);
    write_chance = writes_percent;
    read_chance = reads_percent;
    issuing = 1'b1;
    repeat (cycles) @(posedge clk);
    quiesce();
  endtask

  task automatic arm(input int bank, input logic [38:0] bits);
    int written_row;
    written_row = -1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (shadow.exists(candidate * 8 + bank)) written_row = candidate;
    end
    if (written_row >= 0) begin
      row[bank] = 11'(written_row);
      mask[bank] = bits;
      armed[bank] = 1'b1;
    end
  endtask

  // Four writes meet at bank 5 in cycle c, each slice's own read of its entry bids there from c + 2, and slice 1
  // writes bank 5 again in c + 3. Slice 0 wrote and read bank 5 last, so both rotations there take slices 1, 2, 3
  // and 0. No write may wait for more than the three writers ahead of it, since every read that meets it is
  // forwarded by its own slice.
  function automatic void add_request(input int at, input int slice, input bit read, input int entry_row,
                                      input int limit);
    scripted_t request;
    request.at = at;
    request.slice = slice;
    request.read = read;
    request.addr = {11'(entry_row), 3'd5};
    request.limit = limit;
    script.push_back(request);
  endfunction

  task automatic meet_at_bank();
    int start;
    start = cycle + 5;
    script.delete();
    add_request(start, 0, 1'b0, 8, 0);
    add_request(start + 2, 0, 1'b1, 8, 0);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      add_request(start + 20, slice, 1'b0, 16 + slice, 4);
      add_request(start + 22, slice, 1'b1, 16 + slice, 0);
    end
    add_request(start + 23, 1, 1'b0, 24, 4);
    repeat (40) @(posedge clk);
    script.delete();
    quiesce();
  endtask

  task automatic check_count(input int expected);
    repeat (4) @(posedge clk);
    if (int'(ecc_count) != expected) begin
      $display("FAIL corrected error count %0d, expected %0d", ecc_count, expected);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    issuing = 1'b0;
    saturating = 1'b0;
    returns_checked = 0;
    acks_checked = 0;
    lone_writes = 0;
    lone_reads = 0;
    expected_ecc = 0;
    flagged = 0;
    longest_write = 0;
    longest_read = 0;
    write_valid = '0;
    read_valid = '0;
    write_addr = '0;
    write_data = '0;
    read_addr = '0;
    read_id = '0;
    read_forwarded = '0;
    forward_chance = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // WRITES AND THEIR OWN READS MEETING AT ONE BANK
    meet_at_bank();

    // CLEAN TRAFFIC, LIGHT AND HEAVY
    traffic(5000, 20, 20);
    traffic(5000, 45, 60);
    check_count(0);

    // SINGLE ERRORS IN DATA, UNUSED AND CHECK BITS
    // A quarter of the reads are replaced by their slice, and their corrected errors must not be counted.
    forward_chance = 25;
    arm(0, 39'd1 << 0);
    arm(1, 39'd1 << 21);
    arm(2, 39'd1 << 27);
    arm(3, 39'd1 << 35);
    arm(4, 39'd1 << 38);
    arm(5, 39'd1 << 8);
    arm(6, 39'd1 << 13);
    arm(7, 39'd1 << 31);
    traffic(8000, 30, 60);
    check_count(expected_ecc);

    // DOUBLE ERRORS
    for (int bank = 0; bank < LINK_BANKS; bank++) begin
      armed[bank] = 1'b0;
    end
    arm(0, (39'd1 << 0) | (39'd1 << 1));
    arm(3, (39'd1 << 20) | (39'd1 << 34));
    arm(6, (39'd1 << 37) | (39'd1 << 38));
    traffic(8000, 30, 60);
    check_count(expected_ecc);

    // SATURATION
    forward_chance = 0;
    for (int bank = 0; bank < LINK_BANKS; bank++) begin
      arm(bank, 39'd1 << bank);
    end
    saturating = 1'b1;
    traffic(30000, 0, 100);
    saturating = 1'b0;
    if (expected_ecc <= 65535) begin
      $display("FAIL only %0d corrected reads, too few to saturate the count", expected_ecc);
      failures++;
    end
    check_count(65535);
    for (int bank = 0; bank < LINK_BANKS; bank++) begin
      armed[bank] = 1'b0;
    end

    // RESET IN MID-TRAFFIC
    // Writes waiting when the reset hits may or may not have reached their bank, and the writes that the banks
    // still hold are lost, so every address is read again only after a fresh write.
    write_chance = 50;
    read_chance = 60;
    issuing = 1'b1;
    repeat (500) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    shadow.delete();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      writes[slice].delete();
      acked_recent[slice].delete();
      acked_count[slice] = 0;
      reads[slice][0].busy = 1'b0;
      reads[slice][1].busy = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    expected_ecc = 0;
    check_count(0);
    traffic(3000, 40, 60);

    $display("%0d returns and %0d acknowledges checked, %0d lone writes and %0d lone reads timed, %0d double errors flagged",
             returns_checked, acks_checked, lone_writes, lone_reads, flagged);
    $display("longest wait %0d cycles for a write, %0d for a read, %0d returns from held writes, %0d forwarded returns",
             longest_write, longest_read, held_returns, forwarded_returns);
    if (failures == 0 && lone_writes > 100 && lone_reads > 100 && flagged > 100) begin
      $display("PASS dqm_link_xbar_tb");
    end else begin
      $display("FAIL dqm_link_xbar_tb: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
