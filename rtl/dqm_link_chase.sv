// Link chase reads of the slice: two read ids, the return register and the chained fast path.
module dqm_link_chase
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  output logic                                 lnk_rd_valid,
  output logic [ADDR_W-1:0]                    lnk_rd_addr,
  output logic                                 lnk_rd_id,
  input  logic                                 lnk_ret_valid,
  input  logic                                 lnk_ret_id,
  input  logic [LINK_DATA_W-1:0]               lnk_ret_data,
  input  logic                                 lnk_ret_err,

  input  logic                                 forward_hit,
  input  cell_t                                forward_cell,

  input  logic [CHASE_ENTRIES-1:0]             entry_waiting,
  input  logic [CHASE_ENTRIES-1:0][ADDR_W-1:0] entry_link_address,
  input  logic [CHASE_ENTRIES-1:0]             entry_continue,
  input  logic                                 chain_start,
  input  logic [ENTRY_W-1:0]                   chain_start_entry,
  input  logic [ADDR_W-1:0]                    chain_start_address,
  output logic [CHASE_ENTRIES-1:0]             entry_outstanding,

  output logic                                 return_valid,
  output logic [ENTRY_W-1:0]                   return_entry,
  output cell_t                                return_cell,
  output logic                                 return_error,
  output logic                                 return_fast,

  output logic                                 busy
);

  logic [READ_IDS-1:0]              id_busy;
  logic [READ_IDS-1:0][ENTRY_W-1:0] id_entry;
  logic [READ_IDS-1:0]              forwarded;
  cell_t                            forwarded_cell [READ_IDS];

  logic                             returning;
  logic [ENTRY_W-1:0]               returning_entry;
  logic [READ_IDS-1:0]              chain_by_id;
  logic                             chained;
  logic                             fast;

  logic                             id_free;
  logic                             free_id;
  logic                             any_waiting;
  logic [ENTRY_W-1:0]               waiting_entry;
  logic                             issue;
  logic                             issue_start;
  logic [ENTRY_W-1:0]               issue_entry;

  logic                             stage_valid;
  logic                             stage_id;
  logic [ENTRY_W-1:0]               stage_entry;
  cell_t                            stage_cell;
  logic                             stage_error;
  logic                             stage_fast;

  // RAW RETURN
  // A return that leaves more slots pending goes straight back out as the next read, so a chain that fell behind
  // runs at one read every two cycles. The rest is settled per id beforehand, and the pins see only a 2:1 select.
  always_comb begin
    for (int j = 0; j < READ_IDS; j++) begin
      chain_by_id[j] = id_busy[j] && !forwarded[j] && entry_continue[id_entry[j]];
    end
  end

  assign returning = lnk_ret_valid && id_busy[lnk_ret_id];
  assign returning_entry = id_entry[lnk_ret_id];
  assign chained = lnk_ret_valid && chain_by_id[lnk_ret_id];
  assign fast = chained && !lnk_ret_err;

  // WAITING ENTRY
  assign id_free = !id_busy[0] || !id_busy[1];
  assign free_id = id_busy[0];
  assign any_waiting = |entry_waiting;

  always_comb begin
    waiting_entry = '0;
    for (int e = CHASE_ENTRIES - 1; e >= 0; e--) begin
      if (entry_waiting[e]) begin
        waiting_entry = ENTRY_W'(e);
      end
    end
  end

  assign issue = !chained && id_free && any_waiting;
  assign issue_start = !chained && id_free && !any_waiting && chain_start;
  assign issue_entry = issue ? waiting_entry : chain_start_entry;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_rd_valid <= 1'b0;
      lnk_rd_addr <= '0;
      lnk_rd_id <= 1'b0;
    end else begin
      lnk_rd_valid <= fast || issue || issue_start;
      if (chained) begin
        lnk_rd_addr <= lnk_ret_data[LINK_DATA_W-1:LINK_DATA_W-ADDR_W];
        lnk_rd_id <= lnk_ret_id;
      end else if (issue) begin
        lnk_rd_addr <= entry_link_address[waiting_entry];
        lnk_rd_id <= free_id;
      end else if (issue_start) begin
        lnk_rd_addr <= chain_start_address;
        lnk_rd_id <= free_id;
      end
    end
  end

  // READ IDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy <= '0;
    end else begin
      for (int j = 0; j < READ_IDS; j++) begin
        if ((issue || issue_start) && (free_id == 1'(j))) begin
          id_busy[j] <= 1'b1;
        end else if (stage_valid && !stage_fast && (stage_id == 1'(j))) begin
          id_busy[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_entry <= '0;
    end else if (issue || issue_start) begin
      id_entry[free_id] <= issue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_outstanding <= '0;
    end else begin
      for (int e = 0; e < CHASE_ENTRIES; e++) begin
        if ((issue || issue_start) && (issue_entry == ENTRY_W'(e))) begin
          entry_outstanding[e] <= 1'b1;
        end else if (stage_valid && !stage_fast && (stage_entry == ENTRY_W'(e))) begin
          entry_outstanding[e] <= 1'b0;
        end
      end
    end
  end

  // WRITE FORWARDING
  // The request register is compared with the unacknowledged link writes while it is out, and a hit replaces
  // whatever the bank returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded <= '0;
    end else if (lnk_rd_valid) begin
      forwarded[lnk_rd_id] <= forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lnk_rd_valid) begin
      forwarded_cell[lnk_rd_id] <= forward_cell;
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fast <= 1'b0;
    end else begin
      stage_valid <= returning;
      stage_fast <= fast;
    end
  end

  always_ff @(posedge clk) begin
    stage_id <= lnk_ret_id;
    stage_entry <= returning_entry;
    stage_cell <= lnk_ret_data;
    stage_error <= lnk_ret_err;
  end

  assign return_valid = stage_valid;
  assign return_entry = stage_entry;
  assign return_cell = forwarded[stage_id] ? forwarded_cell[stage_id] : stage_cell;
  assign return_error = stage_error && !forwarded[stage_id];
  assign return_fast = stage_fast;

  assign busy = (|id_busy) || lnk_rd_valid || stage_valid;

endmodule
