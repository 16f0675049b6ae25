module l1d_tx_tracker
  import l1d_pkg::*;
#(
  parameter  int WAYS     = 8,
  localparam int SETS     = 256 / WAYS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int WAY_BITS = $clog2(WAYS),
  localparam int TAG_BITS = 45 - SET_BITS,
  localparam int ENTRIES  = 16
) (
  input  logic                             clk,
  input  logic                             ready_rst_n,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // commands from the core
  input  logic                             cmt_req_valid,
  output logic                             cmt_req_ready,
  input  logic [1:0]                       cmt_req_op,
  output logic                             cmt_rsp_valid,
  output logic                             cmt_rsp_kind,
  output logic [7:0]                       cmt_rsp_reason,
  output logic [51:0]                      cmt_rsp_addr,

  // transaction state
  output logic                             tx_active,
  output logic                             tx_aborted,
  output logic                             commit_clear,
  output logic                             abort_rollback,

  // pipe status
  input  logic                             tx_stores_in_flight,
  input  logic                             pipe_abort_valid,
  input  logic [7:0]                       pipe_abort_code,
  input  logic [51:0]                      pipe_abort_address,
  input  logic [SETS-1:0][WAYS-1:0][1:0]   line_state,
  input  logic [SETS-1:0][WAYS-1:0]        line_tx_write,

  // snoop checker
  input  logic                             conflict_abort_valid,
  input  logic [7:0]                       conflict_abort_code,
  input  logic [SET_BITS-1:0]              conflict_abort_set,
  input  logic [WAY_BITS-1:0]              conflict_abort_way,
  output logic [SETS-1:0][WAYS-1:0]        line_secured,
  output logic                             secure_all,
  output logic                             commit_securing,
  output logic                             commit_scanning,
  input  logic                             once_check_accept,
  input  logic                             once_check_done,

  // miss engine
  output logic                             tracker_tag_request_valid,
  output logic [SET_BITS-1:0]              tracker_tag_request_set,
  output logic [WAY_BITS-1:0]              tracker_tag_request_way,
  input  logic                             tracker_tag_request_accept,
  input  logic                             tracker_tag_done,
  input  logic [TAG_BITS-1:0]              tag_read_tag,
  output logic                             regain_request_valid,
  output logic [44:0]                      regain_request_line,
  output logic [WAY_BITS-1:0]              regain_request_way,
  input  logic                             regain_accept,
  input  logic [3:0]                       regain_accept_id,
  input  logic                             pipe_regain_busy,
  input  logic                             entries_held,
  input  logic [ENTRIES-1:0]               entry_done
);

  localparam int LINES = 256;

  // boundary capture and command queue
  logic       capture_valid;
  logic       capture_ready;
  logic [1:0] capture_op;
  logic       command_in;

  always_ff @(posedge clk) begin
    capture_valid <= cmt_req_valid;
    capture_ready <= cmt_req_ready;
    capture_op    <= cmt_req_op;
  end

  assign command_in = capture_valid & capture_ready & rst_n;

  logic [3:0][1:0] queue_op;
  logic [1:0]      queue_write;
  logic [1:0]      queue_read;
  logic [2:0]      queue_count;
  logic            command_take;
  logic [1:0]      command_op;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (command_in) begin
        queue_write <= queue_write + 2'd1;
      end
      if (command_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, command_in} - {2'd0, command_take};
    end
  end

  always_ff @(posedge clk) begin
    if (command_in) begin
      queue_op[queue_write] <= capture_op;
    end
  end

  assign command_op = queue_op[queue_read];

  // room for the command being captured and one more
  always_ff @(posedge clk) begin
    cmt_req_ready <= ready_rst_n & rst_n & ((queue_count + {2'd0, command_in}) <= 3'd2);
  end

  // commit steps
  typedef enum logic [3:0] {
    COMMIT_IDLE    = 4'd0,
    COMMIT_DRAIN   = 4'd1,
    COMMIT_SCAN    = 4'd2,
    COMMIT_TAG     = 4'd3,
    COMMIT_REGAIN  = 4'd4,
    COMMIT_WAIT    = 4'd5,
    COMMIT_CHECK   = 4'd6,
    COMMIT_ORDER   = 4'd7,
    COMMIT_COMPARE = 4'd8,
    COMMIT_YIELD   = 4'd9
  } commit_state_t;

  commit_state_t commit_state;
  logic [4:0]    depth;
  logic          aborted;
  logic [7:0]    abort_code;

  assign tx_active  = (depth != 5'd0) & ~aborted;
  assign tx_aborted = aborted;

  // block aborts, the snoop conflict first
  logic        abort_event;
  logic [7:0]  abort_event_code;
  logic        abort_event_tag;
  logic        regain_overflow;

  always_comb begin
    abort_event      = 1'b0;
    abort_event_code = pipe_abort_code;
    abort_event_tag  = 1'b0;
    if (tx_active & conflict_abort_valid) begin
      abort_event      = 1'b1;
      abort_event_code = conflict_abort_code;
      abort_event_tag  = 1'b1;
    end else if (tx_active & pipe_abort_valid) begin
      abort_event = 1'b1;
    end else if (tx_active & regain_overflow) begin
      abort_event      = 1'b1;
      abort_event_code = ABORT_STORE_OVERFLOW;
    end
  end

  // notice and answer waiting for the response register
  logic        notice_pending;
  logic        notice_tag_wanted;
  logic        notice_tag_asked;
  logic [7:0]  notice_code;
  logic [51:0] notice_address;
  logic [SET_BITS-1:0] notice_set;
  logic [WAY_BITS-1:0] notice_way;
  logic        answer_pending;
  logic [7:0]  answer_reason;
  logic        notice_send;
  logic        answer_send;

  assign notice_send = notice_pending & ~notice_tag_wanted;
  assign answer_send = answer_pending & ~notice_pending;

  // commands are taken one at a time, after the previous answer has left
  logic command_ready;
  logic nesting_abort;
  logic commit_start;
  logic commit_finish;
  logic core_abort;

  assign command_ready = (queue_count != 3'd0) & (commit_state == COMMIT_IDLE) & ~notice_pending
                       & ~answer_pending & ~abort_event & rst_n;
  assign command_take  = command_ready;
  assign nesting_abort = command_take & ~aborted & (command_op == CMT_BEGIN) & (depth == 5'd16);
  assign commit_start  = command_take & ~aborted & (command_op == CMT_COMMIT) & (depth == 5'd1);
  assign core_abort    = command_take & ~aborted & (command_op == CMT_ABORT) & (depth != 5'd0);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      depth          <= 5'd0;
      aborted        <= 1'b0;
      abort_code     <= 8'd0;
      abort_rollback <= 1'b0;
      commit_clear   <= 1'b0;
      answer_pending <= 1'b0;
      answer_reason  <= 8'd0;
    end else begin
      abort_rollback <= abort_event | nesting_abort | core_abort;
      commit_clear   <= commit_finish;
      if (answer_send) begin
        answer_pending <= 1'b0;
      end
      if (abort_event) begin
        depth      <= 5'd0;
        aborted    <= 1'b1;
        abort_code <= abort_event_code;
        if (commit_state != COMMIT_IDLE) begin
          answer_pending <= 1'b1;
          answer_reason  <= abort_event_code;
        end
      end else if (commit_finish) begin
        depth          <= 5'd0;
        answer_pending <= 1'b1;
        answer_reason  <= 8'd0;
      end else if (command_take) begin
        answer_pending <= ~nesting_abort & ~commit_start;
        answer_reason  <= aborted & (command_op != CMT_ACK) ? abort_code : 8'd0;
        if (aborted) begin
          if (command_op == CMT_ACK) begin
            aborted <= 1'b0;
          end
        end else begin
          case (command_op)
            CMT_BEGIN: begin
              if (depth == 5'd16) begin
                depth      <= 5'd0;
                aborted    <= 1'b1;
                abort_code <= ABORT_NESTING;
              end else begin
                depth <= depth + 5'd1;
              end
            end
            CMT_COMMIT: begin
              if (depth > 5'd1) begin
                depth <= depth - 5'd1;
              end
            end
            CMT_ABORT: begin
              depth <= 5'd0;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // conflict address: the tag of the snooped line, read from the tag array
  logic commit_tag_asked;
  logic notice_tag_request;

  assign notice_tag_request = notice_tag_wanted & ~notice_tag_asked & ~commit_tag_asked;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      notice_pending    <= 1'b0;
      notice_tag_wanted <= 1'b0;
      notice_tag_asked  <= 1'b0;
    end else begin
      if (abort_event | nesting_abort) begin
        notice_pending    <= 1'b1;
        notice_tag_wanted <= abort_event & abort_event_tag;
        notice_tag_asked  <= 1'b0;
      end else begin
        if (notice_send) begin
          notice_pending <= 1'b0;
        end
        if (notice_tag_request & tracker_tag_request_accept) begin
          notice_tag_asked <= 1'b1;
        end
        if (notice_tag_asked & tracker_tag_done) begin
          notice_tag_wanted <= 1'b0;
          notice_tag_asked  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_event | nesting_abort) begin
      notice_code <= abort_event ? abort_event_code : ABORT_NESTING;
      notice_set  <= conflict_abort_set;
      notice_way  <= conflict_abort_way;
    end
  end

  // the address does not wait for the snoop's decision: a pipe abort's address is taken whenever no notice
  // is pending, and a conflict later replaces it by the tag it reads
  logic notice_tag_taken;
  logic address_load;
  logic address_clk;

  assign notice_tag_taken = notice_tag_asked & tracker_tag_done;
  assign address_load     = (pipe_abort_valid & ~notice_pending) | nesting_abort | notice_tag_taken
                          | (regain_overflow & ~notice_pending);

  l1d_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (notice_tag_taken) begin
      notice_address <= {tag_read_tag, notice_set, 7'd0};
    end else if (nesting_abort) begin
      notice_address <= 52'd0;
    end else if (regain_overflow & ~pipe_abort_valid) begin
      notice_address <= {regain_request_line, 7'd0};
    end else begin
      notice_address <= pipe_abort_address;
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      cmt_rsp_valid <= 1'b0;
    end else begin
      cmt_rsp_valid <= ready_rst_n & (notice_send | answer_send);
    end
  end

  always_ff @(posedge clk) begin
    cmt_rsp_kind   <= notice_send ? RSP_NOTICE : RSP_ANSWER;
    cmt_rsp_reason <= notice_send ? notice_code : answer_reason;
    cmt_rsp_addr   <= notice_send ? notice_address : 52'd0;
  end

  // commit: regain lost written lines, the lowest line address first, then secure all and clear
  logic [LINES-1:0] written;
  logic [LINES-1:0] owned;
  logic [LINES-1:0] secured;
  logic [15:0]      scan_lost;
  logic [LINES-1:0] scan_candidates;
  logic [15:0]      scan_from_zero;
  logic             found;
  logic [7:0]       found_index;
  logic             any_lost;
  logic [7:0]       line_index;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      written[i] = line_tx_write[i / WAYS][i % WAYS];
      owned[i]   = line_state[i / WAYS][i % WAYS][1];
    end
  end

  // the scan resumes above the last line found; that bound is decoded from line_index into groups of 16
  // lines a cycle ahead, because line_index holds still from the tag read until the next scan, and
  // scan_lost and scan_from_zero keep one copy a group to limit their fanout
  logic [8:0]  resume;
  logic [15:0] resume_above;
  logic [15:0] resume_group;
  logic [15:0] resume_within;

  assign resume = {1'b0, line_index} + 9'd1;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      resume_above[group]  <= 5'(group) > resume[8:4];
      resume_group[group]  <= 5'(group) == resume[8:4];
      resume_within[group] <= 4'(group) >= resume[3:0];
    end
  end

  assign any_lost = |(written & ~owned);

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      scan_candidates[i] = (scan_lost[i / 16] ? (written[i] & ~owned[i]) : (written[i] & owned[i] & ~secured[i]))
                         & (scan_from_zero[i / 16] | resume_above[i / 16] | (resume_group[i / 16] & resume_within[i % 16]));
    end
  end

  // lowest candidate, as a tree over pairs
  for (genvar level = 1; level <= 8; level++) begin : g_level
    localparam int NODES = LINES >> level;

    logic [NODES-1:0]            any;
    logic [NODES-1:0][level-1:0] index;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node]   = scan_candidates[2 * node] | scan_candidates[2 * node + 1];
        assign index[node] = ~scan_candidates[2 * node];
      end else begin : g_pair
        assign any[node]   = g_level[level - 1].any[2 * node] | g_level[level - 1].any[2 * node + 1];
        assign index[node] = g_level[level - 1].any[2 * node] ? {1'b0, g_level[level - 1].index[2 * node]}
                                                               : {1'b1, g_level[level - 1].index[2 * node + 1]};
      end
    end
  end

  assign found       = g_level[8].any[0];
  assign found_index = g_level[8].index[0];

  logic [44:0] lowest_line;
  logic [7:0]  lowest_index;
  logic        lowest_valid;
  logic [3:0]  regain_id;
  logic [44:0] read_line;
  logic [TAG_BITS-1:0] read_tag;
  logic        read_below;
  logic        regain_taken;
  logic        drain_seen;
  logic        secure_one;
  logic [7:0]  secure_index;
  logic        regain_seen;

  logic take_tag;
  logic take_lowest;
  logic read_tag_clk;
  logic lowest_clk;

  assign read_line   = {read_tag, line_index[7:WAY_BITS]};
  assign take_tag    = (commit_state == COMMIT_TAG) & commit_tag_asked & tracker_tag_done;
  assign take_lowest = (commit_state == COMMIT_ORDER) & scan_lost[0] & (~lowest_valid | read_below);

  // the line address compare gets a cycle of its own
  always_ff @(posedge clk) begin
    read_below <= read_line < lowest_line;
  end

  l1d_clock_gate u_read_tag_gate (
    .clk         (clk),
    .enable      (take_tag),
    .test_enable (scan_en),
    .gated_clk   (read_tag_clk)
  );

  always_ff @(posedge read_tag_clk) begin
    read_tag <= tag_read_tag;
  end

  l1d_clock_gate u_lowest_gate (
    .clk         (clk),
    .enable      (take_lowest),
    .test_enable (scan_en),
    .gated_clk   (lowest_clk)
  );

  always_ff @(posedge lowest_clk) begin
    lowest_line  <= read_line;
    lowest_index <= line_index;
  end

  // a ONCE check that decides in this cycle or the next can leave a written line in S after any_lost
  // was read, and the clear would then commit it without a regain; the last check waits for it
  logic once_in_flight;

  assign once_in_flight = once_check_accept | once_check_done;
  assign commit_finish  = (commit_state == COMMIT_CHECK) & ~any_lost & ~once_in_flight & ~abort_event;

  always_ff @(posedge clk) begin
    if (~rst_n | abort_event) begin
      commit_state     <= COMMIT_IDLE;
      commit_tag_asked <= 1'b0;
      secure_all       <= 1'b0;
      commit_securing  <= 1'b0;
      commit_scanning  <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            commit_state <= COMMIT_DRAIN;
            drain_seen   <= 1'b0;
          end
        end
        COMMIT_DRAIN: begin
          drain_seen <= ~tx_stores_in_flight;
          if (drain_seen & ~tx_stores_in_flight) begin
            commit_state    <= COMMIT_SCAN;
            commit_securing <= 1'b1;
            commit_scanning <= 1'b1;
            lowest_valid    <= 1'b0;
          end
        end
        COMMIT_SCAN: begin
          if (found) begin
            if (~notice_tag_request) begin
              line_index   <= found_index;
              commit_state <= COMMIT_TAG;
            end
          end else if (scan_lost[0] & lowest_valid) begin
            // the securing scan starts, see the scan flags below
          end else if (scan_lost[0]) begin
            commit_state    <= COMMIT_CHECK;
            secure_all      <= 1'b1;
            commit_scanning <= 1'b0;
          end else begin
            commit_state    <= COMMIT_REGAIN;
            commit_scanning <= 1'b0;
          end
        end
        COMMIT_TAG: begin
          if (tracker_tag_request_accept & ~notice_tag_request) begin
            commit_tag_asked <= 1'b1;
          end
          if (take_tag) begin
            commit_tag_asked <= 1'b0;
            commit_state     <= COMMIT_COMPARE;
          end
        end
        COMMIT_COMPARE: begin
          commit_state <= COMMIT_ORDER;
        end
        COMMIT_ORDER: begin
          commit_state <= COMMIT_SCAN;
          if (take_lowest) begin
            lowest_valid <= 1'b1;
          end
        end
        COMMIT_REGAIN: begin
          if (regain_accept) begin
            regain_id    <= regain_accept_id;
            commit_state <= COMMIT_WAIT;
          end else if (pipe_regain_busy | regain_seen) begin
            commit_state <= COMMIT_YIELD;
          end
        end
        // a load or store of the pipe is regaining a lost line, or has regained one, which may be the chosen one
        COMMIT_YIELD: begin
          if (~pipe_regain_busy) begin
            commit_state    <= COMMIT_SCAN;
            commit_scanning <= 1'b1;
            lowest_valid    <= 1'b0;
          end
        end
        COMMIT_WAIT: begin
          if (entry_done[regain_id]) begin
            commit_state    <= COMMIT_SCAN;
            commit_scanning <= 1'b1;
            lowest_valid    <= 1'b0;
          end
        end
        COMMIT_CHECK: begin
          if (any_lost) begin
            secure_all      <= 1'b0;
            commit_state    <= COMMIT_SCAN;
            commit_scanning <= 1'b1;
            lowest_valid    <= 1'b0;
          end else if (~once_in_flight) begin
            secure_all      <= 1'b0;
            commit_securing <= 1'b0;
            commit_state    <= COMMIT_IDLE;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // scan flags, decoded from the conditions of the commit state machine
  logic scan_restart;
  logic scan_secure;
  logic scan_resume;
  logic scan_lost_clk;
  logic scan_from_zero_clk;

  assign scan_restart = rst_n & ~abort_event
                        & (((commit_state == COMMIT_DRAIN) & drain_seen & ~tx_stores_in_flight)
                           | ((commit_state == COMMIT_YIELD) & ~pipe_regain_busy)
                           | ((commit_state == COMMIT_WAIT) & entry_done[regain_id])
                           | ((commit_state == COMMIT_CHECK) & any_lost));
  assign scan_secure  = rst_n & ~abort_event & (commit_state == COMMIT_SCAN) & ~found & scan_lost[0] & lowest_valid;
  assign scan_resume  = rst_n & ~abort_event & (commit_state == COMMIT_ORDER);

  l1d_clock_gate u_scan_lost_gate (
    .clk         (clk),
    .enable      (scan_restart | scan_secure),
    .test_enable (scan_en),
    .gated_clk   (scan_lost_clk)
  );

  always_ff @(posedge scan_lost_clk) begin
    scan_lost <= {16{scan_restart}};
  end

  l1d_clock_gate u_scan_from_zero_gate (
    .clk         (clk),
    .enable      (scan_restart | scan_secure | scan_resume),
    .test_enable (scan_en),
    .gated_clk   (scan_from_zero_clk)
  );

  always_ff @(posedge scan_from_zero_clk) begin
    scan_from_zero <= {16{~scan_resume}};
  end

  assign tracker_tag_request_valid = notice_tag_request | ((commit_state == COMMIT_TAG) & ~commit_tag_asked);
  assign tracker_tag_request_set   = notice_tag_request ? notice_set : line_index[7:WAY_BITS];
  assign tracker_tag_request_way   = notice_tag_request ? notice_way : line_index[WAY_BITS-1:0];

  // a load or store that regained a line since the round's scan began may have regained the chosen one,
  // so the round yields and starts again rather than send a REGAIN for a line owned again
  always_ff @(posedge clk) begin
    if (~rst_n | scan_restart) begin
      regain_seen <= 1'b0;
    end else if (pipe_regain_busy) begin
      regain_seen <= 1'b1;
    end
  end

  assign regain_request_valid = (commit_state == COMMIT_REGAIN) & ~pipe_regain_busy & ~regain_seen;

  // with no miss entry free and one held by the commit itself until the clear, the regain could wait on
  // entries that wait on another commit, so the transaction aborts as a store overflow
  assign regain_overflow = regain_request_valid & ~regain_accept & entries_held;
  assign regain_request_line  = lowest_line;
  assign regain_request_way   = lowest_index[WAY_BITS-1:0];

  // owned lines below the line to regain are secured, and the regained line once its entry is taken.
  // The snoop checker honours a secured bit only while the line is owned, which for the regained line
  // starts with its last fill beat, so no snoop can take it between the install and entry_done.
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      regain_taken <= 1'b0;
    end else begin
      regain_taken <= (commit_state == COMMIT_REGAIN) & regain_accept;
    end
  end

  always_comb begin
    secure_one   = 1'b0;
    secure_index = line_index;
    if ((commit_state == COMMIT_ORDER) & ~scan_lost[0]) begin
      secure_one = read_below & owned[line_index];
    end
    if (regain_taken) begin
      secure_one   = 1'b1;
      secure_index = lowest_index;
    end
  end

  logic secured_change;
  logic secured_clear;
  logic secured_clk;

  // cleared a cycle after the commit or abort, when tx_active is already low and no snoop sees the bits
  assign secured_clear  = ~rst_n | abort_rollback | commit_clear;
  assign secured_change = secured_clear | secure_one;

  l1d_clock_gate u_secured_gate (
    .clk         (clk),
    .enable      (secured_change),
    .test_enable (scan_en),
    .gated_clk   (secured_clk)
  );

  always_ff @(posedge secured_clk) begin
    for (int i = 0; i < LINES; i++) begin
      secured[i] <= ~secured_clear & (secured[i] | (secure_one & (secure_index == 8'(i))));
    end
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_secured[i / WAYS][i % WAYS] = secured[i];
    end
  end

  // the ready flop keeps room for two commands in flight
  assert property (@(posedge clk) disable iff (!rst_n) !(command_in && (queue_count == 3'd4)));

  // one notice at a time
  assert property (@(posedge clk) disable iff (!rst_n) (abort_event | nesting_abort) |-> !notice_pending);

endmodule
