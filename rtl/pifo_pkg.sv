package pifo_pkg;

  // block shape
  localparam int PORTS = 4;
  localparam int DESC_BITS = 48;
  localparam int PTR_BITS = 16;
  localparam int FLOW_BITS = 11;
  localparam int LEN_BITS = 14;
  localparam int RANK_BITS = 16;

  // partition sizing
  localparam int SUBLISTS = 40;
  localparam int SUBLIST_ENTRIES = 16;
  localparam int SRAM_ROWS = 64;
  localparam int CAPACITY = 8 * SUBLISTS;

  // finish tag and cost code
  localparam int FRACTION_BITS = 10;
  localparam int TAG_BITS = RANK_BITS + FRACTION_BITS;
  localparam int COST_BITS = 6;
  localparam int WORD_BITS = TAG_BITS + COST_BITS;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS = WORD_BITS + CHECK_BITS;
  localparam int FLOWS = 2048;

  // scan chains
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 10;
  localparam int TOP_AXI_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = PORTS * PART_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
