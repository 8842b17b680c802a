`timescale 1ns/1ps

module dqm_slice_smoke_tb;

  localparam int FLOWS = 8;
  localparam int MAX_CELLS = 8192;
  localparam int NUM_TAGS = 512;
  localparam int BURST = 12;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_ready = 1'b0;
  logic slice_ready;

  always #0.565 clk = ~clk;

  // PORTS
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        deq_valid;
  logic [2:0]  deq_code;
  logic [13:0] deq_addr;
  logic [6:0]  deq_bytes;
  logic        deq_eop;
  logic [8:0]  deq_tag;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [10:0] cmd_data = '0;
  logic        ntf_valid;
  logic        ntf_ready = 1'b1;
  logic [47:0] ntf_data;
  logic        lnk_wr_valid;
  logic [13:0] lnk_wr_addr;
  logic [21:0] lnk_wr_data;
  logic        lnk_wr_ack = 1'b0;
  logic        lnk_rd_valid;
  logic [13:0] lnk_rd_addr;
  logic        lnk_rd_id;
  logic        lnk_ret_valid = 1'b0;
  logic        lnk_ret_id = 1'b0;
  logic [21:0] lnk_ret_data = '0;
  logic        lnk_ret_err = 1'b0;
  logic [7:0]  scan_out;

  dqm_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sched_ready   (sched_ready),
    .slice_ready   (slice_ready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .deq_valid     (deq_valid),
    .deq_code      (deq_code),
    .deq_addr      (deq_addr),
    .deq_bytes     (deq_bytes),
    .deq_eop       (deq_eop),
    .deq_tag       (deq_tag),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_data      (ntf_data),
    .lnk_wr_valid  (lnk_wr_valid),
    .lnk_wr_addr   (lnk_wr_addr),
    .lnk_wr_data   (lnk_wr_data),
    .lnk_wr_ack    (lnk_wr_ack),
    .lnk_rd_valid  (lnk_rd_valid),
    .lnk_rd_addr   (lnk_rd_addr),
    .lnk_rd_id     (lnk_rd_id),
    .lnk_ret_valid (lnk_ret_valid),
    .lnk_ret_id    (lnk_ret_id),
    .lnk_ret_data  (lnk_ret_data),
    .lnk_ret_err   (lnk_ret_err),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CELL AND FLOW RECORDS
  int          cycle = 0;
  int          errors = 0;
  int          cells = 0;
  logic [13:0] cell_addr [MAX_CELLS];
  logic [6:0]  cell_bytes [MAX_CELLS];
  logic        cell_eop [MAX_CELLS];
  int          cell_flow [MAX_CELLS];
  int          cell_accept [MAX_CELLS];
  int          accepted_cell [MAX_CELLS];
  int          accepted = 0;
  int          reported = 0;
  int          results = 0;
  int          latency_max = 0;
  bit          measure = 1'b1;             // enqueue latency is taken over the uncontended part only

  logic [38:0] flow_key [FLOWS];
  bit          flow_live [FLOWS];
  int          flow_tag [FLOWS];
  int          flow_gen [FLOWS];
  int          flow_order [FLOWS][MAX_CELLS];  // accepted cells of the flow, oldest first
  int          flow_in [FLOWS];
  int          flow_out [FLOWS];               // next cell expected on the deq port
  int          flow_queued [FLOWS];            // by the notifications
  int          flow_asked [FLOWS];             // commands taken and not yet reported
  int          tag_flow [NUM_TAGS];

  int          burst_times [BURST];
  int          burst_seen = 0;
  int          burst_flow = -1;

  // LINK MODEL
  // A read returns the entry as it was when the read was requested, after a random wait, so a write that the
  // slice has not seen acknowledged is not in it. Writes are acknowledged in order after a random wait.
  int          read_least = 0;
  int          read_delay = 0;
  int          write_least = 0;
  int          write_delay = 0;
  logic [21:0] link_memory [16384];
  int          read_due [2];
  logic [21:0] read_data [2];
  bit          read_busy [2];
  int          write_count = 0;
  int          write_head = 0;
  logic [13:0] write_address [64];
  logic [21:0] write_data [64];
  int          write_due [64];
  logic        ack_next = 1'b0;
  logic        return_next = 1'b0;
  logic        return_id_next = 1'b0;
  logic [21:0] return_data_next = '0;

  function automatic int wait_of(input int limit);
    return (limit == 0) ? 0 : int'($urandom % (limit + 1));
  endfunction

  always @(posedge clk) begin
    ack_next <= 1'b0;
    return_next <= 1'b0;
    if (!rst_n) begin
      read_busy[0] = 1'b0;
      read_busy[1] = 1'b0;
      write_count = 0;
      write_head = 0;
    end else begin
      if (lnk_rd_valid) begin
        if (read_busy[lnk_rd_id]) begin
          $display("SMOKE ERROR link read with id %0d already outstanding", lnk_rd_id);
          errors = errors + 1;
        end
        read_busy[lnk_rd_id] = 1'b1;
        read_due[lnk_rd_id] = cycle + read_least + wait_of(read_delay);
        read_data[lnk_rd_id] = link_memory[lnk_rd_addr];
      end
      if (lnk_wr_valid) begin
        if (write_count - write_head >= 4) begin
          $display("SMOKE ERROR link write sent with four unacknowledged");
          errors = errors + 1;
        end
        write_address[write_count % 64] = lnk_wr_addr;
        write_data[write_count % 64] = lnk_wr_data;
        write_due[write_count % 64] = cycle + write_least + wait_of(write_delay);
        write_count = write_count + 1;
      end
      if (write_head < write_count && write_due[write_head % 64] <= cycle) begin
        link_memory[write_address[write_head % 64]] = write_data[write_head % 64];
        write_head = write_head + 1;
        ack_next <= 1'b1;
      end
      for (int j = 0; j < 2; j++) begin
        if (read_busy[j] && read_due[j] <= cycle && !return_next) begin
          read_busy[j] = 1'b0;
          return_next <= 1'b1;
          return_id_next <= 1'(j);
          return_data_next <= read_data[j];
          break;
        end
      end
    end
  end

  always @(negedge clk) begin
    lnk_wr_ack <= ack_next;
    lnk_ret_valid <= return_next;
    lnk_ret_id <= return_id_next;
    lnk_ret_data <= return_data_next;
  end

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        accepted_cell[accepted] = cells - 1;
        cell_accept[cells - 1] = cycle;
        accepted = accepted + 1;
      end
      if (lnk_wr_valid && measure) begin
        for (int c = (cells > 64 ? cells - 64 : 0); c < cells; c++) begin
          if (cell_addr[c] == lnk_wr_data[21:8] && cycle - cell_accept[c] > latency_max) begin
            latency_max = cycle - cell_accept[c];
          end
        end
      end
      if (ntf_valid && ntf_ready) begin
        take_notification();
      end
      if (deq_valid) begin
        take_result();
      end
    end
  end

  function automatic void fail(input string message);
    $display("SMOKE ERROR cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endfunction

  function automatic void take_notification();
    int c;
    int f;
    int t;
    if (ntf_data[47:46] != 2'd0) begin
      fail("notification other than a slot report");
      return;
    end
    if (ntf_data[45]) begin
      c = accepted_cell[reported];
      f = cell_flow[c];
      t = int'(ntf_data[43:35]);
      reported = reported + 1;
      if (ntf_data[29:23] != cell_bytes[c] || ntf_data[22] != cell_eop[c] || ntf_data[32:30] != 3'(f)) begin
        fail($sformatf("enqueue report does not match cell %0d", c));
      end
      if (ntf_data[44]) begin
        if (flow_live[f] || tag_flow[t] >= 0) begin
          fail($sformatf("first cell of flow %0d on tag %0d, which is in use", f, t));
        end
        flow_live[f] = 1'b1;
        flow_tag[f] = t;
        flow_gen[f] = int'(ntf_data[34:33]);
        tag_flow[t] = f;
      end else if (!flow_live[f] || flow_tag[f] != t || flow_gen[f] != int'(ntf_data[34:33])) begin
        fail($sformatf("cell %0d of flow %0d joined tag %0d generation %0d", c, f, t, ntf_data[34:33]));
      end
      flow_queued[f] = flow_queued[f] + 1;
    end
    if (ntf_data[21]) begin
      t = int'(ntf_data[19:11]);
      f = tag_flow[t];
      if (f < 0 || flow_gen[f] != int'(ntf_data[10:9]) || ntf_data[0]) begin
        fail($sformatf("dequeue report for tag %0d", t));
        return;
      end
      flow_queued[f] = flow_queued[f] - 1;
      flow_asked[f] = flow_asked[f] - 1;
      if (ntf_data[20] != (flow_queued[f] == 0)) begin
        fail($sformatf("release flag %0d with %0d cells left on tag %0d", ntf_data[20], flow_queued[f], t));
      end
      if (ntf_data[20]) begin
        flow_live[f] = 1'b0;
        tag_flow[t] = -1;
      end
    end
  endfunction

  function automatic void take_result();
    int f;
    int c;
    results = results + 1;
    f = tag_flow[deq_tag];
    if (deq_code != 3'd0 || f < 0) begin
      fail($sformatf("result code %0d for tag %0d", deq_code, deq_tag));
      return;
    end
    c = flow_order[f][flow_out[f]];
    if (deq_addr != cell_addr[c] || deq_bytes != cell_bytes[c] || deq_eop != cell_eop[c]) begin
      fail($sformatf("flow %0d cell %0d left as %h, expected %h", f, flow_out[f], deq_addr, cell_addr[c]));
    end
    flow_out[f] = flow_out[f] + 1;
    if (f == burst_flow && burst_seen < BURST) begin
      burst_times[burst_seen] = cycle;
      burst_seen = burst_seen + 1;
    end
  endfunction

  // STIMULUS
  // Inputs change on the falling edge, and a ready output is read there, where it is stable for the cycle.
  task automatic send_cell(input int f);
    cell_flow[cells] = f;
    cell_addr[cells] = 14'((cells * 97 + 5) % 16384);
    cell_bytes[cells] = 7'(1 + $urandom % 64);
    cell_eop[cells] = 1'($urandom % 2);
    flow_order[f][flow_in[f]] = cells;
    flow_in[f] = flow_in[f] + 1;
    desc_valid = 1'b1;
    desc_data = {flow_key[f], cell_addr[cells], 3'(f), cell_bytes[cells], cell_eop[cells]};
    cells = cells + 1;
    while (!desc_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic dequeue(input int f);
    cmd_valid = 1'b1;
    cmd_data = {2'(flow_gen[f]), 9'(flow_tag[f])};
    flow_asked[f] = flow_asked[f] + 1;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // A flow may be asked for a cell that its reports show queued and no earlier command has taken.
  function automatic int ready_flow();
    int start;
    start = int'($urandom % FLOWS);
    for (int i = 0; i < FLOWS; i++) begin
      if (flow_live[(start + i) % FLOWS] && flow_queued[(start + i) % FLOWS] > flow_asked[(start + i) % FLOWS]) begin
        return (start + i) % FLOWS;
      end
    end
    return -1;
  endfunction

  task automatic settle(input int limit);
    repeat (limit) @(negedge clk);
  endtask

  task automatic drain();
    int f;
    int idle;
    idle = 0;
    while (idle < 40) begin
      f = ready_flow();
      if (f >= 0) begin
        dequeue(f);
        idle = 0;
      end else begin
        @(negedge clk);
        idle = idle + 1;
      end
    end
  endtask

  // RANDOM TRAFFIC
  bit traffic_on = 1'b0;
  bit commands_on = 1'b1;
  int traffic_percent = 70;

  task automatic descriptor_driver();
    while (traffic_on) begin
      if (int'($urandom % 100) < traffic_percent) begin
        send_cell(int'($urandom % FLOWS));
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic command_driver();
    int f;
    while (traffic_on) begin
      f = commands_on ? ready_flow() : -1;
      if (f >= 0) begin
        dequeue(f);
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // Commands start after a backlog has built up, so that most dequeues need a chase read.
  task automatic random_traffic(input int backlog, input int length);
    traffic_on = 1'b1;
    commands_on = 1'b0;
    fork
      descriptor_driver();
      command_driver();
      begin
        settle(backlog);
        commands_on = 1'b1;
        settle(length);
        traffic_on = 1'b0;
      end
    join
    drain();
  endtask

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      flow_key[f] = 39'h12_3456_7000 + 39'(f * 977);
      flow_live[f] = 1'b0;
      flow_in[f] = 0;
      flow_out[f] = 0;
      flow_queued[f] = 0;
      flow_asked[f] = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_flow[t] = -1;
    end

    // reset and table clear
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sched_ready = 1'b1;
    while (slice_ready !== 1'b1) begin
      @(negedge clk);
    end

    // three interleaved flows, then drained in turn
    for (int i = 0; i < 8; i++) begin
      for (int f = 0; f < 3; f++) begin
        send_cell(f);
      end
    end
    settle(20);
    drain();

    // one backlogged queue dequeued back to back
    burst_flow = 3;
    for (int i = 0; i < BURST; i++) begin
      send_cell(3);
    end
    settle(20);
    for (int i = 0; i < BURST; i++) begin
      dequeue(3);
    end
    settle(30);
    for (int i = 1; i < burst_seen; i++) begin
      if (burst_times[i] - burst_times[i - 1] != 3) begin
        fail($sformatf("back-to-back dequeue %0d came %0d cycles after the one before", i, burst_times[i] - burst_times[i - 1]));
      end
    end

    // a queue drained right behind its own slow link writes, so chase reads must take them from the slice
    measure = 1'b0;
    write_least = 20;
    burst_flow = -1;
    for (int i = 0; i < 10; i++) begin
      send_cell(4);
    end
    for (int i = 0; i < 10; i++) begin
      dequeue(4);
    end
    drain();

    // mixed flows with a backlog over a slow link, so that chase reads fall behind and writes run out of credits
    read_least = 1;
    read_delay = 6;
    write_least = 6;
    write_delay = 12;
    random_traffic(900, 3000);
    read_least = 0;
    read_delay = 2;
    write_least = 0;
    write_delay = 0;
    traffic_percent = 95;
    random_traffic(300, 1500);
    settle(30);

    // SUMMARY
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_out[f] != flow_in[f] || flow_live[f]) begin
        fail($sformatf("flow %0d: %0d of %0d cells left, live %0d", f, flow_out[f], flow_in[f], flow_live[f]));
      end
    end
    $display("smoke: %0d cells accepted, %0d reports, %0d results, enqueue latency %0d cycles", accepted, reported, results,
             latency_max);
    if (errors == 0 && results == cells && burst_seen == BURST) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
