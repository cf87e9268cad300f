package dce_pkg;

  // sizing
  parameter int LANES = 4;
  parameter int VIEWS = 8;

  // frame and tile geometry
  parameter int TILE_W = 64;
  parameter int TILE_H = 16;
  parameter int TILES_X = 20;
  parameter int TILES_Y = 45;
  parameter int TILE_PIXELS = TILE_W * TILE_H;
  parameter int GROUPS = (TILE_PIXELS + LANES - 1) / LANES;
  parameter int MESH_COLS = 81;
  parameter int MESH_ROWS = 46;
  parameter int MESH_BEATS = 41;
  parameter int MESH_ROW_BYTES = 512;

  // clamp limits of the source frame, s11.4
  parameter logic [15:0] X_MAX = 16'd20464;
  parameter logic [15:0] Y_MAX = 16'd11504;

  // source cache
  parameter int BANKS = 4;
  parameter int SETS = 8;
  parameter int WAYS = 4;
  parameter int LINES = BANKS * SETS * WAYS;
  parameter int TAG_BITS = 11;
  parameter int ENTRY_BITS = TAG_BITS + 1;
  parameter int CREDITS = 8;
  parameter int SNAP_ROWS = LINES / 4;

  // state memory rows of one view
  parameter int QUEUE_DEPTH = 30;
  parameter int STATE_ROW = 30;

  // tile clock tick in core cycles
  parameter int TICK_CYCLES = 256;

  typedef logic [15:0] coord_t;
  typedef logic [6:0] line_t;
  typedef logic [15:0] block_t;
  typedef logic [56:0] payload_t;
  typedef logic [63:0] codeword_t;

endpackage
