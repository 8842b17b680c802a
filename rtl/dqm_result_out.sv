// Result register of the slice's deq port, shared by the dequeue and enqueue outcomes.
module dqm_result_out
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dequeue_slot,
  input  logic               dequeue_valid,
  input  logic [2:0]         dequeue_code,
  input  cell_t              dequeue_cell,
  input  logic [TAG_W-1:0]   dequeue_tag,

  input  logic               enqueue_slot,
  input  logic               enqueue_valid,
  input  logic [2:0]         enqueue_code,
  input  cell_t              enqueue_cell,
  input  logic [TAG_W-1:0]   enqueue_tag,

  output logic               deq_valid,
  output logic [2:0]         deq_code,
  output logic [ADDR_W-1:0]  deq_addr,
  output logic [BYTES_W-1:0] deq_bytes,
  output logic               deq_eop,
  output logic [TAG_W-1:0]   deq_tag
);

  // The two outcomes fall in different cycles of the slot, so they never meet here. The fields load in the
  // outcome's cycle whether or not there is a result, and only the valid waits for the late decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_code <= '0;
      deq_addr <= '0;
      deq_bytes <= '0;
      deq_eop <= 1'b0;
      deq_tag <= '0;
    end else begin
      deq_valid <= dequeue_valid || enqueue_valid;
      if (dequeue_slot) begin
        deq_code <= dequeue_code;
        deq_addr <= dequeue_cell.address;
        deq_bytes <= dequeue_cell.bytes;
        deq_eop <= dequeue_cell.eop;
        deq_tag <= dequeue_tag;
      end else if (enqueue_slot) begin
        deq_code <= enqueue_code;
        deq_addr <= enqueue_cell.address;
        deq_bytes <= enqueue_cell.bytes;
        deq_eop <= enqueue_cell.eop;
        deq_tag <= enqueue_tag;
      end
    end
  end

endmodule
