module l1d_miss_entries
  import l1d_pkg::*;
#(
  parameter  int WAYS     = 8,
  localparam int SETS     = 256 / WAYS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int WAY_BITS = $clog2(WAYS),
  localparam int TAG_BITS = 45 - SET_BITS,
  localparam int ENTRIES  = 16
) (
  input  logic                              clk,
  input  logic                              ready_rst_n,
  input  logic                              capture_in_reset,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // allocation from the pipe
  input  logic                              alloc_valid,
  input  logic [3:0]                        alloc_id,
  input  logic [44:0]                       alloc_line,
  input  logic [WAY_BITS-1:0]               alloc_way,
  input  logic [1:0]                        alloc_type,
  input  logic [15:0]                       alloc_mask,
  input  logic                              alloc_victim_dirty,

  // allocation from the tracker
  input  logic                              regain_request_valid,
  input  logic [44:0]                       regain_request_line,
  input  logic [WAY_BITS-1:0]               regain_request_way,
  output logic                              regain_accept,
  output logic [3:0]                        regain_accept_id,
  output logic                              pipe_regain_busy,
  output logic                              entries_held,

  // entries as the pipe sees them
  output logic [ENTRIES-1:0]                entry_busy,
  output logic [ENTRIES-1:0][44:0]          entry_line,
  output logic [ENTRIES-1:0][SET_BITS-1:0]  entry_set,
  output logic [ENTRIES-1:0][WAY_BITS-1:0]  entry_way,
  output logic [ENTRIES-1:0]                entry_done,
  output logic [ENTRIES-1:0][15:0]          entry_load_cover,
  output logic [ENTRIES-1:0][15:0]          entry_store_cover,
  output logic                              clean_done_valid,
  output logic [SET_BITS-1:0]               clean_done_set,
  output logic [WAY_BITS-1:0]               clean_done_way,
  input  logic [ENTRIES-1:0]                replay_pending,
  input  logic                              commit_clear,
  input  logic                              abort_rollback,

  // miss requests
  output logic                              l2_miss_valid,
  output logic [44:0]                       l2_miss_addr,
  output logic [WAY_BITS-1:0]               l2_miss_way,
  output logic [1:0]                        l2_miss_type,
  output logic [3:0]                        l2_miss_id,
  output logic [15:0]                       l2_miss_mask,
  input  logic                              l2_miss_credit,
  input  logic [SETS-1:0]                   castout_set_busy,

  // castout jobs
  output logic [ENTRIES-1:0]                entry_job_request,
  output logic [ENTRIES-1:0][1:0]           entry_job_kind,
  input  logic                              job_start_valid,
  input  logic [3:0]                        job_start_id,
  input  logic                              job_read_done_valid,
  input  logic [3:0]                        job_read_done_id,
  input  logic                              job_sent_valid,
  input  logic [3:0]                        job_sent_id,
  input  logic [SET_BITS-1:0]               snoop_next_set,
  input  logic [WAY_BITS-1:0]               snoop_next_way,
  input  logic [SET_BITS-1:0]               probe_set,
  input  logic [WAY_BITS-1:0]               probe_way,
  output logic                              entry_given_up,
  output logic                              entry_clean_pending,
  output logic                              entry_once_clean_pending,
  output logic                              entry_fill_pending,
  output logic [1:0]                        entry_fill_state,
  input  logic                              fill_override_valid,
  input  logic [1:0]                        fill_override_state,

  // mask query and once check through the snoop checker
  output logic                              query_request_valid,
  output logic [SET_BITS-1:0]               query_request_set,
  output logic [WAY_BITS-1:0]               query_request_way,
  input  logic                              query_accept,
  input  logic                              query_result_valid,
  input  logic [15:0]                       query_result_write_bits,
  output logic                              once_check_valid,
  output logic [SET_BITS-1:0]               once_check_set,
  output logic [WAY_BITS-1:0]               once_check_way,
  input  logic                              once_check_accept,
  input  logic                              once_check_done,
  input  logic                              once_check_held,
  input  logic                              once_check_writeback,

  // fill beats
  input  logic                              push_valid,
  input  logic [3:0]                        push_id,
  input  logic [1:0]                        push_beat,
  input  logic [1:0]                        push_state,
  input  logic                              candidate_valid,
  input  logic [3:0]                        candidate_id,
  input  logic [1:0]                        candidate_beat,
  input  logic                              candidate_alone,
  output logic                              candidate_dropped,
  output logic [SET_BITS-1:0]               fill_probe_set,
  output logic [WAY_BITS-1:0]               fill_probe_way,
  input  logic                              fill_read_pending,
  output logic                              fill_request_valid,
  output logic [SET_BITS-1:0]               fill_request_set,
  output logic [WAY_BITS-1:0]               fill_request_way,
  output logic [1:0]                        fill_request_beat,
  output logic [3:0]                        fill_request_word_enable,
  output logic                              fill_request_install,
  output logic [TAG_BITS-1:0]               fill_request_tag,
  output logic [1:0]                        fill_request_state,
  output logic                              fill_request_regain,
  input  logic                              fill_taken,
  input  logic                              install_granted_valid,
  input  logic [3:0]                        install_granted_id
);

  typedef enum logic [3:0] {
    ENTRY_FREE       = 4'd0,
    ENTRY_CO_REQUEST = 4'd1,
    ENTRY_CO_READ    = 4'd2,
    ENTRY_CLEAN      = 4'd3,
    ENTRY_CLEAN_SEND = 4'd4,
    ENTRY_QUERY      = 4'd5,
    ENTRY_QUERY_WAIT = 4'd6,
    ENTRY_SEND       = 4'd7,
    ENTRY_FILL       = 4'd8,
    ENTRY_ONCE_WAIT  = 4'd9,
    ENTRY_ONCE_CHECK = 4'd10,
    ENTRY_SETTLE     = 4'd11,
    ENTRY_ONCE_WB    = 4'd12,
    ENTRY_ONCE_SEND  = 4'd13,
    ENTRY_CLEAN_DONE = 4'd14
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]       state;
  logic [ENTRIES-1:0][2:0]          issued;
  logic [ENTRIES-1:0]               once;
  logic [ENTRIES-1:0]               cancelled;
  logic [ENTRIES-1:0]               dropped;
  logic [ENTRIES-1:0]               arrived;
  logic [ENTRIES-1:0][1:0]          granted;
  logic [ENTRIES-1:0]               snooped;
  logic [ENTRIES-1:0][1:0]          snooped_state;
  logic [ENTRIES-1:0][1:0]          install_state;
  logic [ENTRIES-1:0][1:0]          fetch_state;
  logic [ENTRIES-1:0][1:0]          entry_type;
  logic [ENTRIES-1:0]               keeps_written;
  logic [ENTRIES-1:0][15:0]         miss_mask;
  logic [ENTRIES-1:0][15:0]         keep_mask;
  logic [ENTRIES-1:0]               commit_hold;
  logic [ENTRIES-1:0]               clean_wait;

  // the rollback invalidates the written line at the end of its cycle, so a load of a lost written line
  // allocated in that cycle keeps no words and goes out as a READ of its own words. Only a plain load can
  // allocate a regain then, as transactional requests are aborted and a plain store to a written line is
  // replayed.
  logic alloc_keeps;

  assign alloc_keeps = (alloc_type == MISS_REGAIN) & ~abort_rollback;

  // allocation by the tracker, only in a cycle in which the pipe does not allocate
  logic [ENTRIES-1:0] free;
  logic               free_any;
  logic [3:0]         free_id;

  always_comb begin
    free_any = 1'b0;
    free_id  = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      free[i] = state[i] == ENTRY_FREE;
      if (free[i]) begin
        free_any = 1'b1;
        free_id  = 4'(i);
      end
    end
  end

  assign regain_accept    = regain_request_valid & ~alloc_valid & free_any & rst_n;

  // no entry is free and the commit itself holds one until it is over, so its regain may never start
  logic [ENTRIES-1:0] held;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held[i] = commit_hold[i] & (state[i] == ENTRY_ONCE_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    entries_held <= rst_n & ~free_any & (|held);
  end
  assign regain_accept_id = free_id;

  // entries that hold the line of the snoop in its decision cycle, compared a cycle ahead; the entry the
  // pipe allocates at that edge, which arrives late, is compared in the decision cycle instead
  logic [ENTRIES-1:0]  probe_match;
  logic                fresh_given_up;
  logic                fresh_clean;
  logic [SET_BITS-1:0] fresh_set;
  logic [WAY_BITS-1:0] fresh_way;
  logic                fresh_match;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      fresh_given_up <= 1'b0;
      fresh_clean    <= 1'b0;
    end else begin
      fresh_given_up <= alloc_valid & alloc_victim_dirty & (alloc_type != MISS_CLEAN) & (alloc_type != MISS_REGAIN);
      fresh_clean    <= alloc_valid & (alloc_type == MISS_CLEAN);
    end
  end

  always_ff @(posedge clk) begin
    fresh_set <= alloc_line[SET_BITS-1:0];
    fresh_way <= alloc_way;
  end

  assign fresh_match = (fresh_set == probe_set) & (fresh_way == probe_way);

  // given-up lines whose data has not left keep misses of their set waiting
  logic [SETS-1:0] own_set_busy;

  // A snoop accepted after the L2 sampled the miss refers to the line being fetched, and its outcome caps
  // the state installed. Before the last beat only the L2 of a refetched tracked line sends one, and the
  // beats may then predate the other core's access. A cancelled entry installs nothing.
  logic [ENTRIES-1:0][1:0] fill_age;
  logic [ENTRIES-1:0]      snoop_meets_fill;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      snoop_meets_fill[i] = (state[i] == ENTRY_FILL) & ~cancelled[i] & probe_match[i] & (arrived[i] | (fill_age[i] == 2'd3));
    end
  end

  always_comb begin
    own_set_busy        = '0;
    entry_given_up      = fresh_given_up & fresh_match;
    entry_clean_pending = fresh_clean & fresh_match;
    entry_fill_pending  = 1'b0;
    entry_fill_state    = MESI_I;
    for (int i = 0; i < ENTRIES; i++) begin
      if ((state[i] == ENTRY_CO_REQUEST) | (state[i] == ENTRY_CO_READ) | (state[i] == ENTRY_ONCE_WB)
          | (state[i] == ENTRY_ONCE_SEND)) begin
        own_set_busy[entry_set[i]] = 1'b1;
        entry_given_up             = entry_given_up | probe_match[i];
      end
      if (snoop_meets_fill[i]) begin
        entry_fill_pending = 1'b1;
        entry_fill_state   = entry_fill_state | (arrived[i] ? install_state[i] : fetch_state[i]);
      end
      if ((state[i] == ENTRY_CLEAN) | (state[i] == ENTRY_CLEAN_SEND)) begin
        entry_clean_pending = entry_clean_pending | probe_match[i];
      end
    end
  end

  // a once check also leaves the line in the clean-done cycle, in which it is M until the next edge. A snoop
  // then comes after the last CLEAN beat and needs its own data, so it uses entry_clean_pending alone.
  always_comb begin
    entry_once_clean_pending = entry_clean_pending;
    for (int i = 0; i < ENTRIES; i++) begin
      if (state[i] == ENTRY_CLEAN_DONE) entry_once_clean_pending = entry_once_clean_pending | probe_match[i];
    end
  end

  // taken from a flop: a job that appears in the last cycle belongs to another line of the set, so a miss
  // sent next to it cannot overtake a castout of its own line
  logic [SETS-1:0] castout_set_busy_all;

  always_ff @(posedge clk) begin
    castout_set_busy_all <= castout_set_busy | own_set_busy;
  end

  // misses of one set leave in allocation order, so that the miss naming a victim way reaches the l2 before a
  // later miss that fetches the victim line again into another way
  logic [ENTRIES-1:0]               unsent;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older;
  logic [ENTRIES-1:0]               older_than_pipe;
  logic [ENTRIES-1:0]               older_than_regain;

  // both candidates are compared before alloc_valid, which comes late, picks one
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      older_than_pipe[j]   = unsent[j] & (entry_set[j] == alloc_line[SET_BITS-1:0]);
      older_than_regain[j] = unsent[j] & (entry_set[j] == regain_request_line[SET_BITS-1:0]);
    end
  end

  // miss send, lowest ready entry first
  logic       credit_pulse;
  logic [4:0] credits;
  logic       send;
  logic [3:0] send_id;

  always_comb begin
    send    = 1'b0;
    send_id = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if ((state[i] == ENTRY_SEND) & ~castout_set_busy_all[entry_set[i]] & ~dropped[i] & ~(|older[i])) begin
        send    = 1'b1;
        send_id = 4'(i);
      end
    end
    send = send & (credits != 5'd0) & rst_n;
  end

  always_ff @(posedge clk) begin
    credit_pulse <= l2_miss_credit;
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credits       <= 5'd0;
      l2_miss_valid <= 1'b0;
    end else begin
      credits       <= credits + {4'd0, credit_pulse & ~capture_in_reset} - {4'd0, send};
      l2_miss_valid <= ready_rst_n & send;
    end
  end

  logic miss_clk;

  l1d_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    l2_miss_addr <= entry_line[send_id];
    l2_miss_way  <= entry_way[send_id];
    l2_miss_type <= entry_type[send_id];
    l2_miss_id   <= send_id;
    l2_miss_mask <= miss_mask[send_id];
  end

  // mask query for a regain, one at a time
  logic       query_pick_valid;
  logic [3:0] query_pick_id;
  logic       query_waiting;

  always_comb begin
    query_pick_valid = 1'b0;
    query_pick_id    = 4'd0;
    query_waiting    = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[i] == ENTRY_QUERY) begin
        query_pick_valid = 1'b1;
        query_pick_id    = 4'(i);
      end
      if (state[i] == ENTRY_QUERY_WAIT) begin
        query_waiting = 1'b1;
      end
    end
  end

  assign query_request_valid = query_pick_valid & ~query_waiting & ~abort_rollback;
  assign query_request_set   = entry_set[query_pick_id];
  assign query_request_way   = entry_way[query_pick_id];

  // once check after the released requests have replayed, one at a time
  logic       once_pick_valid;
  logic [3:0] once_pick_id;
  logic       once_checking;

  always_comb begin
    once_pick_valid = 1'b0;
    once_pick_id    = 4'd0;
    once_checking   = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if ((state[i] == ENTRY_ONCE_WAIT) & ~replay_pending[i] & ~commit_hold[i] & ~clean_wait[i]) begin
        once_pick_valid = 1'b1;
        once_pick_id    = 4'(i);
      end
      if (state[i] == ENTRY_ONCE_CHECK) begin
        once_checking = 1'b1;
      end
    end
  end

  assign once_check_valid = once_pick_valid & ~once_checking;
  assign once_check_set   = entry_set[once_pick_id];
  assign once_check_way   = entry_way[once_pick_id];

  // fill beat at the head of the fill buffer
  logic       fill_live;
  logic [2:0] fill_issued;
  logic [1:0] grant_state;

  assign fill_live   = (state[candidate_id] == ENTRY_FILL) & ~dropped[candidate_id];
  assign fill_issued = issued[candidate_id];

  assign fill_probe_set = entry_set[candidate_id];
  assign fill_probe_way = entry_way[candidate_id];

  // an override that arrives in the cycle the install beat is taken goes with it
  assign grant_state = (fill_override_valid & probe_match[candidate_id]) ? fill_override_state
                                                                       : install_state[candidate_id];

  assign candidate_dropped = candidate_valid & ~fill_live & candidate_alone & rst_n;

  assign fill_request_valid       = candidate_valid & fill_live & ~fill_read_pending;
  assign fill_request_set         = entry_set[candidate_id];
  assign fill_request_way         = entry_way[candidate_id];
  assign fill_request_beat        = candidate_beat;
  assign fill_request_word_enable = ~keep_mask[candidate_id][{candidate_beat, 2'b00} +: 4];
  assign fill_request_install     = fill_issued == 3'd3;
  assign fill_request_tag         = entry_line[candidate_id][44:SET_BITS];
  assign fill_request_state       = grant_state;
  assign fill_request_regain      = keeps_written[candidate_id];

  // per entry
  logic [ENTRIES-1:0] done_next;
  logic               clean_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        alloc_pipe;
    logic        alloc_tracker;
    logic        alloc_here;
    logic        query_here;
    logic        fields_clk;
    logic        masks_clk;
    logic        beat_here;
    logic        last_beat;
    logic        regain;
    logic [44:0] line_q;
    logic [WAY_BITS-1:0] way_q;
    logic [1:0]  type_q;
    logic        keep_q;
    logic [15:0] miss_mask_q;
    logic [15:0] keep_mask_q;

    assign alloc_pipe    = alloc_valid & (alloc_id == i);
    assign alloc_tracker = regain_accept & (regain_accept_id == i);
    assign alloc_here    = alloc_pipe | alloc_tracker;
    assign query_here    = query_result_valid & (state[i] == ENTRY_QUERY_WAIT);
    assign beat_here     = (candidate_id == i) & ((fill_taken & ~fill_request_install) | candidate_dropped);
    assign last_beat     = (candidate_id == i) & candidate_dropped & (issued[i] == 3'd3);
    assign regain        = keep_q;

    l1d_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    // a store to a lost line goes out as OWN with its own words and keeps the written words like a regain
    always_ff @(posedge fields_clk) begin
      line_q <= alloc_pipe ? alloc_line : regain_request_line;
      way_q  <= alloc_pipe ? alloc_way : regain_request_way;
      keep_q <= alloc_tracker | alloc_keeps;
      if (alloc_tracker) begin
        type_q <= MISS_REGAIN;
      end else if (alloc_keeps) begin
        type_q <= MISS_OWN;
      end else if (alloc_type == MISS_REGAIN) begin
        type_q <= MISS_READ;
      end else begin
        type_q <= alloc_type;
      end
    end

    assign entry_line[i] = line_q;
    assign entry_type[i]    = type_q;
    assign keeps_written[i] = keep_q;
    assign entry_way[i]  = way_q;
    assign entry_set[i]  = line_q[SET_BITS-1:0];

    // a miss that keeps written words is cancelled from the rollback cycle on, so that it neither
    // leaves nor takes a fill beat in the cycle before cancelled is set
    assign dropped[i] = cancelled[i] | (abort_rollback & keep_q);

    always_ff @(posedge clk) begin
      probe_match[i] <= ~alloc_here & (line_q[SET_BITS-1:0] == snoop_next_set) & (way_q == snoop_next_way);
    end

    l1d_clock_gate u_masks_gate (
      .clk         (clk),
      .enable      (alloc_here | query_here),
      .test_enable (scan_en),
      .gated_clk   (masks_clk)
    );

    // the written words stay out of the fill and go into the request
    always_ff @(posedge masks_clk) begin
      if (alloc_here) begin
        miss_mask_q <= alloc_pipe ? alloc_mask : 16'd0;
        keep_mask_q <= 16'd0;
      end else begin
        miss_mask_q <= (type_q == MISS_REGAIN) ? query_result_write_bits : miss_mask_q | query_result_write_bits;
        keep_mask_q <= query_result_write_bits;
      end
    end

    assign miss_mask[i] = miss_mask_q;
    assign keep_mask[i] = keep_mask_q;

    // words that a request released by the fill may access under its grant. S and E cover every
    // word (a store to S sends OWN), ONCE only the words the L2 snooped with, for a store only
    // those of an OWN or REGAIN, whose snoops were writes.
    assign entry_load_cover[i]  = once[i] ? miss_mask_q : 16'hffff;
    assign entry_store_cover[i] = once[i] ? ((type_q == MISS_READ) ? 16'h0000 : miss_mask_q) : 16'hffff;

    // a REGAIN granted once stays, secured, until its commit is over and is then checked like any line
    // granted once, which writes it back. Checked before, it would be lost again and regained without end.
    // So does a line whose check found it owned and written while the commit secures.
    always_ff @(posedge clk) begin
      if (~rst_n) begin
        commit_hold[i] <= 1'b0;
      end else if (alloc_here) begin
        commit_hold[i] <= alloc_tracker;
      end else if (commit_clear | abort_rollback) begin
        commit_hold[i] <= 1'b0;
      end else if (once_check_held & (state[i] == ENTRY_ONCE_CHECK)) begin
        commit_hold[i] <= 1'b1;
      end
    end

    // a check that met a pending clean of the line left it as it was, and the line is checked again once the
    // clean is done
    always_ff @(posedge clk) begin
      if (~rst_n) begin
        clean_wait[i] <= 1'b0;
      end else if (clean_done_valid & (clean_done_set == line_q[SET_BITS-1:0]) & (clean_done_way == way_q)) begin
        clean_wait[i] <= 1'b0;
      end else if (once_check_done & entry_once_clean_pending & (state[i] == ENTRY_ONCE_CHECK)) begin
        clean_wait[i] <= 1'b1;
      end
    end

    // the grant as it arrives, and what a snoop to the line being fetched left of it
    logic push_here;
    logic override_here;

    assign push_here     = push_valid & (push_id == i);
    assign override_here = fill_override_valid & snoop_meets_fill[i];

    always_ff @(posedge clk) begin
      if (push_here) begin
        if (regain) begin
          granted[i] <= MESI_M;
        end else if (push_state == FILL_S) begin
          granted[i] <= MESI_S;
        end else begin
          granted[i] <= MESI_E;
        end
      end
      if (override_here) begin
        snooped_state[i] <= fill_override_state;
      end
    end

    assign install_state[i] = snooped[i] ? snooped_state[i] : granted[i];
    assign fetch_state[i]   = snooped[i] ? snooped_state[i] : MESI_S;

    // cycles in FILL, up to 3: at 3 a snoop in its decision cycle was accepted after the L2 sampled the miss
    always_ff @(posedge clk) begin
      if (~rst_n | (state[i] != ENTRY_FILL)) begin
        fill_age[i] <= 2'd0;
      end else if (fill_age[i] != 2'd3) begin
        fill_age[i] <= fill_age[i] + 2'd1;
      end
    end

    // entry_busy comes from its own flop, loaded with the next state
    always_ff @(posedge clk) begin
      entry_state_t state_next;

      state_next = state[i];
      if (~rst_n) begin
        state_next   = ENTRY_FREE;
        issued[i]    <= 3'd0;
        once[i]      <= 1'b0;
        cancelled[i] <= 1'b0;
        arrived[i]   <= 1'b0;
        snooped[i]   <= 1'b0;
        done_next[i] <= 1'b0;
      end else begin
        done_next[i] <= 1'b0;
        if (override_here) begin
          snooped[i] <= 1'b1;
        end
        case (state[i])
          ENTRY_FREE: begin
            cancelled[i] <= 1'b0;
            arrived[i]   <= 1'b0;
            snooped[i]   <= 1'b0;
            once[i]      <= 1'b0;
            issued[i]    <= 3'd0;
            if (alloc_pipe) begin
              if (alloc_type == MISS_CLEAN) begin
                state_next = ENTRY_CLEAN;
              end else if (alloc_keeps) begin
                state_next = ENTRY_QUERY;
              end else if (alloc_victim_dirty) begin
                state_next = ENTRY_CO_REQUEST;
              end else begin
                state_next = ENTRY_SEND;
              end
            end else if (alloc_tracker) begin
              state_next = ENTRY_QUERY;
            end
          end
          ENTRY_CO_REQUEST: begin
            if (job_start_valid & (job_start_id == i)) begin
              state_next = ENTRY_CO_READ;
            end
          end
          ENTRY_CO_READ: begin
            if (job_read_done_valid & (job_read_done_id == i)) begin
              state_next = ENTRY_SEND;
            end
          end
          ENTRY_CLEAN: begin
            if (job_start_valid & (job_start_id == i)) begin
              state_next = ENTRY_CLEAN_SEND;
            end
          end
          ENTRY_CLEAN_SEND: begin
            if (job_sent_valid & (job_sent_id == i)) begin
              state_next = ENTRY_CLEAN_DONE;
            end
          end
          // the line is still M until clean_done_valid takes effect at the next edge
          ENTRY_CLEAN_DONE: begin
            state_next = ENTRY_FREE;
            done_next[i] <= 1'b1;
          end
          ENTRY_QUERY: begin
            if (abort_rollback) begin
              state_next = ENTRY_FREE;
              done_next[i] <= 1'b1;
            end else if (query_accept & (query_pick_id == i)) begin
              state_next = ENTRY_QUERY_WAIT;
            end
          end
          ENTRY_QUERY_WAIT: begin
            if (abort_rollback) begin
              state_next = ENTRY_FREE;
              done_next[i] <= 1'b1;
            end else if (query_result_valid) begin
              state_next = ENTRY_SEND;
            end
          end
          ENTRY_SEND: begin
            if (abort_rollback & regain) begin
              state_next = ENTRY_FREE;
              done_next[i] <= 1'b1;
            end else if (send & (send_id == i)) begin
              state_next = ENTRY_FILL;
            end
          end
          ENTRY_FILL: begin
            if (abort_rollback & regain) begin
              cancelled[i] <= 1'b1;
            end
            if (beat_here) begin
              issued[i] <= issued[i] + 3'd1;
            end
            if (push_here) begin
              once[i] <= push_state == FILL_ONCE;
            end
            if (push_here & (push_beat == 2'd3)) begin
              arrived[i] <= 1'b1;
            end
            if ((candidate_id == i) & fill_taken & fill_request_install) begin
              issued[i] <= 3'd4;
            end
            if (last_beat) begin
              state_next = ENTRY_FREE;
              done_next[i] <= 1'b1;
            end
            if (install_granted_valid & (install_granted_id == i)) begin
              state_next = (once[i] & ~dropped[i]) ? ENTRY_ONCE_WAIT : ENTRY_SETTLE;
              issued[i]    <= 3'd0;
              done_next[i] <= 1'b1;
            end
          end
          // the access that read the tags before the install is still in S3 for two cycles
          ENTRY_SETTLE: begin
            issued[i] <= issued[i] + 3'd1;
            if (issued[i] == 3'd1) begin
              state_next = ENTRY_FREE;
            end
          end
          ENTRY_ONCE_WAIT: begin
            if (once_check_accept & (once_pick_id == i)) begin
              state_next = ENTRY_ONCE_CHECK;
            end
          end
          ENTRY_ONCE_CHECK: begin
            if (once_check_held | (once_check_done & entry_once_clean_pending)) begin
              state_next = ENTRY_ONCE_WAIT;
            end else if (once_check_done) begin
              state_next = once_check_writeback ? ENTRY_ONCE_WB : ENTRY_FREE;
            end
          end
          ENTRY_ONCE_WB: begin
            if (job_start_valid & (job_start_id == i)) begin
              state_next = ENTRY_ONCE_SEND;
            end
          end
          ENTRY_ONCE_SEND: begin
            if (job_sent_valid & (job_sent_id == i)) begin
              state_next = ENTRY_FREE;
            end
          end
          default: begin
            state_next = ENTRY_FREE;
          end
        endcase
      end
      state[i]      <= state_next;
      entry_busy[i] <= state_next != ENTRY_FREE;
    end

    assign unsent[i] = (state[i] == ENTRY_CO_REQUEST) | (state[i] == ENTRY_CO_READ) | (state[i] == ENTRY_QUERY)
                     | (state[i] == ENTRY_QUERY_WAIT) | (state[i] == ENTRY_SEND);

    for (genvar j = 0; j < ENTRIES; j++) begin : g_older
      always_ff @(posedge clk) begin
        if (~rst_n) begin
          older[i][j] <= 1'b0;
        end else if (alloc_pipe) begin
          older[i][j] <= older_than_pipe[j];
        end else if (alloc_tracker) begin
          older[i][j] <= older_than_regain[j];
        end else begin
          older[i][j] <= older[i][j] & unsent[j];
        end
      end
    end

    assign entry_job_request[i] = (state[i] == ENTRY_CO_REQUEST) | (state[i] == ENTRY_CLEAN) | (state[i] == ENTRY_ONCE_WB);

    always_comb begin
      if (state[i] == ENTRY_CLEAN) begin
        entry_job_kind[i] = CO_CLEAN;
      end else if (state[i] == ENTRY_ONCE_WB) begin
        entry_job_kind[i] = CO_ONCE_WRITEBACK;
      end else begin
        entry_job_kind[i] = CO_CASTOUT;
      end
    end
  end

  assign entry_done = done_next;

  // a miss of the pipe that keeps written words, until its install; the commit waits for it before it sends
  // a REGAIN. A ONCE entry held through the commit after its install owns its line and is not waited for.
  always_comb begin
    pipe_regain_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if ((unsent[i] | (state[i] == ENTRY_FILL)) & keeps_written[i] & (entry_type[i] != MISS_REGAIN)) pipe_regain_busy = 1'b1;
    end
  end

  // clean finished: the pipe makes the line E
  assign clean_next = job_sent_valid & (state[job_sent_id] == ENTRY_CLEAN_SEND);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      clean_done_valid <= 1'b0;
    end else begin
      clean_done_valid <= clean_next;
    end
  end

  always_ff @(posedge clk) begin
    clean_done_set <= entry_set[job_sent_id];
    clean_done_way <= entry_way[job_sent_id];
  end

endmodule
