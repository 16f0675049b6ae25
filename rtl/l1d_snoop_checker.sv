module l1d_snoop_checker
  import l1d_pkg::*;
#(
  parameter  int WAYS     = 8,
  localparam int SETS     = 256 / WAYS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                             clk,
  input  logic                             ready_rst_n,
  input  logic                             rst_n,

  // snoops and configuration packets from the l2
  input  logic                             l2_req_valid,
  output logic                             l2_req_ready,
  input  logic [1:0]                       l2_req_type,
  input  logic [SET_BITS-1:0]              l2_req_set,
  input  logic [WAY_BITS-1:0]              l2_req_way,
  input  logic [15:0]                      l2_req_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      l2_req_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             l2_rsp_valid,
  output logic                             l2_rsp_result,
  output logic                             l2_rsp_tracked,
  output logic                             l2_rsp_data,

  // mask array read port
  output logic                             mask_array_read_enable,
  output logic [SET_BITS-1:0]              mask_array_read_set,
  output logic [WAY_BITS-1:0]              mask_array_read_way,
  input  logic [15:0]                      mask_array_read_bits,
  input  logic [15:0]                      mask_array_write_bits,

  // mask write presented by the pipe in this cycle
  input  logic                             mask_write_valid,
  input  logic [SET_BITS-1:0]              mask_write_set,
  input  logic [WAY_BITS-1:0]              mask_write_way,
  input  logic [15:0]                      mask_write_read_bits,
  input  logic [15:0]                      mask_write_write_bits,
  input  logic                             mask_write_replace_read,
  input  logic                             mask_write_replace_write,
  input  logic [SET_BITS-1:0]              mask_write_next_set,
  input  logic [WAY_BITS-1:0]              mask_write_next_way,

  // transactional access in S3 on the decided way in the decision cycle
  input  logic                             snoop_access_valid,
  input  logic                             snoop_access_store,
  input  logic [15:0]                      snoop_access_words,

  // line state flops
  input  logic [SETS-1:0][WAYS-1:0][1:0]   line_state,
  input  logic [SETS-1:0][WAYS-1:0]        line_tx_read,
  input  logic [SETS-1:0][WAYS-1:0]        line_tx_write,

  // state change at the decision edge
  output logic                             snoop_update_valid,
  output logic [SET_BITS-1:0]              snoop_update_set,
  output logic [WAY_BITS-1:0]              snoop_update_way,
  output logic [1:0]                       snoop_update_state,
  output logic                             snoop_update_keep_tracking,
  output logic                             snoop_compare_valid,
  output logic [SET_BITS-1:0]              snoop_compare_set,
  output logic [WAY_BITS-1:0]              snoop_compare_way,
  output logic                             snoop_next_valid,
  output logic [SET_BITS-1:0]              snoop_next_set,
  output logic [WAY_BITS-1:0]              snoop_next_way,
  output logic                             snoop_capture_valid,
  output logic [SET_BITS-1:0]              snoop_capture_set,
  output logic [WAY_BITS-1:0]              snoop_capture_way,

  // transaction tracker
  input  logic                             tx_active,
  input  logic                             abort_rollback,
  input  logic [SETS-1:0][WAYS-1:0]        line_secured,
  input  logic                             secure_all,
  input  logic                             commit_securing,
  input  logic                             commit_scanning,
  output logic                             conflict_abort_valid,
  output logic [7:0]                       conflict_abort_code,
  output logic [SET_BITS-1:0]              conflict_abort_set,
  output logic [WAY_BITS-1:0]              conflict_abort_way,
  input  logic                             query_request_valid,
  input  logic [SET_BITS-1:0]              query_request_set,
  input  logic [WAY_BITS-1:0]              query_request_way,
  output logic                             query_accept,
  output logic                             query_result_valid,
  output logic [15:0]                      query_result_write_bits,

  // miss engine
  input  logic                             once_check_valid,
  input  logic [SET_BITS-1:0]              once_check_set,
  input  logic [WAY_BITS-1:0]              once_check_way,
  output logic                             once_check_accept,
  output logic                             once_check_done,
  output logic                             once_check_held,
  output logic                             once_check_writeback,
  output logic                             job_push_valid,
  output logic [SET_BITS-1:0]              job_push_set,
  output logic [WAY_BITS-1:0]              job_push_way,
  input  logic [2:0]                       job_count,
  input  logic                             snoop_given_up,
  input  logic                             snoop_clean_pending,
  input  logic                             once_clean_pending,
  input  logic                             snoop_fill_pending,
  input  logic [1:0]                       snoop_fill_state,
  output logic                             fill_override_valid,
  output logic [1:0]                       fill_override_state,

  // configuration
  output logic                             invert_parity
);

  localparam logic [1:0] OP_SNOOP  = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;
  localparam logic [1:0] OP_ONCE   = 2'd2;
  localparam logic [1:0] OP_QUERY  = 2'd3;

  // boundary capture
  logic                capture_valid;
  logic                capture_ready;
  logic [1:0]          capture_type;
  logic [SET_BITS-1:0] capture_set;
  logic [WAY_BITS-1:0] capture_way;
  logic [15:0]         capture_mask;
  logic [7:0]          capture_register;
  logic [7:0]          capture_value;

  always_ff @(posedge clk) begin
    capture_valid    <= l2_req_valid;
    capture_ready    <= l2_req_ready;
    capture_type     <= l2_req_type;
    capture_set      <= l2_req_set;
    capture_way      <= l2_req_way;
    capture_mask     <= l2_req_mask;
    capture_register <= l2_req_payload[31:24];
    capture_value    <= l2_req_payload[7:0];
  end

  // mask read cycle
  logic                b_valid;
  logic                a_valid;
  logic                a_snoop;
  logic                inject_query;
  logic                inject_once;
  logic [2:0]          b_load;

  assign a_valid      = capture_valid & capture_ready & rst_n;
  assign a_snoop      = a_valid & (capture_type != SNOOP_CONFIG);
  assign inject_query = ~a_valid & rst_n & query_request_valid;
  assign inject_once  = ~a_valid & rst_n & ~query_request_valid & once_check_valid;

  assign query_accept      = inject_query;
  assign once_check_accept = inject_once;

  assign mask_array_read_enable = a_snoop | inject_query;
  assign mask_array_read_set    = a_valid ? capture_set : query_request_set;
  assign mask_array_read_way    = a_valid ? capture_way : query_request_way;

  assign b_load = {a_valid, inject_query, inject_once};

  // the snoop or once check that decides in the next cycle
  assign snoop_next_valid = a_snoop | inject_once;
  assign snoop_next_set   = a_valid ? capture_set : once_check_set;
  assign snoop_next_way   = a_valid ? capture_way : once_check_way;

  // the snoop alone, without the once check
  assign snoop_capture_valid = a_snoop;
  assign snoop_capture_set   = capture_set;
  assign snoop_capture_way   = capture_way;

  // decision cycle registers
  logic [1:0]          b_op;
  logic [1:0]          b_type;
  logic [SET_BITS-1:0] b_set;
  logic [WAY_BITS-1:0] b_way;
  logic [15:0]         b_mask;
  logic [7:0]          b_register;
  logic [7:0]          b_value;
  logic [SETS-1:0][WAYS-1:0] b_line;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= |b_load;
    end
  end

  always_ff @(posedge clk) begin
    b_type     <= capture_type;
    b_mask     <= capture_mask;
    b_register <= capture_register;
    b_value    <= capture_value;
    case (b_load)
      3'b100: begin
        b_op  <= (capture_type == SNOOP_CONFIG) ? OP_CONFIG : OP_SNOOP;
        b_set <= capture_set;
        b_way <= capture_way;
      end
      3'b010: begin
        b_op  <= OP_QUERY;
        b_set <= query_request_set;
        b_way <= query_request_way;
      end
      default: begin
        b_op  <= OP_ONCE;
        b_set <= once_check_set;
        b_way <= once_check_way;
      end
    endcase
  end

  // the line flags are picked by a registered one-hot select, which keeps the wide set and way fanout out
  // of the decision cycle
  logic [SET_BITS-1:0] line_set_next;
  logic [WAY_BITS-1:0] line_way_next;

  assign line_set_next = a_valid ? capture_set : (inject_query ? query_request_set : once_check_set);
  assign line_way_next = a_valid ? capture_way : (inject_query ? query_request_way : once_check_way);

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        b_line[set][way] <= (line_set_next == SET_BITS'(set)) & (line_way_next == WAY_BITS'(way));
      end
    end
  end

  // mask writes of the last two cycles; their line compares are made a cycle ahead, against the operation
  // that decides next
  logic                held_write_valid;
  logic                held_target;
  logic                live_target;
  logic [15:0]         held_write_read_bits;
  logic [15:0]         held_write_write_bits;
  logic                held_write_replace_read;
  logic                held_write_replace_write;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      held_write_valid <= 1'b0;
    end else begin
      held_write_valid <= mask_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_target              <= (mask_write_set == line_set_next) & (mask_write_way == line_way_next);
    live_target              <= (mask_write_next_set == line_set_next) & (mask_write_next_way == line_way_next);
    held_write_read_bits     <= mask_write_read_bits;
    held_write_write_bits    <= mask_write_write_bits;
    held_write_replace_read  <= mask_write_replace_read;
    held_write_replace_write <= mask_write_replace_write;
  end

  logic        held_match;
  logic        live_match;
  logic [15:0] read_held;
  logic [15:0] write_held;
  logic [15:0] read_set_bits;
  logic [15:0] write_set_bits;

  assign held_match = held_write_valid & held_target;
  assign live_match = mask_write_valid & live_target;

  always_comb begin
    read_held  = mask_array_read_bits;
    write_held = mask_array_write_bits;
    if (held_match) begin
      read_held  = held_write_replace_read ? held_write_read_bits : (read_held | held_write_read_bits);
      write_held = held_write_replace_write ? held_write_write_bits : (write_held | held_write_write_bits);
    end
    read_set_bits  = read_held;
    write_set_bits = write_held;
    if (live_match) begin
      read_set_bits  = mask_write_replace_read ? mask_write_read_bits : (read_held | mask_write_read_bits);
      write_set_bits = mask_write_replace_write ? mask_write_write_bits : (write_held | mask_write_write_bits);
    end
  end

  // line flags, live
  logic       flag_read;
  logic       flag_write;
  logic [1:0] flag_state;
  logic       flag_secured;

  // while the commit's two scans run every owned written line counts as secured, since one taken between
  // them would be missed by the round and regained after lines above it
  always_comb begin
    flag_read    = 1'b0;
    flag_write   = 1'b0;
    flag_state   = MESI_I;
    flag_secured = secure_all | commit_scanning;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        flag_read    = flag_read | (b_line[set][way] & line_tx_read[set][way]);
        flag_write   = flag_write | (b_line[set][way] & line_tx_write[set][way]);
        flag_state   = flag_state | ({2{b_line[set][way]}} & line_state[set][way]);
        flag_secured = flag_secured | (b_line[set][way] & line_secured[set][way]);
      end
    end
  end

  // word compare
  logic       doomed;
  logic [1:0] state_now;
  logic       tracked_read;
  logic       tracked_write;
  logic       evict;
  logic       access_read;
  logic       access_write;
  logic       meets_read;
  logic       meets_access;
  logic       meets_write;
  logic       conflict_write;
  logic       conflict_read;
  logic       conflict;
  logic       secured_hit;
  logic [7:0] reject_count;
  logic [7:0] reject_limit;
  logic       at_limit;

  // a rollback edge invalidates every written line, so such a line counts as invalid here
  assign doomed = flag_write & abort_rollback;

  // a line that a miss entry fetches is judged in the state that it will be installed in, as far as it is
  // known: the granted state once the last beat has arrived, S before that unless a snoop has dropped it.
  // A once check's line was installed before, so a fetch into its way is a later miss that gave the line
  // up at its allocation. The check judges the state flops then and leaves them to that miss's install.
  always_comb begin
    if (doomed) begin
      state_now = MESI_I;
    end else if (snoop_fill_pending & (b_op == OP_SNOOP)) begin
      state_now = snoop_fill_state;
    end else begin
      state_now = flag_state;
    end
  end

  // a load in S3 sets its read bits at the decision edge. A store there is replayed after the snoop,
  // which counts its words as if it had written, so that a rejected snoop holds for the store's retry. When
  // the access is the first tracked one of its kind the mask bits are stale and only its own words count.
  assign access_read   = snoop_access_valid & ~snoop_access_store;
  assign access_write  = snoop_access_valid & snoop_access_store;
  assign tracked_read  = (flag_read | access_read) & tx_active;
  assign tracked_write = flag_write & tx_active;

  assign evict          = b_type == SNOOP_EVICT;
  assign meets_read     = evict | (|(b_mask & read_set_bits));
  assign meets_access   = evict | (|(b_mask & snoop_access_words));
  assign meets_write    = evict | (|(b_mask & write_set_bits));
  assign conflict_write = tx_active & ((flag_write & meets_write) | (access_write & meets_access));
  assign conflict_read  = tx_active & ((flag_read & meets_read) | (access_read & meets_access))
                        & (b_type != SNOOP_READ);
  assign conflict       = conflict_write | conflict_read;
  assign secured_hit    = flag_secured & tracked_write & ~conflict & state_now[1];
  assign at_limit       = reject_count >= reject_limit;

  // outcome of a snoop
  logic       is_snoop;
  logic       reject_counted;
  logic       abort_now;
  logic       reject;
  logic       from_modified;
  logic       served_data;
  logic       given_up_data;
  logic [1:0] served_state;

  assign is_snoop       = b_valid & (b_op == OP_SNOOP);
  assign reject_counted = conflict & ~at_limit;
  assign abort_now      = conflict & at_limit;
  assign reject         = reject_counted | secured_hit;
  assign from_modified  = (state_now == MESI_M) & ~tracked_write;
  assign given_up_data  = (state_now == MESI_I) & snoop_given_up;
  assign served_data    = from_modified | given_up_data;

  // a written line gives no data and goes to S with its words, or to I when its rollback is due
  always_comb begin
    if (tracked_write & abort_now) begin
      served_state = MESI_I;
    end else if (tracked_write | (b_type == SNOOP_READ)) begin
      served_state = (state_now == MESI_I) ? MESI_I : MESI_S;
    end else begin
      served_state = MESI_I;
    end
  end

  // a line granted once never stays E or M. A written line stays S with its tracking and is regained at
  // commit, and a line only read by the transaction stays S. A line that a plain store made M is written
  // back, and any other line is dropped; a dropped line keeps its flags in the invalid way.
  logic       is_once;
  logic       once_keep;
  logic       once_clean_wait;
  logic [1:0] once_state;
  logic       once_held;

  assign is_once    = b_valid & (b_op == OP_ONCE);
  assign once_keep  = tracked_write | (tracked_read & (state_now != MESI_M));

  // a line whose clean is pending stays M until the edge after the last CLEAN beat, which carries its data.
  // The check leaves the state alone, so that the clean's change to E still takes effect, and its entry
  // checks the line again once the clean is done.
  assign once_clean_wait = is_once & once_clean_pending;
  assign once_state      = (once_keep & (state_now != MESI_I)) ? MESI_S : MESI_I;

  // while the commit secures, an owned written line is left as it is and its entry checks it again after the
  // commit or abort. Kept in S it would be regained after lines above it that are already secured, out of the
  // REGAIN order, and the scan for lost lines may have passed it before it became secured itself.
  assign once_held = is_once & commit_securing & tracked_write & state_now[1];

  // state change
  assign snoop_compare_valid = is_snoop | is_once;
  assign snoop_compare_set   = b_set;
  assign snoop_compare_way   = b_way;

  assign snoop_update_valid         = ((is_snoop & ~reject) | (is_once & ~once_held & ~once_clean_wait))
                                      & ~snoop_fill_pending;
  assign snoop_update_set           = b_set;
  assign snoop_update_way           = b_way;
  assign snoop_update_state         = is_once ? once_state : served_state;
  assign snoop_update_keep_tracking = is_once | ~abort_now;

  // the entry installs what the snoop left of the line, the state flops stay as they are until then. Before
  // the last beat they hold I, or S for a line that keeps written words, which the snoop would not change.
  assign fill_override_valid = is_snoop & ~reject & snoop_fill_pending;
  assign fill_override_state = served_state;

  assign conflict_abort_valid = is_snoop & abort_now;
  assign conflict_abort_set   = b_set;
  assign conflict_abort_way   = b_way;

  always_comb begin
    if (evict) begin
      conflict_abort_code = ABORT_CACHE_OTHER;
    end else if (conflict_write) begin
      conflict_abort_code = ABORT_STORE_CONFLICT;
    end else begin
      conflict_abort_code = ABORT_FETCH_CONFLICT;
    end
  end

  // data read jobs for the castout buffer, except where a clean under way carries the data itself
  assign job_push_valid = is_snoop & ~reject & from_modified & ~snoop_clean_pending;
  assign job_push_set   = b_set;
  assign job_push_way   = b_way;

  assign once_check_done      = is_once;
  assign once_check_held      = once_held;
  assign once_check_writeback = is_once & ~once_keep & (state_now == MESI_M) & ~once_clean_wait;

  assign query_result_valid      = b_valid & (b_op == OP_QUERY);
  assign query_result_write_bits = write_set_bits;

  // reject counter
  always_ff @(posedge clk) begin
    if (~rst_n | ~tx_active) begin
      reject_count <= 8'd0;
    end else if (is_snoop & reject_counted & (reject_count != 8'hff)) begin
      reject_count <= reject_count + 8'd1;
    end
  end

  // answer, 3 cycles after the request
  logic config_write;

  assign config_write = b_valid & (b_op == OP_CONFIG);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      l2_rsp_valid <= 1'b0;
    end else begin
      l2_rsp_valid <= ready_rst_n & (is_snoop | config_write);
    end
  end

  always_ff @(posedge clk) begin
    l2_rsp_result  <= is_snoop & reject;
    l2_rsp_tracked <= is_snoop & (tracked_read | tracked_write | (access_write & tx_active)) & ~abort_now;
    l2_rsp_data    <= is_snoop & ~reject & served_data;
  end

  // ready: room for one data job for each snoop that can still arrive
  logic [3:0] data_jobs_possible;
  logic       internal_waiting;

  assign data_jobs_possible = {1'b0, job_count} + {3'd0, a_valid | inject_query | inject_once} + {3'd0, b_valid};

  // a waiting mask query or once check gets a free read cycle within two cycles
  assign internal_waiting = (query_request_valid & ~inject_query) | (once_check_valid & ~inject_once);

  always_ff @(posedge clk) begin
    l2_req_ready <= ready_rst_n & rst_n & (data_jobs_possible <= 4'd2) & ~internal_waiting;
  end

  // one operation a cycle enters the decision stage
  assert property (@(posedge clk) disable iff (!rst_n) (b_load & (b_load - 3'd1)) == 3'd0);

  // configuration registers
  l1d_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (config_write),
    .write_register (b_register),
    .write_value    (b_value),
    .reject_limit   (reject_limit),
    .invert_parity  (invert_parity)
  );

endmodule
