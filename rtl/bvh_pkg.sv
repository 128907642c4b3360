// BVH builder parameters and word formats

package bvh_pkg;

  // sizing
  localparam int LANES = 2;

  // entry fields
  localparam int COORD_W = 16;
  localparam int BOX_W = 6 * COORD_W;
  localparam int LOCAL_W = 8;
  localparam int PRIM_W = 24;
  localparam int ENTRY_W = 128;
  localparam int MAX_ENTRIES = 256;
  localparam int COUNT_W = 9;
  localparam int ADDR_W = 8;

  // sweep arithmetic
  localparam int AREA_W = 34;
  localparam int COST_W = 42;

  // task stream and load bus
  localparam int TASK_W = 3 * ENTRY_W;
  localparam int NODE_W = 128;
  localparam int ADDRESS_W = 32;
  localparam int HEADER_W = 106;

  // engine link
  localparam int LINK_W = 32;
  localparam int BEATS_PER_WORD = NODE_W / LINK_W;
  localparam int MERGE_BEATS = 24;
  localparam int GROUP_BEATS_MAX = 16;
  localparam int REFS_PER_WORD = 5;

  // node stack
  localparam int STACK_DEPTH = 9;

  // scan chains
  localparam int ENGINE_CHAINS = 6;
  localparam int TOP_CHAINS = 6;
  localparam int ENGINES = 4;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // node stream word kinds, bits 127:126
  localparam logic [1:0] KIND_ADDRESS = 2'b00;
  localparam logic [1:0] KIND_NODE = 2'b01;
  localparam logic [1:0] KIND_REFERENCE = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  // configuration reset values
  localparam logic [7:0] RESET_LEAF_SIZE = 8'd4;
  localparam logic [7:0] RESET_TRAVERSAL_COST = 8'd1;
  localparam logic [7:0] RESET_INTERSECTION_COST = 8'd1;

  // end-of-task error flags
  localparam int ERROR_W = 2;
  localparam int ERROR_TOO_LONG = 0;
  localparam int ERROR_BAD_ID = 1;

  // end-of-task engine index
  localparam int END_ENGINE_LSB = 94;

endpackage
