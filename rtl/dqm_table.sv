// Four-way hash table of flow keys with its overflow stash and the clear after reset.
module dqm_table
  import dqm_pkg::*;
#(
  parameter int STASH_DEPTH = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [NUM_WAYS-1:0][SEED_W-1:0] seeds,

  input  logic                            lookup_valid,
  input  logic [KEY_W-1:0]                lookup_key,
  output logic                            found_valid,
  output logic                            found_hit,
  output logic [TAG_W-1:0]                found_tag,
  output logic [CLASS_W-1:0]              found_class,
  output logic [10:0]                     found_loc,
  output logic                            room_valid,
  output logic [10:0]                     room_loc,

  input  logic                            insert_valid,
  input  logic [KEY_W-1:0]                insert_key,
  input  logic [TAG_W-1:0]                insert_tag,
  input  logic [CLASS_W-1:0]              insert_class,
  input  logic [10:0]                     insert_loc,
  input  logic                            delete_valid,
  input  logic [10:0]                     delete_loc,

  output logic                            clear_done
);

  // Entry layout in a way: tag 8:0, key 47:9, valid 48, queue class 51:49, bits 63:52 zero
  localparam int ENTRY_KEY_LSB = TAG_W;
  localparam int ENTRY_VALID = TAG_W + KEY_W;
  localparam int ENTRY_CLASS_LSB = ENTRY_VALID + 1;
  localparam int ENTRY_PAD = 64 - ENTRY_CLASS_LSB - CLASS_W;

  logic [TABLE_INDEX_W-1:0]                clear_row;
  logic [NUM_WAYS-1:0][TABLE_INDEX_W-1:0] hash_index;
  logic [63:0]                             write_entry;
  logic [NUM_WAYS-1:0][63:0]               read_entry;

  logic                                    lookup_pending;
  logic [KEY_W-1:0]                        pending_key;
  logic [NUM_WAYS-1:0][TABLE_INDEX_W-1:0] pending_index;

  logic                                    stash_match_valid;
  logic [4:0]                              stash_match_slot;
  logic [TAG_W-1:0]                        stash_match_tag;
  logic [CLASS_W-1:0]                      stash_match_class;
  logic                                    stash_room_valid;
  logic [4:0]                              stash_room_slot;

  logic [NUM_WAYS-1:0]                     insert_way;
  logic [NUM_WAYS-1:0]                     delete_way;
  logic [NUM_WAYS-1:0][10:0]               way_loc;
  logic [NUM_WAYS-1:0][TAG_W-1:0]          way_tag;
  logic [NUM_WAYS-1:0][CLASS_W-1:0]        way_class;
  logic [NUM_WAYS-1:0]                     way_hit;
  logic [NUM_WAYS-1:0]                     way_free;
  logic                                    insert_hit;
  logic                                    stash_hit;
  logic [10:0]                             stash_loc;
  logic                                    hit_next;
  logic [TAG_W-1:0]                        hit_tag_next;
  logic [CLASS_W-1:0]                      hit_class_next;
  logic [10:0]                             hit_loc_next;
  logic                                    room_valid_next;
  logic [10:0]                             room_loc_next;

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (clear_row == '1) begin
      clear_done <= 1'b1;
    end
  end

  // WAYS
  // Deletes and the clear write an all-zero entry, since insert_valid is low then.
  assign write_entry = insert_valid ? {{ENTRY_PAD{1'b0}}, insert_class, 1'b1, insert_key, insert_tag} : 64'd0;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_way
    logic                     ram_enable;
    logic                     ram_write;
    logic [TABLE_INDEX_W-1:0] ram_address;
    logic                     entry_valid;
    logic                     key_equal;
    logic                     inserted_here;
    logic                     deleted_here;

    dqm_hash #(
      .POLYNOMIAL (HASH_POLY[8*w +: 8]),
      .WAY        (w)
    ) u_hash (
      .key   (lookup_key),
      .seed  (seeds[w]),
      .index (hash_index[w])
    );

    assign insert_way[w] = insert_valid && !insert_loc[10] && (insert_loc[9:8] == 2'(w));
    assign delete_way[w] = delete_valid && !delete_loc[10] && (delete_loc[9:8] == 2'(w));

    // Port select
    // No macro is enabled while rst_n is low.
    assign ram_enable = rst_n && (!clear_done || lookup_valid || insert_way[w] || delete_way[w]);
    assign ram_write = !clear_done || insert_way[w] || delete_way[w];

    always_comb begin
      ram_address = hash_index[w];
      if (!clear_done) begin
        ram_address = clear_row;
      end else if (insert_way[w]) begin
        ram_address = insert_loc[7:0];
      end else if (delete_way[w]) begin
        ram_address = delete_loc[7:0];
      end
    end

    dqm_table_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (write_entry),
      .read_data  (read_entry[w])
    );

    // Compare in the cycle after the read
    assign way_loc[w] = {1'b0, 2'(w), pending_index[w]};
    assign inserted_here = insert_way[w] && (insert_loc[7:0] == pending_index[w]);
    assign deleted_here = delete_way[w] && (delete_loc[7:0] == pending_index[w]);
    assign entry_valid = read_entry[w][ENTRY_VALID];
    assign way_tag[w] = read_entry[w][TAG_W-1:0];
    assign way_class[w] = read_entry[w][ENTRY_CLASS_LSB +: CLASS_W];
    assign key_equal = read_entry[w][ENTRY_VALID-1:ENTRY_KEY_LSB] == pending_key;
    assign way_hit[w] = entry_valid && key_equal && !deleted_here;
    assign way_free[w] = (!entry_valid || deleted_here) && !inserted_here;
  end

  // STASH
  dqm_stash #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_valid (lookup_valid),
    .search_key   (lookup_key),
    .match_valid  (stash_match_valid),
    .match_slot   (stash_match_slot),
    .match_tag    (stash_match_tag),
    .match_class  (stash_match_class),
    .insert_valid (insert_valid && insert_loc[10]),
    .insert_slot  (insert_loc[4:0]),
    .insert_key   (insert_key),
    .insert_tag   (insert_tag),
    .insert_class (insert_class),
    .delete_valid (delete_valid && delete_loc[10]),
    .delete_slot  (delete_loc[4:0]),
    .room_valid   (stash_room_valid),
    .room_slot    (stash_room_slot)
  );

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      pending_key <= lookup_key;
      pending_index <= hash_index;
    end
  end

  // MERGE
  // An insert or delete in this cycle is not in the read entries or the stash search, so it is forwarded here.
  assign stash_loc = {1'b1, 5'd0, stash_match_slot};
  assign stash_hit = stash_match_valid && !(delete_valid && (delete_loc == stash_loc));
  assign insert_hit = insert_valid && (insert_key == pending_key);
  assign hit_next = insert_hit || (|way_hit) || stash_hit;

  // A key is held in at most one place, so the sources are OR-ed without priority.
  always_comb begin
    hit_tag_next = ({TAG_W{insert_hit}} & insert_tag) | ({TAG_W{stash_hit}} & stash_match_tag);
    hit_class_next = ({CLASS_W{insert_hit}} & insert_class) | ({CLASS_W{stash_hit}} & stash_match_class);
    hit_loc_next = ({11{insert_hit}} & insert_loc) | ({11{stash_hit}} & stash_loc);
    for (int w = 0; w < NUM_WAYS; w++) begin
      hit_tag_next = hit_tag_next | ({TAG_W{way_hit[w]}} & way_tag[w]);
      hit_class_next = hit_class_next | ({CLASS_W{way_hit[w]}} & way_class[w]);
      hit_loc_next = hit_loc_next | ({11{way_hit[w]}} & way_loc[w]);
    end
  end

  // First free way, else the first free stash slot
  assign room_valid_next = (|way_free) || stash_room_valid;

  always_comb begin
    room_loc_next = {1'b1, 5'd0, stash_room_slot};
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        room_loc_next = way_loc[w];
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= lookup_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_hit <= 1'b0;
      room_valid <= 1'b0;
    end else if (lookup_pending) begin
      found_hit <= hit_next;
      room_valid <= room_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      found_tag <= hit_tag_next;
      found_class <= hit_class_next;
      found_loc <= hit_loc_next;
      room_loc <= room_loc_next;
    end
  end

  // REQUEST RULES
  // Judged only once a reset has been seen, because at the top the slice's reset holds no known value before the
  // first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen) begin
      assert (!(lookup_valid && insert_valid) && !(lookup_valid && delete_valid) && !(insert_valid && delete_valid));
      assert (clear_done || !(lookup_valid || insert_valid || delete_valid));
      assert (!(lookup_valid && (lookup_pending || found_valid)));
    end
  end

endmodule
