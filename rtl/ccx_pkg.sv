// Churchill-CCX shared sizes, field positions and codes
package ccx_pkg;

  // Threads per cluster (4 to 8 accepted)
  localparam int THREADS = 4;

  localparam int CLUSTERS = 8;
  localparam int LFQ_ENTRIES = 8;

  // Receiver buffer depths, which are also the senders' starting credits
  localparam int REQUEST_INPUT_DEPTH = 4;
  localparam int RETURN_INPUT_DEPTH = 4;
  localparam int BANK_REQUEST_DEPTH = 4;
  localparam int CLUSTER_RETURN_DEPTH = 5;
  localparam int MISS_INPUT_DEPTH = 2;
  localparam int EVENT_INPUT_DEPTH = 2;

  // Request crossbar word (80 bits)
  localparam int RQ_W = 80;
  localparam int RQ_OP_HI = 79;
  localparam int RQ_OP_LO = 77;
  localparam int RQ_SRC_HI = 76;
  localparam int RQ_SRC_LO = 74;
  localparam int RQ_THREAD_HI = 73;
  localparam int RQ_THREAD_LO = 71;
  localparam int RQ_RD_HI = 70;
  localparam int RQ_RD_LO = 66;
  localparam int RQ_BE_HI = 65;
  localparam int RQ_BE_LO = 62;
  localparam int RQ_ADDR_HI = 61;
  localparam int RQ_ADDR_LO = 32;
  localparam int RQ_DATA_HI = 31;
  localparam int RQ_DATA_LO = 0;

  // Request operations
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_LOAD_SIGNED = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_REMOTE = 3'd3;
  localparam logic [2:0] OP_IFETCH = 3'd4;

  // Return crossbar word (46 bits)
  localparam int RT_W = 46;
  localparam int RT_KIND_HI = 45;
  localparam int RT_KIND_LO = 43;
  localparam int RT_DEST_HI = 42;
  localparam int RT_DEST_LO = 40;
  localparam int RT_THREAD_HI = 39;
  localparam int RT_THREAD_LO = 37;
  localparam int RT_RD_HI = 36;
  localparam int RT_RD_LO = 32;
  localparam int RT_DATA_HI = 31;
  localparam int RT_DATA_LO = 0;

  // Return kinds
  localparam logic [2:0] RT_LOAD = 3'd0;
  localparam logic [2:0] RT_STORE_ACK = 3'd1;
  localparam logic [2:0] RT_REMOTE = 3'd2;
  localparam logic [2:0] RT_IFETCH = 3'd3;
  localparam logic [2:0] RT_LOAD_ERR = 3'd4;
  localparam logic [2:0] RT_STORE_RO = 3'd5;
  localparam logic [2:0] RT_IFETCH_ERR = 3'd6;
  localparam logic [2:0] RT_STORE_ERR = 3'd7;

  // Cache bank row (fakeram_256x64)
  localparam int ROW_WORD_LO = 0;
  localparam int ROW_WORD_HI = 31;
  localparam int ROW_TAG_LO = 32;
  localparam int ROW_TAG_HI = 48;
  localparam int ROW_STATE_LO = 49;
  localparam int ROW_STATE_HI = 50;

  // Line states
  localparam logic [1:0] LINE_INVALID = 2'd0;
  localparam logic [1:0] LINE_READ_ONLY = 2'd1;
  localparam logic [1:0] LINE_READ_WRITE = 2'd2;
  localparam logic [1:0] LINE_DIRTY = 2'd3;

  // Line-fill commands to the banks
  localparam logic [1:0] FILL_INSTALL = 2'd0;
  localparam logic [1:0] FILL_ERROR = 2'd1;
  localparam logic [1:0] FILL_FLUSH_LINE = 2'd2;
  localparam logic [1:0] FILL_FLUSH_INDEX = 2'd3;

  // Tile event word (39 bits)
  localparam int EVT_W = 39;
  localparam int EVT_CAUSE_HI = 38;
  localparam int EVT_CAUSE_LO = 35;
  localparam int EVT_THREAD_HI = 34;
  localparam int EVT_THREAD_LO = 32;
  localparam int EVT_VALUE_HI = 31;
  localparam int EVT_VALUE_LO = 0;

  // Halt causes and tile event causes
  localparam logic [3:0] CAUSE_ECALL = 4'd0;
  localparam logic [3:0] CAUSE_EBREAK = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd2;
  localparam logic [3:0] CAUSE_MISALIGNED = 4'd3;
  localparam logic [3:0] CAUSE_STORE_READ_ONLY = 4'd4;
  localparam logic [3:0] CAUSE_MEM_ERROR = 4'd5;
  localparam logic [3:0] CAUSE_ICACHE_INV_DONE = 4'd6;

  // Router packet opcodes, bits [63:60] of an inbound packet
  localparam logic [3:0] PKT_THREAD_START = 4'h1;
  localparam logic [3:0] PKT_THREAD_STOP = 4'h2;
  localparam logic [3:0] PKT_SET_READ_ONLY = 4'h3;
  localparam logic [3:0] PKT_ICACHE_INVALIDATE = 4'h4;
  localparam logic [3:0] PKT_LINE_FLUSH = 4'h5;
  localparam logic [3:0] PKT_CACHE_FLUSH = 4'h6;

  // Event packet kinds, bits [63:60] of an outbound packet
  localparam logic [3:0] EVP_HALT = 4'h1;
  localparam logic [3:0] EVP_READ_ERROR = 4'h2;
  localparam logic [3:0] EVP_WRITE_ERROR = 4'h3;
  localparam logic [3:0] EVP_UNKNOWN = 4'h4;
  localparam logic [3:0] EVP_INVALIDATE_DONE = 4'h5;

  // Reserved window for remote writes
  localparam logic [15:0] WINDOW_BASE_HI = 16'hFFFF;

endpackage
