// Link crossbar between the four slices and the eight link banks.
module dqm_link_xbar
  import dqm_pkg::*;
  import dqm_secded_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic clock_enable,

  input  logic [NUM_SLICES-1:0] write_valid,
  input  logic [NUM_SLICES-1:0][ADDR_W-1:0] write_addr,
  input  logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] write_data,
  output logic [NUM_SLICES-1:0] write_ack,

  input  logic [NUM_SLICES-1:0] read_valid,
  input  logic [NUM_SLICES-1:0][ADDR_W-1:0] read_addr,
  input  logic [NUM_SLICES-1:0] read_id,
  input  logic [NUM_SLICES-1:0][1:0] read_forwarded,  // per read id, the slice replaces the return

  output logic [NUM_SLICES-1:0] return_valid,
  output logic [NUM_SLICES-1:0] return_id,
  output logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] return_data,
  output logic [NUM_SLICES-1:0] return_error,

  output logic [LINK_BANKS-1:0] bank_enable,
  output logic [LINK_BANKS-1:0] bank_write,
  output logic [LINK_BANKS-1:0][LINK_ROW_W-1:0] bank_row,
  output logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_write_data,
  input  logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_read_data,

  output logic [15:0] ecc_count
);

  localparam int BANK_W = 3;
  localparam int WRITE_ENTRY_W = ADDR_W + LINK_DATA_W;
  localparam int READ_ENTRY_W = 1 + ADDR_W;
  localparam int HELD_WRITES = 4;  // committed writes held at each bank

  logic [NUM_SLICES-1:0] write_queue_busy;
  logic [NUM_SLICES-1:0] write_bid_valid;
  logic [ADDR_W-1:0] write_bid_addr [NUM_SLICES];
  logic [LINK_DATA_W-1:0] write_bid_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] write_granted;
  logic [WRITE_ENTRY_W-1:0] write_head_entry [NUM_SLICES];
  logic [WRITE_ENTRY_W-1:0] write_bid_entry [NUM_SLICES];

  logic [NUM_SLICES-1:0] read_queue_busy;
  logic [NUM_SLICES-1:0] read_bid_valid;
  logic [ADDR_W-1:0] read_bid_addr [NUM_SLICES];
  logic [NUM_SLICES-1:0] read_bid_id;
  logic [NUM_SLICES-1:0] read_granted;

  logic [NUM_SLICES-1:0] read_request [LINK_BANKS];
  logic [NUM_SLICES-1:0] write_request [LINK_BANKS];
  logic [NUM_SLICES-1:0] read_grant [LINK_BANKS];
  logic [NUM_SLICES-1:0] write_grant [LINK_BANKS];
  logic [NUM_SLICES-1:0] write_bid_clear;
  logic [NUM_SLICES-1:0] read_bid_replaced;
  logic [READ_ENTRY_W-1:0] read_head_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0] read_queued_replaced;
  logic [NUM_SLICES-1:0] read_takes_bank;
  logic [LINK_BANKS-1:0] bank_read;
  logic [LINK_BANKS-1:0] bank_held;

  logic [HELD_WRITES-1:0] held_valid [LINK_BANKS];
  logic [LINK_ROW_W-1:0] held_row [LINK_BANKS][HELD_WRITES];
  logic [LINK_DATA_W-1:0] held_data [LINK_BANKS][HELD_WRITES];
  logic [LINK_ROW_W-1:0] stored_row [LINK_BANKS][HELD_WRITES];
  logic [LINK_DATA_W-1:0] stored_data [LINK_BANKS][HELD_WRITES];
  logic [WRITE_ENTRY_W-1:0] bid_taken [NUM_SLICES];
  logic [LINK_BANKS*HELD_WRITES-1:0] held_hit [NUM_SLICES];
  logic [LINK_BANKS*HELD_WRITES-1:0] bypass_select [NUM_SLICES];
  logic [NUM_SLICES-1:0] bypass_hit;
  logic [NUM_SLICES-1:0] bypass_valid;
  logic [LINK_DATA_W-1:0] bypass_data [NUM_SLICES];

  logic [LINK_BANKS-1:0] grant_select [NUM_SLICES];
  logic [LINK_BANKS-1:0] return_select [NUM_SLICES];
  logic [NUM_SLICES-1:0] return_taken;
  logic [LINK_BANKS-1:0] bank_counted;
  logic [SECDED_DATA_W-1:0] decoded_data [LINK_BANKS];
  logic [LINK_BANKS*LINK_DATA_W-1:0] returned_data;
  logic [LINK_BANKS-1:0] decoded_corrected;
  logic [LINK_BANKS-1:0] decoded_error;
  logic [LINK_BANKS-1:0] corrected_seen;
  logic [3:0] corrected_total;
  logic [16:0] ecc_sum;

  // SLICE QUEUES
  // A slice bids one write and one read a cycle at most. Its read bid is the oldest read waiting
  // here, else its fresh one, so no slice is granted two reads in a cycle or gets two returns.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic [READ_ENTRY_W-1:0] read_bid_entry;

    dqm_link_queue #(.DEPTH(WR_CREDITS), .WIDTH(WRITE_ENTRY_W)) u_write_queue (
      .clk(clk),
      .rst_n(rst_n),
      .request_valid(write_valid[slice]),
      .request({write_addr[slice], write_data[slice]}),
      .bid_valid(write_bid_valid[slice]),
      .bid(write_bid_entry[slice]),
      .head_entry(write_head_entry[slice]),
      .granted(write_granted[slice]),
      .busy(write_queue_busy[slice])
    );

    assign write_bid_addr[slice] = write_bid_entry[slice][WRITE_ENTRY_W-1:LINK_DATA_W];
    assign write_bid_data[slice] = write_bid_entry[slice][LINK_DATA_W-1:0];

    dqm_link_queue #(.DEPTH(2), .WIDTH(READ_ENTRY_W)) u_read_queue (
      .clk(clk),
      .rst_n(rst_n),
      .request_valid(read_valid[slice]),
      .request({read_id[slice], read_addr[slice]}),
      .bid_valid(read_bid_valid[slice]),
      .bid(read_bid_entry),
      .head_entry(read_head_entry[slice]),
      .granted(read_granted[slice]),
      .busy(read_queue_busy[slice])
    );

    assign read_bid_id[slice] = read_bid_entry[ADDR_W];
    assign read_bid_addr[slice] = read_bid_entry[ADDR_W-1:0];

    always_comb begin
      write_granted[slice] = 1'b0;
      read_granted[slice] = !read_takes_bank[slice];
      for (int bank = 0; bank < LINK_BANKS; bank++) begin
        write_granted[slice] = write_granted[slice] | write_grant[bank][slice];
        read_granted[slice] = read_granted[slice] | read_grant[bank][slice];
      end
    end
  end

  // READS THAT THEIR SLICE REPLACES
  // A read's forwarded flag is settled from the cycle after its request, so only a read bid from
  // the queue is judged by it. Such a read is granted at once without its bank, and its return
  // carries no data. A fresh read that meets its own slice's write of the entry is replaced as
  // well, because the slice forwards from every write that it has not yet seen acknowledged.
  // The flag is selected by the queue's stored head, not by the bid, so that no path runs from
  // the slice's read id pin through the flag into the grants.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      read_queued_replaced[slice] = read_queue_busy[slice] && read_forwarded[slice][read_head_entry[slice][ADDR_W]];
      read_bid_replaced[slice] = !read_queue_busy[slice] || read_queued_replaced[slice];
      read_takes_bank[slice] = !read_queued_replaced[slice];
    end
  end

  // WRITES BEHIND READS OF THEIR ENTRY
  // A write waits while a read bid of its entry is at the bank, so once a read bids no write
  // reaches it from the buffer's next use. A read that the writer's own slice replaces does not
  // hold it back. Equal addresses mean the same bank, so the compare is made once for each pair
  // of slices and not at every bank. Each bid is a queue's stored head or a fresh request, so the
  // four pairs of sources are compared apart and the queues' busy flags pick one: the fresh
  // requests arrive late in the cycle, and only their own compares wait for them.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      logic [ADDR_W-1:0] write_head_addr;
      write_head_addr = write_head_entry[slice][WRITE_ENTRY_W-1:LINK_DATA_W];
      write_bid_clear[slice] = 1'b1;
      for (int other = 0; other < NUM_SLICES; other++) begin
        logic [ADDR_W-1:0] read_head_addr;
        logic head_head;
        logic head_fresh;
        logic fresh_head;
        logic fresh_fresh;
        logic meets;
        read_head_addr = read_head_entry[other][ADDR_W-1:0];
        head_head = read_head_addr == write_head_addr;
        head_fresh = read_head_addr == write_addr[slice];
        fresh_head = read_addr[other] == write_head_addr;
        fresh_fresh = read_addr[other] == write_addr[slice];
        if (read_queue_busy[other]) begin
          meets = write_queue_busy[slice] ? head_head : head_fresh;
        end else begin
          meets = read_valid[other] && (write_queue_busy[slice] ? fresh_head : fresh_fresh);
        end
        if (meets && !(other == slice && read_bid_replaced[slice])) begin
          write_bid_clear[slice] = 1'b0;
        end
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < LINK_BANKS; bank++) begin : g_bank
    // REQUESTS AT THIS BANK
    // The bank is decoded from the stored head and from the fresh request apart, and the queue's
    // busy flag picks one. A fresh read always takes its bank.
    always_comb begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        read_request[bank][slice] = read_queue_busy[slice]
          ? read_takes_bank[slice] && (read_head_entry[slice][BANK_W-1:0] == BANK_W'(bank))
          : read_valid[slice] && (read_addr[slice][BANK_W-1:0] == BANK_W'(bank));
        write_request[bank][slice] = write_queue_busy[slice]
          ? write_head_entry[slice][LINK_DATA_W+BANK_W-1:LINK_DATA_W] == BANK_W'(bank)
          : write_valid[slice] && (write_addr[slice][BANK_W-1:0] == BANK_W'(bank));
      end
    end

    assign bank_read[bank] = |read_request[bank];
    assign bank_held[bank] = held_valid[bank][0];

    dqm_bank_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .read_request(read_request[bank]),
      .write_request(write_request[bank] & write_bid_clear),
      .write_room(!held_valid[bank][HELD_WRITES-1] | (bank_held[bank] & !bank_read[bank])),
      .read_grant(read_grant[bank]),
      .write_grant(write_grant[bank])
    );

    // HELD WRITES
    // A write is committed when its bank holds it, and reads take it from here until the bank has
    // written it, so a write waits neither for the bank nor behind reads. The oldest one is written
    // in a cycle without a read that takes bank data, and entry 0 is the oldest.
    // The entries' valid flags and order follow the grants in the cycle of the grant. The row and
    // data of a granted write reach the entry registers a cycle later: in the cycle after its grant
    // the write is taken from its slice's bid register (bid_taken), picked by the registered grant,
    // and every use of the entries reads it there (stored_row and stored_data). So no grant drives
    // the wide inputs of the entry registers.
    logic held_push;
    logic held_pop;
    logic [NUM_SLICES-1:0] grant_taken;   // the write grant of the last cycle
    logic [HELD_WRITES-1:0] taken_entry;  // the entry that the last cycle's granted write went to
    logic [LINK_ROW_W-1:0] taken_row;
    logic [LINK_DATA_W-1:0] taken_data;

    assign held_push = |write_grant[bank];
    assign held_pop = bank_held[bank] & !bank_read[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_taken <= '0;
      end else begin
        grant_taken <= write_grant[bank];
      end
    end

    always_comb begin
      taken_row = '0;
      taken_data = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        taken_row = taken_row | ({LINK_ROW_W{grant_taken[slice]}} & bid_taken[slice][WRITE_ENTRY_W-1:LINK_DATA_W+BANK_W]);
        taken_data = taken_data | ({LINK_DATA_W{grant_taken[slice]}} & bid_taken[slice][LINK_DATA_W-1:0]);
      end
    end

    // After a pop each entry takes the one above it, and a push fills the lowest entry left free.
    // An entry's registers take their next value in every cycle, since a free entry's value is
    // never read.
    logic [HELD_WRITES-1:0] kept;

    for (genvar entry = 0; entry < HELD_WRITES; entry++) begin : g_held
      logic fill;

      if (entry == 0) begin : g_first
        assign fill = held_push & !kept[entry];
      end else begin : g_next
        assign fill = held_push & !kept[entry] & kept[entry - 1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_valid[bank][entry] <= 1'b0;
          taken_entry[entry] <= 1'b0;
        end else begin
          held_valid[bank][entry] <= kept[entry] | fill;
          taken_entry[entry] <= fill;
        end
      end

      assign stored_row[bank][entry] = taken_entry[entry] ? taken_row : held_row[bank][entry];
      assign stored_data[bank][entry] = taken_entry[entry] ? taken_data : held_data[bank][entry];

      if (entry < HELD_WRITES - 1) begin : g_below
        assign kept[entry] = held_pop ? held_valid[bank][entry + 1] : held_valid[bank][entry];

        always_ff @(posedge clk) begin
          held_row[bank][entry] <= held_pop ? stored_row[bank][entry + 1] : stored_row[bank][entry];
          held_data[bank][entry] <= held_pop ? stored_data[bank][entry + 1] : stored_data[bank][entry];
        end
      end else begin : g_top
        assign kept[entry] = !held_pop & held_valid[bank][entry];

        always_ff @(posedge clk) begin
          held_row[bank][entry] <= stored_row[bank][entry];
          held_data[bank][entry] <= stored_data[bank][entry];
        end
      end
    end

    // BANK WRITE
    // Link entries fill data bits 21:0, and bits 31:22 are written 0.
    logic [SECDED_CODE_W-1:0] held_code;

    dqm_secded_encoder u_encoder (
      .data({{(SECDED_DATA_W-LINK_DATA_W){1'b0}}, stored_data[bank][0]}),
      .code(held_code)
    );

    // BANK MUX
    always_comb begin
      bank_row[bank] = held_pop ? stored_row[bank][0] : '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        bank_row[bank] = bank_row[bank] | ({LINK_ROW_W{read_grant[bank][slice]}} & read_bid_addr[slice][ADDR_W-1:BANK_W]);
      end
    end

    // Any read request wins a grant, so the enable is taken from the requests to save the grant levels
    assign bank_enable[bank] = bank_read[bank] | bank_held[bank];
    assign bank_write[bank] = held_pop;
    assign bank_write_data[bank] = held_code;

    // DECODE
    dqm_secded_decoder u_decoder (
      .code(bank_read_data[bank]),
      .data(decoded_data[bank]),
      .corrected(decoded_corrected[bank]),
      .error(decoded_error[bank])
    );

    assign returned_data[bank*LINK_DATA_W +: LINK_DATA_W] = decoded_data[bank][LINK_DATA_W-1:0];

    always_comb begin
      bank_counted[bank] = 1'b0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        bank_counted[bank] = bank_counted[bank] | (return_select[slice][bank] & return_taken[slice]);
      end
    end
  end

  // WRITE ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack <= '0;
    end else begin
      write_ack <= write_granted;
    end
  end

  // BID REGISTERS
  // Each slice's write bid is registered in every cycle, so a granted write is there in the cycle
  // after its grant.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      bid_taken[slice] <= write_bid_entry[slice];
    end
  end

  // HELD WRITE LOOKUP
  // A read granted in a cycle sees every write that its bank held at the start of that cycle, the
  // newest one for its row first. The lookup registers which entry of which bank it hit, and the
  // return takes that entry's data in the next cycle: a bank that grants a read that takes bank
  // data writes no held write in that cycle, so the entry still holds the same write then.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      logic [BANK_W-1:0] bid_bank;
      logic [HELD_WRITES-1:0] newest;
      bid_bank = read_bid_addr[slice][BANK_W-1:0];
      newest = '0;
      for (int entry = 0; entry < HELD_WRITES; entry++) begin
        if (held_valid[bid_bank][entry] && stored_row[bid_bank][entry] == read_bid_addr[slice][ADDR_W-1:BANK_W]) begin
          newest = HELD_WRITES'(1) << entry;
        end
      end
      for (int bank = 0; bank < LINK_BANKS; bank++) begin
        held_hit[slice][bank*HELD_WRITES +: HELD_WRITES] = (bid_bank == BANK_W'(bank)) ? newest : '0;
      end
    end
  end

  // The lookup is registered in every cycle, and a return comes exactly one cycle after its
  // grant, so the grant stays out of these registers' inputs.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (!rst_n) begin
        bypass_hit[slice] <= 1'b0;
        bypass_select[slice] <= '0;
      end else begin
        bypass_hit[slice] <= |held_hit[slice];
        bypass_select[slice] <= held_hit[slice];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      bypass_data[slice] = '0;
      for (int bank = 0; bank < LINK_BANKS; bank++) begin
        for (int entry = 0; entry < HELD_WRITES; entry++) begin
          bypass_data[slice] = bypass_data[slice]
            | ({LINK_DATA_W{bypass_select[slice][bank*HELD_WRITES + entry]}} & held_data[bank][entry]);
        end
      end
    end
  end

  assign bypass_valid = return_valid & bypass_hit;

  // RETURNS
  // Bank data is not registered here, because the read budget leaves room for the bank's own
  // output register only. The select, id and valid of a return are registered on the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (!rst_n) begin
        return_id[slice] <= 1'b0;
      end else if (read_granted[slice]) begin
        return_id[slice] <= read_bid_id[slice];
      end
    end
  end

  // RETURN SELECT AND MUX
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_return
    always_ff @(posedge clk) begin
      for (int bank = 0; bank < LINK_BANKS; bank++) begin
        if (!rst_n) begin
          grant_select[slice][bank] <= 1'b0;
        end else begin
          grant_select[slice][bank] <= read_grant[bank][slice];
        end
      end
    end

    assign return_select[slice] = grant_select[slice] & {LINK_BANKS{!bypass_hit[slice]}};

    logic [LINK_DATA_W-1:0] bank_return;

    dqm_return_mux u_return_mux (
      .select(return_select[slice]),
      .bank_data(returned_data),
      .bank_error(decoded_error),
      .data(bank_return),
      .error(return_error[slice])
    );

    // A held write's data comes from the entry registers by the registered select, well ahead of the
    // bank's data, so it joins the return at its last gate.
    assign return_data[slice] = bank_return | ({LINK_DATA_W{bypass_valid[slice]}} & bypass_data[slice]);
  end

  // CORRECTED ERROR COUNT
  // A return that its slice replaces from a held write is not counted. The slice's flag for the id is
  // settled from its request until the return is registered there, so it is read here in the return cycle.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      return_taken[slice] = !read_forwarded[slice][return_id[slice]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
    end else begin
      corrected_seen <= bank_counted & decoded_corrected;
    end
  end

  always_comb begin
    corrected_total = '0;
    for (int bank = 0; bank < LINK_BANKS; bank++) begin
      corrected_total = corrected_total + {3'b000, corrected_seen[bank]};
    end
  end

  assign ecc_sum = {1'b0, ecc_count} + {13'd0, corrected_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_count <= '0;
    end else if (|corrected_seen) begin
      ecc_count <= ecc_sum[16] ? 16'hFFFF : ecc_sum[15:0];
    end
  end

  // ROOT CLOCK ENABLE
  assign clock_enable = !rst_n
                      | (|write_valid)
                      | (|read_valid)
                      | (|write_queue_busy)
                      | (|read_queue_busy)
                      | (|bank_held)
                      | (|write_ack)
                      | (|return_valid)
                      | (|corrected_seen);

endmodule
