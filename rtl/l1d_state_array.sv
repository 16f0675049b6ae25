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

  // access in S3
  input  logic                                access_write_state,
  input  logic                                access_touch,
  input  logic [SET_BITS-1:0]                 access_set,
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

  // S2 read and victim search
  input  logic [SET_BITS-1:0]                 lookup_set,
  output logic [WAYS-1:0]                     lookup_valid,
  output logic [WAYS-1:0]                     lookup_tracked,
  input  logic [WAYS-1:0]                     victim_allowed,
  output logic [WAY_BITS-1:0]                 victim_way,

  // S3 read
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

  // next state; the access in S3 decides late, so its select sits next to the flops. Accesses,
  // snoops and installs never meet on one line, except a clean whose line an access has evicted.
  always_comb begin
    lru_d = lru_q;

    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic access_line;
        logic [1:0] other_state;
        logic read_keep;
        logic write_keep;

        access_line = access_set == SET_BITS'(s)
                      && ((access_write_state && access_way == WAY_BITS'(w)) || access_drop[w]);

        other_state = state_q[s][w];
        read_keep = read_q[s][w];
        write_keep = write_q[s][w];
        if (clean_done_valid && clean_done_set == SET_BITS'(s) && clean_done_way == WAY_BITS'(w)
            && state_q[s][w] == MESI_M) begin
          other_state = MESI_E;
        end
        if (snoop_update_valid && snoop_update_set == SET_BITS'(s) && snoop_update_way == WAY_BITS'(w)) begin
          other_state = snoop_update_state;
          if (!snoop_update_keep_tracking) begin
            read_keep = 1'b0;
            write_keep = 1'b0;
          end
        end
        if (install_valid && install_set == SET_BITS'(s) && install_way == WAY_BITS'(w)) begin
          other_state = install_state;
        end

        if (abort_rollback && write_q[s][w]) state_d[s][w] = MESI_I;
        else if (access_line) state_d[s][w] = access_drop[w] ? MESI_I : access_state;
        else state_d[s][w] = other_state;

        if (abort_rollback || commit_clear) begin
          read_d[s][w] = 1'b0;
          write_d[s][w] = 1'b0;
        end else begin
          read_d[s][w] = read_keep || (access_set_read && access_set == SET_BITS'(s) && access_way == WAY_BITS'(w));
          write_d[s][w] = write_keep || (access_set_write && access_set == SET_BITS'(s) && access_way == WAY_BITS'(w));
        end
      end

      // a new line becomes the most recent, so that it stays until its waiting requests have used it
      if (install_valid && install_set == SET_BITS'(s)) lru_d[s] = plru_touch(lru_d[s], install_way);
      if (access_touch && access_set == SET_BITS'(s)) lru_d[s] = plru_touch(lru_d[s], access_way);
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
    for (int w = 0; w < WAYS; w++) lookup_valid[w] = state_q[lookup_set][w] != MESI_I;
  end

  assign lookup_tracked = read_q[lookup_set] | write_q[lookup_set];
  assign victim_way = plru_pick(lru_q[lookup_set], victim_allowed);

  assign decide_state = state_q[decide_set];
  assign decide_tx_read = read_q[decide_set];
  assign decide_tx_write = write_q[decide_set];

  assign line_state = state_q;
  assign line_tx_read = read_q;
  assign line_tx_write = write_q;

endmodule
