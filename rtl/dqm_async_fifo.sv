// Dual-clock FIFO with Gray-coded pointers and a registered read port.
module dqm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 3,
  parameter bit WRITE_WAKE = 1'b0  // write_valid comes from a pin
) (
  input  logic test_mode,

  input  logic write_clk,
  input  logic write_reset_n,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_clk,
  input  logic read_reset_n,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << INDEX_W;
  localparam int POINTER_W = INDEX_W + 1;

  logic write_clock_enable;
  logic write_awake;
  logic write_gated_clk;
  logic write_push;
  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_synced;
  logic [WIDTH-1:0] storage [DEPTH];

  logic read_clock_enable;
  logic read_gated_clk;
  logic read_empty;
  logic read_load;
  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_synced;

  // WRITE HALF
  // A write_valid from a pin opens the gate through a flop on the free-running clock, because the gate is clocked
  // well ahead of the registers it feeds. write_ready stays low until that flop is set, so a parked lane takes its
  // first word one cycle later.
  if (WRITE_WAKE) begin : g_wake
    always_ff @(posedge write_clk) begin
      write_awake <= write_valid;
    end

    assign write_clock_enable = !write_reset_n | write_awake;
  end else begin : g_direct
    assign write_awake = 1'b1;
    assign write_clock_enable = !write_reset_n | write_valid;
  end

  dqm_clock_gate u_write_clock_gate (
    .clk(write_clk),
    .enable(write_clock_enable),
    .test_enable(test_mode),
    .gated_clk(write_gated_clk)
  );

  dqm_sync #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_reset_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  // FULL
  assign write_ready = write_awake
                     & (write_gray != {~read_gray_synced[POINTER_W-1:POINTER_W-2], read_gray_synced[POINTER_W-3:0]});
  assign write_push = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // WRITE POINTER AND STORAGE
  always_ff @(posedge write_gated_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_gated_clk) begin
    if (write_push) begin
      storage[write_binary[INDEX_W-1:0]] <= write_data;
    end
  end

  // READ HALF
  dqm_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_reset_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  // EMPTY AND LOAD
  assign read_empty = read_gray == write_gray_synced;
  assign read_load = !read_empty & (!read_valid | read_ready);
  assign read_binary_next = read_binary + 1'b1;
  assign read_clock_enable = !read_reset_n | !read_empty | read_valid;

  dqm_clock_gate u_read_clock_gate (
    .clk(read_clk),
    .enable(read_clock_enable),
    .test_enable(test_mode),
    .gated_clk(read_gated_clk)
  );

  // READ POINTER
  always_ff @(posedge read_gated_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // READ REGISTER
  // The word is taken across the crossing. It was written at least two read clocks before the
  // synchronised pointer showed it, and stays put until this read pointer passes it.
  always_ff @(posedge read_gated_clk) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (read_load) begin
      read_valid <= 1'b1;
      read_data <= storage[read_binary[INDEX_W-1:0]];
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
