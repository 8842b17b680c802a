// Overflow stash of the flow table, held in flops and searched beside the ways.
module dqm_stash
  import dqm_pkg::*;
#(
  parameter int STASH_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 search_valid,
  input  logic [KEY_W-1:0]     search_key,
  output logic                 match_valid,
  output logic [4:0]           match_slot,
  output logic [TAG_W-1:0]     match_tag,
  output logic [CLASS_W-1:0]   match_class,

  input  logic                 insert_valid,
  input  logic [4:0]           insert_slot,
  input  logic [KEY_W-1:0]     insert_key,
  input  logic [TAG_W-1:0]     insert_tag,
  input  logic [CLASS_W-1:0]   insert_class,
  input  logic                 delete_valid,
  input  logic [4:0]           delete_slot,

  output logic                 room_valid,
  output logic [4:0]           room_slot
);

  logic [STASH_DEPTH-1:0] slot_valid;
  logic [KEY_W-1:0]       slot_key [STASH_DEPTH];
  logic [TAG_W-1:0]       slot_tag [STASH_DEPTH];
  logic [CLASS_W-1:0]     slot_class [STASH_DEPTH];

  logic [STASH_DEPTH-1:0] slot_inserted;
  logic [STASH_DEPTH-1:0] slot_deleted;
  logic [STASH_DEPTH-1:0] slot_match;
  logic [STASH_DEPTH-1:0] slot_free;
  logic [4:0]             match_slot_next;
  logic [TAG_W-1:0]       match_tag_next;
  logic [CLASS_W-1:0]     match_class_next;

  // SLOT DECODE
  always_comb begin
    for (int i = 0; i < STASH_DEPTH; i++) begin
      slot_inserted[i] = insert_valid && (insert_slot == 5'(i));
      slot_deleted[i] = delete_valid && (delete_slot == 5'(i));
    end
  end

  // ENTRIES
  for (genvar i = 0; i < STASH_DEPTH; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
      end else if (slot_inserted[i] || slot_deleted[i]) begin
        slot_valid[i] <= slot_inserted[i];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_inserted[i]) begin
        slot_key[i] <= insert_key;
        slot_tag[i] <= insert_tag;
        slot_class[i] <= insert_class;
      end
    end
  end

  // KEY SEARCH
  // A key is held in at most one place, so OR-ing the slots acts as the select.
  always_comb begin
    match_slot_next = '0;
    match_tag_next = '0;
    match_class_next = '0;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      slot_match[i] = slot_valid[i] && (slot_key[i] == search_key);
      match_slot_next = match_slot_next | ({5{slot_match[i]}} & 5'(i));
      match_tag_next = match_tag_next | ({TAG_W{slot_match[i]}} & slot_tag[i]);
      match_class_next = match_class_next | ({CLASS_W{slot_match[i]}} & slot_class[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      match_valid <= |slot_match;
      match_slot <= match_slot_next;
      match_tag <= match_tag_next;
      match_class <= match_class_next;
    end
  end

  // FIRST FREE SLOT
  // The room counts this cycle's insert and delete, which the table forwards to the lookup in flight.
  assign slot_free = (~slot_valid | slot_deleted) & ~slot_inserted;
  assign room_valid = |slot_free;

  always_comb begin
    room_slot = '0;
    for (int i = STASH_DEPTH - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        room_slot = 5'(i);
      end
    end
  end

  // REQUEST RULES
  // Judged only once a reset has been seen, because at the top the slice's reset holds no known value before the
  // first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen) begin
      assert (!(|(slot_inserted & slot_valid)));
      assert (!(|(slot_deleted & ~slot_valid)));
    end
  end

endmodule
