// Link chase reads of the slice: two read ids, the return register at the pins and the chained reissue.
module dqm_link_chase
  import dqm_pkg::*;
  import dqm_context_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  output logic                                 lnk_rd_valid,
  output logic [ADDR_W-1:0]                    lnk_rd_addr,
  output logic                                 lnk_rd_id,
  output logic [READ_IDS-1:0]                  lnk_rd_forwarded,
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
  output logic                                 return_reissued,

  output logic                                 busy
);

  logic [READ_IDS-1:0]              id_held;
  logic [READ_IDS-1:0]              id_busy;
  logic [READ_IDS-1:0][ENTRY_W-1:0] id_entry;
  logic [READ_IDS-1:0]              forwarded;
  cell_t                            forwarded_cell [READ_IDS];
  logic [READ_IDS-1:0]              chain_ready;
  logic [READ_IDS-1:0]              chain_was_ready;
  logic [CHASE_ENTRIES-1:0]         entry_held;

  logic                             stage_valid;
  logic                             stage_id;
  cell_t                            stage_cell;
  logic                             stage_error;
  logic                             stage_reissued;

  logic                             displaced;
  logic                             displaced_id;
  logic [ENTRY_W-1:0]               displaced_entry;

  logic                             returning;
  logic                             reissue;

  logic                             id_free;
  logic                             free_id;
  logic                             any_waiting;
  logic [ENTRY_W-1:0]               waiting_entry;
  logic                             issue;
  logic                             issue_start;
  logic                             issued;
  logic                             issued_live;
  logic [ENTRY_W-1:0]               issue_entry;

  // CHAINED REISSUE
  // A return that leaves more slots pending goes straight back out as the next read of its chain, on the same id,
  // so a chain that fell behind runs at one read every two cycles and catches up. Any return at the pins takes
  // the address and id of the request register, so the wide select is lnk_ret_valid alone, and only the valid bit
  // waits for the chain decision. The per-id flag is settled from registers beforehand, and a forwarded read
  // takes the slow path through its entry.
  always_comb begin
    for (int j = 0; j < READ_IDS; j++) begin
      chain_ready[j] = rst_n && id_busy[j] && !forwarded[j] && entry_continue[id_entry[j]];
    end
  end

  assign reissue = lnk_ret_valid && !lnk_ret_err && chain_ready[lnk_ret_id];

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lnk_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_was_ready <= chain_ready;
    stage_id <= lnk_ret_id;
    stage_cell <= lnk_ret_data;
    stage_error <= lnk_ret_err;
  end

  // RETURN
  // A return for an idle id is left over from before a reset and is ignored. A write still held in the slice
  // replaces whatever the bank returned.
  assign returning = stage_valid && id_busy[stage_id];
  assign return_valid = returning;
  assign return_entry = id_entry[stage_id];
  assign return_cell = forwarded[stage_id] ? forwarded_cell[stage_id] : stage_cell;
  assign return_error = stage_error && !forwarded[stage_id];
  assign stage_reissued = !stage_error && chain_was_ready[stage_id];
  assign return_reissued = stage_reissued;

  // DISPLACED ISSUE
  // An issue is booked before the pins show whether a return takes the request register. A displaced one is
  // booked back in the next cycle, and its id and entry read as free meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      displaced <= 1'b0;
    end else begin
      displaced <= issued && lnk_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    displaced_id <= free_id;
    displaced_entry <= issue_entry;
  end

  always_comb begin
    for (int j = 0; j < READ_IDS; j++) begin
      id_busy[j] = id_held[j] && !(displaced && (displaced_id == 1'(j)));
    end
    for (int e = 0; e < CHASE_ENTRIES; e++) begin
      entry_outstanding[e] = entry_held[e] && !(displaced && (displaced_entry == ENTRY_W'(e)));
    end
  end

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

  // A waiting entry goes before a new chain, which then waits in its own entry.
  assign issue = id_free && any_waiting;
  assign issue_start = id_free && !any_waiting && chain_start;
  assign issued = issue || issue_start;
  assign issued_live = rst_n && issued;
  assign issue_entry = any_waiting ? waiting_entry : chain_start_entry;

  // REQUEST REGISTER
  // The address is loaded on the early selects alone, and only the valid bit waits for chain_start and the
  // reissue. The reset of the valid bit is folded into its two terms, and the address has none, which keeps
  // the pins paths a gate shorter. Nothing reads the address without the valid bit.
  always_ff @(posedge clk) begin
    lnk_rd_valid <= reissue || (issued_live && !lnk_ret_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_rd_id <= 1'b0;
    end else begin
      lnk_rd_id <= lnk_ret_valid ? lnk_ret_id : free_id;
    end
  end

  always_ff @(posedge clk) begin
    if (lnk_ret_valid) begin
      lnk_rd_addr <= lnk_ret_data[LINK_DATA_W-1 -: ADDR_W];
    end else if (any_waiting) begin
      lnk_rd_addr <= entry_link_address[waiting_entry];
    end else begin
      lnk_rd_addr <= chain_start_address;
    end
  end

  // READ IDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_held <= '0;
    end else begin
      for (int j = 0; j < READ_IDS; j++) begin
        if (issued && (free_id == 1'(j))) begin
          id_held[j] <= 1'b1;
        end else if (!id_busy[j]) begin
          id_held[j] <= 1'b0;
        end else if (returning && !stage_reissued && (stage_id == 1'(j))) begin
          id_held[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_entry <= '0;
    end else if (issued) begin
      id_entry[free_id] <= issue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= '0;
    end else begin
      for (int e = 0; e < CHASE_ENTRIES; e++) begin
        if (issued && (issue_entry == ENTRY_W'(e))) begin
          entry_held[e] <= 1'b1;
        end else if (!entry_outstanding[e]) begin
          entry_held[e] <= 1'b0;
        end else if (returning && !stage_reissued && (return_entry == ENTRY_W'(e))) begin
          entry_held[e] <= 1'b0;
        end
      end
    end
  end

  // WRITE FORWARDING
  // The request register is compared with the unacknowledged link writes while it is out, and a hit replaces
  // whatever the bank returns. The flags go out to the top, which counts a corrected error only on a return
  // that is not replaced, because the bank word of a forwarded read may never have been written.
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

  assign lnk_rd_forwarded = forwarded;
  assign busy = (|id_busy) || lnk_rd_valid || stage_valid;

endmodule
