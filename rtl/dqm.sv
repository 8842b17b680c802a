// Top level of the dynamic queue manager, with its four slices, link banks and scheduler lanes.
module dqm
  import dqm_pkg::*;
  import dqm_secded_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sched_clk,
  input  logic sched_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  input  logic desc0_valid,
  output logic desc0_ready,
  input  logic [63:0] desc0_data,

  input  logic desc1_valid,
  output logic desc1_ready,
  input  logic [63:0] desc1_data,

  input  logic desc2_valid,
  output logic desc2_ready,
  input  logic [63:0] desc2_data,

  input  logic desc3_valid,
  output logic desc3_ready,
  input  logic [63:0] desc3_data,

  output logic deq0_valid,
  output logic [2:0] deq0_code,
  output logic [13:0] deq0_addr,
  output logic [6:0] deq0_bytes,
  output logic deq0_eop,
  output logic [8:0] deq0_tag,

  output logic deq1_valid,
  output logic [2:0] deq1_code,
  output logic [13:0] deq1_addr,
  output logic [6:0] deq1_bytes,
  output logic deq1_eop,
  output logic [8:0] deq1_tag,

  output logic deq2_valid,
  output logic [2:0] deq2_code,
  output logic [13:0] deq2_addr,
  output logic [6:0] deq2_bytes,
  output logic deq2_eop,
  output logic [8:0] deq2_tag,

  output logic deq3_valid,
  output logic [2:0] deq3_code,
  output logic [13:0] deq3_addr,
  output logic [6:0] deq3_bytes,
  output logic deq3_eop,
  output logic [8:0] deq3_tag,

  output logic [15:0] deq_ecc_count,

  input  logic sch_cmd0_valid,
  output logic sch_cmd0_ready,
  input  logic [10:0] sch_cmd0_data,

  input  logic sch_cmd1_valid,
  output logic sch_cmd1_ready,
  input  logic [10:0] sch_cmd1_data,

  input  logic sch_cmd2_valid,
  output logic sch_cmd2_ready,
  input  logic [10:0] sch_cmd2_data,

  input  logic sch_cmd3_valid,
  output logic sch_cmd3_ready,
  input  logic [10:0] sch_cmd3_data,

  output logic sch_ntf0_valid,
  output logic [47:0] sch_ntf0_data,

  output logic sch_ntf1_valid,
  output logic [47:0] sch_ntf1_data,

  output logic sch_ntf2_valid,
  output logic [47:0] sch_ntf2_data,

  output logic sch_ntf3_valid,
  output logic [47:0] sch_ntf3_data,

  output logic sch_core_ready
);

  // PIN GROUPS
  logic [NUM_SLICES-1:0] desc_valid;
  logic [NUM_SLICES-1:0] desc_ready;
  logic [NUM_SLICES-1:0][DESC_W-1:0] desc_data;
  logic [NUM_SLICES-1:0] deq_valid;
  logic [NUM_SLICES-1:0][2:0] deq_code;
  logic [NUM_SLICES-1:0][ADDR_W-1:0] deq_addr;
  logic [NUM_SLICES-1:0][BYTES_W-1:0] deq_bytes;
  logic [NUM_SLICES-1:0] deq_eop;
  logic [NUM_SLICES-1:0][TAG_W-1:0] deq_tag;
  logic [NUM_SLICES-1:0] sch_cmd_valid;
  logic [NUM_SLICES-1:0] sch_cmd_ready;
  logic [NUM_SLICES-1:0][CMD_W-1:0] sch_cmd_data;
  logic [NUM_SLICES-1:0] sch_ntf_valid;
  logic [NUM_SLICES-1:0][NTF_W-1:0] sch_ntf_data;

  // SLICE SIDE
  logic [NUM_SLICES-1:0] slice_reset_n;
  logic [NUM_SLICES-1:0] slice_ready;
  logic [NUM_SLICES-1:0] slice_desc_valid;
  logic [NUM_SLICES-1:0] slice_desc_ready;
  logic [NUM_SLICES-1:0] slice_deq_valid;
  logic [NUM_SLICES-1:0] command_valid;
  logic [NUM_SLICES-1:0] command_ready;
  logic [NUM_SLICES-1:0][CMD_W-1:0] command_data;
  logic [NUM_SLICES-1:0] notify_valid;
  logic [NUM_SLICES-1:0] notify_ready;
  logic [NUM_SLICES-1:0][NTF_W-1:0] notify_data;

  // LINK SIDE
  logic link_clk;
  logic link_clock_enable;
  logic link_reset_n;
  logic [NUM_SLICES-1:0] link_write_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:0] link_write_addr;
  logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] link_write_data;
  logic [NUM_SLICES-1:0] link_write_ack;
  logic [NUM_SLICES-1:0] link_read_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:0] link_read_addr;
  logic [NUM_SLICES-1:0] link_read_id;
  logic [NUM_SLICES-1:0][1:0] link_read_forwarded;
  logic [NUM_SLICES-1:0] link_return_valid;
  logic [NUM_SLICES-1:0] link_return_id;
  logic [NUM_SLICES-1:0][LINK_DATA_W-1:0] link_return_data;
  logic [NUM_SLICES-1:0] link_return_error;
  logic [LINK_BANKS-1:0] bank_enable;
  logic [LINK_BANKS-1:0] bank_write;
  logic [LINK_BANKS-1:0][LINK_ROW_W-1:0] bank_row;
  logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_write_data;
  logic [LINK_BANKS-1:0][SECDED_CODE_W-1:0] bank_read_data;

  // RESET AND READY
  logic core_lane_reset_n;
  logic [NUM_SLICES-1:0] core_port_open;
  logic [NUM_SLICES-1:0] descriptor_port_open;
  logic [NUM_SLICES-1:0] sched_ready;
  logic lanes_ready;
  logic sched_lane_reset_n;
  logic sched_port_open;
  logic command_port_open;

  // PIN MAPPING
  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign {desc3_ready, desc2_ready, desc1_ready, desc0_ready} = desc_ready;

  assign {deq3_valid, deq2_valid, deq1_valid, deq0_valid} = deq_valid;
  assign {deq3_code, deq2_code, deq1_code, deq0_code} = deq_code;
  assign {deq3_addr, deq2_addr, deq1_addr, deq0_addr} = deq_addr;
  assign {deq3_bytes, deq2_bytes, deq1_bytes, deq0_bytes} = deq_bytes;
  assign {deq3_eop, deq2_eop, deq1_eop, deq0_eop} = deq_eop;
  assign {deq3_tag, deq2_tag, deq1_tag, deq0_tag} = deq_tag;

  assign sch_cmd_valid = {sch_cmd3_valid, sch_cmd2_valid, sch_cmd1_valid, sch_cmd0_valid};
  assign sch_cmd_data = {sch_cmd3_data, sch_cmd2_data, sch_cmd1_data, sch_cmd0_data};
  assign {sch_cmd3_ready, sch_cmd2_ready, sch_cmd1_ready, sch_cmd0_ready} = sch_cmd_ready;
  assign {sch_ntf3_valid, sch_ntf2_valid, sch_ntf1_valid, sch_ntf0_valid} = sch_ntf_valid;
  assign {sch_ntf3_data, sch_ntf2_data, sch_ntf1_data, sch_ntf0_data} = sch_ntf_data;

  // RESETS
  dqm_reset_control u_reset_control (
    .clk(clk),
    .sched_clk(sched_clk),
    .rst_n(rst_n),
    .sched_rst_n(sched_rst_n),
    .test_mode(test_mode),
    .slice_ready(slice_ready),
    .slice_reset_n(slice_reset_n),
    .link_reset_n(link_reset_n),
    .core_lane_reset_n(core_lane_reset_n),
    .core_port_open(core_port_open),
    .descriptor_port_open(descriptor_port_open),
    .sched_ready(sched_ready),
    .lanes_ready(lanes_ready),
    .sched_lane_reset_n(sched_lane_reset_n),
    .sched_port_open(sched_port_open),
    .command_port_open(command_port_open),
    .sch_core_ready(sch_core_ready)
  );

  // PORT GATING
  assign slice_desc_valid = desc_valid & descriptor_port_open;
  assign desc_ready = slice_desc_ready & descriptor_port_open;
  assign deq_valid = slice_deq_valid & core_port_open;

  // SLICES
  dqm_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .sched_ready(sched_ready[0]),
    .slice_ready(slice_ready[0]),
    .desc_valid(slice_desc_valid[0]),
    .desc_ready(slice_desc_ready[0]),
    .desc_data(desc_data[0]),
    .deq_valid(slice_deq_valid[0]),
    .deq_code(deq_code[0]),
    .deq_addr(deq_addr[0]),
    .deq_bytes(deq_bytes[0]),
    .deq_eop(deq_eop[0]),
    .deq_tag(deq_tag[0]),
    .cmd_valid(command_valid[0]),
    .cmd_ready(command_ready[0]),
    .cmd_data(command_data[0]),
    .ntf_valid(notify_valid[0]),
    .ntf_ready(notify_ready[0]),
    .ntf_data(notify_data[0]),
    .lnk_wr_valid(link_write_valid[0]),
    .lnk_wr_addr(link_write_addr[0]),
    .lnk_wr_data(link_write_data[0]),
    .lnk_wr_ack(link_write_ack[0]),
    .lnk_rd_valid(link_read_valid[0]),
    .lnk_rd_addr(link_read_addr[0]),
    .lnk_rd_id(link_read_id[0]),
    .lnk_rd_forwarded(link_read_forwarded[0]),
    .lnk_ret_valid(link_return_valid[0]),
    .lnk_ret_id(link_return_id[0]),
    .lnk_ret_data(link_return_data[0]),
    .lnk_ret_err(link_return_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  dqm_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .sched_ready(sched_ready[1]),
    .slice_ready(slice_ready[1]),
    .desc_valid(slice_desc_valid[1]),
    .desc_ready(slice_desc_ready[1]),
    .desc_data(desc_data[1]),
    .deq_valid(slice_deq_valid[1]),
    .deq_code(deq_code[1]),
    .deq_addr(deq_addr[1]),
    .deq_bytes(deq_bytes[1]),
    .deq_eop(deq_eop[1]),
    .deq_tag(deq_tag[1]),
    .cmd_valid(command_valid[1]),
    .cmd_ready(command_ready[1]),
    .cmd_data(command_data[1]),
    .ntf_valid(notify_valid[1]),
    .ntf_ready(notify_ready[1]),
    .ntf_data(notify_data[1]),
    .lnk_wr_valid(link_write_valid[1]),
    .lnk_wr_addr(link_write_addr[1]),
    .lnk_wr_data(link_write_data[1]),
    .lnk_wr_ack(link_write_ack[1]),
    .lnk_rd_valid(link_read_valid[1]),
    .lnk_rd_addr(link_read_addr[1]),
    .lnk_rd_id(link_read_id[1]),
    .lnk_rd_forwarded(link_read_forwarded[1]),
    .lnk_ret_valid(link_return_valid[1]),
    .lnk_ret_id(link_return_id[1]),
    .lnk_ret_data(link_return_data[1]),
    .lnk_ret_err(link_return_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  dqm_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .sched_ready(sched_ready[2]),
    .slice_ready(slice_ready[2]),
    .desc_valid(slice_desc_valid[2]),
    .desc_ready(slice_desc_ready[2]),
    .desc_data(desc_data[2]),
    .deq_valid(slice_deq_valid[2]),
    .deq_code(deq_code[2]),
    .deq_addr(deq_addr[2]),
    .deq_bytes(deq_bytes[2]),
    .deq_eop(deq_eop[2]),
    .deq_tag(deq_tag[2]),
    .cmd_valid(command_valid[2]),
    .cmd_ready(command_ready[2]),
    .cmd_data(command_data[2]),
    .ntf_valid(notify_valid[2]),
    .ntf_ready(notify_ready[2]),
    .ntf_data(notify_data[2]),
    .lnk_wr_valid(link_write_valid[2]),
    .lnk_wr_addr(link_write_addr[2]),
    .lnk_wr_data(link_write_data[2]),
    .lnk_wr_ack(link_write_ack[2]),
    .lnk_rd_valid(link_read_valid[2]),
    .lnk_rd_addr(link_read_addr[2]),
    .lnk_rd_id(link_read_id[2]),
    .lnk_rd_forwarded(link_read_forwarded[2]),
    .lnk_ret_valid(link_return_valid[2]),
    .lnk_ret_id(link_return_id[2]),
    .lnk_ret_data(link_return_data[2]),
    .lnk_ret_err(link_return_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  dqm_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .sched_ready(sched_ready[3]),
    .slice_ready(slice_ready[3]),
    .desc_valid(slice_desc_valid[3]),
    .desc_ready(slice_desc_ready[3]),
    .desc_data(desc_data[3]),
    .deq_valid(slice_deq_valid[3]),
    .deq_code(deq_code[3]),
    .deq_addr(deq_addr[3]),
    .deq_bytes(deq_bytes[3]),
    .deq_eop(deq_eop[3]),
    .deq_tag(deq_tag[3]),
    .cmd_valid(command_valid[3]),
    .cmd_ready(command_ready[3]),
    .cmd_data(command_data[3]),
    .ntf_valid(notify_valid[3]),
    .ntf_ready(notify_ready[3]),
    .ntf_data(notify_data[3]),
    .lnk_wr_valid(link_write_valid[3]),
    .lnk_wr_addr(link_write_addr[3]),
    .lnk_wr_data(link_write_data[3]),
    .lnk_wr_ack(link_write_ack[3]),
    .lnk_rd_valid(link_read_valid[3]),
    .lnk_rd_addr(link_read_addr[3]),
    .lnk_rd_id(link_read_id[3]),
    .lnk_rd_forwarded(link_read_forwarded[3]),
    .lnk_ret_valid(link_return_valid[3]),
    .lnk_ret_id(link_return_id[3]),
    .lnk_ret_data(link_return_data[3]),
    .lnk_ret_err(link_return_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // The top's own chains are stitched by the flow, which also takes scan_in[39:32]
  assign scan_out[39:32] = '0;

  // SCHEDULER LANES
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_lane
    logic command_write_valid;
    logic command_write_ready;
    logic notify_write_valid;
    logic notify_write_ready;
    logic notify_read_valid;

    assign command_write_valid = sch_cmd_valid[slice] & command_port_open;
    assign sch_cmd_ready[slice] = command_write_ready & command_port_open;

    dqm_async_fifo #(.WIDTH(CMD_W), .WRITE_WAKE(1'b1)) u_command_fifo (
      .test_mode(test_mode),
      .write_clk(sched_clk),
      .write_reset_n(sched_lane_reset_n),
      .write_valid(command_write_valid),
      .write_ready(command_write_ready),
      .write_data(sch_cmd_data[slice]),
      .read_clk(clk),
      .read_reset_n(core_lane_reset_n),
      .read_valid(command_valid[slice]),
      .read_ready(command_ready[slice]),
      .read_data(command_data[slice])
    );

    // A notification offered while the scheduler side is down is taken and dropped, so a slot
    // report made during a scheduler reset is never sent and the slice does not stall on it.
    assign notify_write_valid = notify_valid[slice] & lanes_ready;
    assign notify_ready[slice] = notify_write_ready | !lanes_ready;

    dqm_async_fifo #(.WIDTH(NTF_W)) u_notify_fifo (
      .test_mode(test_mode),
      .write_clk(clk),
      .write_reset_n(core_lane_reset_n),
      .write_valid(notify_write_valid),
      .write_ready(notify_write_ready),
      .write_data(notify_data[slice]),
      .read_clk(sched_clk),
      .read_reset_n(sched_lane_reset_n),
      .read_valid(notify_read_valid),
      .read_ready(1'b1),
      .read_data(sch_ntf_data[slice])
    );

    assign sch_ntf_valid[slice] = notify_read_valid & sched_port_open;
  end

  // LINK CROSSBAR
  dqm_clock_gate u_link_clock_gate (
    .clk(clk),
    .enable(link_clock_enable),
    .test_enable(test_mode),
    .gated_clk(link_clk)
  );

  dqm_link_xbar u_link_xbar (
    .clk(link_clk),
    .rst_n(link_reset_n),
    .clock_enable(link_clock_enable),
    .write_valid(link_write_valid),
    .write_addr(link_write_addr),
    .write_data(link_write_data),
    .write_ack(link_write_ack),
    .read_valid(link_read_valid),
    .read_addr(link_read_addr),
    .read_id(link_read_id),
    .read_forwarded(link_read_forwarded),
    .return_valid(link_return_valid),
    .return_id(link_return_id),
    .return_data(link_return_data),
    .return_error(link_return_error),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_row(bank_row),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .ecc_count(deq_ecc_count)
  );

  // LINK BANKS
  for (genvar bank = 0; bank < LINK_BANKS; bank++) begin : g_bank
    dqm_link_ram u_link_ram (
      .clk(link_clk),
      .enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .row(bank_row[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

endmodule
