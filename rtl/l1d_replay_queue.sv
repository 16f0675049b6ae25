module l1d_replay_queue
  import l1d_pkg::*;
#(
  parameter int SLOTS = 16,
  parameter int ROW_BITS = 7,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // outcome of the access in S3
  input  logic                  s3_valid,
  input  logic                  s3_from_slot,
  input  logic [SLOT_BITS-1:0]  s3_slot,
  input  logic                  s3_wait,
  input  logic [1:0]            s3_wait_kind,
  input  logic [3:0]            s3_wait_id,
  input  logic                  s3_release_valid,
  input  logic [3:0]            s3_release_id,
  input  logic                  s3_keep_release,
  input  logic                  s3_killed,
  input  lsu_request_t          s3_request,

  // order check: slots of the line in S2, completed in S3 with the slot taken at the last edge
  input  logic [44:0]           s2_line,
  input  logic                  s3_same_line_as_previous,
  output logic                  s3_line_match,
  output logic                  s3_slot_pred_valid,
  output logic [COUNT_BITS-1:0] free_count,

  // next request to replay
  output logic                  candidate_valid,
  output logic [SLOT_BITS-1:0]  candidate_slot,
  output lsu_request_t          candidate_request,
  output logic [ROW_BITS-1:0]   candidate_row,
  output logic                  candidate_store,
  output logic                  candidate_partial,
  output logic                  candidate_killed,
  input  logic                  issue_take,

  input  logic [15:0]           entry_busy,
  input  logic [15:0]           entry_done,
  input  logic [15:0][44:0]     entry_line,
  input  logic                  abort_rollback,
  input  logic                  commit_clear,

  output logic [15:0]           replay_pending,
  output logic [15:0]           release_pending,
  output logic                  tx_store_waiting
);

  typedef enum logic [1:0] {
    SLOT_FREE     = 2'd0,
    SLOT_WAIT     = 2'd1,
    SLOT_READY    = 2'd2,
    SLOT_INFLIGHT = 2'd3
  } slot_state_t;

  slot_state_t  [SLOTS-1:0]                slot_state_q;
  logic         [SLOTS-1:0][1:0]           wait_kind_q;
  logic         [SLOTS-1:0][3:0]           wait_id_q;
  logic         [SLOTS-1:0]                pred_valid_q;
  logic         [SLOTS-1:0][SLOT_BITS-1:0] pred_slot_q;
  logic         [SLOTS-1:0][15:0]          released_by_q;
  logic         [SLOTS-1:0][15:0]          released_by_d;
  logic         [SLOTS-1:0]                killed_q;
  logic         [SLOTS-1:0]                partial_q;
  lsu_request_t [SLOTS-1:0]                request_q;
  logic         [15:0]                     busy_q;
  logic         [15:0]                     pending_q;
  logic                                    candidate_valid_q;
  logic         [SLOT_BITS-1:0]            candidate_slot_q;
  logic         [SLOTS-1:0]                candidate_onehot_q;
  logic         [ROW_BITS-1:0]             candidate_row_q;
  logic                                    candidate_store_q;
  logic                                    candidate_partial_q;

  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] line_match;
  logic [SLOTS-1:0] s2_match;
  logic [SLOTS-1:0] s3_match_q;
  logic [SLOTS-1:0] inserted_q;
  logic [SLOT_BITS-1:0] s3_tail_slot;
  logic [SLOTS-1:0] pointed;
  logic [SLOTS-1:0] insert_slot;
  logic             insert;
  logic             revoke;
  logic             release_any;
  logic             release_any_q;
  logic             done_any;
  logic [3:0]       done_id;
  logic [3:0]       done_next_id;
  logic [44:0]      done_line;
  logic [SLOTS-1:0] done_match;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] eligible_after;
  logic [SLOTS-1:0] candidate_pick;
  logic             candidate_found;
  logic [SLOT_BITS-1:0] candidate_next;
  logic             candidate_next_partial;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) occupied[i] = slot_state_q[i] != SLOT_FREE;
  end

  // same line, older requests, and the youngest of them
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      s2_match[i] = occupied[i] && request_q[i].addr[51:7] == s2_line;
      line_match[i] = occupied[i] && (s3_match_q[i] || (inserted_q[i] && s3_same_line_as_previous));
    end
    pointed = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (line_match[j] && pred_valid_q[j]) pointed[pred_slot_q[j]] = 1'b1;
    end
    s3_tail_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (line_match[i] && !pointed[i]) s3_tail_slot = SLOT_BITS'(i);
    end
  end

  assign s3_line_match = |line_match;
  assign s3_slot_pred_valid = pred_valid_q[s3_slot];

  always_comb begin
    free_count = '0;
    for (int i = 0; i < SLOTS; i++) free_count = free_count + COUNT_BITS'(!occupied[i]);
    insert_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!occupied[i]) insert_slot = SLOTS'(1) << i;
    end
  end

  assign insert = s3_valid && !s3_from_slot && s3_wait;
  assign revoke = s3_valid && s3_from_slot && s3_wait && s3_wait_kind != WAIT_NONE && !s3_keep_release;
  // anything that can free a victim way: a fill, a free entry, a protected way given up, cleared flags.
  // It wakes the waiting requests a cycle later, which also wakes a request that began to wait at the
  // same edge. A done entry wakes them again a cycle later (done_any): S3 still holds the entry's way
  // in that cycle, and a miss that met only this hold must look again.
  assign release_any = |entry_done || done_any || |(busy_q & ~entry_busy) || |(pending_q & ~release_pending)
                       || abort_rollback || commit_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) release_any_q <= 1'b0;
    else release_any_q <= release_any;
  end

  // one fill a cycle releases by line, a cycle after its entry_done; others release by their own wait
  always_comb begin
    done_next_id = '0;
    for (int e = 15; e >= 0; e--) begin
      if (entry_done[e]) done_next_id = 4'(e);
    end
    for (int i = 0; i < SLOTS; i++) done_match[i] = occupied[i] && request_q[i].addr[51:7] == done_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) done_any <= 1'b0;
    else done_any <= |entry_done;
  end

  always_ff @(posedge clk) begin
    done_id <= done_next_id;
    done_line <= entry_line[done_next_id];
  end

  // replay choice, one cycle ahead of the issue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = slot_state_q[i] == SLOT_READY
                    && (!pred_valid_q[i] || slot_state_q[pred_slot_q[i]] == SLOT_INFLIGHT);
    end
    if (candidate_valid_q) eligible = eligible & ~candidate_onehot_q;

    // round robin from the slot after the last choice, so that no line starves another
    for (int i = 0; i < SLOTS; i++) eligible_after[i] = eligible[i] && SLOT_BITS'(i) > candidate_slot_q;
    candidate_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (eligible[i]) candidate_pick = SLOTS'(1) << i;
    end
    if (|eligible_after) begin
      candidate_pick = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (eligible_after[i]) candidate_pick = SLOTS'(1) << i;
      end
    end
    candidate_found = |eligible;
    candidate_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (candidate_pick[i]) candidate_next = SLOT_BITS'(i);
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_slot = candidate_slot_q;
  // the request is selected by the one-hot copy of the choice, an and-or rather than a binary mux
  always_comb begin
    candidate_request = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (candidate_onehot_q[i]) candidate_request = candidate_request | request_q[i];
    end
  end

  assign candidate_row = candidate_row_q;
  assign candidate_store = candidate_store_q;
  assign candidate_partial = candidate_partial_q;
  assign candidate_killed = |(killed_q & candidate_onehot_q);

  // entries with requests waiting for their fill or released by it, and those released alone
  always_comb begin
    replay_pending = '0;
    release_pending = '0;
    tx_store_waiting = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state_q[i] == SLOT_WAIT && wait_kind_q[i] == WAIT_DONE) replay_pending[wait_id_q[i]] = 1'b1;
      if (occupied[i]) begin
        replay_pending = replay_pending | released_by_q[i];
        release_pending = release_pending | released_by_q[i];
      end
      if (occupied[i] && request_q[i].tx && request_q[i].store) tx_store_waiting = 1'b1;
    end
  end

  // entries whose fills released a request. A request counts for every busy entry that released it, the
  // first and each later fill of its line, so that no ONCE check of the line decides before the request
  // has passed S3 (a ONCE line must stay until its waiting requests are done, also those that go through a
  // clean or miss again because a snoop made the line S). A new release drops those of free entries.
  logic [15:0] released;

  always_comb begin
    released = '0;
    for (int i = 0; i < SLOTS; i++) begin
      released = released_by_q[i];
      if (slot_state_q[i] == SLOT_WAIT && wait_kind_q[i] == WAIT_DONE && entry_done[wait_id_q[i]]) begin
        released = (released & entry_busy) | 16'(1) << wait_id_q[i];
      end

      // a release lapses when its entry is taken again, or when a request of the line that waited
      // has to wait again, because the fill can then no longer be used
      released = released & ~(entry_busy & ~busy_q);
      if (revoke && line_match[i]) released = '0;

      // a fill releases every request of its line, whatever it waits for
      if (done_any && done_match[i]) released = (released & entry_busy) | 16'(1) << done_id;

      if (s3_valid && s3_from_slot && s3_slot == SLOT_BITS'(i)) begin
        if (!s3_wait) released = '0;
        else if (s3_release_valid) released = (released & entry_busy) | 16'(1) << s3_release_id;
        else if (s3_wait_kind != WAIT_NONE && !s3_keep_release) released = '0;
      end

      if (insert && insert_slot[i]) released = s3_release_valid ? 16'(1) << s3_release_id : '0;
      released_by_d[i] = released;
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state_q <= {SLOTS{SLOT_FREE}};
      wait_kind_q <= '0;
      wait_id_q <= '0;
      pred_valid_q <= '0;
      pred_slot_q <= '0;
      released_by_q <= '0;
      killed_q <= '0;
      busy_q <= '0;
      pending_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_slot_q <= '0;
    end else begin
      busy_q <= entry_busy;
      pending_q <= release_pending;
      released_by_q <= released_by_d;

      for (int i = 0; i < SLOTS; i++) begin
        // release of waiting slots
        if (slot_state_q[i] == SLOT_WAIT) begin
          case (wait_kind_q[i])
            WAIT_DONE: begin
              if (entry_done[wait_id_q[i]]) begin
                slot_state_q[i] <= SLOT_READY;
              end else if (!entry_busy[wait_id_q[i]]) begin
                slot_state_q[i] <= SLOT_READY;
              end
            end
            WAIT_FREE: if (!entry_busy[wait_id_q[i]]) slot_state_q[i] <= SLOT_READY;
            WAIT_ANY: if (release_any_q) slot_state_q[i] <= SLOT_READY;
            default: slot_state_q[i] <= SLOT_READY;
          endcase
        end

        if (issue_take && candidate_slot_q == SLOT_BITS'(i)) slot_state_q[i] <= SLOT_INFLIGHT;

        if (done_any && done_match[i] && slot_state_q[i] == SLOT_WAIT) slot_state_q[i] <= SLOT_READY;

        // a slot that leaves passes its place in the line order on
        if (s3_valid && s3_from_slot && !s3_wait && pred_valid_q[i] && pred_slot_q[i] == s3_slot) begin
          pred_valid_q[i] <= pred_valid_q[s3_slot];
          pred_slot_q[i] <= pred_slot_q[s3_slot];
        end

        // the access in S3 leaves or comes back
        if (s3_valid && s3_from_slot && s3_slot == SLOT_BITS'(i)) begin
          if (!s3_wait) begin
            slot_state_q[i] <= SLOT_FREE;
            pred_valid_q[i] <= 1'b0;
            killed_q[i] <= 1'b0;
          end else begin
            slot_state_q[i] <= s3_wait_kind == WAIT_NONE ? SLOT_READY : SLOT_WAIT;
            wait_kind_q[i] <= s3_wait_kind;
            wait_id_q[i] <= s3_wait_id;
            killed_q[i] <= killed_q[i] | s3_killed;
          end
        end

        if (insert && insert_slot[i]) begin
          slot_state_q[i] <= s3_wait_kind == WAIT_NONE ? SLOT_READY : SLOT_WAIT;
          wait_kind_q[i] <= s3_wait_kind;
          wait_id_q[i] <= s3_wait_id;
          pred_valid_q[i] <= |line_match;
          pred_slot_q[i] <= s3_tail_slot;
          killed_q[i] <= s3_killed;
        end

        // rollback: transactional requests stop waiting and answer in their line's order
        if (abort_rollback) begin
          if (insert && insert_slot[i]) begin
            if (s3_request.tx) begin
              killed_q[i] <= 1'b1;
              slot_state_q[i] <= SLOT_READY;
            end
          end else if (occupied[i] && request_q[i].tx) begin
            killed_q[i] <= 1'b1;
            if (slot_state_q[i] == SLOT_WAIT) slot_state_q[i] <= SLOT_READY;
            if (s3_valid && s3_from_slot && s3_slot == SLOT_BITS'(i) && s3_wait) slot_state_q[i] <= SLOT_READY;
          end
        end
      end

      if (!candidate_valid_q || issue_take) begin
        candidate_valid_q <= candidate_found;
        candidate_slot_q <= candidate_next;
      end
    end
  end

  // the one-hot is zero while no candidate is held, so it needs a clock only when a slot is found
  // or the candidate is taken
  logic candidate_load;
  logic candidate_clk;

  assign candidate_load = !rst_n || issue_take || (!candidate_valid_q && candidate_found);

  l1d_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (candidate_load),
    .test_enable(test_enable),
    .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) candidate_onehot_q <= '0;
    else candidate_onehot_q <= candidate_pick;
  end

  always_ff @(posedge clk) begin
    s3_match_q <= s2_match;
    inserted_q <= insert ? insert_slot : '0;
  end

  // fields that S1 needs early, taken from the slot when it is chosen; the partial word flag is
  // found once, when the request enters its slot
  logic s3_partial;

  always_comb begin
    s3_partial = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (|s3_request.be[8*w +: 8] && !(&s3_request.be[8*w +: 8])) s3_partial = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (insert && insert_slot[i]) partial_q[i] <= s3_partial;
    end
  end

  logic [ROW_BITS-1:0] candidate_next_row;
  logic                candidate_next_store;

  always_comb begin
    candidate_next_row = '0;
    candidate_next_store = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (candidate_pick[i]) begin
        candidate_next_row = candidate_next_row | request_q[i].addr[ROW_BITS+4:5];
        candidate_next_store = candidate_next_store | request_q[i].store;
      end
    end
  end

  assign candidate_next_partial = |(partial_q & candidate_pick);

  always_ff @(posedge clk) begin
    if (!candidate_valid_q || issue_take) begin
      candidate_row_q <= candidate_next_row;
      candidate_store_q <= candidate_next_store;
      candidate_partial_q <= candidate_next_partial;
    end
  end

  // requests
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    l1d_gated_register #(.WIDTH($bits(lsu_request_t))) u_request (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (insert && insert_slot[i]),
      .d          (s3_request),
      .q          (request_q[i])
    );
  end

  // admission keeps a slot for every new request in flight
  always_ff @(posedge clk) begin
    if (rst_n && insert) assert (|insert_slot);
    if (rst_n) assert (candidate_onehot_q == (candidate_valid_q ? SLOTS'(1) << candidate_slot_q : '0));
  end

endmodule
