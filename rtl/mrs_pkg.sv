package mrs_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int WORDS = 11;
  localparam int Q_WORDS = 5;
  localparam int TILES = 16;
  localparam int FRAME_CYCLES = (WORDS + LANES - 1) / LANES;

  // modular multiply-add pipeline depth
  localparam int MADD_STAGES = 10;

  // configuration chain
  localparam int SLOT_CFG_WORDS = 4;
  localparam int TILE_CFG_WORDS = 1 + WORDS * SLOT_CFG_WORDS;
  localparam int CHAIN_WORDS = TILES * TILE_CFG_WORDS;

  // test
  localparam int STACK_SCAN_CHAINS = 4;

endpackage
