package l1d_tb_pkg;

`ifdef L1D_WAYS
  localparam int WAYS = `L1D_WAYS;
`else
  localparam int WAYS = 8;
`endif
  localparam int SETS = 256 / WAYS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);

  // codes
  localparam bit [1:0] SNOOP_READ = 2'd0;
  localparam bit [1:0] SNOOP_WRITE = 2'd1;
  localparam bit [1:0] SNOOP_EVICT = 2'd2;
  localparam bit [1:0] SNOOP_CONFIG = 2'd3;

  localparam bit [1:0] MISS_READ = 2'd0;
  localparam bit [1:0] MISS_OWN = 2'd1;
  localparam bit [1:0] MISS_REGAIN = 2'd2;

  localparam bit [1:0] GRANT_S = 2'd0;
  localparam bit [1:0] GRANT_E = 2'd1;
  localparam bit [1:0] GRANT_ONCE = 2'd2;

  localparam bit [1:0] CO_CASTOUT = 2'd0;
  localparam bit [1:0] CO_SNOOP_DATA = 2'd1;
  localparam bit [1:0] CO_CLEAN = 2'd2;
  localparam bit [1:0] CO_ONCE_WRITEBACK = 2'd3;

  localparam bit [1:0] OP_BEGIN = 2'd0;
  localparam bit [1:0] OP_COMMIT = 2'd1;
  localparam bit [1:0] OP_ABORT = 2'd2;
  localparam bit [1:0] OP_ACK = 2'd3;

  localparam bit KIND_ANSWER = 1'b0;
  localparam bit KIND_NOTICE = 1'b1;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_TX_ABORTED = 2'd1;

  localparam bit RESULT_ACCEPT = 1'b0;
  localparam bit RESULT_REJECT = 1'b1;

  localparam int LOAD_HIT_BOUND = 5;
  localparam int SNOOP_ANSWER_EDGES = 3;
  localparam int SNOOP_ANSWER_BOUND = 4;
  localparam int FILL_BUFFER = 4;

  typedef bit [1023:0] line_t;
  typedef bit [44:0] line_addr_t;

  typedef struct {
    bit         store;
    bit         tx;
    bit [51:0]  addr;
    bit [31:0]  be;
    bit [255:0] wdata;
    int         gap;
  } lsu_request_t;

  // run-wide state
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;
  longint now_edge = 0;
  bit verbose = 0;
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  bit [63:0] memory_seed = 64'h2545_f491_4f6c_dd1d;

  function automatic void tb_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR edge %0d: %s", now_edge, message);
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("edge %0d: %s", now_edge, message);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
    memory_seed = 64'h2545_f491_4f6c_dd1d ^ 64'(seed);
  endfunction

  // xorshift64*, so that runs repeat in every simulator
  function automatic bit [31:0] random32();
    bit [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // initial memory contents, a hash of the address
  function automatic bit [63:0] mix64(bit [63:0] value);
    value ^= value >> 33;
    value *= 64'hff51_afd7_ed55_8ccd;
    value ^= value >> 33;
    value *= 64'hc4ce_b9fe_1a85_ec53;
    value ^= value >> 33;
    return value;
  endfunction

  function automatic line_t initial_line(line_addr_t line);
    line_t data;
    for (int word = 0; word < 16; word++)
      data[64*word +: 64] = mix64({line, 4'(word)} ^ memory_seed);
    return data;
  endfunction

  // address fields
  function automatic line_addr_t line_of(bit [51:0] addr);
    return addr[51:7];
  endfunction

  function automatic int set_of_line(line_addr_t line);
    return int'(line[SET_BITS-1:0]);
  endfunction

  function automatic int set_of(bit [51:0] addr);
    return set_of_line(addr[51:7]);
  endfunction

  function automatic bit [51:0] line_base(line_addr_t line);
    return {line, 7'd0};
  endfunction

  // line address from a tag number and a set
  function automatic line_addr_t make_line(int tag_number, int set);
    bit [44:0] tag_part;
    tag_part = 45'h0_1234_5000 + 45'(tag_number);
    return (tag_part << SET_BITS) | 45'(set);
  endfunction

  function automatic bit [51:0] make_addr(int tag_number, int set, int word, int byte_offset = 0);
    return line_base(make_line(tag_number, set)) + 52'(word * 8 + byte_offset);
  endfunction

  // words a request touches
  function automatic bit [15:0] load_words(bit [51:0] addr);
    return 16'hf << (4 * addr[6:5]);
  endfunction

  function automatic bit [15:0] store_words(bit [51:0] addr, bit [31:0] be);
    bit [15:0] words;
    words = '0;
    for (int word = 0; word < 4; word++)
      if (be[8*word +: 8] != 0)
        words[4 * addr[6:5] + word] = 1'b1;
    return words;
  endfunction

  function automatic bit full_word_enables(bit [31:0] be);
    for (int word = 0; word < 4; word++)
      if (be[8*word +: 8] != 8'h00 && be[8*word +: 8] != 8'hff)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [255:0] block_of(line_t data, bit [51:0] addr);
    return data[256 * addr[6:5] +: 256];
  endfunction

  function automatic bit [255:0] rotate_block(bit [255:0] block, bit [4:0] shift);
    bit [511:0] doubled;
    doubled = {block, block};
    return doubled[8 * shift +: 256];
  endfunction

  function automatic line_t merge_store(line_t data, bit [51:0] addr, bit [31:0] be, bit [255:0] wdata);
    int base;
    base = 256 * addr[6:5];
    for (int i = 0; i < 32; i++)
      if (be[i])
        data[base + 8*i +: 8] = wdata[8*i +: 8];
    return data;
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_BEGIN: return "BEGIN";
      OP_COMMIT: return "COMMIT";
      OP_ABORT: return "ABORT";
      default: return "ACK";
    endcase
  endfunction

  function automatic string snoop_name(bit [1:0] snoop_type);
    case (snoop_type)
      SNOOP_READ: return "READ";
      SNOOP_WRITE: return "WRITE";
      SNOOP_EVICT: return "EVICT";
      default: return "CONFIG";
    endcase
  endfunction

endpackage
