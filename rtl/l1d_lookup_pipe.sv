module l1d_lookup_pipe
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter int STORE_BUFFER_DEPTH = 4,
  localparam int SETS = 256 / WAYS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int WAY_BITS = $clog2(WAYS),
  localparam int TAG_BITS = 45 - SET_BITS,
  localparam int SLOTS = 16,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // input register of the top
  input  logic                               in_valid,
  input  logic                               in_fresh,
  input  lsu_request_t                       in_request,
  output logic                               ready_next,

  // response, registered by the top
  output logic                               rsp_valid,
  output logic [7:0]                         rsp_tag,
  output logic [255:0]                       rsp_rdata,
  output logic [1:0]                         rsp_status,

  // tag array
  output logic [WAYS-1:0]                    tag_macro_enable,
  output logic [WAYS-1:0]                    tag_macro_write,
  output logic [SET_BITS-1:0]                tag_set,
  output logic [TAG_BITS-1:0]                tag_write_tag,
  input  logic [WAYS-1:0][TAG_BITS-1:0]      tag_read_tag,
  input  logic [WAYS-1:0]                    tag_parity_error,

  // data array
  output logic [WAYS-1:0][3:0]               data_macro_enable,
  output logic [WAYS-1:0][3:0]               data_macro_write,
  output logic [SET_BITS+1:0]                data_row,
  output logic [3:0][63:0]                   data_write_data,
  output logic [3:0][WAYS-1:0]               data_way_select,
  input  logic [255:0]                       data_read_data,

  // mask array write port, also bypassed by the snoop checker
  output logic                               mask_write_valid,
  output logic [SET_BITS-1:0]                mask_write_set,
  output logic [WAY_BITS-1:0]                mask_write_way,
  output logic [15:0]                        mask_write_read_bits,
  output logic [15:0]                        mask_write_write_bits,
  output logic                               mask_write_replace_read,
  output logic                               mask_write_replace_write,
  output logic [SET_BITS-1:0]                mask_write_next_set,
  output logic [WAY_BITS-1:0]                mask_write_next_way,

  // state array
  output logic [SET_BITS-1:0]                state_issue_head_set,
  input  logic [WAYS-1:0]                    state_issue_head_valid,
  output logic [SET_BITS-1:0]                state_issue_replay_set,
  input  logic [WAYS-1:0]                    state_issue_replay_valid,
  output logic [SET_BITS-1:0]                state_lookup_set,
  input  logic [WAYS-1:0]                    state_lookup_valid,
  input  logic [WAYS-1:0]                    state_lookup_tracked,
  output logic [WAYS-1:0]                    victim_allowed,
  input  logic [WAY_BITS-1:0]                victim_way,
  output logic [SET_BITS-1:0]                state_decide_set,
  input  logic [WAYS-1:0][1:0]               state_decide_state,
  input  logic [WAYS-1:0]                    state_decide_tx_read,
  input  logic [WAYS-1:0]                    state_decide_tx_write,
  output logic                               access_write_state,
  output logic                               access_touch,
  output logic [SETS-1:0]                    access_select,
  output logic [WAY_BITS-1:0]                access_way,
  output logic [1:0]                         access_state,
  output logic                               access_set_read,
  output logic                               access_set_write,
  output logic [WAYS-1:0]                    access_drop,
  output logic                               install_valid,
  output logic [SET_BITS-1:0]                install_set,
  output logic [WAY_BITS-1:0]                install_way,
  output logic [1:0]                         install_state,

  // miss engine
  output logic                               alloc_valid,
  output logic [3:0]                         alloc_id,
  output logic [44:0]                        alloc_line,
  output logic [WAY_BITS-1:0]                alloc_way,
  output logic [1:0]                         alloc_type,
  output logic [15:0]                        alloc_mask,
  output logic                               alloc_victim_dirty,
  input  logic [15:0]                        entry_busy,
  input  logic [15:0][44:0]                  entry_line,
  input  logic [15:0][SET_BITS-1:0]          entry_set,
  input  logic [15:0][WAY_BITS-1:0]          entry_way,
  input  logic [15:0]                        entry_done,
  input  logic [15:0][15:0]                  entry_load_cover,
  input  logic [15:0][15:0]                  entry_store_cover,
  input  logic [44:0]                        regain_line,
  output logic [15:0]                        replay_pending,

  input  logic                               array_request_valid,
  input  logic [1:0]                         array_request_kind,
  input  logic [SET_BITS-1:0]                array_request_set,
  input  logic [WAY_BITS-1:0]                array_request_way,
  input  logic [1:0]                         array_request_beat,
  input  logic [255:0]                       array_request_data,
  input  logic [3:0]                         array_request_word_enable,
  input  logic                               array_request_install,
  input  logic [TAG_BITS-1:0]                array_request_tag,
  input  logic [1:0]                         array_request_state,
  output logic                               array_grant,
  output logic                               castout_data_valid,
  output logic [255:0]                       castout_data,
  output logic                               tag_read_valid,
  output logic [TAG_BITS-1:0]                tag_read_result,

  // snoop in its mask read cycle; it decides in the next cycle (snoop_compare_* of the snoop checker)
  input  logic                               snoop_next_valid,
  input  logic [SET_BITS-1:0]                snoop_next_set,
  input  logic [WAY_BITS-1:0]                snoop_next_way,
  // transactional access in S3 on the way of the deciding snoop, and its words
  output logic                               snoop_access_valid,
  output logic                               snoop_access_store,
  output logic [15:0]                        snoop_access_words,

  // transaction tracker
  input  logic                               tx_active,
  input  logic                               tx_aborted,
  input  logic                               commit_clear,
  input  logic                               abort_rollback,
  input  logic                               secure_all,
  output logic                               tx_stores_in_flight,
  output logic                               pipe_abort_valid,
  output logic [7:0]                         pipe_abort_code,
  output logic [51:0]                        pipe_abort_address
);

  localparam int SB_COUNT_BITS = $clog2(STORE_BUFFER_DEPTH + 1);
  localparam int QUEUE_RESERVE = 6;

  function automatic logic [WAY_BITS-1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [WAY_BITS-1:0] result;
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) result = result | WAY_BITS'(w);
    end
    return result;
  endfunction

  function automatic logic [WAY_BITS-1:0] lowest_way(input logic [WAYS-1:0] vector);
    logic [WAY_BITS-1:0] result;
    result = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (vector[w]) result = WAY_BITS'(w);
    end
    return result;
  endfunction

  function automatic logic [15:0] beat_words(input logic [1:0] beat, input logic [3:0] words);
    return 16'(words) << (4 * beat);
  endfunction

  // skid buffer
  logic         head_valid;
  lsu_request_t head_request;
  logic         head_killed;
  logic         head_partial;
  logic         hold_valid;
  logic         hold_valid_next;
  logic         skid_tx_store;
  logic         take_head;

  l1d_skid_buffer u_skid_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .in_valid        (in_valid),
    .in_fresh        (in_fresh),
    .in_request      (in_request),
    .abort_rollback  (abort_rollback),
    .head_valid      (head_valid),
    .head_request    (head_request),
    .head_killed     (head_killed),
    .head_partial    (head_partial),
    .take            (take_head),
    .hold_valid      (hold_valid),
    .hold_valid_next (hold_valid_next),
    .tx_store_waiting(skid_tx_store)
  );

  // replay queue
  logic                        queue_wait;
  logic [1:0]                  queue_wait_kind;
  logic [3:0]                  queue_wait_id;
  logic                        queue_release_valid;
  logic [3:0]                  queue_release_id;
  logic                        queue_keep_release;
  logic                        queue_line_match;
  logic                        slot_pred_valid;
  logic [$clog2(SLOTS+1)-1:0]  queue_free_count;
  logic                        candidate_valid;
  logic [SLOT_BITS-1:0]        candidate_slot;
  lsu_request_t                candidate_request;
  logic [SET_BITS+1:0]         candidate_row;
  logic                        candidate_store;
  logic                        candidate_partial;
  logic                        candidate_killed;
  logic                        take_replay;
  logic                        queue_tx_store;
  logic [15:0]                 release_pending;

  // S2 and S3 registers
  logic                        s2_valid;
  lsu_request_t                s2_request;
  logic                        s2_from_slot;
  logic [SLOT_BITS-1:0]        s2_slot;
  logic                        s2_killed;
  logic                        s2_reads_data;
  logic                        s2_castout;
  logic                        s2_tag_read;
  logic [WAY_BITS-1:0]         s2_array_way;
  logic [3:0][WAYS-1:0]        s2_select;

  logic                        s3_valid;
  lsu_request_t                s3_request;
  logic                        s3_from_slot;
  logic [SLOT_BITS-1:0]        s3_slot;
  logic                        s3_killed;
  logic                        s3_stale;
  logic [44:0]                 s3_line;
  logic [15:0][SET_BITS-1:0]   filled_set;
  logic [15:0][WAY_BITS-1:0]   filled_way;
  logic [15:0]                 s3_busy_lines;
  logic                        s3_same_line_as_previous;
  logic [WAY_BITS-1:0]         s3_victim;
  logic [15:0]                 previous_alloc;
  logic [15:0]                 busy_before;
  logic [WAYS-1:0]             s3_hit;
  logic [WAY_BITS-1:0]         s3_hit_way;
  logic                        s3_same_set_as_previous;
  logic [15:0]                 s3_entry_same_set;
  logic [15:0]                 s3_done_same_set;
  logic [WAYS-1:0]             s3_protected;
  logic                        s3_snoop_same_set;
  logic [WAY_BITS-1:0]         s3_snoop_way;
  logic                        s3_snoop_tx;
  logic [15:0]                 s3_words;
  logic [15:0]                 s3_uncovered;
  logic [SETS-1:0]             s3_access_select;
  logic                        s3_castout;
  logic [WAYS-1:0]             s3_tag_match;
  logic [WAYS-1:0]             s3_parity;
  logic [255:0]                s3_data;

  // store buffer
  logic                        sb_insert;
  logic [255:0]                sb_insert_data;
  logic [3:0]                  sb_insert_banks;
  logic                        sb_insert_tx;
  logic                        drain_enable;
  logic                        drain_valid;
  logic [SET_BITS-1:0]         drain_set;
  logic [WAY_BITS-1:0]         drain_way;
  logic [1:0]                  drain_beat;
  logic [3:0]                  drain_bank_enable;
  logic [255:0]                drain_data;
  logic [3:0]                  forward_bank_valid;
  logic [255:0]                forward_data;
  logic                        sb_conflict;
  logic [SB_COUNT_BITS-1:0]    sb_pending;

  // S3 decision
  logic [SET_BITS-1:0]         s3_set;
  logic [WAY_BITS-1:0]         hit_way;

  l1d_store_buffer #(
    .WAYS (WAYS),
    .DEPTH(STORE_BUFFER_DEPTH)
  ) u_store_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .insert_valid      (sb_insert),
    .insert_tx         (sb_insert_tx),
    .insert_set        (s3_set),
    .insert_way        (hit_way),
    .insert_beat       (s3_request.addr[6:5]),
    .insert_bank_enable(sb_insert_banks),
    .insert_data       (sb_insert_data),
    .drain_enable      (drain_enable),
    .drain_valid       (drain_valid),
    .drain_set         (drain_set),
    .drain_way         (drain_way),
    .drain_beat        (drain_beat),
    .drain_bank_enable (drain_bank_enable),
    .drain_data        (drain_data),
    .forward_set       (s3_set),
    .forward_way       (hit_way),
    .forward_beat      (s3_request.addr[6:5]),
    .forward_bank_valid(forward_bank_valid),
    .forward_data      (forward_data),
    .conflict_set      (array_request_set),
    .conflict_way      (array_request_way),
    .conflict          (sb_conflict),
    .commit_clear      (commit_clear),
    .abort_rollback    (abort_rollback),
    .pending_count     (sb_pending)
  );

  // S1 arbitration; a cycle is stolen only while the hold entry is empty, so that an accepted
  // request meets at most one stolen cycle
  logic steal_ok;
  logic array_data_op;
  logic array_blocked;
  logic array_drain;
  logic forced_drain;
  logic head_store_blocked;
  logic fill_selected;
  logic s2_store;
  logic s3_store;
  logic s2_new;
  logic s3_new;
  logic room_full_q;
  logic room_partial_q;
  logic room_two_q;
  logic queue_room_q;
  logic candidate_ok;
  logic head_ok;
  logic lookup_go;
  lsu_request_t lookup_request;
  logic lookup_killed;
  logic lookup_store;
  logic lookup_reads;
  logic [SET_BITS+1:0] lookup_row;
  logic array_fill;
  logic array_castout;
  logic array_tag_read;
  logic array_install;
  logic [SET_BITS-1:0] lookup_set;

  assign steal_ok = rst_n && !hold_valid;
  assign array_data_op = array_request_kind == ARRAY_FILL_WRITE || array_request_kind == ARRAY_CASTOUT_READ;

  assign s2_store = s2_valid && s2_request.store;
  assign s3_store = s3_valid && s3_request.store;
  assign s2_new = s2_valid && !s2_from_slot;
  assign s3_new = s3_valid && !s3_from_slot;

  // a read-out or refill waits for stores of its set in S1 to S3 and in the store buffer; both checks
  // are taken from the last cycle, so a request for a new set and way waits one cycle for them
  logic                sb_conflict_q;
  logic                store_same_set_q;
  logic [SET_BITS-1:0] request_set_q;
  logic [WAY_BITS-1:0] request_way_q;
  logic                request_seen_q;
  logic                request_changed;
  logic                store_same_set;
  logic                array_conflict;

  assign store_same_set = (lookup_go && lookup_store && lookup_set == array_request_set)
                          || (s2_store && s2_request.addr[7 +: SET_BITS] == array_request_set)
                          || (s3_store && s3_set == array_request_set);
  assign request_changed = !request_seen_q || array_request_set != request_set_q || array_request_way != request_way_q;
  assign array_conflict = sb_conflict_q || store_same_set_q || request_changed;
  assign array_blocked = array_data_op && array_conflict;
  assign array_drain = array_request_valid && array_data_op && sb_conflict_q && !request_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) request_seen_q <= 1'b0;
    else request_seen_q <= array_request_valid;
  end

  always_ff @(posedge clk) begin
    sb_conflict_q <= sb_conflict;
    store_same_set_q <= store_same_set;
    request_set_q <= array_request_set;
    request_way_q <= array_request_way;
  end

  assign head_store_blocked = head_valid && head_request.store && !(head_partial ? room_partial_q : room_full_q);

  // the fill data goes to the macros whenever a fill may be granted, so the write data does not
  // wait for the rest of the arbitration; no store-buffer write can take that cycle. A cycle is
  // stolen only with the hold entry empty, so only a store in the input register can block it.
  logic input_partial;
  logic input_store_blocked;

  always_comb begin
    input_partial = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (|in_request.be[8*w +: 8] && !(&in_request.be[8*w +: 8])) input_partial = 1'b1;
    end
  end

  assign input_store_blocked = in_fresh && in_valid && in_request.store
                               && !(input_partial ? room_partial_q : room_full_q);
  assign fill_selected = steal_ok && array_request_valid && array_request_kind == ARRAY_FILL_WRITE
                         && !array_conflict && !input_store_blocked;

  assign array_grant = steal_ok && array_request_valid && !array_blocked && !(array_data_op && head_store_blocked);
  assign forced_drain = rst_n && drain_valid && (head_store_blocked || (steal_ok && array_drain));

  // a replayed store must leave room for a store waiting at the head, which would otherwise be
  // delayed twice
  assign candidate_ok = !candidate_store
                        || (head_valid && head_request.store ? room_two_q
                            : candidate_partial ? room_partial_q : room_full_q);
  assign head_ok = queue_room_q && !head_store_blocked;

  assign take_replay = steal_ok && !array_grant && !forced_drain && candidate_valid && candidate_ok;
  assign take_head = rst_n && !array_grant && !forced_drain && !take_replay && head_valid && head_ok;

  assign lookup_go = take_replay || take_head;
  assign lookup_request = take_replay ? candidate_request : head_request;
  assign lookup_killed = take_replay ? candidate_killed : head_killed;
  assign lookup_store = take_replay ? candidate_store : head_request.store;
  assign lookup_reads = take_replay ? !candidate_store || candidate_partial
                                    : take_head && (!head_request.store || head_partial);
  assign lookup_row = take_replay ? candidate_row : head_request.addr[SET_BITS + 6:5];
  assign lookup_set = lookup_row[SET_BITS+1:2];

  assign array_fill = array_grant && array_request_kind == ARRAY_FILL_WRITE;
  assign array_castout = array_grant && array_request_kind == ARRAY_CASTOUT_READ;
  assign array_tag_read = array_grant && array_request_kind == ARRAY_TAG_READ;
  assign array_install = array_fill && array_request_install;

  assign drain_enable = rst_n && drain_valid && !fill_selected && !lookup_reads && !array_castout;

  // room for one more store or new request in S1 during the next cycle; a store in S3 is counted
  // as entering the store buffer and a new request in S3 as taking a slot
  logic [31:0] pending_next;
  logic [31:0] stores_next;
  logic [31:0] new_next;

  always_comb begin
    pending_next = 32'(sb_pending) - 32'(drain_enable) + 32'(s3_store);
    stores_next = 32'(s2_store) + 32'(lookup_go && lookup_store);
    new_next = 32'(s2_new) + 32'(take_head);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_full_q <= 1'b0;
      room_partial_q <= 1'b0;
      room_two_q <= 1'b0;
      queue_room_q <= 1'b0;
    end else begin
      room_full_q <= pending_next - 32'(pending_next != 0) + stores_next + 1 <= STORE_BUFFER_DEPTH;
      room_partial_q <= pending_next + stores_next + 1 <= STORE_BUFFER_DEPTH;
      room_two_q <= pending_next + stores_next + 2 <= STORE_BUFFER_DEPTH;
      queue_room_q <= 32'(queue_free_count) - 32'(s3_new) > new_next;
    end
  end

  // macro drive
  always_comb begin
    tag_macro_enable = '0;
    tag_macro_write = '0;
    if (lookup_go) begin
      tag_macro_enable = '1;
    end else if (array_tag_read || array_install) begin
      tag_macro_enable[array_request_way] = 1'b1;
      tag_macro_write[array_request_way] = array_install;
    end
  end

  assign tag_set = lookup_go ? lookup_set : array_request_set;
  assign tag_write_tag = array_request_tag;

  always_comb begin
    data_macro_enable = '0;
    data_macro_write = '0;
    if (lookup_reads) begin
      data_row = lookup_row;
      data_macro_enable = '1;
    end else if (array_fill || array_castout) begin
      data_row = {array_request_set, array_request_beat};
      data_macro_enable[array_request_way] = array_castout ? 4'hF : array_request_word_enable;
      data_macro_write[array_request_way] = array_fill ? array_request_word_enable : 4'h0;
    end else begin
      data_row = {drain_set, drain_beat};
      if (drain_enable) begin
        data_macro_enable[drain_way] = drain_bank_enable;
        data_macro_write[drain_way] = drain_bank_enable;
      end
    end
    for (int b = 0; b < 4; b++) begin
      data_write_data[b] = fill_selected ? array_request_data[64*b +: 64] : drain_data[64*b +: 64];
    end
  end

  // way select of the next cycle: ways valid now, a superset of those valid in S2, because no line
  // becomes valid at this edge (an install takes the array cycle); the castout way alone for a read-out.
  // One copy a bank row, so that each row's select has its own driver.
  assign state_issue_head_set = head_request.addr[7 +: SET_BITS];
  assign state_issue_replay_set = candidate_row[SET_BITS+1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_select <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        s2_select[b] <= '0;
        if (lookup_reads) s2_select[b] <= take_replay ? state_issue_replay_valid : state_issue_head_valid;
        if (array_castout) s2_select[b][array_request_way] <= 1'b1;
      end
    end
  end

  assign install_valid = array_install;
  assign install_set = array_request_set;
  assign install_way = array_request_way;
  assign install_state = array_request_state;

  // S1 to S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_castout <= 1'b0;
      s2_tag_read <= 1'b0;
    end else begin
      s2_valid <= lookup_go;
      s2_castout <= array_castout;
      s2_tag_read <= array_tag_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_from_slot <= take_replay;
    s2_slot <= candidate_slot;
    s2_killed <= lookup_killed || abort_rollback;
    s2_reads_data <= lookup_reads;
    s2_array_way <= array_request_way;
  end

  // S2: tag compare and way select; the compare output feeds the data array select directly
  logic [SET_BITS-1:0] s2_set;
  logic [TAG_BITS-1:0] s2_tag;
  logic [WAYS-1:0]     tag_match;
  logic [WAYS-1:0]     hit_vector;
  logic                stale_now;

  assign s2_set = s2_request.addr[7 +: SET_BITS];

  // copies of the set for the state array reads and for the victim search, which start long paths
  logic [SET_BITS-1:0] s2_state_set;
  logic [SET_BITS-1:0] s2_victim_set;

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      s2_state_set <= lookup_set;
      s2_victim_set <= lookup_set;
    end
  end

  assign state_lookup_set = s2_state_set;
  assign state_decide_set = s2_state_set;

  // the compare takes its own copy of the tag, so that the other line checks of S2 do not load it
  logic s2_clk;

  l1d_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (lookup_go),
    .test_enable(test_enable),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_request <= lookup_request;
    s2_tag     <= lookup_request.addr[51 -: TAG_BITS];
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) tag_match[w] = tag_read_tag[w] == s2_tag;
  end

  // the select takes the compare as it is; the hit of S3 is qualified by the state of S2 apart from it
  always_comb begin
    for (int b = 0; b < 4; b++) data_way_select[b] = s2_select[b] & (tag_match | {WAYS{s2_castout}});
  end
  assign hit_vector = tag_match & state_lookup_valid;

  // read-out data leaves from the S3 data register, so the way select has one load
  assign castout_data_valid = s3_castout;
  assign castout_data = s3_data;
  assign tag_read_valid = s2_tag_read;
  assign tag_read_result = tag_read_tag[s2_array_way];

  // a line installed while the access sat in S2 was compared against the old tag
  assign stale_now = array_install && array_request_set == s2_set;

  // S2: checks that need only flops, finished in S3 with what changed at the last edge
  logic [44:0]     s2_line;
  logic [15:0]     s2_busy_lines;
  logic [WAYS-1:0] s2_busy_ways;
  logic [WAYS-1:0] s2_protected_ways;

  assign s2_line = s2_request.addr[51:7];

  always_comb begin
    for (int e = 0; e < 16; e++) s2_busy_lines[e] = entry_busy[e] && entry_line[e] == s2_line;
    s2_busy_ways = '0;
    s2_protected_ways = '0;
    for (int e = 0; e < 16; e++) begin
      if (entry_busy[e] && entry_set[e] == s2_victim_set) s2_busy_ways[entry_way[e]] = 1'b1;
      if (release_pending[e] && filled_set[e] == s2_victim_set) s2_protected_ways[filled_way[e]] = 1'b1;
    end
  end

  // victim for a miss, checked again in S3 against the live flags
  assign victim_allowed = ~state_lookup_tracked & ~s2_busy_ways & ~s2_protected_ways;

  // words of the access, and whether it is a live transactional access to the set of the snoop that decides
  // while it is in S3; both are registered for the snoop's compare
  logic [3:0]  s2_store_banks;
  logic [15:0] s2_words;

  always_comb begin
    for (int w = 0; w < 4; w++) s2_store_banks[w] = |s2_request.be[8*w +: 8];
  end

  assign s2_words = beat_words(s2_request.addr[6:5], s2_request.store ? s2_store_banks : 4'hF);

  // a replayed request that passes a filled entry of its line with words outside its grant
  logic [15:0] s2_uncovered;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      s2_uncovered[e] = s2_from_slot && s2_busy_lines[e]
                        && |(s2_words & ~(s2_request.store ? entry_store_cover[e] : entry_load_cover[e]));
    end
  end

  // S2 to S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_castout <= 1'b0;
      s3_snoop_tx <= 1'b0;
      previous_alloc <= '0;
      busy_before <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_castout <= s2_castout;
      s3_snoop_tx <= s2_valid && s2_request.tx && !(s2_killed || abort_rollback) && snoop_next_valid
                     && snoop_next_set == s2_set;
      previous_alloc <= alloc_valid ? 16'(1) << alloc_id : '0;
      busy_before <= entry_busy;
    end
  end

  always_ff @(posedge clk) begin
    s3_words <= s2_words;
    s3_uncovered <= s2_uncovered;
  end

  always_ff @(posedge clk) begin
    s3_from_slot <= s2_from_slot;
    s3_slot <= s2_slot;
    // only a transactional request of the aborted transaction is marked; a plain one keeps its place
    s3_killed <= s2_request.tx && (s2_killed || abort_rollback);
    s3_stale <= stale_now;
    s3_busy_lines <= s2_busy_lines;
    s3_same_line_as_previous <= s2_line == s3_line;
    s3_same_set_as_previous <= s2_set == s3_set;
    for (int e = 0; e < 16; e++) begin
      s3_entry_same_set[e] <= entry_set[e] == s2_set;
      s3_done_same_set[e] <= entry_done[e] && entry_set[e] == s2_set;
    end
    s3_protected <= s2_protected_ways;
    s3_snoop_same_set <= snoop_next_valid && snoop_next_set == s2_set;
    s3_snoop_way <= snoop_next_way;
    s3_victim <= victim_way;
    s3_hit <= hit_vector;
    s3_hit_way <= way_index(hit_vector);
    for (int s = 0; s < SETS; s++) begin
      s3_access_select[s] <= s2_set == SET_BITS'(s);
    end
    s3_tag_match <= tag_match;
    // a way filled while the access sat in S2 was read with its old tag, so its parity does not count
    s3_parity <= tag_parity_error & state_lookup_valid;
  end

  l1d_gated_register #(.WIDTH($bits(lsu_request_t))) u_s3_request (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (s2_valid),
    .d          (s2_request),
    .q          (s3_request)
  );

  l1d_gated_register #(.WIDTH(256)) u_s3_data (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     ((s2_valid && s2_reads_data) || s2_castout),
    .d          (data_read_data),
    .q          (s3_data)
  );

  // S3: forwarding, alignment and merge
  logic [1:0]   s3_beat;
  logic [255:0] s3_block;
  logic [255:0] aligned;
  logic [255:0] merged;
  logic [3:0]   store_banks;
  logic [15:0]  load_words;
  logic [15:0]  store_words;

  assign s3_set = s3_request.addr[7 +: SET_BITS];
  assign s3_line = s3_request.addr[51:7];
  assign s3_beat = s3_request.addr[6:5];
  assign hit_way = s3_hit_way;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      s3_block[64*b +: 64] = forward_bank_valid[b] ? forward_data[64*b +: 64] : s3_data[64*b +: 64];
    end
  end

  l1d_load_align u_load_align (
    .block  (s3_block),
    .offset (s3_request.addr[4:0]),
    .aligned(aligned)
  );

  l1d_store_merge u_store_merge (
    .block      (s3_block),
    .store_data (s3_request.wdata),
    .byte_enable(s3_request.be),
    .merged     (merged),
    .word_enable(store_banks)
  );

  assign load_words = beat_words(s3_beat, 4'hF);
  assign store_words = beat_words(s3_beat, store_banks);

  // S3: decision from the live state flops
  logic [15:0]         done_seen;
  logic                abort_pending;
  logic [WAYS-1:0]     valid_ways;
  logic [WAYS-1:0]     tracked_ways;
  logic [WAYS-1:0]     busy_ways;
  logic [WAYS-1:0]     reuse_ways;
  logic [WAYS-1:0]     protected_ways;
  logic [15:0]         busy_lines;
  logic                busy_match;
  logic [15:0]         passed_lines;
  logic [15:0]         uncovered_lines;
  logic [3:0]          uncovered_id;
  logic [3:0]          busy_id;
  logic                order_wait;
  logic [1:0]          way_state;
  logic                present;
  logic                line_read;
  logic                line_write;
  logic                line_lost;
  logic                aborted;
  logic                tx_mode;
  logic                cancel;
  logic [WAYS-1:0]     parity_ways;
  logic                parity_tracked;
  logic                id_found;
  logic [3:0]          free_id;
  logic [WAY_BITS-1:0] reuse_way;
  logic [WAYS-1:0]     victims_now;
  logic                plain_store_written;
  logic [15:0]         tracker_new;
  logic                regain_same_set;
  logic                regain_same_line;

  // an entry that became busy at the last edge is the access ahead's or the tracker's REGAIN. The
  // tracker holds the line of its REGAIN in flops until that entry is done, so the access compares
  // its own line with them here rather than in S2.
  assign tracker_new = entry_busy & ~busy_before & ~previous_alloc;
  assign regain_same_set = s3_set == regain_line[SET_BITS-1:0];
  assign regain_same_line = s3_line == regain_line;

  // ways of the set with a busy entry: the set compare is made in S2, and for an entry taken at the
  // last edge in S3
  logic [15:0] busy_here;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      busy_here[e] = entry_busy[e] && (busy_before[e] ? s3_entry_same_set[e]
                                       : previous_alloc[e] ? s3_same_set_as_previous : regain_same_set);
    end
    for (int w = 0; w < WAYS; w++) begin
      valid_ways[w] = state_decide_state[w] != MESI_I;
      busy_ways[w] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        if (busy_here[e] && entry_way[e] == WAY_BITS'(w)) busy_ways[w] = 1'b1;
      end
    end
    // a way just filled stays until the requests released by its fill have used it; taken from S2,
    // with a fill done at the last edge added, so that a protection may outlast its requests by a cycle
    protected_ways = s3_protected;
    for (int e = 0; e < 16; e++) begin
      if (s3_done_same_set[e]) protected_ways[filled_way[e]] = 1'b1;
    end
    tracked_ways = state_decide_tx_read | state_decide_tx_write;
    reuse_ways = s3_tag_match & ~valid_ways & ~busy_ways;
    reuse_way = lowest_way(reuse_ways);
    victims_now = ~tracked_ways & ~busy_ways & ~protected_ways;
    parity_ways = s3_parity & valid_ways;
    parity_tracked = |(parity_ways & tracked_ways);

    // busy entries of the line: found in S2, plus the one the access ahead allocated; a request that
    // waited in the queue passes entries of its line that are done but still busy, so that only
    // requests younger than every waiting one wait for such an entry to be free
    busy_id = '0;
    for (int e = 0; e < 16; e++) begin
      busy_lines[e] = entry_busy[e] && (s3_busy_lines[e] || (previous_alloc[e] && s3_same_line_as_previous)
                                        || (tracker_new[e] && regain_same_line))
                      && !(s3_from_slot && done_seen[e]);
      passed_lines[e] = entry_busy[e] && s3_busy_lines[e] && s3_from_slot && done_seen[e];
      if (busy_lines[e]) busy_id = 4'(e);
    end
    busy_match = |busy_lines;

    uncovered_id = '0;
    for (int e = 0; e < 16; e++) begin
      uncovered_lines[e] = s3_uncovered[e] && entry_busy[e] && done_seen[e];
      if (uncovered_lines[e]) uncovered_id = 4'(e);
    end

    free_id = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!entry_busy[e]) free_id = 4'(e);
    end
    id_found = !(&entry_busy);
  end

  assign order_wait = s3_from_slot ? slot_pred_valid : queue_line_match;
  // the hit is one-hot, so the hit way's state is an and-or
  always_comb begin
    way_state = '0;
    for (int w = 0; w < WAYS; w++) way_state = way_state | (state_decide_state[w] & {2{s3_hit[w]}});
  end

  assign present = |(s3_hit & valid_ways);
  assign line_read = |(s3_hit & state_decide_tx_read);
  assign line_write = |(s3_hit & state_decide_tx_write);

  // only the written words of a written line that lost ownership are current, so a load of it
  // regains the line first
  logic [WAYS-1:0] lost_ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++) lost_ways[w] = state_decide_state[w] == MESI_S && state_decide_tx_write[w];
  end

  assign line_lost = |(s3_hit & lost_ways);
  // an abort raised in the cycle a commit finishes is not taken, so a pending abort counts only while the
  // transaction is still active
  assign aborted = s3_request.tx && (s3_killed || tx_aborted || (abort_pending && tx_active) || abort_rollback);
  assign tx_mode = s3_request.tx && tx_active && !aborted;

  // a plain store must not write a line that a rollback would invalidate, including in the rollback
  // cycle itself; it aborts the transaction and is replayed on the rolled-back line
  assign plain_store_written = s3_request.store && !s3_request.tx && (tx_active || abort_rollback)
                               && |(s3_tag_match & state_decide_tx_write);

  // a store to the line a snoop decides on now is replayed after the snoop, and so is a miss or a parity
  // drop, which may change any way of the set. A load that hits goes on ahead of the snoop. The snoop counts
  // the words of a transactional access to its way either way. The snoop's set was compared in S2, in its
  // mask read cycle.
  assign cancel = s3_snoop_same_set && (!present || |parity_ways || (s3_request.store && s3_snoop_way == hit_way));

  assign snoop_access_valid = s3_snoop_tx && |s3_hit && s3_snoop_way == hit_way;
  assign snoop_access_store = s3_request.store;
  assign snoop_access_words = s3_words;

  logic               respond;
  logic [1:0]         respond_status;
  logic               abort_raise;
  logic [7:0]         abort_code;
  logic               mask_write;
  logic [15:0]        mask_read_bits;
  logic [15:0]        mask_write_bits;
  logic               mask_replace_read;
  logic               mask_replace_write;

  always_comb begin
    respond = 1'b0;
    respond_status = STATUS_OK;
    queue_wait = 1'b0;
    queue_wait_kind = WAIT_NONE;
    queue_wait_id = '0;
    queue_release_valid = 1'b0;
    queue_release_id = '0;
    queue_keep_release = 1'b0;
    alloc_valid = 1'b0;
    alloc_id = free_id;
    alloc_line = s3_line;
    alloc_way = hit_way;
    alloc_type = s3_request.store ? MISS_OWN : MISS_READ;
    alloc_mask = s3_request.store ? store_words : load_words;
    alloc_victim_dirty = 1'b0;
    access_write_state = 1'b0;
    access_touch = 1'b0;
    access_way = hit_way;
    access_state = MESI_M;
    access_set_read = 1'b0;
    access_set_write = 1'b0;
    access_drop = '0;
    sb_insert = 1'b0;
    sb_insert_tx = tx_mode;
    abort_raise = 1'b0;
    abort_code = ABORT_NONE;
    mask_write = 1'b0;
    mask_read_bits = '0;
    mask_write_bits = '0;
    mask_replace_read = 1'b0;
    mask_replace_write = 1'b0;

    if (s3_valid) begin
      if (aborted) begin
        // answered in its line's order, after the older requests of the line
        if (order_wait) begin
          queue_wait = 1'b1;
        end else begin
          respond = 1'b1;
          respond_status = STATUS_TX_ABORTED;
        end
      end else if (cancel) begin
        queue_wait = 1'b1;
      end else if (|parity_ways) begin
        // tag parity: abort on a tracked line, else drop the lines and look again. While secure_all the
        // commit may clear the flags in this cycle and the abort is then not taken, so a transactional
        // request is replayed and finds out which of the two happened, here and on overflow below. So is
        // one with an older request of its line still waiting, to be answered in the line's order.
        if (parity_tracked && tx_active) begin
          abort_raise = !abort_pending;
          abort_code = s3_request.store ? ABORT_CACHE_STORE : ABORT_CACHE_FETCH;
          if (tx_mode && !secure_all && !order_wait) begin
            respond = 1'b1;
            respond_status = STATUS_TX_ABORTED;
          end else begin
            queue_wait = 1'b1;
          end
        end else begin
          access_drop = parity_ways;
          queue_wait = 1'b1;
        end
      end else if (busy_match) begin
        queue_wait = 1'b1;
        if (entry_done[busy_id]) begin
          queue_release_valid = 1'b1;
          queue_release_id = busy_id;
        end else begin
          queue_wait_kind = done_seen[busy_id] ? WAIT_FREE : WAIT_DONE;
          queue_wait_id = busy_id;
        end
      end else if (order_wait || (s3_stale && !present)) begin
        queue_wait = 1'b1;
      end else if (|uncovered_lines) begin
        // the grant does not cover the request's words: it waits until the entry is free and then
        // misses or upgrades with its own words. Its release lapses, so the ONCE check can go on.
        queue_wait = 1'b1;
        queue_wait_kind = WAIT_FREE;
        queue_wait_id = uncovered_id;
      end else if (plain_store_written) begin
        abort_raise = tx_active && !abort_pending;
        abort_code = ABORT_STORE_CONFLICT;
        queue_wait = 1'b1;
      end else if (!s3_request.store && present && !line_lost) begin
        // load hit
        respond = 1'b1;
        access_touch = 1'b1;
        if (tx_mode) begin
          access_set_read = 1'b1;
          mask_write = 1'b1;
          mask_read_bits = load_words;
          mask_replace_read = !line_read;
        end
      end else if (present && (!s3_request.store || way_state == MESI_S
                   || (way_state == MESI_M && tx_mode && !line_write))) begin
        // upgrade, regain of a line that lost ownership (for a load or a store), or clean before the
        // first transactional store. Without a free entry the request gives up its releases, because each
        // later fill that released it holds its entry in the ONCE check until the request has passed S3.
        queue_wait = 1'b1;
        queue_keep_release = id_found;
        if (!id_found) begin
          queue_wait_kind = WAIT_ANY;
        end else begin
          alloc_valid = 1'b1;
          queue_wait_kind = WAIT_DONE;
          queue_wait_id = free_id;
          if (way_state == MESI_M) begin
            alloc_type = MISS_CLEAN;
          end else if (line_write) begin
            alloc_type = MISS_REGAIN;
          end else begin
            alloc_type = MISS_OWN;
            access_write_state = 1'b1;
            access_state = MESI_I;
          end
        end
      end else if (s3_request.store && present) begin
        // store hit in E or M
        respond = 1'b1;
        access_touch = 1'b1;
        access_write_state = 1'b1;
        access_state = MESI_M;
        sb_insert = 1'b1;
        if (tx_mode) begin
          access_set_write = 1'b1;
          mask_write = 1'b1;
          mask_write_bits = store_words;
          mask_replace_write = !line_write;
        end
      end else begin
        // miss; a request that passed a done entry of its line waits until that entry is free, because
        // the entry's way may still hold the line's tracking and the line must be fetched into it
        queue_wait = 1'b1;
        if (!id_found || |passed_lines) begin
          queue_wait_kind = WAIT_ANY;
        end else if (|reuse_ways) begin
          alloc_valid = 1'b1;
          alloc_way = reuse_way;
          queue_wait_kind = WAIT_DONE;
          queue_wait_id = free_id;
        end else if (victims_now[s3_victim]) begin
          alloc_valid = 1'b1;
          alloc_way = s3_victim;
          alloc_victim_dirty = state_decide_state[s3_victim] == MESI_M;
          access_way = s3_victim;
          access_write_state = valid_ways[s3_victim];
          access_state = MESI_I;
          queue_wait_kind = WAIT_DONE;
          queue_wait_id = free_id;
        end else if (|victims_now) begin
          // the way chosen in S2 was taken meanwhile: look again
          queue_wait_kind = WAIT_NONE;
        end else if (&tracked_ways && tx_active) begin
          abort_raise = !abort_pending;
          abort_code = s3_request.store ? ABORT_STORE_OVERFLOW : ABORT_FETCH_OVERFLOW;
          if (tx_mode && !secure_all) begin
            queue_wait = 1'b0;
            respond = 1'b1;
            respond_status = STATUS_TX_ABORTED;
          end
        end else begin
          queue_wait_kind = WAIT_ANY;
        end
      end
    end
  end

  assign access_select = s3_access_select;

  assign rsp_valid = respond;
  assign rsp_tag = s3_request.tag;
  assign rsp_status = respond_status;
  // a load that responds while not aborted, present and free of parity errors is a hit with status OK
  logic load_data;

  assign load_data = !s3_request.store && !aborted && present && !(|parity_ways);
  assign rsp_rdata = load_data ? aligned : '0;

  assign sb_insert_data = merged;
  assign sb_insert_banks = store_banks;

  // a transactional request found in the ABORTED state keeps its mark while it waits, also past the ACK
  logic queue_killed;

  assign queue_killed = s3_killed || (s3_request.tx && tx_aborted);

  l1d_replay_queue #(
    .SLOTS   (SLOTS),
    .ROW_BITS(SET_BITS + 2)
  ) u_replay_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .s3_valid             (s3_valid),
    .s3_from_slot         (s3_from_slot),
    .s3_slot              (s3_slot),
    .s3_wait              (queue_wait),
    .s3_wait_kind         (queue_wait_kind),
    .s3_wait_id           (queue_wait_id),
    .s3_release_valid     (queue_release_valid),
    .s3_release_id        (queue_release_id),
    .s3_keep_release      (queue_keep_release),
    .s3_killed            (queue_killed),
    .s3_request           (s3_request),
    .s2_line              (s2_line),
    .s3_same_line_as_previous(s3_same_line_as_previous),
    .s3_line_match        (queue_line_match),
    .s3_slot_pred_valid   (slot_pred_valid),
    .free_count           (queue_free_count),
    .candidate_valid      (candidate_valid),
    .candidate_slot       (candidate_slot),
    .candidate_request    (candidate_request),
    .candidate_row        (candidate_row),
    .candidate_store      (candidate_store),
    .candidate_partial    (candidate_partial),
    .candidate_killed     (candidate_killed),
    .issue_take           (take_replay),
    .entry_busy           (entry_busy),
    .entry_done           (entry_done),
    .entry_line           (entry_line),
    .abort_rollback       (abort_rollback),
    .commit_clear         (commit_clear),
    .replay_pending       (replay_pending),
    .release_pending      (release_pending),
    .tx_store_waiting     (queue_tx_store)
  );

  // control registers of S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      abort_pending <= 1'b0;
      mask_write_valid <= 1'b0;
      pipe_abort_valid <= 1'b0;
    end else begin
      done_seen <= (done_seen | entry_done) & entry_busy;
      if (abort_raise) abort_pending <= 1'b1;
      else if (abort_rollback || !tx_active) abort_pending <= 1'b0;
      mask_write_valid <= mask_write && !abort_rollback && !commit_clear;
      pipe_abort_valid <= abort_raise;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (entry_done[e]) begin
        filled_set[e] <= entry_set[e];
        filled_way[e] <= entry_way[e];
      end
    end
  end

  // the target of the next cycle's mask write, which the snoop checker compares a cycle ahead
  assign mask_write_next_set = s3_set;
  assign mask_write_next_way = hit_way;

  always_ff @(posedge clk) begin
    mask_write_set <= s3_set;
    mask_write_way <= hit_way;
    mask_write_read_bits <= mask_read_bits;
    mask_write_write_bits <= mask_write_bits;
    mask_write_replace_read <= mask_replace_read;
    mask_write_replace_write <= mask_replace_write;
    pipe_abort_code <= abort_code;
    pipe_abort_address <= {s3_line, 7'd0};
  end

  assign ready_next = !hold_valid_next && 32'(queue_free_count) >= QUEUE_RESERVE;

  // aborted stores count as well: they keep their line's order and may pass S3 after a later COMMIT
  assign tx_stores_in_flight = skid_tx_store || queue_tx_store
                               || (s2_valid && s2_request.tx && s2_request.store)
                               || (s3_valid && s3_request.tx && s3_request.store);

  // the busy ways as the live entries give them
  logic [WAYS-1:0] busy_ways_live;

  always_comb begin
    busy_ways_live = '0;
    for (int e = 0; e < 16; e++) begin
      if (entry_busy[e] && entry_set[e] == s3_set) busy_ways_live[entry_way[e]] = 1'b1;
    end
  end

  // invariants: one owner of the data array in S1, one-hot hits and selects, early terms equal to late ones
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_reads && (array_fill || array_castout)));
      assert (!(drain_enable && (lookup_reads || array_fill || array_castout)));
      assert (!(sb_insert && s3_valid && s3_request.store && !present));
      assert (!steal_ok || input_store_blocked == head_store_blocked);
      assert (!s3_valid || (s3_hit & (s3_hit - WAYS'(1))) == '0);
      assert (!s2_valid || !s2_reads_data || (hit_vector & ~s2_select[0]) == '0);
      assert (!s3_valid || busy_ways == busy_ways_live);
      for (int e = 0; e < 16; e++) assert (!tracker_new[e] || entry_line[e] == regain_line);
      assert ((data_way_select[0] & (data_way_select[0] - WAYS'(1))) == '0);
      assert (!respond || s3_request.store || (load_data == (respond_status == STATUS_OK)));
    end
  end

endmodule
