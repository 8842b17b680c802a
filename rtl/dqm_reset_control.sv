// Reset synchronisers and the ready handshake between the core and scheduler sides.
module dqm_reset_control
  import dqm_pkg::*;
(
  input  logic clk,
  input  logic sched_clk,
  input  logic rst_n,
  input  logic sched_rst_n,
  input  logic test_mode,

  input  logic [NUM_SLICES-1:0] slice_ready,
  output logic [NUM_SLICES-1:0] slice_reset_n,
  output logic link_reset_n,
  output logic core_lane_reset_n,
  output logic [NUM_SLICES-1:0] core_port_open,
  output logic [NUM_SLICES-1:0] descriptor_port_open,
  output logic [NUM_SLICES-1:0] sched_ready,
  output logic lanes_ready,

  output logic sched_lane_reset_n,
  output logic sched_port_open,
  output logic command_port_open,
  output logic sch_core_ready
);

  logic core_reset_core_n;
  logic sched_reset_core_n;
  logic sched_reset_sched_n;
  logic core_reset_sched_n;
  logic sched_lane_running;
  logic core_lane_running;
  logic [NUM_SLICES-1:0] walk_pending;
  logic core_ready;
  logic core_ready_synced;
  logic command_lane_open;
  logic core_ready_sched;

  // SYNCHRONISERS
  dqm_reset_sync u_core_reset_core (
    .clk(clk),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(core_reset_core_n)
  );

  dqm_reset_sync u_sched_reset_core (
    .clk(clk),
    .async_reset_n(sched_rst_n),
    .test_mode(test_mode),
    .sync_reset_n(sched_reset_core_n)
  );

  dqm_reset_sync u_sched_reset_sched (
    .clk(sched_clk),
    .async_reset_n(sched_rst_n),
    .test_mode(test_mode),
    .sync_reset_n(sched_reset_sched_n)
  );

  dqm_reset_sync u_core_reset_sched (
    .clk(sched_clk),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(core_reset_sched_n)
  );

  // PORT GATES
  // The gates take registered resets, not the synchroniser outputs, which fall between edges. The
  // buffer block and the scheduler are not reset with the logic behind a port, so a port must close
  // at an edge of its own clock for both ends to agree on the last transfer. Each slice's ports have
  // gate registers of their own, which load the same values as link_reset_n and core_lane_reset_n in
  // the same cycles, so that each stands beside its ports; flow/synth.tcl keeps them from being
  // merged.
  assign sched_port_open = sched_lane_reset_n;

  // REGISTERED RESETS
  // Each slice's reset is a register of its own too, so that the path from it through the slice's
  // desc_ready to the port gate carries only that slice's reset pin.
  always_ff @(posedge clk) begin
    link_reset_n <= core_reset_core_n;
    core_lane_reset_n <= core_reset_core_n & sched_reset_core_n;
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_reset_n[slice] <= core_reset_core_n;
    end

    always_ff @(posedge clk) begin
      core_port_open[slice] <= core_reset_core_n;
    end

    always_ff @(posedge clk) begin
      descriptor_port_open[slice] <= core_reset_core_n & sched_reset_core_n;
    end
  end

  always_ff @(posedge sched_clk) begin
    sched_lane_reset_n <= core_reset_sched_n & sched_reset_sched_n;
  end

  // LANE RESYNCHRONISATION
  // Each side opens only once it has seen the other side out of reset, so neither half writes
  // into a lane whose other half is still being flushed.
  dqm_sync u_sched_running_sync (
    .clk(clk),
    .rst_n(core_lane_reset_n),
    .async_in(sched_lane_reset_n),
    .sync_out(sched_lane_running)
  );

  dqm_sync u_core_running_sync (
    .clk(sched_clk),
    .rst_n(sched_lane_reset_n),
    .async_in(core_lane_reset_n),
    .sync_out(core_lane_running)
  );

  always_ff @(posedge clk) begin
    if (!core_lane_reset_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= sched_lane_running;
    end
  end

  // Each slice takes a copy of lanes_ready that stands beside its pins, since the slice's
  // desc_ready and cmd_ready follow it through gates.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_sched_ready
    always_ff @(posedge clk) begin
      if (!core_lane_reset_n) begin
        sched_ready[slice] <= 1'b0;
      end else begin
        sched_ready[slice] <= sched_lane_running;
      end
    end
  end

  always_ff @(posedge sched_clk) begin
    if (!sched_lane_reset_n) begin
      command_lane_open <= 1'b0;
    end else begin
      command_lane_open <= core_lane_running;
    end
  end

  assign command_port_open = command_lane_open & sched_port_open;

  // CORE READY
  // A slice's slice_ready falls one or two cycles after sched_ready falls and stays low until its
  // walk has ended. It counts only once seen low, since a fall of sched_ready shorter than that
  // lag leaves it high from before.
  always_ff @(posedge clk) begin
    if (!core_lane_reset_n || !lanes_ready) begin
      walk_pending <= '1;
    end else begin
      walk_pending <= walk_pending & slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= lanes_ready & (&(slice_ready & ~walk_pending));
    end
  end

  dqm_sync u_core_ready_sync (
    .clk(sched_clk),
    .rst_n(sched_lane_reset_n),
    .async_in(core_ready),
    .sync_out(core_ready_synced)
  );

  always_ff @(posedge sched_clk) begin
    if (!sched_lane_reset_n) begin
      core_ready_sched <= 1'b0;
    end else begin
      core_ready_sched <= core_ready_synced & command_lane_open;
    end
  end

  assign sch_core_ready = core_ready_sched & sched_port_open;

endmodule
