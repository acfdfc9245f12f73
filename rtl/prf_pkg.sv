package prf_pkg;

  // sizes
  localparam int WARPS      = 32;
  localparam int ARCH_REGS  = 64;
  localparam int BANKS      = 4;
  localparam int ROWS       = 256;
  localparam int PHYS_REGS  = 1024;
  localparam int LANES      = 16;
  localparam int LANE_BITS  = 32;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS  = LANE_BITS + CHECK_BITS;
  localparam int DATA_BITS  = LANES * LANE_BITS;
  localparam int ROW_BITS   = LANES * CODE_BITS;
  localparam int SOURCES    = 3;

  // map entry: valid and physical register
  localparam int ENTRY_BITS     = 11;
  localparam int MAP_MACROS     = 16;
  localparam int ENTRIES_PER_MACRO = 4;

  // quotas
  localparam int QUOTA_BITS  = 11;
  localparam int QUOTA_RESET = 31;
  localparam int QUOTA_SUM_MAX = 1023;

  // response status
  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // configuration addresses (iss_src0_reg of a configuration packet)
  localparam logic [5:0] CFG_QUOTA         = 6'd0;
  localparam logic [5:0] CFG_MAPPED        = 6'd1;
  localparam logic [5:0] CFG_POLICY        = 6'd2;
  localparam logic [5:0] CFG_FREE          = 6'd3;
  localparam logic [5:0] CFG_FALLBACK      = 6'd4;
  localparam logic [5:0] CFG_CORRECTED     = 6'd5;
  localparam logic [5:0] CFG_UNCORRECTABLE = 6'd6;
  localparam logic [5:0] CFG_INJECT        = 6'd7;

endpackage
