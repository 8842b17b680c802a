module dqm_async_fifo_tb;

  localparam int WIDTH = 48;

  logic write_clk;
  logic read_clk;
  logic write_reset_n;
  logic read_reset_n;
  logic write_valid;
  logic write_ready;
  logic [WIDTH-1:0] write_data;
  logic read_valid;
  logic read_ready;
  logic [WIDTH-1:0] read_data;

  int write_half_period;
  int read_half_period;
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_word;
  logic traffic;
  int write_percent;
  int read_percent;
  int failures;
  int words_read;
  logic [3:0] last_write_gray;
  logic [3:0] last_read_gray;

  dqm_async_fifo #(.WIDTH(WIDTH)) u_fifo (
    .test_mode(1'b0),
    .write_clk(write_clk),
    .write_reset_n(write_reset_n),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_reset_n(read_reset_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("write_half_period=%d", write_half_period)) write_half_period = 625;
    if (!$value$plusargs("read_half_period=%d", read_half_period)) read_half_period = 565;
    write_clk = 1'b0;
    read_clk = 1'b0;
    fork
      forever #(write_half_period) write_clk = !write_clk;
      begin
        #(read_half_period / 3);
        forever #(read_half_period) read_clk = !read_clk;
      end
    join_none
  end

  // WRITER
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      next_word = next_word + 1'b1;
    end
    write_valid <= traffic && write_reset_n && ($urandom_range(99) < write_percent);
    write_data <= next_word;
    if (write_valid && !write_ready) begin
      write_valid <= 1'b1;
    end
  end

  // READER
  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      words_read++;
      if (expected.size() == 0) begin
        $display("FAIL word %h read with nothing written since the last flush", read_data);
        failures++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("FAIL read %h, expected %h", read_data, expected[0]);
          failures++;
        end
        void'(expected.pop_front());
      end
    end
    read_ready <= $urandom_range(99) < read_percent;
  end

  function automatic int ones(input logic [3:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      count = count + int'(value[i]);
    end
    return count;
  endfunction

  // GRAY STEPS
  // Each pointer that crosses must change in one bit at a time, or the synchroniser can
  // capture a value that was never there.
  always @(posedge write_clk) begin
    if (u_fifo.write_gray != last_write_gray && ones(u_fifo.write_gray ^ last_write_gray) != 1 && write_reset_n) begin
      $display("FAIL write pointer stepped from %b to %b", last_write_gray, u_fifo.write_gray);
      failures++;
    end
    last_write_gray <= u_fifo.write_gray;
  end

  always @(posedge read_clk) begin
    if (u_fifo.read_gray != last_read_gray && ones(u_fifo.read_gray ^ last_read_gray) != 1 && read_reset_n) begin
      $display("FAIL read pointer stepped from %b to %b", last_read_gray, u_fifo.read_gray);
      failures++;
    end
    last_read_gray <= u_fifo.read_gray;
  end

  // RESET
  // As at the top, either reset reaches both halves at their next edge, and each half is
  // released two edges later than the other may be. Traffic restarts once both sides are up.
  task automatic flush(input int write_hold, input int read_hold);
    traffic = 1'b0;
    fork
      begin
        @(posedge write_clk);
        write_reset_n <= 1'b0;
        repeat (write_hold) @(posedge write_clk);
        write_reset_n <= 1'b1;
      end
      begin
        @(posedge read_clk);
        read_reset_n <= 1'b0;
        repeat (read_hold) @(posedge read_clk);
        read_reset_n <= 1'b1;
      end
    join
    expected.delete();
    repeat (4) @(posedge write_clk);
    repeat (4) @(posedge read_clk);
    if (read_valid !== 1'b0) begin
      $display("FAIL word present after the flush");
      failures++;
    end
  endtask

  task automatic run(input int words, input int write_chance, input int read_chance);
    int target;
    target = words_read + words;
    write_percent = write_chance;
    read_percent = read_chance;
    traffic = 1'b1;
    while (words_read < target) begin
      @(posedge read_clk);
    end
  endtask

  task automatic drain();
    traffic = 1'b0;
    read_percent = 100;
    repeat (40) @(posedge read_clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d words never came out", expected.size());
      failures++;
    end
  endtask

  task automatic check_capacity();
    int accepted;
    traffic = 1'b0;
    read_percent = 0;
    repeat (20) @(posedge write_clk);
    accepted = expected.size();
    write_percent = 100;
    traffic = 1'b1;
    repeat (60) @(posedge write_clk);
    traffic = 1'b0;
    repeat (4) @(posedge write_clk);
    accepted = expected.size() - accepted;
    if (accepted != 9) begin
      $display("FAIL the FIFO took %0d words while stalled, expected 8 and the output register", accepted);
      failures++;
    end
    drain();
  endtask

  initial begin
    failures = 0;
    words_read = 0;
    next_word = '0;
    traffic = 1'b0;
    write_valid = 1'b0;
    write_data = '0;
    read_ready = 1'b0;
    write_percent = 0;
    read_percent = 0;
    last_write_gray = '0;
    last_read_gray = '0;
    write_reset_n = 1'b0;
    read_reset_n = 1'b0;
    flush(6, 6);

    run(3000, 70, 60);
    drain();
    check_capacity();

    // READ SIDE RELEASED FIRST
    run(500, 90, 40);
    flush(8, 3);
    run(1000, 50, 90);
    drain();

    // WRITE SIDE RELEASED FIRST
    run(500, 90, 40);
    flush(3, 8);
    run(1000, 90, 90);
    drain();

    // FLUSH WHILE FULL
    write_percent = 100;
    read_percent = 0;
    traffic = 1'b1;
    repeat (30) @(posedge write_clk);
    flush(4, 4);
    run(500, 60, 60);
    drain();

    if (failures == 0) begin
      $display("PASS dqm_async_fifo_tb: %0d words in order through four flushes, write half period %0d, read half period %0d", words_read, write_half_period, read_half_period);
    end else begin
      $display("FAIL dqm_async_fifo_tb: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
