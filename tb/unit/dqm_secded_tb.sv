module dqm_secded_tb;

  logic [31:0] data;
  logic [38:0] code;
  logic [38:0] received;
  logic [31:0] decoded;
  logic corrected;
  logic error;

  logic [6:0] expected_column [32];
  int failures;
  int singles;
  int doubles;

  dqm_secded_encoder u_encoder (
    .data(data),
    .code(code)
  );

  dqm_secded_decoder u_decoder (
    .code(received),
    .data(decoded),
    .corrected(corrected),
    .error(error)
  );

  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++) begin
      count = count + ((value >> i) & 1);
    end
    return count;
  endfunction

  // COLUMN RULE
  // Data bit i takes the i-th weight-three value counting up, check bit j the unit column
  task automatic build_columns();
    int next;
    next = 0;
    for (int value = 0; value < 128 && next < 32; value++) begin
      if (ones(value) == 3) begin
        expected_column[next] = 7'(value);
        next++;
      end
    end
  endtask

  task automatic check_columns();
    for (int i = 0; i < 32; i++) begin
      data = 32'd1 << i;
      #1;
      if (code[38:32] !== expected_column[i] || code[31:0] !== data) begin
        $display("FAIL column %0d: check %h, expected %h", i, code[38:32], expected_column[i]);
        failures++;
      end
    end
  endtask

  task automatic check_word(input logic [31:0] word);
    data = word;
    #1;

    // NO ERROR
    received = code;
    #1;
    if (decoded !== word || corrected !== 1'b0 || error !== 1'b0) begin
      $display("FAIL clean word %h: data %h corrected %b error %b", word, decoded, corrected, error);
      failures++;
    end

    // EVERY SINGLE ERROR
    for (int i = 0; i < 39; i++) begin
      received = code ^ (39'd1 << i);
      #1;
      singles++;
      if (decoded !== word || corrected !== 1'b1 || error !== 1'b0) begin
        $display("FAIL word %h bit %0d: data %h corrected %b error %b", word, i, decoded, corrected, error);
        failures++;
      end
    end

    // EVERY DOUBLE ERROR
    for (int i = 0; i < 39; i++) begin
      for (int j = i + 1; j < 39; j++) begin
        received = code ^ (39'd1 << i) ^ (39'd1 << j);
        #1;
        doubles++;
        if (corrected !== 1'b0 || error !== 1'b1) begin
          $display("FAIL word %h bits %0d,%0d: corrected %b error %b", word, i, j, corrected, error);
          failures++;
        end
      end
    end
  endtask

  initial begin
    failures = 0;
    singles = 0;
    doubles = 0;
    build_columns();
    check_columns();

    check_word(32'h0000_0000);
    check_word(32'h003F_FFFF);
    check_word(32'hFFFF_FFFF);
    for (int n = 0; n < 200; n++) begin
      check_word({10'd0, 22'($urandom)});
    end
    for (int n = 0; n < 50; n++) begin
      check_word($urandom);
    end

    if (failures == 0) begin
      $display("PASS dqm_secded_tb: 32 columns, %0d single errors corrected, %0d double errors flagged", singles, doubles);
    end else begin
      $display("FAIL dqm_secded_tb: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
