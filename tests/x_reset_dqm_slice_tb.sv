`timescale 1ns/1ps

module x_reset_dqm_slice_tb;

  // CLOCK AND RESET
  localparam real HALF_PERIOD_NS = 1.1299 / 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int SCHED_DELAY_CYCLES = 8;
  localparam int READY_TIMEOUT_CYCLES = 1000;
  localparam int AFTER_READY_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_ready = 1'b0;

  // SLICE PORTS
  logic slice_ready;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic deq_valid;
  logic [2:0] deq_code;
  logic [13:0] deq_addr;
  logic [6:0] deq_bytes;
  logic deq_eop;
  logic [8:0] deq_tag;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [10:0] cmd_data = '0;
  logic ntf_valid;
  logic ntf_ready = 1'b1;
  logic [47:0] ntf_data;
  logic lnk_wr_valid;
  logic [13:0] lnk_wr_addr;
  logic [21:0] lnk_wr_data;
  logic lnk_wr_ack = 1'b0;
  logic lnk_rd_valid;
  logic [13:0] lnk_rd_addr;
  logic lnk_rd_id;
  logic lnk_ret_valid = 1'b0;
  logic lnk_ret_id = 1'b0;
  logic [21:0] lnk_ret_data = '0;
  logic lnk_ret_err = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dqm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sched_ready  (sched_ready),
    .slice_ready  (slice_ready),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .deq_valid    (deq_valid),
    .deq_code     (deq_code),
    .deq_addr     (deq_addr),
    .deq_bytes    (deq_bytes),
    .deq_eop      (deq_eop),
    .deq_tag      (deq_tag),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .ntf_valid    (ntf_valid),
    .ntf_ready    (ntf_ready),
    .ntf_data     (ntf_data),
    .lnk_wr_valid (lnk_wr_valid),
    .lnk_wr_addr  (lnk_wr_addr),
    .lnk_wr_data  (lnk_wr_data),
    .lnk_wr_ack   (lnk_wr_ack),
    .lnk_rd_valid (lnk_rd_valid),
    .lnk_rd_addr  (lnk_rd_addr),
    .lnk_rd_id    (lnk_rd_id),
    .lnk_ret_valid(lnk_ret_valid),
    .lnk_ret_id   (lnk_ret_id),
    .lnk_ret_data (lnk_ret_data),
    .lnk_ret_err  (lnk_ret_err),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // CONTROL OUTPUTS
  // Data outputs (deq_addr and the rest) are qualified by a valid and may stay unknown.
  localparam int CONTROLS = 9;
  string control_name [CONTROLS] = '{
    "slice_ready", "desc_ready", "deq_valid", "deq_code", "cmd_ready", "ntf_valid",
    "lnk_wr_valid", "lnk_rd_valid", "lnk_rd_id"};
  logic [2:0] control_value [CONTROLS];

  always_comb begin
    control_value[0] = {2'b00, slice_ready};
    control_value[1] = {2'b00, desc_ready};
    control_value[2] = {2'b00, deq_valid};
    control_value[3] = deq_code;
    control_value[4] = {2'b00, cmd_ready};
    control_value[5] = {2'b00, ntf_valid};
    control_value[6] = {2'b00, lnk_wr_valid};
    control_value[7] = {2'b00, lnk_rd_valid};
    control_value[8] = {2'b00, lnk_rd_id};
  end

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  bit checking = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_value[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // SEQUENCE
  int ready_cycle;
  int unknown;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset released at cycle %0d", cycle);
    repeat (SCHED_DELAY_CYCLES) @(posedge clk);
    @(negedge clk);
    sched_ready = 1'b1;

    ready_cycle = -1;
    for (int i = 0; i < READY_TIMEOUT_CYCLES; i++) begin
      @(negedge clk);
      if (slice_ready === 1'b1 && desc_ready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end
    if (ready_cycle < 0) begin
      $display("slice_ready and desc_ready not both high %0d cycles after the reset", READY_TIMEOUT_CYCLES);
    end else begin
      $display("slice ready at cycle %0d", ready_cycle);
    end
    repeat (AFTER_READY_CYCLES) @(negedge clk);
    checking = 1'b0;

    unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        unknown++;
        $display("UNKNOWN %s in %0d cycles, first at cycle %0d", control_name[i], unknown_cycles[i], first_unknown[i]);
      end else begin
        $display("known %s (%b)", control_name[i], control_value[i]);
      end
    end
    $display("data outputs at the end: deq_addr %b, ntf_data %b, lnk_wr_addr %b, lnk_rd_addr %b",
      deq_addr, ntf_data, lnk_wr_addr, lnk_rd_addr);
    $display("RESULT %0d of %0d controls unknown, ready at cycle %0d, %0d cycles", unknown, CONTROLS, ready_cycle, cycle);
    $finish;
  end

endmodule
