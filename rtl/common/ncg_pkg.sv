package ncg_pkg;

  // build options
  localparam int LEVEL_LANES = 8;

  // scan
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_CLK_SCAN_CHAINS = 20;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_PORTS = 8 * SLICE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // flow control
  localparam int LOAD_CREDITS = 2;
  localparam int CMD_CREDITS = 2;
  localparam int FIFO_DEPTH = 8;
  localparam int PULL_LATENCY = 2;

  localparam logic [31:0] ID_VALUE = 32'h4E43_4701;

  // page limits
  localparam int PAGE_ROWS = 255;
  localparam int PAGE_ENTRIES = 2048;
  localparam int PAGE_VALUE_BYTES = 8192;
  localparam int MAX_DEPTH = 3;

  // load regions
  localparam logic [2:0] REGION_DESCRIPTOR = 3'd0;
  localparam logic [2:0] REGION_OFFSET0 = 3'd1;
  localparam logic [2:0] REGION_OFFSET1 = 3'd2;
  localparam logic [2:0] REGION_OFFSET2 = 3'd3;
  localparam logic [2:0] REGION_LEVEL = 3'd4;
  localparam logic [2:0] REGION_VALUE = 3'd5;

  localparam int OFFSET_ADDR_LIMIT = 32;
  localparam int LEVEL_ADDR_LIMIT = 64;
  localparam int VALUE_ADDR_LIMIT = 256;

  // level entry byte
  localparam int ENTRY_DEF_LSB = 0;
  localparam int ENTRY_DEF_WIDTH = 4;
  localparam int ENTRY_REP_LSB = 4;
  localparam int ENTRY_REP_WIDTH = 2;

  // offset word
  localparam int OFFSET_CHILD_LSB = 0;
  localparam int OFFSET_CHILD_WIDTH = 8;
  localparam int OFFSET_ENTRY_LSB = 8;
  localparam int OFFSET_ENTRY_WIDTH = 11;
  localparam int OFFSET_BYTE_LSB = 19;
  localparam int OFFSET_BYTE_WIDTH = 13;

  // descriptor beat
  localparam int DESC_FIRST_ROW_LSB = 0;
  localparam int DESC_FIRST_ROW_WIDTH = 20;
  localparam int DESC_ROW_COUNT_LSB = 20;
  localparam int DESC_ROW_COUNT_WIDTH = 8;
  localparam int DESC_DEPTH_LSB = 28;
  localparam int DESC_DEPTH_WIDTH = 2;
  localparam int DESC_LIST_DEF0_LSB = 30;
  localparam int DESC_LIST_DEF1_LSB = 34;
  localparam int DESC_LIST_DEF2_LSB = 38;
  localparam int DESC_LEAF_DEF_LSB = 42;
  localparam int DESC_DEF_WIDTH = 4;
  localparam int DESC_WIDTH_CODE_LSB = 46;
  localparam int DESC_WIDTH_CODE_WIDTH = 3;
  localparam int DESC_BASE0_LSB = 60;
  localparam int DESC_BASE1_LSB = 80;
  localparam int DESC_BASE2_LSB = 100;
  localparam int DESC_BASE_WIDTH = 20;
  localparam int MAX_WIDTH_CODE = 4;

  // lane sideband
  localparam int INFO_COLUMN_LSB = 0;
  localparam int INFO_COLUMN_WIDTH = 3;
  localparam int INFO_KIND_LSB = 3;
  localparam int INFO_KIND_WIDTH = 2;
  localparam int INFO_BYTES_LSB = 5;
  localparam int INFO_BYTES_WIDTH = 5;
  localparam int INFO_ROW_END = 10;
  localparam int INFO_REQUEST_END = 11;
  localparam int INFO_ERROR = 12;
  localparam int INFO_FILLED = 13;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_VALUE = 2'd2;

  // header beat
  localparam int HEAD_FIRST_ROW_LSB = 0;
  localparam int HEAD_ROW_COUNT_LSB = 20;
  localparam int HEAD_DEPTH_LSB = 32;
  localparam int HEAD_OFFSET0_LSB = 34;
  localparam int HEAD_OFFSET1_LSB = 54;
  localparam int HEAD_OFFSET2_LSB = 74;
  localparam int HEAD_TAG_LSB = 94;
  localparam int HEAD_ERROR = 102;
  localparam int HEAD_BYTE_LSB = 103;
  localparam int HEAD_ENTRY_LSB = 116;

  // level beat
  localparam int LEVEL_OFFSET0_LSB = 0;
  localparam int LEVEL_OFFSET1_LSB = 20;
  localparam int LEVEL_OFFSET2_LSB = 40;
  localparam int LEVEL_START0_LSB = 60;
  localparam int LEVEL_START1_LSB = 68;
  localparam int LEVEL_START2_LSB = 76;
  localparam int LEVEL_VALID_LSB = 84;
  localparam int LEVEL_ROW_START_LSB = 92;
  localparam int LEVEL_ENTRY_MASK_LSB = 100;
  localparam int LEVEL_INDEX_LSB = 108;
  localparam int LEVEL_INDEX_WIDTH = 11;

  localparam int OFFSET_WIDTH = 20;

endpackage
