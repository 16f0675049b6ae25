package l1d_pkg;

  // line state
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // allocation and l2_miss types
  localparam logic [1:0] MISS_READ   = 2'd0;
  localparam logic [1:0] MISS_OWN    = 2'd1;
  localparam logic [1:0] MISS_REGAIN = 2'd2;
  // internal only: reads the line out as a castout of kind CLEAN, sends no l2_miss
  localparam logic [1:0] MISS_CLEAN  = 2'd3;

  // granted fill state
  localparam logic [1:0] FILL_S    = 2'd0;
  localparam logic [1:0] FILL_E    = 2'd1;
  localparam logic [1:0] FILL_ONCE = 2'd2;

  // castout kinds
  localparam logic [1:0] CO_CASTOUT        = 2'd0;
  localparam logic [1:0] CO_SNOOP_DATA     = 2'd1;
  localparam logic [1:0] CO_CLEAN          = 2'd2;
  localparam logic [1:0] CO_ONCE_WRITEBACK = 2'd3;

  // l2_req types
  localparam logic [1:0] SNOOP_READ   = 2'd0;
  localparam logic [1:0] SNOOP_WRITE  = 2'd1;
  localparam logic [1:0] SNOOP_EVICT  = 2'd2;
  localparam logic [1:0] SNOOP_CONFIG = 2'd3;

  // snoop result
  localparam logic RESULT_ACCEPT = 1'b0;
  localparam logic RESULT_REJECT = 1'b1;

  // commit channel
  localparam logic [1:0] CMT_BEGIN  = 2'd0;
  localparam logic [1:0] CMT_COMMIT = 2'd1;
  localparam logic [1:0] CMT_ABORT  = 2'd2;
  localparam logic [1:0] CMT_ACK    = 2'd3;

  localparam logic RSP_ANSWER = 1'b0;
  localparam logic RSP_NOTICE = 1'b1;

  // lsu response status
  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_TX_ABORTED = 2'd1;

  // abort reasons
  localparam logic [7:0] ABORT_NONE             = 8'd0;
  localparam logic [7:0] ABORT_FETCH_OVERFLOW   = 8'd7;
  localparam logic [7:0] ABORT_STORE_OVERFLOW   = 8'd8;
  localparam logic [7:0] ABORT_FETCH_CONFLICT   = 8'd9;
  localparam logic [7:0] ABORT_STORE_CONFLICT   = 8'd10;
  localparam logic [7:0] ABORT_NESTING          = 8'd13;
  localparam logic [7:0] ABORT_CACHE_FETCH      = 8'd14;
  localparam logic [7:0] ABORT_CACHE_STORE      = 8'd15;
  localparam logic [7:0] ABORT_CACHE_OTHER      = 8'd16;

  // array requests of the miss engine and tracker
  localparam logic [1:0] ARRAY_FILL_WRITE   = 2'd0;
  localparam logic [1:0] ARRAY_CASTOUT_READ = 2'd1;
  localparam logic [1:0] ARRAY_TAG_READ     = 2'd2;

  // configuration registers
  localparam logic [7:0] CONFIG_REJECT_LIMIT = 8'd0;
  localparam logic [7:0] CONFIG_MODES        = 8'd1;
  localparam logic [7:0] REJECT_LIMIT_RESET  = 8'd4;

  localparam int ADDR_BITS = 52;
  localparam int LINE_BITS = 45;
  localparam int ENTRIES   = 16;

  // load or store request as accepted from the core
  typedef struct packed {
    logic         store;
    logic         tx;
    logic [51:0]  addr;
    logic [31:0]  be;
    logic [255:0] wdata;
    logic [7:0]   tag;
  } lsu_request_t;

endpackage
