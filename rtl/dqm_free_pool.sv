// Free pool of the 512 queue tags, with the next free tag searched ahead of use.
module dqm_free_pool
  import dqm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             free_any,
  output logic [TAG_W-1:0] free_tag,
  input  logic             alloc,
  input  logic             release_valid,
  input  logic [TAG_W-1:0] release_tag,
  output logic             any_allocated
);

  localparam int OFFSET_W = 5;
  localparam int GROUP_SIZE = 1 << OFFSET_W;
  localparam int GROUPS = NUM_TAGS / GROUP_SIZE;
  localparam int GROUP_W = TAG_W - OFFSET_W;

  // Word k marks the offsets whose bit k is set
  localparam logic [OFFSET_W*GROUP_SIZE-1:0] OFFSET_MASK = {
    32'hFFFF_0000, 32'hFF00_FF00, 32'hF0F0_F0F0, 32'hCCCC_CCCC, 32'hAAAA_AAAA
  };

  logic [NUM_TAGS-1:0]               free_map;     // 1 for a free tag
  logic [NUM_TAGS-1:0]               taken;
  logic [NUM_TAGS-1:0]               returned;
  logic [NUM_TAGS-1:0]               free_map_next;
  logic [GROUP_SIZE-1:0]             group_bits [GROUPS];
  logic [GROUP_SIZE-1:0]             group_lowest [GROUPS];
  logic [GROUPS-1:0]                 group_any_next;
  logic [OFFSET_W-1:0]               group_offset_next [GROUPS];
  logic [GROUPS-1:0]                 group_any;
  logic [OFFSET_W-1:0]               group_offset [GROUPS];
  logic                              search_any;
  logic [GROUPS-1:0]                 lowest_group;
  logic [TAG_W-1:0]                  search_tag;
  logic                              alloc_recent;
  logic [TAG_W:0]                    allocated_count;
  logic [TAG_W:0]                    allocated_next;

  // MAP
  assign taken = {{(NUM_TAGS-1){1'b0}}, alloc} << free_tag;
  assign returned = {{(NUM_TAGS-1){1'b0}}, release_valid} << release_tag;

  assign free_map_next = (free_map & ~taken) | returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else if (alloc || release_valid) begin
      free_map <= free_map_next;
    end
  end

  // ALLOCATED COUNT
  // A count rather than a reduction of the map keeps any_allocated one short adder from its inputs.
  assign allocated_next = allocated_count + {{TAG_W{1'b0}}, alloc} - {{TAG_W{1'b0}}, release_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_count <= '0;
      any_allocated <= 1'b0;
    end else if (alloc != release_valid) begin
      allocated_count <= allocated_next;
      any_allocated <= allocated_next != '0;
    end
  end

  // SEARCH STAGE ONE
  // Lowest free tag of each group, isolated as a one-hot word and then encoded
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = free_map[g*GROUP_SIZE +: GROUP_SIZE];
      group_lowest[g] = group_bits[g] & (~group_bits[g] + 1'b1);
      group_any_next[g] = |group_bits[g];
      for (int k = 0; k < OFFSET_W; k++) begin
        group_offset_next[g][k] = |(group_lowest[g] & OFFSET_MASK[k*GROUP_SIZE +: GROUP_SIZE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any <= group_any_next;
    for (int g = 0; g < GROUPS; g++) begin
      group_offset[g] <= group_offset_next[g];
    end
  end

  // SEARCH STAGE TWO
  assign search_any = |group_any;
  assign lowest_group = group_any & (~group_any + 1'b1);

  always_comb begin
    search_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      search_tag = search_tag | ({TAG_W{lowest_group[g]}} & {GROUP_W'(g), group_offset[g]});
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= search_tag;
  end

  // FREE TAG QUALIFY
  // The search lags the map by two cycles, so free_any stays low for two cycles after an alloc.
  // Reset counts as an alloc, to keep free_any low until the search has seen the reset map.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any <= 1'b0;
      alloc_recent <= 1'b1;
    end else begin
      free_any <= search_any && !alloc && !alloc_recent;
      alloc_recent <= alloc;
    end
  end

  // REQUEST RULES
  // Judged only once a reset has been seen, because at the top the slice's reset holds no known value before the
  // first clock edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (rst_n && reset_seen) begin
      assert (!alloc || free_any);
      assert (!release_valid || !free_map[release_tag]);
    end
  end

endmodule
