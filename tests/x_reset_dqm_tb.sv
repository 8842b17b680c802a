`timescale 1ns/1ps

module x_reset_dqm_tb;

  // CLOCKS AND RESETS
  localparam real HALF_PERIOD_NS = 1.1299 / 2.0;
  localparam real SCHED_HALF_PERIOD_NS = 1.25 / 2.0;
  localparam real SCHED_PHASE_NS = 0.3719;
  localparam int RESET_CYCLES = 20;
  localparam int READY_TIMEOUT_CYCLES = 1000;
  localparam int AFTER_READY_CYCLES = 200;

  logic clk = 1'b0;
  logic sched_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_rst_n = 1'b0;

  // TOP PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic [3:0] desc_valid = '0;
  logic [3:0] desc_ready;
  logic [63:0] desc_data = '0;
  logic [3:0] deq_valid;
  logic [3:0][2:0] deq_code;
  logic [3:0][13:0] deq_addr;
  logic [3:0][6:0] deq_bytes;
  logic [3:0] deq_eop;
  logic [3:0][8:0] deq_tag;
  logic [15:0] deq_ecc_count;
  logic [3:0] sch_cmd_valid = '0;
  logic [3:0] taken;
  logic [3:0] sch_cmd_ready;
  logic [10:0] sch_cmd_data = '0;
  logic [3:0] sch_ntf_valid;
  logic [3:0][47:0] sch_ntf_data;
  logic sch_core_ready;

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
    .desc0_data    (desc_data),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data),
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
    .sch_cmd0_valid(sch_cmd_valid[0]),
    .sch_cmd0_ready(sch_cmd_ready[0]),
    .sch_cmd0_data (sch_cmd_data),
    .sch_cmd1_valid(sch_cmd_valid[1]),
    .sch_cmd1_ready(sch_cmd_ready[1]),
    .sch_cmd1_data (sch_cmd_data),
    .sch_cmd2_valid(sch_cmd_valid[2]),
    .sch_cmd2_ready(sch_cmd_ready[2]),
    .sch_cmd2_data (sch_cmd_data),
    .sch_cmd3_valid(sch_cmd_valid[3]),
    .sch_cmd3_ready(sch_cmd_ready[3]),
    .sch_cmd3_data (sch_cmd_data),
    .sch_ntf0_valid(sch_ntf_valid[0]),
    .sch_ntf0_data (sch_ntf_data[0]),
    .sch_ntf1_valid(sch_ntf_valid[1]),
    .sch_ntf1_data (sch_ntf_data[1]),
    .sch_ntf2_valid(sch_ntf_valid[2]),
    .sch_ntf2_data (sch_ntf_data[2]),
    .sch_ntf3_valid(sch_ntf_valid[3]),
    .sch_ntf3_data (sch_ntf_data[3]),
    .sch_core_ready(sch_core_ready)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(SCHED_PHASE_NS);
    forever #(SCHED_HALF_PERIOD_NS) sched_clk = ~sched_clk;
  end

  // CONTROL OUTPUTS
  // Each is sampled on a falling edge of its own clock. deq_ecc_count is a status counter that the
  // core reset clears, so it is held to the same rule. Data outputs are qualified by a valid.
  localparam int CORE_CONTROLS = 4;
  localparam int SCHED_CONTROLS = 3;
  string core_name [CORE_CONTROLS] = '{"desc*_ready", "deq*_valid", "deq*_code", "deq_ecc_count"};
  string sched_name [SCHED_CONTROLS] = '{"sch_cmd*_ready", "sch_ntf*_valid", "sch_core_ready"};
  logic [15:0] core_value [CORE_CONTROLS];
  logic [3:0] sched_value [SCHED_CONTROLS];

  always_comb begin
    core_value[0] = {12'h000, desc_ready};
    core_value[1] = {12'h000, deq_valid};
    core_value[2] = {4'h0, deq_code[3], deq_code[2], deq_code[1], deq_code[0]};
    core_value[3] = deq_ecc_count;
    sched_value[0] = sch_cmd_ready;
    sched_value[1] = sch_ntf_valid;
    sched_value[2] = {3'b000, sch_core_ready};
  end

  int core_unknown [CORE_CONTROLS];
  int core_first [CORE_CONTROLS];
  int sched_unknown [SCHED_CONTROLS];
  int sched_first [SCHED_CONTROLS];
  bit checking = 1'b0;
  int cycle = 0;
  int sched_cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_value[i])) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = cycle;
          end
          core_unknown[i]++;
        end
      end
    end
  end

  always @(negedge sched_clk) begin
    sched_cycle <= sched_cycle + 1;
    if (checking) begin
      for (int i = 0; i < SCHED_CONTROLS; i++) begin
        if ($isunknown(sched_value[i])) begin
          if (sched_unknown[i] == 0) begin
            sched_first[i] = sched_cycle;
          end
          sched_unknown[i]++;
        end
      end
    end
  end

  // SEQUENCE
  // Both resets are asserted from the start with both clocks running, which is the case that
  // the specification treats as a core reset.
  int ready_cycle;
  int unknown;

  initial begin
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      core_unknown[i] = 0;
      core_first[i] = -1;
    end
    for (int i = 0; i < SCHED_CONTROLS; i++) begin
      sched_unknown[i] = 0;
      sched_first[i] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("core reset released at cycle %0d", cycle);
    repeat (5) @(posedge sched_clk);
    #0.2;
    sched_rst_n = 1'b1;
    $display("scheduler reset released at scheduler cycle %0d", sched_cycle);

    ready_cycle = -1;
    for (int i = 0; i < READY_TIMEOUT_CYCLES; i++) begin
      @(negedge clk);
      if (sch_core_ready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end

    // COMMAND LANES
    // An idle lane raises sch_cmd*_ready only once a command is offered, so each lane gets one. Tag 0 is
    // free after the reset, and the command comes back as EMPTY.
    if (ready_cycle >= 0) begin
      @(negedge sched_clk);
      sch_cmd_valid = '1;
      for (int i = 0; i < READY_TIMEOUT_CYCLES && sch_cmd_valid != '0; i++) begin
        @(negedge sched_clk);
        for (int lane = 0; lane < 4; lane++) begin
          taken[lane] = sch_cmd_valid[lane] && sch_cmd_ready[lane] === 1'b1;
        end
        @(posedge sched_clk);
        #0.1;
        sch_cmd_valid = sch_cmd_valid & ~taken;
      end
      if (sch_cmd_valid != '0) begin
        ready_cycle = -1;
      end
    end
    if (ready_cycle < 0) begin
      $display("sch_core_ready not high, or a command lane took no command, %0d cycles after the reset", READY_TIMEOUT_CYCLES);
    end else begin
      $display("core ready at cycle %0d, and every command lane took a command by cycle %0d", ready_cycle, cycle);
    end
    repeat (AFTER_READY_CYCLES) @(negedge clk);
    checking = 1'b0;

    unknown = 0;
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if (core_unknown[i] > 0) begin
        unknown++;
        $display("UNKNOWN %s in %0d clk cycles, first at cycle %0d", core_name[i], core_unknown[i], core_first[i]);
      end else begin
        $display("known %s (%b)", core_name[i], core_value[i]);
      end
    end
    for (int i = 0; i < SCHED_CONTROLS; i++) begin
      if (sched_unknown[i] > 0) begin
        unknown++;
        $display("UNKNOWN %s in %0d sched_clk cycles, first at cycle %0d", sched_name[i], sched_unknown[i], sched_first[i]);
      end else begin
        $display("known %s (%b)", sched_name[i], sched_value[i]);
      end
    end
    $display("RESULT %0d of %0d controls unknown, ready at cycle %0d, %0d cycles", unknown, CORE_CONTROLS + SCHED_CONTROLS, ready_cycle, cycle);
    $finish;
  end

endmodule
