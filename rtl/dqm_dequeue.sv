// Dequeue side of the slice: the command stage, its outcome, and the release of an emptied queue.
module dqm_dequeue
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]            slot_cycle,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  cmd_take,
  input  logic [CMD_W-1:0]      cmd_data,
  output logic                  command_pending,
  output logic [TAG_W-1:0]      command_tag,
  output logic [GEN_W-1:0]      command_generation,

  input  logic                  dequeue_stall,
  input  logic                  dequeue_live,
  input  logic                  dequeue_lost,
  input  logic                  dequeue_released,
  input  cell_t                 dequeue_cell,
  input  logic [LOCATION_W-1:0] dequeue_location,

  output logic                  result_valid,
  output logic [2:0]            result_code,
  output cell_t                 result_cell,
  output logic [TAG_W-1:0]      result_tag,

  output logic                  report_valid,
  output logic                  report_released,
  output logic [TAG_W-1:0]      report_tag,
  output logic [GEN_W-1:0]      report_generation,
  output logic [BYTES_W-1:0]    report_bytes,
  output logic                  report_eop,
  output logic                  report_lost,

  output logic                  release_valid,
  output logic [TAG_W-1:0]      release_tag,
  output logic                  delete_valid,
  output logic [LOCATION_W-1:0] delete_loc,

  output logic                  busy
);

  logic done;
  logic delete_pending;

  // COMMAND STAGE
  // A stalled command stays here and is read again in the next slot, and cmd_ready stays low meanwhile.
  assign done = slot_cycle[0] && command_pending && !dequeue_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (cmd_take) begin
      command_pending <= 1'b1;
    end else if (done) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_tag <= '0;
      command_generation <= '0;
    end else if (cmd_take) begin
      command_tag <= cmd_data[TAG_W-1:0];
      command_generation <= cmd_data[CMD_W-1:TAG_W];
    end
  end

  // OUTCOME
  assign result_valid = done;
  assign result_tag = command_tag;

  always_comb begin
    result_code = CODE_CELL;
    result_cell = dequeue_cell;
    if (!dequeue_live) begin
      result_code = CODE_EMPTY;
      result_cell = '0;
    end else if (dequeue_lost) begin
      result_code = CODE_LOST;
      result_cell = '0;
    end
  end

  // SLOT REPORT
  // Held until the third cycle, where the slot report is pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (slot_cycle[0]) begin
      report_valid <= done && dequeue_live;
    end else if (slot_cycle[2]) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_released <= 1'b0;
      report_tag <= '0;
      report_generation <= '0;
      report_bytes <= '0;
      report_eop <= 1'b0;
      report_lost <= 1'b0;
    end else if (done) begin
      report_released <= dequeue_released;
      report_tag <= command_tag;
      report_generation <= command_generation;
      report_bytes <= result_cell.bytes;
      report_eop <= result_cell.eop;
      report_lost <= dequeue_lost;
    end
  end

  // RELEASE AND DELETE
  // The table takes deletes only in the third cycle of the slot, so the location waits one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_tag <= '0;
    end else begin
      release_valid <= done && dequeue_released;
      release_tag <= command_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_pending <= 1'b0;
      delete_loc <= '0;
    end else if (done) begin
      delete_pending <= dequeue_released;
      delete_loc <= dequeue_location;
    end else if (slot_cycle[2]) begin
      delete_pending <= 1'b0;
    end
  end

  assign delete_valid = delete_pending && slot_cycle[2];

  assign busy = command_pending || report_valid || release_valid || delete_pending;

endmodule
