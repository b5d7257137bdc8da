package fxagg_pkg;

  // sizing
`ifdef FXAGG_PROVIDERS_PER_CYCLE
  localparam int PROVIDERS_PER_CYCLE = `FXAGG_PROVIDERS_PER_CYCLE;
`else
  localparam int PROVIDERS_PER_CYCLE = 4;
`endif
  localparam int SLICES = 8;
  localparam int COLUMNS = SLICES / 2;

  // copies of the core reset, one for each top unit
  localparam int TOP_RESETS = 8;
  localparam int RESET_INGRESS = 0;
  localparam int RESET_NORMALIZER = 1;
  localparam int RESET_BROADCAST = 2;
  localparam int RESET_FILL = 3;
  localparam int RESET_NORTH_CHAIN = 4;
  localparam int RESET_SOUTH_CHAIN = 5;
  localparam int RESET_EGRESS = 6;
  localparam int RESET_CONFIG = 7;
  localparam int TAKERS = 256;
  localparam int SLICE_TAKERS = 32;
  localparam int PROVIDERS = 32;
  localparam int PAIRS = 16;
  localparam int LEVELS = 4;
  localparam int BANKS = 4;

  // port records
  localparam int LADDER_W = 192;
  localparam int NORM_W = 272;
  localparam int FILL_W = 64;
  localparam int BOOK_W = 224;
  localparam int SLICE_FILL_W = 38;
  localparam int SCAN_CHAINS = 20;
  localparam int SLICE_SCAN_CHAINS = 2;

  // fields
  localparam int PRICE_W = 24;
  localparam int SIZE_W = 20;
  localparam int NOTIONAL_W = 20;
  localparam int CREDIT_W = 28;
  localparam int TIER_W = 3;
  localparam int MARKUP_W = 16;
  localparam int RATE_W = 24;
  localparam int SEQUENCE_W = 6;
  localparam int HEADER_W = 16;
  localparam int RAW_LEVEL_W = 44;
  localparam int LEVEL_W = 64;
  localparam int BOOK_HEADER_W = 28;
  localparam int BOOK_LEVEL_W = 49;
  localparam logic [NOTIONAL_W-1:0] NOTIONAL_NONE = '1;

  // memories
  localparam int LADDER_DEPTH = 256;
  localparam int LADDER_ADDR_W = 8;
  localparam int LADDER_DATA_W = 128;
  localparam int CREDIT_DEPTH = 128;
  localparam int CREDIT_ADDR_W = 7;
  localparam int CREDIT_DATA_W = 64;

  // slice timing
  localparam int CREDIT_LATENCY = 3;
  localparam int FILL_SLOTS = 4;
  localparam int BOOK_FIFO_DEPTH = 8;
  localparam int CREDIT_ENTRIES = 24;
  localparam int CREDIT_AHB_ENTRIES = 4;

  // slice configuration ops
  localparam logic [1:0] OP_MARKUP = 2'd0;
  localparam logic [1:0] OP_CREDIT_WRITE = 2'd1;
  localparam logic [1:0] OP_CREDIT_READ = 2'd2;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PARAMS = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0040;
  localparam logic [15:0] ADDR_RATE = 16'h0100;
  localparam logic [15:0] ADDR_MARKUP = 16'h0200;
  localparam logic [15:0] ADDR_CREDIT = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4658_4147;

endpackage
