// Queue context layout and the widths of the slice's context pipeline.
package dqm_context_pkg;

  import dqm_pkg::*;

  // SIZES
  localparam int CONTEXT_W = 128;
  localparam int LOCATION_W = 11;
  localparam int SLOTS = 3;
  localparam int CHASE_ENTRIES = 4;
  localparam int ENTRY_W = 2;
  localparam int READ_IDS = 2;
  localparam int CONTEXT_ROW_W = 7;

  // CELL
  typedef struct packed {
    logic [ADDR_W-1:0]  address;
    logic [BYTES_W-1:0] bytes;
    logic               eop;
  } cell_t;

  // CONTEXT
  // Slot 0 is the head, slot 1 next and slot 2 next-but-one, in the format of a link entry.
  typedef struct packed {
    logic [10:0]           spare;
    logic                  open;         // the tail cell has no end-of-packet bit
    logic [SLOTS-1:0]      pending;
    cell_t                 slot2;
    cell_t                 slot1;
    cell_t                 slot0;
    logic [ADDR_W-1:0]     tail;
    logic [COUNT_W-1:0]    count;
    logic [LOCATION_W-1:0] location;
    logic [CLASS_W-1:0]    queue_class;
    logic [GEN_W-1:0]      generation;
    logic                  broken;
    logic                  valid;
  } context_t;

endpackage
