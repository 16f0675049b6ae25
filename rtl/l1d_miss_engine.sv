module l1d_miss_engine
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
  input  logic                              rst_n,
  input  logic                              scan_en,

  // miss requests
  output logic                              l2_miss_valid,
  output logic [44:0]                       l2_miss_addr,
  output logic [WAY_BITS-1:0]               l2_miss_way,
  output logic [1:0]                        l2_miss_type,
  output logic [3:0]                        l2_miss_id,
  output logic [15:0]                       l2_miss_mask,
  input  logic                              l2_miss_credit,

  // fills
  input  logic                              l2_fill_valid,
  input  logic [3:0]                        l2_fill_id,
  input  logic [1:0]                        l2_fill_beat,
  input  logic [255:0]                      l2_fill_data,
  input  logic [1:0]                        l2_fill_state,
  output logic                              l2_fill_credit,

  // castouts
  output logic                              l2_co_valid,
  output logic [1:0]                        l2_co_beat,
  output logic [255:0]                      l2_co_data,
  output logic [44:0]                       l2_co_addr,
  output logic [1:0]                        l2_co_kind,
  input  logic                              l2_co_credit,

  // allocation from the pipe
  input  logic                              alloc_valid,
  input  logic [3:0]                        alloc_id,
  input  logic [44:0]                       alloc_line,
  input  logic [WAY_BITS-1:0]               alloc_way,
  input  logic [1:0]                        alloc_type,
  input  logic [15:0]                       alloc_mask,
  input  logic                              alloc_victim_dirty,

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

  // array slot taken from the pipe
  output logic                              array_request_valid,
  output logic [1:0]                        array_request_kind,
  output logic [SET_BITS-1:0]               array_request_set,
  output logic [WAY_BITS-1:0]               array_request_way,
  output logic [1:0]                        array_request_beat,
  output logic [255:0]                      array_request_data,
  output logic [3:0]                        array_request_word_enable,
  output logic                              array_request_install,
  output logic [TAG_BITS-1:0]               array_request_tag,
  output logic [1:0]                        array_request_state,
  input  logic                              array_grant,
  input  logic                              castout_data_valid,
  input  logic [255:0]                      castout_data,
  input  logic                              tag_read_valid,
  input  logic [TAG_BITS-1:0]               tag_read_tag,

  // snoop checker
  input  logic                              snoop_compare_valid,
  input  logic [SET_BITS-1:0]               snoop_compare_set,
  input  logic [WAY_BITS-1:0]               snoop_compare_way,
  input  logic                              snoop_next_valid,
  input  logic [SET_BITS-1:0]               snoop_next_set,
  input  logic [WAY_BITS-1:0]               snoop_next_way,
  input  logic                              snoop_capture_valid,
  input  logic [SET_BITS-1:0]               snoop_capture_set,
  input  logic [WAY_BITS-1:0]               snoop_capture_way,
  output logic                              snoop_given_up,
  output logic                              snoop_clean_pending,
  output logic                              once_clean_pending,
  output logic                              snoop_fill_pending,
  output logic [1:0]                        snoop_fill_state,
  input  logic                              fill_override_valid,
  input  logic [1:0]                        fill_override_state,
  input  logic                              job_push_valid,
  input  logic [SET_BITS-1:0]               job_push_set,
  input  logic [WAY_BITS-1:0]               job_push_way,
  output logic [2:0]                        job_count,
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

  // transaction tracker
  input  logic                              tracker_tag_request_valid,
  input  logic [SET_BITS-1:0]               tracker_tag_request_set,
  input  logic [WAY_BITS-1:0]               tracker_tag_request_way,
  output logic                              tracker_tag_request_accept,
  output logic                              tracker_tag_done,
  input  logic                              regain_request_valid,
  input  logic [44:0]                       regain_request_line,
  input  logic [WAY_BITS-1:0]               regain_request_way,
  output logic                              regain_accept,
  output logic [3:0]                        regain_accept_id,
  output logic                              pipe_regain_busy,
  output logic                              entries_held
);

  // beats and credit pulses that the l2 sent before it saw l2_reset_active are dropped
  logic l2_saw_reset;
  logic capture_in_reset;

  always_ff @(posedge clk) begin
    l2_saw_reset     <= ~ready_rst_n | ~rst_n;
    capture_in_reset <= l2_saw_reset;
  end

  // request register towards the pipe
  logic                request_valid;
  logic [1:0]          request_kind;
  logic [SET_BITS-1:0] request_set;
  logic [WAY_BITS-1:0] request_way;
  logic [1:0]          request_beat;
  logic [3:0]          request_word_enable;
  logic                request_install;
  logic [TAG_BITS-1:0] request_tag;
  logic [1:0]          request_state;
  logic [1:0]          request_slot;
  logic [3:0]          request_id;
  logic                request_regain;
  logic                request_tracker;
  logic                request_withheld;

  // an install waits out the decision cycle of a snoop to its line, whose result it then takes over
  logic install_held;

  // fill buffer
  logic         push_valid;
  logic [3:0]   push_id;
  logic [1:0]   push_beat;
  logic [1:0]   push_state;
  logic         candidate_valid;
  logic [1:0]   candidate_slot;
  logic [3:0]   candidate_id;
  logic [1:0]   candidate_beat;
  logic         candidate_alone;
  logic         candidate_dropped;
  logic         fill_taken;
  logic         fill_written;

  assign fill_written = array_grant & array_request_valid & (request_kind == ARRAY_FILL_WRITE);

  l1d_fill_buffer u_fill_buffer (
    .clk               (clk),
    .capture_in_reset  (capture_in_reset),
    .ready_rst_n       (ready_rst_n),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_state     (l2_fill_state),
    .l2_fill_credit    (l2_fill_credit),
    .push_valid        (push_valid),
    .push_id           (push_id),
    .push_beat         (push_beat),
    .push_state        (push_state),
    .candidate_valid   (candidate_valid),
    .candidate_slot    (candidate_slot),
    .candidate_id      (candidate_id),
    .candidate_beat    (candidate_beat),
    .candidate_alone   (candidate_alone),
    .candidate_taken   (fill_taken),
    .candidate_dropped (candidate_dropped),
    .written           (fill_written),
    .data_select       (request_slot),
    .select_data       (array_request_data)
  );

  // castout buffer
  logic [ENTRIES-1:0]  entry_job_request;
  logic [ENTRIES-1:0][1:0] entry_job_kind;
  logic                job_start_valid;
  logic [3:0]          job_start_id;
  logic                job_read_done_valid;
  logic [3:0]          job_read_done_id;
  logic                job_sent_valid;
  logic [3:0]          job_sent_id;
  logic                read_request_valid;
  logic [1:0]          read_request_kind;
  logic [SET_BITS-1:0] read_request_set;
  logic [WAY_BITS-1:0] read_request_way;
  logic [1:0]          read_request_beat;
  logic                read_request_taken;
  logic                castout_tag_done;
  logic                buffer_given_up;
  logic                entry_given_up;
  logic [SET_BITS-1:0] fill_probe_set;
  logic [WAY_BITS-1:0] fill_probe_way;
  logic                fill_read_pending;
  logic [SETS-1:0]     castout_set_busy;

  l1d_castout_buffer #(
    .WAYS (WAYS)
  ) u_castout_buffer (
    .clk                 (clk),
    .capture_in_reset    (capture_in_reset),
    .ready_rst_n         (ready_rst_n),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .l2_co_valid         (l2_co_valid),
    .l2_co_beat          (l2_co_beat),
    .l2_co_data          (l2_co_data),
    .l2_co_addr          (l2_co_addr),
    .l2_co_kind          (l2_co_kind),
    .l2_co_credit        (l2_co_credit),
    .job_push_valid      (job_push_valid),
    .job_push_set        (job_push_set),
    .job_push_way        (job_push_way),
    .job_count           (job_count),
    .entry_job_request   (entry_job_request),
    .entry_job_kind      (entry_job_kind),
    .entry_line          (entry_line),
    .entry_set           (entry_set),
    .entry_way           (entry_way),
    .job_start_valid     (job_start_valid),
    .job_start_id        (job_start_id),
    .job_read_done_valid (job_read_done_valid),
    .job_read_done_id    (job_read_done_id),
    .job_sent_valid      (job_sent_valid),
    .job_sent_id         (job_sent_id),
    .read_request_valid  (read_request_valid),
    .read_request_kind   (read_request_kind),
    .read_request_set    (read_request_set),
    .read_request_way    (read_request_way),
    .read_request_beat   (read_request_beat),
    .read_request_taken  (read_request_taken),
    .castout_data_valid  (castout_data_valid),
    .castout_data        (castout_data),
    .tag_done            (castout_tag_done),
    .tag_read_tag        (tag_read_tag),
    .snoop_capture_valid (snoop_capture_valid),
    .snoop_capture_set   (snoop_capture_set),
    .snoop_capture_way   (snoop_capture_way),
    .probe_valid         (snoop_compare_valid),
    .probe_set           (snoop_compare_set),
    .probe_way           (snoop_compare_way),
    .given_up            (buffer_given_up),
    .fill_probe_set      (fill_probe_set),
    .fill_probe_way      (fill_probe_way),
    .read_pending        (fill_read_pending),
    .set_busy            (castout_set_busy)
  );

  assign snoop_given_up = buffer_given_up | entry_given_up;

  // miss entries; the once check may start a cycle late, so replay_pending is taken from a flop
  logic [ENTRIES-1:0]  replay_pending_q;

  always_ff @(posedge clk) begin
    replay_pending_q <= replay_pending;
  end

  logic                fill_request_valid;
  logic [SET_BITS-1:0] fill_request_set;
  logic [WAY_BITS-1:0] fill_request_way;
  logic [1:0]          fill_request_beat;
  logic [3:0]          fill_request_word_enable;
  logic                fill_request_install;
  logic [TAG_BITS-1:0] fill_request_tag;
  logic [1:0]          fill_request_state;
  logic                fill_request_regain;
  logic                install_granted_valid;

  assign install_granted_valid = fill_written & request_install;

  l1d_miss_entries #(
    .WAYS (WAYS)
  ) u_entries (
    .clk                      (clk),
    .capture_in_reset         (capture_in_reset),
    .ready_rst_n              (ready_rst_n),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .alloc_valid              (alloc_valid),
    .alloc_id                 (alloc_id),
    .alloc_line               (alloc_line),
    .alloc_way                (alloc_way),
    .alloc_type               (alloc_type),
    .alloc_mask               (alloc_mask),
    .alloc_victim_dirty       (alloc_victim_dirty),
    .regain_request_valid     (regain_request_valid),
    .regain_request_line      (regain_request_line),
    .regain_request_way       (regain_request_way),
    .regain_accept            (regain_accept),
    .regain_accept_id         (regain_accept_id),
    .pipe_regain_busy         (pipe_regain_busy),
    .entries_held             (entries_held),
    .entry_busy               (entry_busy),
    .entry_line               (entry_line),
    .entry_set                (entry_set),
    .entry_way                (entry_way),
    .entry_done               (entry_done),
    .entry_load_cover         (entry_load_cover),
    .entry_store_cover        (entry_store_cover),
    .clean_done_valid         (clean_done_valid),
    .clean_done_set           (clean_done_set),
    .clean_done_way           (clean_done_way),
    .replay_pending           (replay_pending_q),
    .commit_clear             (commit_clear),
    .abort_rollback           (abort_rollback),
    .l2_miss_valid            (l2_miss_valid),
    .l2_miss_addr             (l2_miss_addr),
    .l2_miss_way              (l2_miss_way),
    .l2_miss_type             (l2_miss_type),
    .l2_miss_id               (l2_miss_id),
    .l2_miss_mask             (l2_miss_mask),
    .l2_miss_credit           (l2_miss_credit),
    .castout_set_busy         (castout_set_busy),
    .entry_job_request        (entry_job_request),
    .entry_job_kind           (entry_job_kind),
    .job_start_valid          (job_start_valid),
    .job_start_id             (job_start_id),
    .job_read_done_valid      (job_read_done_valid),
    .job_read_done_id         (job_read_done_id),
    .job_sent_valid           (job_sent_valid),
    .job_sent_id              (job_sent_id),
    .snoop_next_set           (snoop_next_set),
    .snoop_next_way           (snoop_next_way),
    .probe_set                (snoop_compare_set),
    .probe_way                (snoop_compare_way),
    .entry_given_up           (entry_given_up),
    .entry_clean_pending      (snoop_clean_pending),
    .entry_once_clean_pending (once_clean_pending),
    .entry_fill_pending       (snoop_fill_pending),
    .entry_fill_state         (snoop_fill_state),
    .fill_override_valid      (fill_override_valid),
    .fill_override_state      (fill_override_state),
    .query_request_valid      (query_request_valid),
    .query_request_set        (query_request_set),
    .query_request_way        (query_request_way),
    .query_accept             (query_accept),
    .query_result_valid       (query_result_valid),
    .query_result_write_bits  (query_result_write_bits),
    .once_check_valid         (once_check_valid),
    .once_check_set           (once_check_set),
    .once_check_way           (once_check_way),
    .once_check_accept        (once_check_accept),
    .once_check_done          (once_check_done),
    .once_check_held          (once_check_held),
    .once_check_writeback     (once_check_writeback),
    .push_valid               (push_valid),
    .push_id                  (push_id),
    .push_beat                (push_beat),
    .push_state               (push_state),
    .candidate_valid          (candidate_valid),
    .candidate_id             (candidate_id),
    .candidate_beat           (candidate_beat),
    .candidate_alone          (candidate_alone),
    .candidate_dropped        (candidate_dropped),
    .fill_probe_set           (fill_probe_set),
    .fill_probe_way           (fill_probe_way),
    .fill_read_pending        (fill_read_pending),
    .fill_request_valid       (fill_request_valid),
    .fill_request_set         (fill_request_set),
    .fill_request_way         (fill_request_way),
    .fill_request_beat        (fill_request_beat),
    .fill_request_word_enable (fill_request_word_enable),
    .fill_request_install     (fill_request_install),
    .fill_request_tag         (fill_request_tag),
    .fill_request_state       (fill_request_state),
    .fill_request_regain      (fill_request_regain),
    .fill_taken               (fill_taken),
    .install_granted_valid    (install_granted_valid),
    .install_granted_id       (request_id)
  );

  // one tag read at a time, so that its result finds its owner
  logic tag_outstanding;
  logic tag_owner_tracker;
  logic tag_busy;
  logic request_free;
  logic load_tracker;
  logic load_castout;
  logic load_fill;

  logic granted;

  assign granted      = array_grant & array_request_valid;
  assign tag_busy     = tag_outstanding | (request_valid & (request_kind == ARRAY_TAG_READ));
  assign request_free = ~request_valid | granted;

  // tracker tag read first, then castout reads, then fill writes
  assign load_tracker = request_free & rst_n & tracker_tag_request_valid & ~tag_busy;
  assign load_castout = request_free & rst_n & ~load_tracker & read_request_valid
                      & ~((read_request_kind == ARRAY_TAG_READ) & tag_busy);
  assign load_fill    = request_free & rst_n & ~load_tracker & ~load_castout & fill_request_valid;

  assign tracker_tag_request_accept = load_tracker;
  assign read_request_taken         = load_castout;
  assign fill_taken                 = load_fill;

  // the hold is decided a cycle ahead from the snoop in its mask read cycle, so that array_request_valid
  // comes from a flop
  logic load_any;
  logic request_valid_next;
  logic hold_fill;
  logic hold_kept;
  logic install_held_next;

  assign load_any           = load_tracker | load_castout | load_fill;
  assign request_valid_next = load_any | (request_valid & ~granted);
  assign hold_fill          = fill_request_install & (fill_request_set == snoop_next_set)
                            & (fill_request_way == snoop_next_way);
  assign hold_kept          = request_install & (request_set == snoop_next_set) & (request_way == snoop_next_way);
  assign install_held_next  = snoop_next_valid & (load_fill ? hold_fill : (~load_any & hold_kept));

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      request_valid       <= 1'b0;
      request_install     <= 1'b0;
      request_withheld    <= 1'b0;
      install_held        <= 1'b0;
      array_request_valid <= 1'b0;
    end else begin
      request_valid       <= request_valid_next;
      install_held        <= install_held_next;
      array_request_valid <= request_valid_next & ~install_held_next;
      if (load_any) begin
        request_install <= load_fill & fill_request_install;
      end else if (granted) begin
        request_install <= 1'b0;
      end
      if (load_any) begin
        request_withheld <= 1'b0;
      end else if (abort_rollback & request_regain) begin
        request_withheld <= 1'b1;
      end
    end
  end

  logic request_clk;

  l1d_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_any | (install_held & fill_override_valid)),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // the pipe gets its own copy of the kind, away from the engine's uses
  always_ff @(posedge request_clk) begin
    if (load_any) begin
      array_request_kind <= load_tracker ? ARRAY_TAG_READ : (load_castout ? read_request_kind : ARRAY_FILL_WRITE);
    end
  end

  always_ff @(posedge request_clk) begin
    if (load_tracker) begin
      request_kind    <= ARRAY_TAG_READ;
      request_set     <= tracker_tag_request_set;
      request_way     <= tracker_tag_request_way;
      request_tracker <= 1'b1;
      request_regain  <= 1'b0;
    end else if (load_castout) begin
      request_kind    <= read_request_kind;
      request_set     <= read_request_set;
      request_way     <= read_request_way;
      request_beat    <= read_request_beat;
      request_tracker <= 1'b0;
      request_regain  <= 1'b0;
    end else if (load_fill) begin
      request_kind        <= ARRAY_FILL_WRITE;
      request_set         <= fill_request_set;
      request_way         <= fill_request_way;
      request_beat        <= fill_request_beat;
      request_word_enable <= fill_request_word_enable;
      request_tag         <= fill_request_tag;
      request_state       <= fill_request_state;
      request_slot        <= candidate_slot;
      request_id          <= candidate_id;
      request_tracker     <= 1'b0;
      request_regain      <= fill_request_regain;
    end else begin
      request_state <= fill_override_state;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      tag_outstanding <= 1'b0;
    end else if (granted & (request_kind == ARRAY_TAG_READ)) begin
      tag_outstanding <= 1'b1;
    end else if (tag_read_valid) begin
      tag_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (granted & (request_kind == ARRAY_TAG_READ)) begin
      tag_owner_tracker <= request_tracker;
    end
  end

  assign tracker_tag_done = tag_read_valid & tag_outstanding & tag_owner_tracker;
  assign castout_tag_done = tag_read_valid & tag_outstanding & ~tag_owner_tracker;

  // a regain install is withheld from the rollback cycle on. Its beat is still written and reported to the
  // entry, which the report frees.
  assign array_request_set         = request_set;
  assign array_request_way         = request_way;
  assign array_request_beat        = request_beat;
  assign array_request_word_enable = request_word_enable;
  assign array_request_install     = request_install & ~request_withheld & ~(abort_rollback & request_regain);
  assign array_request_tag         = request_tag;
  assign array_request_state       = request_state;

  // a tag read result always has an owner
  assert property (@(posedge clk) disable iff (!rst_n) tag_read_valid |-> tag_outstanding);

  // fills of one entry are written in order, so the install beat comes last
  assert property (@(posedge clk) disable iff (!rst_n) (load_fill & fill_request_install) |-> (candidate_beat == 2'd3));

endmodule
