package l1d_pkg;

  // line state
  typedef enum logic [1:0] {
    MESI_I = 2'd0,
    MESI_S = 2'd1,
    MESI_E = 2'd2,
    MESI_M = 2'd3
  } mesi_t;

  // allocation types, the first three as sent on l2_miss_type
  typedef enum logic [1:0] {
    MISS_READ   = 2'd0,
    MISS_OWN    = 2'd1,
    MISS_REGAIN = 2'd2,
    MISS_CLEAN  = 2'd3
  } miss_type_t;

  typedef enum logic [1:0] {
    FILL_S    = 2'd0,
    FILL_E    = 2'd1,
    FILL_ONCE = 2'd2
  } fill_state_t;

  typedef enum logic [1:0] {
    CO_CASTOUT        = 2'd0,
    CO_SNOOP_DATA     = 2'd1,
    CO_CLEAN          = 2'd2,
    CO_ONCE_WRITEBACK = 2'd3
  } castout_kind_t;

  typedef enum logic [1:0] {
    SNOOP_READ   = 2'd0,
    SNOOP_WRITE  = 2'd1,
    SNOOP_EVICT  = 2'd2,
    SNOOP_CONFIG = 2'd3
  } snoop_type_t;

  typedef enum logic {
    RESULT_ACCEPT = 1'b0,
    RESULT_REJECT = 1'b1
  } snoop_result_t;

  typedef enum logic [1:0] {
    CMT_BEGIN  = 2'd0,
    CMT_COMMIT = 2'd1,
    CMT_ABORT  = 2'd2,
    CMT_ACK    = 2'd3
  } cmt_op_t;

  typedef enum logic {
    RSP_ANSWER = 1'b0,
    RSP_NOTICE = 1'b1
  } cmt_kind_t;

  typedef enum logic [1:0] {
    STATUS_OK         = 2'd0,
    STATUS_TX_ABORTED = 2'd1
  } lsu_status_t;

  typedef enum logic [7:0] {
    ABORT_NONE           = 8'd0,
    ABORT_FETCH_OVERFLOW = 8'd7,
    ABORT_STORE_OVERFLOW = 8'd8,
    ABORT_FETCH_CONFLICT = 8'd9,
    ABORT_STORE_CONFLICT = 8'd10,
    ABORT_NESTING        = 8'd13,
    ABORT_CACHE_FETCH    = 8'd14,
    ABORT_CACHE_STORE    = 8'd15,
    ABORT_CACHE_OTHER    = 8'd16
  } abort_code_t;

  // array requests of the miss engine and the tracker
  typedef enum logic [1:0] {
    ARRAY_FILL_WRITE   = 2'd0,
    ARRAY_CASTOUT_READ = 2'd1,
    ARRAY_TAG_READ     = 2'd2
  } array_kind_t;

  typedef enum logic [7:0] {
    CONFIG_REJECT_LIMIT = 8'd0,
    CONFIG_MODES        = 8'd1
  } config_register_t;

  // what a request in the replay queue waits for
  typedef enum logic [1:0] {
    WAIT_NONE = 2'd0,
    WAIT_DONE = 2'd1,
    WAIT_FREE = 2'd2,
    WAIT_ANY  = 2'd3
  } wait_kind_t;

  // load or store request as taken from the core
  typedef struct packed {
    logic         store;
    logic         tx;
    logic [51:0]  addr;
    logic [31:0]  be;
    logic [255:0] wdata;
    logic [7:0]   tag;
  } lsu_request_t;

endpackage
