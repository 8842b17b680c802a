// Reset synchroniser with asynchronous assertion and synchronous release.
module dqm_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // TEST BYPASS
  assign sync_reset_n = test_mode ? async_reset_n : stage[1];

endmodule
