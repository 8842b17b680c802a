`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;

  // SHIFT SETTINGS
  // Shift runs at 100 MHz, with both clocks on one tester edge. Every chain is compared for
  // CHECK_CYCLES cycles once its first bit has come through.
  localparam int CHAINS = TOP ? 40 : 8;
  localparam int MAX_LENGTH = 2048;
  localparam int CHECK_CYCLES = 128;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0 and resets are inactive, since shift does not depend on them.
  if (TOP) begin : g_top
    dqm dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .sched_clk     (clk),
      .sched_rst_n   (1'b1),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .desc0_valid   (1'b0),
      .desc0_data    (64'h0),
      .desc1_valid   (1'b0),
      .desc1_data    (64'h0),
      .desc2_valid   (1'b0),
      .desc2_data    (64'h0),
      .desc3_valid   (1'b0),
      .desc3_data    (64'h0),
      .sch_cmd0_valid(1'b0),
      .sch_cmd0_data (11'h0),
      .sch_cmd1_valid(1'b0),
      .sch_cmd1_data (11'h0),
      .sch_cmd2_valid(1'b0),
      .sch_cmd2_data (11'h0),
      .sch_cmd3_valid(1'b0),
      .sch_cmd3_data (11'h0)
    );
  end else begin : g_slice
    dqm_slice dut (
      .clk          (clk),
      .rst_n        (1'b1),
      .sched_ready  (1'b0),
      .desc_valid   (1'b0),
      .desc_data    (64'h0),
      .cmd_valid    (1'b0),
      .cmd_data     (11'h0),
      .ntf_ready    (1'b1),
      .lnk_wr_ack   (1'b0),
      .lnk_ret_valid(1'b0),
      .lnk_ret_id   (1'b0),
      .lnk_ret_data (22'h0),
      .lnk_ret_err  (1'b0),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  always #(HALF_PERIOD_NS) clk = ~clk;

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      inversions[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        inversions[chain] = value;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // PATTERN AND COMPARE
  // Bit t enters before rising edge t, and a chain of L flops shows it on scan_out after edge
  // t + L - 1, inverted once for every inversion on the chain.
  logic shifted [CHAINS][MAX_LENGTH + CHECK_CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int seed = 17;
  int edge_count = 0;

  task automatic compare(input int edge_number);
    int source;
    logic expected;
    edge_count = edge_number;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = edge_number - length[chain] + 1;
      if (length[chain] > 0 && source >= 1 && source <= CHECK_CYCLES) begin
        compared[chain]++;
        expected = shifted[chain][source] ^ inversions[chain][0];
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = edge_number;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    #1;
    if (longest <= 0 || longest > MAX_LENGTH) begin
      $display("RESULT no usable chain lengths (longest %0d)", longest);
      $finish;
    end

    for (int t = 1; t <= longest + CHECK_CYCLES; t++) begin
      @(negedge clk);
      if (t > 1) begin
        compare(t - 1);
      end
      if (t < longest + CHECK_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          shifted[chain][t] = $random(seed);
          scan_in[chain] = shifted[chain][t];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inversions %0d compared %0d mismatches %0d unknown %0d first %0d",
        chain, length[chain], inversions[chain], compared[chain],
        mismatches[chain], unknowns[chain], first_mismatch[chain]);
    end
    $display("RESULT shifted %0d cycles", edge_count);
    $finish;
  end

endmodule
