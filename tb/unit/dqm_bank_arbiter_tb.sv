module dqm_bank_arbiter_tb;

  logic clk;
  logic rst_n;
  logic [3:0] read_request;
  logic [3:0] write_request;
  logic write_room;
  logic [3:0] read_grant;
  logic [3:0] write_grant;

  int read_pointer;
  int write_pointer;
  logic [3:0] expected_read;
  logic [3:0] expected_write;
  int failures;
  int checked;
  int winners [$];

  dqm_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(read_request),
    .write_request(write_request),
    .write_room(write_room),
    .read_grant(read_grant),
    .write_grant(write_grant)
  );

  initial begin
    clk = 1'b0;
    forever #565 clk = !clk;
  end

  // MODEL
  // First requester at or after the pointer wins, and the pointer moves past the winner
  function automatic logic [3:0] pick(input logic [3:0] request, input int pointer);
    for (int offset = 0; offset < 4; offset++) begin
      if (request[(pointer + offset) % 4]) begin
        return 4'b0001 << ((pointer + offset) % 4);
      end
    end
    return 4'b0000;
  endfunction

  function automatic int winner(input logic [3:0] grant);
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        return slice;
      end
    end
    return -1;
  endfunction

  task automatic step(input logic [3:0] reads, input logic [3:0] writes, input logic room);
    read_request = reads;
    write_request = writes;
    write_room = room;
    #1;
    expected_read = pick(reads, read_pointer);
    expected_write = room ? pick(writes, write_pointer) : 4'b0000;
    checked++;
    if (read_grant !== expected_read || write_grant !== expected_write) begin
      $display("FAIL requests r%b w%b: grants r%b w%b, expected r%b w%b", reads, writes, read_grant, write_grant, expected_read, expected_write);
      failures++;
    end
    if (expected_read != 4'b0000) begin
      read_pointer = (winner(expected_read) + 1) % 4;
      winners.push_back(winner(expected_read));
    end
    if (expected_write != 4'b0000) begin
      write_pointer = (winner(expected_write) + 1) % 4;
      winners.push_back(4 + winner(expected_write));
    end
    @(posedge clk);
    #1;
  endtask

  initial begin
    failures = 0;
    checked = 0;
    read_pointer = 0;
    write_pointer = 0;
    rst_n = 1'b0;
    read_request = '0;
    write_request = '0;
    write_room = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // FULL ROTATION OF READS, THEN OF WRITES
    winners.delete();
    for (int n = 0; n < 8; n++) begin
      step(4'b1111, 4'b1111, 1'b0);
    end
    for (int n = 0; n < 8; n++) begin
      step(4'b0000, 4'b1111, 1'b1);
    end
    foreach (winners[n]) begin
      if (winners[n] != ((n < 8) ? n % 4 : 4 + n % 4)) begin
        $display("FAIL rotation step %0d won by %0d", n, winners[n]);
        failures++;
      end
    end

    // A LONE REQUESTER IS SERVED EVERY CYCLE
    for (int n = 0; n < 6; n++) begin
      step(4'b0100, 4'b0000, 1'b1);
    end
    for (int n = 0; n < 6; n++) begin
      step(4'b0000, 4'b0010, 1'b1);
    end

    // RANDOM REQUESTS
    for (int n = 0; n < 5000; n++) begin
      step(4'($urandom) & 4'($urandom), 4'($urandom), 1'($urandom));
    end

    if (failures == 0) begin
      $display("PASS dqm_bank_arbiter_tb: %0d cycles match the rotation model", checked);
    end else begin
      $display("FAIL dqm_bank_arbiter_tb: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
