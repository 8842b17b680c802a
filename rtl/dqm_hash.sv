// Seeded table index of one hash way, the XOR of seed-dependent rows picked by the key bits.
module dqm_hash
  import dqm_pkg::*;
#(
  parameter logic [7:0] POLYNOMIAL = 8'h07,
  parameter int         WAY = 0
) (
  input  logic [KEY_W-1:0]         key,
  input  logic [SEED_W-1:0]        seed,
  output logic [TABLE_INDEX_W-1:0] index
);

  // Row i of the way is the CRC of key bit i alone, with bit b inverted by one seed bit. A seed then changes which key
  // differences cancel, which a seed XORed into the key cannot do. Every AND term sees one key bit and one seed bit,
  // so the path to the SRAM address stays one gate and a balanced XOR tree.
  function automatic logic [8*KEY_W-1:0] crc_masks(logic [7:0] polynomial);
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

  // Seed bit of row bit (i, b), from a Galois LFSR (taps 16'hB400, start 16'hACE1) run through the ways in turn.
  // A row takes eight different seed bits, so a row is zero under only one seed in 256.
  function automatic logic [4*8*KEY_W-1:0] seed_choices(int way);
    logic [4*8*KEY_W-1:0] choices;
    logic [15:0]          state;
    logic [15:0]          used;
    logic [3:0]           choice;
    choices = '0;
    state = 16'hACE1;
    for (int w = 0; w <= way; w++) begin
      for (int i = 0; i < KEY_W; i++) begin
        used = '0;
        for (int b = 0; b < 8; b++) begin
          for (int step = 0; step < 4; step++) begin
            state = {1'b0, state[15:1]} ^ (16'hB400 & {16{state[0]}});
          end
          choice = state[3:0];
          while (used[choice]) begin
            choice = choice + 1'b1;
          end
          used[choice] = 1'b1;
          choices[4*(b*KEY_W + i) +: 4] = choice;
        end
      end
    end
    return choices;
  endfunction

  localparam logic [8*KEY_W-1:0]   MASKS = crc_masks(POLYNOMIAL);
  localparam logic [4*8*KEY_W-1:0] CHOICES = seed_choices(WAY);

  for (genvar b = 0; b < TABLE_INDEX_W; b++) begin : gen_bit
    logic [KEY_W-1:0] terms;

    for (genvar i = 0; i < KEY_W; i++) begin : gen_term
      assign terms[i] = key[i] & (MASKS[b*KEY_W + i] ^ seed[CHOICES[4*(b*KEY_W + i) +: 4]]);
    end

    assign index[b] = ^terms;
  end

endmodule
