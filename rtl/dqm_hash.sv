// Seeded CRC-8 table index of one hash way.
module dqm_hash
  import dqm_pkg::*;
#(
  parameter logic [7:0] POLYNOMIAL = 8'h07
) (
  input  logic [KEY_W-1:0]         key,
  input  logic [SEED_W-1:0]        seed,
  output logic [TABLE_INDEX_W-1:0] index
);

  // The CRC is linear in the mixed key, so index bit b is the parity of the key bits that
  // mask b selects. The masks come from the bit-serial CRC at elaboration, which keeps the
  // path from the key register to the SRAM address a balanced XOR tree.
  function automatic logic [8*KEY_W-1:0] index_masks(logic [7:0] polynomial);
    logic [8*KEY_W-1:0] masks;
    logic [7:0]         crc;
    masks = '0;
    for (int i = 0; i < KEY_W; i++) begin
      crc = polynomial;
      for (int j = 0; j < i; j++) begin
        crc = {crc[6:0], 1'b0} ^ (polynomial & {8{crc[7]}});
      end
      for (int b = 0; b < 8; b++) begin
        masks[b*KEY_W + i] = crc[b];
      end
    end
    return masks;
  endfunction

  localparam logic [8*KEY_W-1:0] MASKS = index_masks(POLYNOMIAL);

  logic [KEY_W-1:0] mixed;

  assign mixed = key ^ {seed[6:0], seed, seed};

  for (genvar b = 0; b < TABLE_INDEX_W; b++) begin : gen_bit
    assign index[b] = ^(mixed & MASKS[b*KEY_W +: KEY_W]);
  end

endmodule
