package hre_pkg;

  // Request fields
  localparam int REQ_W = 72;
  localparam int RMP_W = 76;
  localparam int ADDR_W = 46;
  localparam int STRIPE_W = 32;
  localparam int LINE_W = 8;
  localparam int HOST_W = 2;
  localparam int KEY_W = 34;

  // Override table: four ways of 256 sets
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int ENTRY_W = 64;
  localparam int TAG_W = 24;

  // Count-min sketch
  localparam int ROWS = 4;
  localparam int COUNT_W = 16;
  localparam int INDEX_W = 10;

  // Candidate lists
  localparam int COLD_DEPTH = 32;
  localparam int FIGURE_W = 18;

  // Swap engine
  localparam int SLOTS = 2;
  localparam int LINES = 256;
  localparam int STAGE_LINES = 32;
  localparam int BEAT_W = 256;
  localparam int CMD_W = 48;

  // Swap port command opcodes
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_DATA = 2'b11;

  // Credits held after reset
  localparam int OUT_CREDITS = 8;
  localparam int IN_CREDITS = 2;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EPOCH_LENGTH = 12'h00C;
  localparam logic [11:0] REG_HOT_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_COLD_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_PROBE_BUDGET = 12'h018;
  localparam logic [11:0] REG_RECOPY_LIMIT = 12'h01C;
  localparam logic [11:0] REG_STRIPE_BASE = 12'h020;
  localparam logic [11:0] REG_STRIPE_LIMIT = 12'h024;
  localparam logic [11:0] REG_SWAP_A = 12'h030;
  localparam logic [11:0] REG_SWAP_B = 12'h034;
  localparam logic [11:0] REG_SWAP_COMMAND = 12'h038;
  localparam logic [11:0] REG_SWAP_RESULT = 12'h03C;
  localparam logic [11:0] REG_SWAP_COUNT = 12'h040;
  localparam logic [11:0] REG_RECOPY_COUNT = 12'h044;
  localparam logic [11:0] REG_EPOCH_COUNT = 12'h048;
  localparam logic [11:0] REG_ENTRY_COUNT = 12'h04C;
  localparam logic [11:0] REG_READ_INDEX = 12'h050;
  localparam logic [11:0] REG_READ_DATA0 = 12'h054;
  localparam logic [11:0] REG_READ_DATA1 = 12'h058;
  localparam logic [11:0] REG_READ_DATA2 = 12'h05C;
  localparam logic [11:0] REG_SLOT0_A = 12'h060;
  localparam logic [11:0] REG_SLOT0_B = 12'h064;
  localparam logic [11:0] REG_SLOT0_STATE = 12'h068;
  localparam logic [11:0] REG_SLOT1_A = 12'h070;
  localparam logic [11:0] REG_SLOT1_B = 12'h074;
  localparam logic [11:0] REG_SLOT1_STATE = 12'h078;

  localparam logic [31:0] ID_VALUE = 32'h4852_4501;

endpackage
