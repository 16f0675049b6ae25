module l1d_state_array
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  localparam int SETS = 256 / WAYS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int WAY_BITS = $clog2(WAYS),
  localparam int LRU_BITS = WAYS - 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // access in S3; the set comes decoded from S2
  input  logic                                access_write_state,
  input  logic                                access_touch,
  input  logic [SETS-1:0]                     access_select,
  input  logic [WAY_BITS-1:0]                 access_way,
  input  logic [1:0]                          access_state,
  input  logic                                access_set_read,
  input  logic                                access_set_write,
  input  logic [WAYS-1:0]                     access_drop,

  // snoop decision
  input  logic                                snoop_update_valid,
  input  logic [SET_BITS-1:0]                 snoop_update_set,
  input  logic [WAY_BITS-1:0]                 snoop_update_way,
  input  logic [1:0]                          snoop_update_state,
  input  logic                                snoop_update_keep_tracking,

  // last fill beat
  input  logic                                install_valid,
  input  logic [SET_BITS-1:0]                 install_set,
  input  logic [WAY_BITS-1:0]                 install_way,
  input  logic [1:0]                          install_state,

  input  logic                                clean_done_valid,
  input  logic [SET_BITS-1:0]                 clean_done_set,
  input  logic [WAY_BITS-1:0]                 clean_done_way,

  input  logic                                commit_clear,
  input  logic                                abort_rollback,

  // S1 read for the way select of the next cycle, head of the skid buffer and replay candidate
  input  logic [SET_BITS-1:0]                 issue_head_set,
  output logic [WAYS-1:0]                     issue_head_valid,
  input  logic [SET_BITS-1:0]                 issue_replay_set,
  output logic [WAYS-1:0]                     issue_replay_valid,

  // S2 read and victim search
  input  logic [SET_BITS-1:0]                 lookup_set,
  output logic [WAYS-1:0]                     lookup_valid,
  output logic [WAYS-1:0]                     lookup_tracked,
  input  logic [WAYS-1:0]                     victim_allowed,
  output logic [WAY_BITS-1:0]                 victim_way,

  // S3 read: the lines of the set in S2 as they stand after this edge, registered
  input  logic [SET_BITS-1:0]                 decide_set,
  output logic [WAYS-1:0][1:0]                decide_state,
  output logic [WAYS-1:0]                     decide_tx_read,
  output logic [WAYS-1:0]                     decide_tx_write,

  // every line
  output logic [SETS-1:0][WAYS-1:0][1:0]      line_state,
  output logic [SETS-1:0][WAYS-1:0]           line_tx_read,
  output logic [SETS-1:0][WAYS-1:0]           line_tx_write
);

  logic [SETS-1:0][WAYS-1:0][1:0]    state_q;
  logic [SETS-1:0][WAYS-1:0]         read_q;
  logic [SETS-1:0][WAYS-1:0]         write_q;
  logic [SETS-1:0][LRU_BITS-1:0]     lru_q;
  logic [SETS-1:0][WAYS-1:0][1:0]    state_d;
  logic [SETS-1:0][WAYS-1:0]         read_d;
  logic [SETS-1:0][WAYS-1:0]         write_d;
  logic [SETS-1:0][LRU_BITS-1:0]     lru_d;

  // tree pseudo-LRU: a node bit of 1 sends the victim search to the upper half
  function automatic logic [LRU_BITS-1:0] plru_touch(input logic [LRU_BITS-1:0] bits,
                                                     input logic [WAY_BITS-1:0] way);
    logic [LRU_BITS-1:0] result;
    int unsigned node;
    result = bits;
    node = 0;
    for (int level = 0; level < WAY_BITS; level++) begin
      result[node] = !way[WAY_BITS-1-level];
      node = 2 * node + 1 + int'(way[WAY_BITS-1-level]);
    end
    return result;
  endfunction

  function automatic logic [WAY_BITS-1:0] plru_pick(input logic [LRU_BITS-1:0] bits,
                                                    input logic [WAYS-1:0] allowed);
    int unsigned node;
    int unsigned low;
    int unsigned span;
    logic lower_any;
    logic upper_any;
    logic go_upper;
    node = 0;
    low = 0;
    span = WAYS;
    for (int level = 0; level < WAY_BITS; level++) begin
      lower_any = 1'b0;
      upper_any = 1'b0;
      for (int unsigned w = 0; w < WAYS; w++) begin
        if (w >= low && w < low + span / 2) lower_any = lower_any | allowed[w];
        if (w >= low + span / 2 && w < low + span) upper_any = upper_any | allowed[w];
      end
      go_upper = bits[node] ? (upper_any || !lower_any) : (!lower_any && upper_any);
      node = 2 * node + 1 + int'(go_upper);
      if (go_upper) low = low + span / 2;
      span = span / 2;
    end
    return WAY_BITS'(low);
  endfunction

  // next state of one line: state in [3:2], tx_read in [1], tx_write in [0]. Accesses, snoops and
  // installs never meet on one line, except a clean whose line an access has evicted.
  function automatic logic [3:0] line_next(input logic [1:0] state,
                                           input logic       read,
                                           input logic       write,
                                           input logic       access_line,
                                           input logic       drop,
                                           input logic       set_read,
                                           input logic       set_write,
                                           input logic       clean_line,
                                           input logic       snoop_line,
                                           input logic       install_line);
    logic [1:0] other_state;
    logic       read_keep;
    logic       write_keep;
    logic [3:0] result;

    other_state = state;
    read_keep = read;
    write_keep = write;
    if (clean_line && state == MESI_M) other_state = MESI_E;
    if (snoop_line) begin
      other_state = snoop_update_state;
      if (!snoop_update_keep_tracking) begin
        read_keep = 1'b0;
        write_keep = 1'b0;
      end
    end
    if (install_line) other_state = install_state;

    if (abort_rollback && write) result[3:2] = MESI_I;
    else if (access_line) result[3:2] = drop ? MESI_I : access_state;
    else result[3:2] = other_state;

    if (abort_rollback || commit_clear) begin
      result[1:0] = 2'b00;
    end else begin
      result[1] = read_keep || set_read;
      result[0] = write_keep || set_write;
    end
    return result;
  endfunction

  // the access in S3, the snoop and the install decide late, so their way enables are formed once a
  // way and meet the set selects, which come from flops, next to the state flops
  logic [WAYS-1:0] access_way_write;
  logic [WAYS-1:0] access_way_read;
  logic [WAYS-1:0] access_way_written;
  logic [WAYS-1:0] snoop_way_update;
  logic [WAYS-1:0] install_way_update;
  logic [WAYS-1:0] clean_way_update;
  logic [SETS-1:0] snoop_set_match;
  logic [SETS-1:0] install_set_match;
  logic [SETS-1:0] clean_set_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      access_way_write[w] = (access_write_state && access_way == WAY_BITS'(w)) || access_drop[w];
      access_way_read[w] = access_set_read && access_way == WAY_BITS'(w);
      access_way_written[w] = access_set_write && access_way == WAY_BITS'(w);
      snoop_way_update[w] = snoop_update_valid && snoop_update_way == WAY_BITS'(w);
      install_way_update[w] = install_valid && install_way == WAY_BITS'(w);
      clean_way_update[w] = clean_done_valid && clean_done_way == WAY_BITS'(w);
    end
    for (int s = 0; s < SETS; s++) begin
      snoop_set_match[s] = snoop_update_set == SET_BITS'(s);
      install_set_match[s] = install_set == SET_BITS'(s);
      clean_set_match[s] = clean_done_set == SET_BITS'(s);
    end
  end

  always_comb begin
    lru_d = lru_q;

    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        {state_d[s][w], read_d[s][w], write_d[s][w]} = line_next(
          state_q[s][w], read_q[s][w], write_q[s][w],
          access_select[s] && access_way_write[w], access_drop[w],
          access_select[s] && access_way_read[w], access_select[s] && access_way_written[w],
          clean_set_match[s] && clean_way_update[w],
          snoop_set_match[s] && snoop_way_update[w],
          install_set_match[s] && install_way_update[w]);
      end

      // a new line becomes the most recent, so that it stays until its waiting requests have used it
      if (install_valid && install_set == SET_BITS'(s)) lru_d[s] = plru_touch(lru_d[s], install_way);
      if (access_touch && access_select[s]) lru_d[s] = plru_touch(lru_d[s], access_way);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      read_q <= '0;
      write_q <= '0;
      lru_q <= '0;
    end else begin
      state_q <= state_d;
      read_q <= read_d;
      write_q <= write_d;
      lru_q <= lru_d;
    end
  end

  // reads
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_valid[w] = state_q[lookup_set][w] != MESI_I;
      issue_head_valid[w] = state_q[issue_head_set][w] != MESI_I;
      issue_replay_valid[w] = state_q[issue_replay_set][w] != MESI_I;
    end
  end

  assign lookup_tracked = read_q[lookup_set] | write_q[lookup_set];
  assign victim_way = plru_pick(lru_q[lookup_set], victim_allowed);

  // lines of the set in S2 after this edge, so that S3 reads flops: the same next state as above, with
  // the set compares made against the S2 set
  logic [WAYS-1:0][1:0] decide_state_d;
  logic [WAYS-1:0]      decide_read_d;
  logic [WAYS-1:0]      decide_write_d;
  logic                 decide_access;

  assign decide_access = access_select[decide_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      {decide_state_d[w], decide_read_d[w], decide_write_d[w]} = line_next(
        state_q[decide_set][w], read_q[decide_set][w], write_q[decide_set][w],
        decide_access && access_way_write[w], access_drop[w],
        decide_access && access_way_read[w], decide_access && access_way_written[w],
        clean_set_match[decide_set] && clean_way_update[w],
        snoop_set_match[decide_set] && snoop_way_update[w],
        install_set_match[decide_set] && install_way_update[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_state <= '0;
      decide_tx_read <= '0;
      decide_tx_write <= '0;
    end else begin
      decide_state <= decide_state_d;
      decide_tx_read <= decide_read_d;
      decide_tx_write <= decide_write_d;
    end
  end

  // the registered lines are those of the flops
  logic [SET_BITS-1:0] decide_set_q;

  always_ff @(posedge clk) begin
    decide_set_q <= decide_set;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ($isunknown(decide_set_q) || decide_state == state_q[decide_set_q]);
      assert ($isunknown(decide_set_q) || decide_tx_read == read_q[decide_set_q]);
      assert ($isunknown(decide_set_q) || decide_tx_write == write_q[decide_set_q]);
    end
  end

  assign line_state = state_q;
  assign line_tx_read = read_q;
  assign line_tx_write = write_q;

endmodule
