module weever_l1d
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter int SCAN_CHAINS = 66,
  localparam int SET_BITS = $clog2(256 / WAYS),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // load and store requests
  input  logic                   lsu_req_valid,
  output logic                   lsu_req_ready,
  input  logic                   lsu_req_store,
  input  logic                   lsu_req_tx,
  input  logic [51:0]            lsu_req_addr,
  input  logic [31:0]            lsu_req_be,
  input  logic [255:0]           lsu_req_wdata,
  input  logic [7:0]             lsu_req_tag,
  output logic                   lsu_rsp_valid,
  output logic [7:0]             lsu_rsp_tag,
  output logic [255:0]           lsu_rsp_rdata,
  output logic [1:0]             lsu_rsp_status,

  // transaction commands
  input  logic                   cmt_req_valid,
  output logic                   cmt_req_ready,
  input  logic [1:0]             cmt_req_op,
  output logic                   cmt_rsp_valid,
  output logic                   cmt_rsp_kind,
  output logic [7:0]             cmt_rsp_reason,
  output logic [51:0]            cmt_rsp_addr,

  // snoops and configuration
  input  logic                   l2_req_valid,
  output logic                   l2_req_ready,
  input  logic [1:0]             l2_req_type,
  input  logic [SET_BITS-1:0]    l2_req_set,
  input  logic [WAY_BITS-1:0]    l2_req_way,
  input  logic [15:0]            l2_req_mask,
  input  logic [31:0]            l2_req_payload,
  output logic                   l2_rsp_valid,
  output logic                   l2_rsp_result,
  output logic                   l2_rsp_tracked,
  output logic                   l2_rsp_data,

  // miss requests
  output logic                   l2_miss_valid,
  output logic [44:0]            l2_miss_addr,
  output logic [WAY_BITS-1:0]    l2_miss_way,
  output logic [1:0]             l2_miss_type,
  output logic [3:0]             l2_miss_id,
  output logic [15:0]            l2_miss_mask,
  input  logic                   l2_miss_credit,
  output logic                   l2_reset_active,

  // fills
  input  logic                   l2_fill_valid,
  input  logic [3:0]             l2_fill_id,
  input  logic [1:0]             l2_fill_beat,
  input  logic [255:0]           l2_fill_data,
  input  logic [1:0]             l2_fill_state,
  output logic                   l2_fill_credit,

  // castouts
  output logic                   l2_co_valid,
  output logic [1:0]             l2_co_beat,
  output logic [255:0]           l2_co_data,
  output logic [44:0]            l2_co_addr,
  output logic [1:0]             l2_co_kind,
  input  logic                   l2_co_credit,

  // scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SETS = 256 / WAYS;
  localparam int TAG_BITS = 45 - SET_BITS;
  localparam int REQUEST_BITS = $bits(lsu_request_t);

  // reset: the logic sees rst_n one edge late, the ready flops see it at once
  logic logic_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
    l2_reset_active <= !rst_n || !logic_rst_n;
  end

  // lsu boundary registers; the input register loads at every edge where ready was high
  logic         lsu_in_valid;
  lsu_request_t lsu_in_request;
  logic         lsu_in_fresh;
  logic         lsu_ready_next;
  lsu_request_t lsu_port_request;

  assign lsu_port_request.store = lsu_req_store;
  assign lsu_port_request.tx = lsu_req_tx;
  assign lsu_port_request.addr = lsu_req_addr;
  assign lsu_port_request.be = lsu_req_be;
  assign lsu_port_request.wdata = lsu_req_wdata;
  assign lsu_port_request.tag = lsu_req_tag;

  l1d_gated_register #(.WIDTH(1 + REQUEST_BITS)) u_lsu_input (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (lsu_req_ready),
    .d          ({lsu_req_valid, lsu_port_request}),
    .q          ({lsu_in_valid, lsu_in_request})
  );

  always_ff @(posedge clk) begin
    lsu_req_ready <= rst_n && logic_rst_n && lsu_ready_next;
    if (!logic_rst_n) lsu_in_fresh <= 1'b0;
    else lsu_in_fresh <= lsu_req_ready;
  end

  logic         pipe_rsp_valid;
  logic [7:0]   pipe_rsp_tag;
  logic [255:0] pipe_rsp_rdata;
  logic [1:0]   pipe_rsp_status;

  // no response leaves after the first edge that samples rst_n low; the status is reset so that the
  // port is never unknown
  always_ff @(posedge clk) begin
    lsu_rsp_valid <= rst_n && logic_rst_n && pipe_rsp_valid;
    if (!logic_rst_n) lsu_rsp_status <= STATUS_OK;
    else if (pipe_rsp_valid) lsu_rsp_status <= pipe_rsp_status;
  end

  l1d_gated_register #(.WIDTH(8 + 256)) u_lsu_response (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (pipe_rsp_valid),
    .d          ({pipe_rsp_tag, pipe_rsp_rdata}),
    .q          ({lsu_rsp_tag, lsu_rsp_rdata})
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // arrays
  logic [WAYS-1:0]                tag_macro_enable;
  logic [WAYS-1:0]                tag_macro_write;
  logic [SET_BITS-1:0]            tag_set;
  logic [TAG_BITS-1:0]            tag_write_tag;
  logic [WAYS-1:0][TAG_BITS-1:0]  tag_read_tag;
  logic [WAYS-1:0]                tag_parity_error;
  logic                           invert_parity;
  logic [WAYS-1:0][3:0]           data_macro_enable;
  logic [WAYS-1:0][3:0]           data_macro_write;
  logic [SET_BITS+1:0]            data_row;
  logic [3:0][63:0]               data_write_data;
  logic [3:0][WAYS-1:0]           data_way_select;
  logic [255:0]                   data_read_data;
  logic                           mask_read_enable;
  logic [SET_BITS-1:0]            mask_read_set;
  logic [WAY_BITS-1:0]            mask_read_way;
  logic [15:0]                    mask_read_bits;
  logic [15:0]                    mask_read_write_bits;
  logic                           mask_write_valid;
  logic [SET_BITS-1:0]            mask_write_set;
  logic [WAY_BITS-1:0]            mask_write_way;
  logic [15:0]                    mask_write_read_bits;
  logic [15:0]                    mask_write_write_bits;
  logic                           mask_write_replace_read;
  logic                           mask_write_replace_write;
  logic [SET_BITS-1:0]            mask_write_next_set;
  logic [WAY_BITS-1:0]            mask_write_next_way;

  l1d_tag_array #(.WAYS(WAYS)) u_tag_array (
    .clk          (clk),
    .macro_enable (tag_macro_enable),
    .macro_write  (tag_macro_write),
    .set          (tag_set),
    .write_tag    (tag_write_tag),
    .invert_parity(invert_parity),
    .read_tag     (tag_read_tag),
    .parity_error (tag_parity_error)
  );

  l1d_data_array #(
    .WAYS         (WAYS),
    .SELECT_COPIES(4)
  ) u_data_array (
    .clk         (clk),
    .macro_enable(data_macro_enable),
    .macro_write (data_macro_write),
    .row         (data_row),
    .write_data  (data_write_data),
    .way_select  (data_way_select),
    .read_data   (data_read_data)
  );

  l1d_mask_array #(.WAYS(WAYS)) u_mask_array (
    .clk           (clk),
    .read_enable   (mask_read_enable),
    .read_set      (mask_read_set),
    .read_way      (mask_read_way),
    .read_bits     (mask_read_bits),
    .write_bits    (mask_read_write_bits),
    .write_enable  (mask_write_valid),
    .write_set     (mask_write_set),
    .write_way     (mask_write_way),
    .set_read_bits (mask_write_read_bits),
    .set_write_bits(mask_write_write_bits),
    .replace_read  (mask_write_replace_read),
    .replace_write (mask_write_replace_write)
  );

  // line state
  logic [SET_BITS-1:0]              state_issue_head_set;
  logic [WAYS-1:0]                  state_issue_head_valid;
  logic [SET_BITS-1:0]              state_issue_replay_set;
  logic [WAYS-1:0]                  state_issue_replay_valid;
  logic [SET_BITS-1:0]              state_lookup_set;
  logic [WAYS-1:0]                  state_lookup_valid;
  logic [WAYS-1:0]                  state_lookup_tracked;
  logic [SET_BITS-1:0]              state_decide_set;
  logic [WAYS-1:0][1:0]             state_decide_state;
  logic [WAYS-1:0]                  state_decide_tx_read;
  logic [WAYS-1:0]                  state_decide_tx_write;
  logic [WAYS-1:0]                  victim_allowed;
  logic [WAY_BITS-1:0]              victim_way;
  logic                             access_write_state;
  logic                             access_touch;
  logic [SETS-1:0]                  access_select;
  logic [WAY_BITS-1:0]              access_way;
  logic [1:0]                       access_state;
  logic                             access_set_read;
  logic                             access_set_write;
  logic [WAYS-1:0]                  access_drop;
  logic                             install_valid;
  logic [SET_BITS-1:0]              install_set;
  logic [WAY_BITS-1:0]              install_way;
  logic [1:0]                       install_state;
  logic [SETS-1:0][WAYS-1:0][1:0]   line_state;
  logic [SETS-1:0][WAYS-1:0]        line_tx_read;
  logic [SETS-1:0][WAYS-1:0]        line_tx_write;

  // snoop checker
  logic                             snoop_update_valid;
  logic [SET_BITS-1:0]              snoop_update_set;
  logic [WAY_BITS-1:0]              snoop_update_way;
  logic [1:0]                       snoop_update_state;
  logic                             snoop_update_keep_tracking;
  logic                             snoop_compare_valid;
  logic [SET_BITS-1:0]              snoop_compare_set;
  logic [WAY_BITS-1:0]              snoop_compare_way;
  logic                             snoop_next_valid;
  logic [SET_BITS-1:0]              snoop_next_set;
  logic [WAY_BITS-1:0]              snoop_next_way;
  logic                             snoop_capture_valid;
  logic [SET_BITS-1:0]              snoop_capture_set;
  logic [WAY_BITS-1:0]              snoop_capture_way;
  logic                             conflict_abort_valid;
  logic [7:0]                       conflict_abort_code;
  logic [SET_BITS-1:0]              conflict_abort_set;
  logic [WAY_BITS-1:0]              conflict_abort_way;
  logic                             query_request_valid;
  logic [SET_BITS-1:0]              query_request_set;
  logic [WAY_BITS-1:0]              query_request_way;
  logic                             query_accept;
  logic                             query_result_valid;
  logic [15:0]                      query_result_write_bits;
  logic                             once_check_valid;
  logic [SET_BITS-1:0]              once_check_set;
  logic [WAY_BITS-1:0]              once_check_way;
  logic                             once_check_accept;
  logic                             once_check_done;
  logic                             once_check_held;
  logic                             job_push_valid;
  logic [SET_BITS-1:0]              job_push_set;
  logic [WAY_BITS-1:0]              job_push_way;
  logic                             snoop_clean_pending;
  logic                             once_clean_pending;
  logic                             once_check_writeback;
  logic                             snoop_fill_pending;
  logic [1:0]                       snoop_fill_state;
  logic                             fill_override_valid;
  logic [1:0]                       fill_override_state;
  logic [2:0]                       job_count;
  logic                             snoop_given_up;
  logic                             snoop_access_valid;
  logic                             snoop_access_store;
  logic [15:0]                      snoop_access_words;

  // miss engine
  logic                             alloc_valid;
  logic [3:0]                       alloc_id;
  logic [44:0]                      alloc_line;
  logic [WAY_BITS-1:0]              alloc_way;
  logic [1:0]                       alloc_type;
  logic [15:0]                      alloc_mask;
  logic                             alloc_victim_dirty;
  logic [15:0]                      entry_busy;
  logic [15:0][44:0]                entry_line;
  logic [15:0][SET_BITS-1:0]        entry_set;
  logic [15:0][WAY_BITS-1:0]        entry_way;
  logic [15:0]                      entry_done;
  logic [15:0][15:0]                entry_load_cover;
  logic [15:0][15:0]                entry_store_cover;
  logic [15:0]                      replay_pending;
  logic                             clean_done_valid;
  logic [SET_BITS-1:0]              clean_done_set;
  logic [WAY_BITS-1:0]              clean_done_way;
  logic                             array_request_valid;
  logic [1:0]                       array_request_kind;
  logic [SET_BITS-1:0]              array_request_set;
  logic [WAY_BITS-1:0]              array_request_way;
  logic [1:0]                       array_request_beat;
  logic [255:0]                     array_request_data;
  logic [3:0]                       array_request_word_enable;
  logic                             array_request_install;
  logic [TAG_BITS-1:0]              array_request_tag;
  logic [1:0]                       array_request_state;
  logic                             array_grant;
  logic                             castout_data_valid;
  logic [255:0]                     castout_data;
  logic                             tag_read_valid;
  logic [TAG_BITS-1:0]              tag_read_result;

  // transaction tracker
  logic                             tx_active;
  logic                             tx_aborted;
  logic                             commit_clear;
  logic                             abort_rollback;
  logic                             tx_stores_in_flight;
  logic                             pipe_abort_valid;
  logic [7:0]                       pipe_abort_code;
  logic [51:0]                      pipe_abort_address;
  logic [SETS-1:0][WAYS-1:0]        line_secured;
  logic                             secure_all;
  logic                             commit_securing;
  logic                             commit_scanning;
  logic                             tracker_tag_request_valid;
  logic [SET_BITS-1:0]              tracker_tag_request_set;
  logic [WAY_BITS-1:0]              tracker_tag_request_way;
  logic                             tracker_tag_request_accept;
  logic                             tracker_tag_done;
  logic                             regain_request_valid;
  logic [44:0]                      regain_request_line;
  logic [WAY_BITS-1:0]              regain_request_way;
  logic                             regain_accept;
  logic [3:0]                       regain_accept_id;
  logic                             pipe_regain_busy;
  logic                             entries_held;

  l1d_state_array #(.WAYS(WAYS)) u_state_array (
    .clk                       (clk),
    .rst_n                     (logic_rst_n),
    .access_write_state        (access_write_state),
    .access_touch              (access_touch),
    .access_select             (access_select),
    .access_way                (access_way),
    .access_state              (access_state),
    .access_set_read           (access_set_read),
    .access_set_write          (access_set_write),
    .access_drop               (access_drop),
    .snoop_update_valid        (snoop_update_valid),
    .snoop_update_set          (snoop_update_set),
    .snoop_update_way          (snoop_update_way),
    .snoop_update_state        (snoop_update_state),
    .snoop_update_keep_tracking(snoop_update_keep_tracking),
    .install_valid             (install_valid),
    .install_set               (install_set),
    .install_way               (install_way),
    .install_state             (install_state),
    .clean_done_valid          (clean_done_valid),
    .clean_done_set            (clean_done_set),
    .clean_done_way            (clean_done_way),
    .commit_clear              (commit_clear),
    .abort_rollback            (abort_rollback),
    .issue_head_set            (state_issue_head_set),
    .issue_head_valid          (state_issue_head_valid),
    .issue_replay_set          (state_issue_replay_set),
    .issue_replay_valid        (state_issue_replay_valid),
    .lookup_set                (state_lookup_set),
    .lookup_valid              (state_lookup_valid),
    .lookup_tracked            (state_lookup_tracked),
    .victim_allowed            (victim_allowed),
    .victim_way                (victim_way),
    .decide_set                (state_decide_set),
    .decide_state              (state_decide_state),
    .decide_tx_read            (state_decide_tx_read),
    .decide_tx_write           (state_decide_tx_write),
    .line_state                (line_state),
    .line_tx_read              (line_tx_read),
    .line_tx_write             (line_tx_write)
  );

  l1d_lookup_pipe #(.WAYS(WAYS)) u_lookup_pipe (
    .clk                      (clk),
    .rst_n                    (logic_rst_n),
    .test_enable              (scan_en),
    .in_valid                 (lsu_in_valid),
    .in_fresh                 (lsu_in_fresh),
    .in_request               (lsu_in_request),
    .ready_next               (lsu_ready_next),
    .rsp_valid                (pipe_rsp_valid),
    .rsp_tag                  (pipe_rsp_tag),
    .rsp_rdata                (pipe_rsp_rdata),
    .rsp_status               (pipe_rsp_status),
    .tag_macro_enable         (tag_macro_enable),
    .tag_macro_write          (tag_macro_write),
    .tag_set                  (tag_set),
    .tag_write_tag            (tag_write_tag),
    .tag_read_tag             (tag_read_tag),
    .tag_parity_error         (tag_parity_error),
    .data_macro_enable        (data_macro_enable),
    .data_macro_write         (data_macro_write),
    .data_row                 (data_row),
    .data_write_data          (data_write_data),
    .data_way_select          (data_way_select),
    .data_read_data           (data_read_data),
    .mask_write_valid         (mask_write_valid),
    .mask_write_set           (mask_write_set),
    .mask_write_way           (mask_write_way),
    .mask_write_read_bits     (mask_write_read_bits),
    .mask_write_write_bits    (mask_write_write_bits),
    .mask_write_replace_read  (mask_write_replace_read),
    .mask_write_replace_write (mask_write_replace_write),
    .mask_write_next_set      (mask_write_next_set),
    .mask_write_next_way      (mask_write_next_way),
    .state_issue_head_set     (state_issue_head_set),
    .state_issue_head_valid   (state_issue_head_valid),
    .state_issue_replay_set   (state_issue_replay_set),
    .state_issue_replay_valid (state_issue_replay_valid),
    .state_lookup_set         (state_lookup_set),
    .state_lookup_valid       (state_lookup_valid),
    .state_lookup_tracked     (state_lookup_tracked),
    .victim_allowed           (victim_allowed),
    .victim_way               (victim_way),
    .state_decide_set         (state_decide_set),
    .state_decide_state       (state_decide_state),
    .state_decide_tx_read     (state_decide_tx_read),
    .state_decide_tx_write    (state_decide_tx_write),
    .access_write_state       (access_write_state),
    .access_touch             (access_touch),
    .access_select            (access_select),
    .access_way               (access_way),
    .access_state             (access_state),
    .access_set_read          (access_set_read),
    .access_set_write         (access_set_write),
    .access_drop              (access_drop),
    .install_valid            (install_valid),
    .install_set              (install_set),
    .install_way              (install_way),
    .install_state            (install_state),
    .alloc_valid              (alloc_valid),
    .alloc_id                 (alloc_id),
    .alloc_line               (alloc_line),
    .alloc_way                (alloc_way),
    .alloc_type               (alloc_type),
    .alloc_mask               (alloc_mask),
    .alloc_victim_dirty       (alloc_victim_dirty),
    .entry_busy               (entry_busy),
    .entry_line               (entry_line),
    .entry_set                (entry_set),
    .entry_way                (entry_way),
    .entry_done               (entry_done),
    .entry_load_cover         (entry_load_cover),
    .entry_store_cover        (entry_store_cover),
    .regain_line              (regain_request_line),
    .replay_pending           (replay_pending),
    .array_request_valid      (array_request_valid),
    .array_request_kind       (array_request_kind),
    .array_request_set        (array_request_set),
    .array_request_way        (array_request_way),
    .array_request_beat       (array_request_beat),
    .array_request_data       (array_request_data),
    .array_request_word_enable(array_request_word_enable),
    .array_request_install    (array_request_install),
    .array_request_tag        (array_request_tag),
    .array_request_state      (array_request_state),
    .array_grant              (array_grant),
    .castout_data_valid       (castout_data_valid),
    .castout_data             (castout_data),
    .tag_read_valid           (tag_read_valid),
    .tag_read_result          (tag_read_result),
    .snoop_next_valid         (snoop_next_valid),
    .snoop_next_set           (snoop_next_set),
    .snoop_next_way           (snoop_next_way),
    .snoop_access_valid       (snoop_access_valid),
    .snoop_access_store       (snoop_access_store),
    .snoop_access_words       (snoop_access_words),
    .tx_active                (tx_active),
    .tx_aborted               (tx_aborted),
    .commit_clear             (commit_clear),
    .abort_rollback           (abort_rollback),
    .secure_all               (secure_all),
    .tx_stores_in_flight      (tx_stores_in_flight),
    .pipe_abort_valid         (pipe_abort_valid),
    .pipe_abort_code          (pipe_abort_code),
    .pipe_abort_address       (pipe_abort_address)
  );

  l1d_miss_engine #(.WAYS(WAYS)) u_miss_engine (
    .clk                       (clk),
    .ready_rst_n               (rst_n),
    .rst_n                     (logic_rst_n),
    .scan_en                   (scan_en),
    .l2_miss_valid             (l2_miss_valid),
    .l2_miss_addr              (l2_miss_addr),
    .l2_miss_way               (l2_miss_way),
    .l2_miss_type              (l2_miss_type),
    .l2_miss_id                (l2_miss_id),
    .l2_miss_mask              (l2_miss_mask),
    .l2_miss_credit            (l2_miss_credit),
    .l2_fill_valid             (l2_fill_valid),
    .l2_fill_id                (l2_fill_id),
    .l2_fill_beat              (l2_fill_beat),
    .l2_fill_data              (l2_fill_data),
    .l2_fill_state             (l2_fill_state),
    .l2_fill_credit            (l2_fill_credit),
    .l2_co_valid               (l2_co_valid),
    .l2_co_beat                (l2_co_beat),
    .l2_co_data                (l2_co_data),
    .l2_co_addr                (l2_co_addr),
    .l2_co_kind                (l2_co_kind),
    .l2_co_credit              (l2_co_credit),
    .alloc_valid               (alloc_valid),
    .alloc_id                  (alloc_id),
    .alloc_line                (alloc_line),
    .alloc_way                 (alloc_way),
    .alloc_type                (alloc_type),
    .alloc_mask                (alloc_mask),
    .alloc_victim_dirty        (alloc_victim_dirty),
    .entry_busy                (entry_busy),
    .entry_line                (entry_line),
    .entry_set                 (entry_set),
    .entry_way                 (entry_way),
    .entry_done                (entry_done),
    .entry_load_cover          (entry_load_cover),
    .entry_store_cover         (entry_store_cover),
    .clean_done_valid          (clean_done_valid),
    .clean_done_set            (clean_done_set),
    .clean_done_way            (clean_done_way),
    .replay_pending            (replay_pending),
    .commit_clear              (commit_clear),
    .abort_rollback            (abort_rollback),
    .array_request_valid       (array_request_valid),
    .array_request_kind        (array_request_kind),
    .array_request_set         (array_request_set),
    .array_request_way         (array_request_way),
    .array_request_beat        (array_request_beat),
    .array_request_data        (array_request_data),
    .array_request_word_enable (array_request_word_enable),
    .array_request_install     (array_request_install),
    .array_request_tag         (array_request_tag),
    .array_request_state       (array_request_state),
    .array_grant               (array_grant),
    .castout_data_valid        (castout_data_valid),
    .castout_data              (castout_data),
    .tag_read_valid            (tag_read_valid),
    .tag_read_tag              (tag_read_result),
    .snoop_compare_valid       (snoop_compare_valid),
    .snoop_compare_set         (snoop_compare_set),
    .snoop_compare_way         (snoop_compare_way),
    .snoop_next_valid          (snoop_next_valid),
    .snoop_next_set            (snoop_next_set),
    .snoop_next_way            (snoop_next_way),
    .snoop_capture_valid       (snoop_capture_valid),
    .snoop_capture_set         (snoop_capture_set),
    .snoop_capture_way         (snoop_capture_way),
    .snoop_given_up            (snoop_given_up),
    .snoop_clean_pending       (snoop_clean_pending),
    .once_clean_pending        (once_clean_pending),
    .snoop_fill_pending        (snoop_fill_pending),
    .snoop_fill_state          (snoop_fill_state),
    .fill_override_valid       (fill_override_valid),
    .fill_override_state       (fill_override_state),
    .job_push_valid            (job_push_valid),
    .job_push_set              (job_push_set),
    .job_push_way              (job_push_way),
    .job_count                 (job_count),
    .query_request_valid       (query_request_valid),
    .query_request_set         (query_request_set),
    .query_request_way         (query_request_way),
    .query_accept              (query_accept),
    .query_result_valid        (query_result_valid),
    .query_result_write_bits   (query_result_write_bits),
    .once_check_valid          (once_check_valid),
    .once_check_set            (once_check_set),
    .once_check_way            (once_check_way),
    .once_check_accept         (once_check_accept),
    .once_check_done           (once_check_done),
    .once_check_held           (once_check_held),
    .once_check_writeback      (once_check_writeback),
    .tracker_tag_request_valid (tracker_tag_request_valid),
    .tracker_tag_request_set   (tracker_tag_request_set),
    .tracker_tag_request_way   (tracker_tag_request_way),
    .tracker_tag_request_accept(tracker_tag_request_accept),
    .tracker_tag_done          (tracker_tag_done),
    .regain_request_valid      (regain_request_valid),
    .regain_request_line       (regain_request_line),
    .regain_request_way        (regain_request_way),
    .regain_accept             (regain_accept),
    .regain_accept_id          (regain_accept_id),
    .pipe_regain_busy          (pipe_regain_busy),
    .entries_held              (entries_held)
  );

  l1d_snoop_checker #(.WAYS(WAYS)) u_snoop_checker (
    .clk                       (clk),
    .ready_rst_n               (rst_n),
    .rst_n                     (logic_rst_n),
    .l2_req_valid              (l2_req_valid),
    .l2_req_ready              (l2_req_ready),
    .l2_req_type               (l2_req_type),
    .l2_req_set                (l2_req_set),
    .l2_req_way                (l2_req_way),
    .l2_req_mask               (l2_req_mask),
    .l2_req_payload            (l2_req_payload),
    .l2_rsp_valid              (l2_rsp_valid),
    .l2_rsp_result             (l2_rsp_result),
    .l2_rsp_tracked            (l2_rsp_tracked),
    .l2_rsp_data               (l2_rsp_data),
    .mask_array_read_enable    (mask_read_enable),
    .mask_array_read_set       (mask_read_set),
    .mask_array_read_way       (mask_read_way),
    .mask_array_read_bits      (mask_read_bits),
    .mask_array_write_bits     (mask_read_write_bits),
    .mask_write_valid          (mask_write_valid),
    .mask_write_set            (mask_write_set),
    .mask_write_way            (mask_write_way),
    .mask_write_read_bits      (mask_write_read_bits),
    .mask_write_write_bits     (mask_write_write_bits),
    .mask_write_replace_read   (mask_write_replace_read),
    .mask_write_replace_write  (mask_write_replace_write),
    .mask_write_next_set       (mask_write_next_set),
    .mask_write_next_way       (mask_write_next_way),
    .snoop_access_valid        (snoop_access_valid),
    .snoop_access_store        (snoop_access_store),
    .snoop_access_words        (snoop_access_words),
    .line_state                (line_state),
    .line_tx_read              (line_tx_read),
    .line_tx_write             (line_tx_write),
    .snoop_update_valid        (snoop_update_valid),
    .snoop_update_set          (snoop_update_set),
    .snoop_update_way          (snoop_update_way),
    .snoop_update_state        (snoop_update_state),
    .snoop_update_keep_tracking(snoop_update_keep_tracking),
    .snoop_compare_valid       (snoop_compare_valid),
    .snoop_compare_set         (snoop_compare_set),
    .snoop_compare_way         (snoop_compare_way),
    .snoop_next_valid          (snoop_next_valid),
    .snoop_next_set            (snoop_next_set),
    .snoop_next_way            (snoop_next_way),
    .snoop_capture_valid       (snoop_capture_valid),
    .snoop_capture_set         (snoop_capture_set),
    .snoop_capture_way         (snoop_capture_way),
    .tx_active                 (tx_active),
    .abort_rollback            (abort_rollback),
    .line_secured              (line_secured),
    .secure_all                (secure_all),
    .commit_securing           (commit_securing),
    .commit_scanning           (commit_scanning),
    .conflict_abort_valid      (conflict_abort_valid),
    .conflict_abort_code       (conflict_abort_code),
    .conflict_abort_set        (conflict_abort_set),
    .conflict_abort_way        (conflict_abort_way),
    .query_request_valid       (query_request_valid),
    .query_request_set         (query_request_set),
    .query_request_way         (query_request_way),
    .query_accept              (query_accept),
    .query_result_valid        (query_result_valid),
    .query_result_write_bits   (query_result_write_bits),
    .once_check_valid          (once_check_valid),
    .once_check_set            (once_check_set),
    .once_check_way            (once_check_way),
    .once_check_accept         (once_check_accept),
    .once_check_done           (once_check_done),
    .once_check_held           (once_check_held),
    .once_check_writeback      (once_check_writeback),
    .job_push_valid            (job_push_valid),
    .job_push_set              (job_push_set),
    .job_push_way              (job_push_way),
    .job_count                 (job_count),
    .snoop_given_up            (snoop_given_up),
    .snoop_clean_pending       (snoop_clean_pending),
    .once_clean_pending        (once_clean_pending),
    .snoop_fill_pending        (snoop_fill_pending),
    .snoop_fill_state          (snoop_fill_state),
    .fill_override_valid       (fill_override_valid),
    .fill_override_state       (fill_override_state),
    .invert_parity             (invert_parity)
  );

  l1d_tx_tracker #(.WAYS(WAYS)) u_tx_tracker (
    .clk                       (clk),
    .ready_rst_n               (rst_n),
    .rst_n                     (logic_rst_n),
    .scan_en                   (scan_en),
    .cmt_req_valid             (cmt_req_valid),
    .cmt_req_ready             (cmt_req_ready),
    .cmt_req_op                (cmt_req_op),
    .cmt_rsp_valid             (cmt_rsp_valid),
    .cmt_rsp_kind              (cmt_rsp_kind),
    .cmt_rsp_reason            (cmt_rsp_reason),
    .cmt_rsp_addr              (cmt_rsp_addr),
    .tx_active                 (tx_active),
    .tx_aborted                (tx_aborted),
    .commit_clear              (commit_clear),
    .abort_rollback            (abort_rollback),
    .tx_stores_in_flight       (tx_stores_in_flight),
    .pipe_abort_valid          (pipe_abort_valid),
    .pipe_abort_code           (pipe_abort_code),
    .pipe_abort_address        (pipe_abort_address),
    .line_state                (line_state),
    .line_tx_write             (line_tx_write),
    .conflict_abort_valid      (conflict_abort_valid),
    .conflict_abort_code       (conflict_abort_code),
    .conflict_abort_set        (conflict_abort_set),
    .conflict_abort_way        (conflict_abort_way),
    .line_secured              (line_secured),
    .secure_all                (secure_all),
    .commit_securing           (commit_securing),
    .commit_scanning           (commit_scanning),
    .once_check_accept         (once_check_accept),
    .once_check_done           (once_check_done),
    .tracker_tag_request_valid (tracker_tag_request_valid),
    .tracker_tag_request_set   (tracker_tag_request_set),
    .tracker_tag_request_way   (tracker_tag_request_way),
    .tracker_tag_request_accept(tracker_tag_request_accept),
    .tracker_tag_done          (tracker_tag_done),
    .tag_read_tag              (tag_read_result),
    .regain_request_valid      (regain_request_valid),
    .regain_request_line       (regain_request_line),
    .regain_request_way        (regain_request_way),
    .regain_accept             (regain_accept),
    .regain_accept_id          (regain_accept_id),
    .pipe_regain_busy          (pipe_regain_busy),
    .entries_held              (entries_held),
    .entry_done                (entry_done)
  );

  // the pipe compares the snoop's set and way in the cycle before its decision
  assert property (@(posedge clk) disable iff (!logic_rst_n)
    snoop_compare_valid == $past(snoop_next_valid)
    && (!snoop_compare_valid || {snoop_compare_set, snoop_compare_way} == $past({snoop_next_set, snoop_next_way})));

endmodule
