// Shared widths, formats and codes of the dynamic queue manager.
package dqm_pkg;

  // FIELD WIDTHS
  localparam int KEY_W = 39;
  localparam int ADDR_W = 14;
  localparam int CLASS_W = 3;
  localparam int BYTES_W = 7;
  localparam int TAG_W = 9;
  localparam int GEN_W = 2;
  localparam int COUNT_W = 15;
  localparam int DESC_W = 64;
  localparam int CMD_W = GEN_W + TAG_W;
  localparam int NTF_W = 48;
  localparam int LINK_DATA_W = ADDR_W + BYTES_W + 1;  // next address, bytes, end of packet
  localparam int SEED_W = 16;

  // SIZES
  localparam int NUM_SLICES = 4;
  localparam int NUM_TAGS = 512;
  localparam int NUM_WAYS = 4;
  localparam int TABLE_ROWS = 256;
  localparam int TABLE_INDEX_W = 8;
  localparam int LINK_BANKS = 8;
  localparam int LINK_ROW_W = 11;
  localparam int WR_CREDITS = 4;
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;

  // DESCRIPTOR FIELDS
  localparam int DESC_KEY_LSB = 25;
  localparam int DESC_ADDR_LSB = 11;
  localparam int DESC_CLASS_LSB = 8;
  localparam int DESC_BYTES_LSB = 1;
  localparam logic [6:0] RESERVED_KEY_TOP = 7'h7F;
  localparam int CONFIG_SELECT_LSB = 53;
  localparam int CONFIG_VALUE_LSB = 25;

  // RESULT CODES
  typedef enum logic [2:0] {
    CODE_CELL    = 3'd0,
    CODE_DROP    = 3'd1,
    CODE_OVER    = 3'd2,
    CODE_EMPTY   = 3'd3,
    CODE_LOST    = 3'd4,
    CODE_REFUSED = 3'd5,
    CODE_APPLIED = 3'd6
  } result_code_t;

  // NOTIFICATION KINDS
  localparam logic [1:0] NTF_SLOT = 2'd0;
  localparam logic [1:0] NTF_STATE = 2'd1;
  localparam logic [1:0] NTF_WALK_END = 2'd2;

  // HASH POLYNOMIALS
  localparam logic [8*NUM_WAYS-1:0] HASH_POLY = 32'h9B2F1D07;  // way 0 in bits 7:0

endpackage
