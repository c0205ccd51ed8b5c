package htf_pkg;

  // array size
  localparam int COLUMNS_PER_TILE = 4;
  localparam int TILES = 8;
  localparam int COLUMNS = TILES * COLUMNS_PER_TILE;
  localparam int COLUMN_OFFSET = 4 * COLUMNS_PER_TILE;
  localparam int BINS = 64;
  localparam int BIN_SHIFT = 10;

  // stub fields
  localparam int PHI_WIDTH = 16;
  localparam int R_WIDTH = 12;
  localparam int LAYER_WIDTH = 3;
  localparam int LAYERS = 8;
  localparam int STEP_WIDTH = 10;
  localparam int RTERM_WIDTH = 10;
  localparam int RTERM_SHIFT = 12;
  localparam int INDEX_WIDTH = 8;
  localparam int MAX_STUBS = 256;
  localparam int FLAG_LAYERS = 5;

  localparam int STUB_PHI_LSB = 0;
  localparam int STUB_R_LSB = 16;
  localparam int STUB_LAYER_LSB = 28;
  localparam int STUB_RTERM_LSB = 48;

  // tile arithmetic
  localparam int EDGE_WIDTH = 18;
  localparam int BIN_WIDTH = 6;
  localparam int COLUMN_WIDTH = 5;
  localparam int FIRST_COLUMN_WIDTH = 5;

  // spine commands
  localparam logic [1:0] CMD_CLEAR = 2'd0;
  localparam logic [1:0] CMD_PASS1 = 2'd1;
  localparam logic [1:0] CMD_PASS2 = 2'd2;
  localparam logic [1:0] CMD_END = 2'd3;

  // hit record on the hit bus
  localparam int HIT_WIDTH = 50;
  localparam int HIT_BIN_LSB = 0;
  localparam int HIT_COLUMN_LSB = 6;
  localparam int HIT_INDEX_LSB = 11;
  localparam int HIT_LAYER_LSB = 19;
  localparam int HIT_R_LSB = 22;
  localparam int HIT_PHI_LSB = 34;
  localparam int TILE_DROP_WIDTH = 12;
  localparam int COLUMN_FIFO_DEPTH = 16;

  // hit store
  localparam int STORE_RECORDS = 64;
  localparam int STORE_CANDIDATES = 16;
  localparam int STORE_DROP_WIDTH = 10;

  // refit
  localparam int FIT_WIDTH = 18;
  localparam int GAIN_WIDTH = 12;
  localparam int GAIN_ORDINALS = 8;
  localparam int CURVATURE_OUT_WIDTH = 12;
  localparam int REFIT_SLOTS = 8;

  // track buffer
  localparam int TRACK_ENTRIES = 64;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_CHAINS + 1;

  // configuration
  localparam int AHB_ADDR_WIDTH = 12;
  localparam int CONFIG_TAG_WIDTH = 4;

endpackage
