// Shared sizes and encodings of the Orbetello-MET quad.
package quad_pkg;

  // SIZING
  localparam int MAC_COLUMNS = 1;      // 1 to 3, set after the first synthesis
  localparam int MAC_ROWS = 2;
  localparam int TILES = 4;

  // LINKS
  localparam int WORD_BITS = 32;
  localparam int TAG_BITS = 2;
  localparam int LINK_QUEUE_DEPTH = 4;
  localparam int INJECT_QUEUE_DEPTH = 8;

  // MEMORY
  localparam int MEM_ADDR_BITS = 11;   // 64-bit word address in the memory tile
  localparam int MEM_DATA_BITS = 64;
  localparam int MEM_BANKS = 8;
  localparam int REQUEST_CREDITS = 4;
  localparam int LOAD_RETURN_DEPTH = 8;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_BITS = 10;   // 32-bit word address inside a partition
  localparam int CFG_DATA_BITS = 32;

  // PORT INDICES
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST = 2;
  localparam int WEST = 3;

endpackage
