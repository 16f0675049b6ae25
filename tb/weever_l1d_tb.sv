module weever_l1d_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l1d_tb_pkg::*;
  import l1d_ref_model_pkg::*;
  import l1d_l2_model_pkg::*;
  import l1d_lsu_agent_pkg::*;
  import l1d_commit_agent_pkg::*;

  real period_ns = 1.0;
  bit clk = 0;
  bit rst_n = 0;

  // core side
  logic lsu_req_valid = 0;
  logic lsu_req_ready;
  logic lsu_req_store = 0;
  logic lsu_req_tx = 0;
  logic [51:0] lsu_req_addr = 0;
  logic [31:0] lsu_req_be = 0;
  logic [255:0] lsu_req_wdata = 0;
  logic [7:0] lsu_req_tag = 0;
  logic lsu_rsp_valid;
  logic [7:0] lsu_rsp_tag;
  logic [255:0] lsu_rsp_rdata;
  logic [1:0] lsu_rsp_status;
  logic cmt_req_valid = 0;
  logic cmt_req_ready;
  logic [1:0] cmt_req_op = 0;
  logic cmt_rsp_valid;
  logic cmt_rsp_kind;
  logic [7:0] cmt_rsp_reason;
  logic [51:0] cmt_rsp_addr;

  // L2 side
  // The L2 model cannot see the ready flop's next value when it chooses a snoop, so its
  // offer is gated with l2_req_ready here and a snoop is offered only in a ready cycle.
  logic l2_req_offer = 0;
  logic l2_req_ready;
  wire l2_req_valid = l2_req_offer && l2_req_ready;
  logic [1:0] l2_req_type = 0;
  logic [SET_BITS-1:0] l2_req_set = 0;
  logic [WAY_BITS-1:0] l2_req_way = 0;
  logic [15:0] l2_req_mask = 0;
  logic [31:0] l2_req_payload = 0;
  logic l2_rsp_valid;
  logic l2_rsp_result;
  logic l2_rsp_tracked;
  logic l2_rsp_data;
  logic l2_miss_valid;
  logic [44:0] l2_miss_addr;
  logic [WAY_BITS-1:0] l2_miss_way;
  logic [1:0] l2_miss_type;
  logic [3:0] l2_miss_id;
  logic [15:0] l2_miss_mask;
  logic l2_miss_credit = 0;
  logic l2_reset_active;
  logic l2_fill_valid = 0;
  logic [3:0] l2_fill_id = 0;
  logic [1:0] l2_fill_beat = 0;
  logic [255:0] l2_fill_data = 0;
  logic [1:0] l2_fill_state = 0;
  logic l2_fill_credit;
  logic l2_co_valid;
  logic [1:0] l2_co_beat;
  logic [255:0] l2_co_data;
  logic [44:0] l2_co_addr;
  logic [1:0] l2_co_kind;
  logic l2_co_credit = 0;

  // the block's own default of 8 ways, unless a 4-way run defines L1D_WAYS
`ifdef L1D_WAYS
  weever_l1d #(.WAYS(WAYS)) dut (
`else
  weever_l1d dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_store(lsu_req_store),
    .lsu_req_tx(lsu_req_tx),
    .lsu_req_addr(lsu_req_addr),
    .lsu_req_be(lsu_req_be),
    .lsu_req_wdata(lsu_req_wdata),
    .lsu_req_tag(lsu_req_tag),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_tag(lsu_rsp_tag),
    .lsu_rsp_rdata(lsu_rsp_rdata),
    .lsu_rsp_status(lsu_rsp_status),
    .cmt_req_valid(cmt_req_valid),
    .cmt_req_ready(cmt_req_ready),
    .cmt_req_op(cmt_req_op),
    .cmt_rsp_valid(cmt_rsp_valid),
    .cmt_rsp_kind(cmt_rsp_kind),
    .cmt_rsp_reason(cmt_rsp_reason),
    .cmt_rsp_addr(cmt_rsp_addr),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_type(l2_req_type),
    .l2_req_set(l2_req_set),
    .l2_req_way(l2_req_way),
    .l2_req_mask(l2_req_mask),
    .l2_req_payload(l2_req_payload),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_result(l2_rsp_result),
    .l2_rsp_tracked(l2_rsp_tracked),
    .l2_rsp_data(l2_rsp_data),
    .l2_miss_valid(l2_miss_valid),
    .l2_miss_addr(l2_miss_addr),
    .l2_miss_way(l2_miss_way),
    .l2_miss_type(l2_miss_type),
    .l2_miss_id(l2_miss_id),
    .l2_miss_mask(l2_miss_mask),
    .l2_miss_credit(l2_miss_credit),
    .l2_reset_active(l2_reset_active),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_state(l2_fill_state),
    .l2_fill_credit(l2_fill_credit),
    .l2_co_valid(l2_co_valid),
    .l2_co_beat(l2_co_beat),
    .l2_co_data(l2_co_data),
    .l2_co_addr(l2_co_addr),
    .l2_co_kind(l2_co_kind),
    .l2_co_credit(l2_co_credit),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  l1d_port_checker port_checker (
    .clk(clk),
    .rst_n(rst_n),
    .lsu_req_ready(lsu_req_ready),
    .cmt_req_ready(cmt_req_ready),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_type(l2_req_type),
    .l2_req_set(l2_req_set),
    .l2_req_way(l2_req_way),
    .l2_reset_active(l2_reset_active),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_status(lsu_rsp_status),
    .cmt_rsp_valid(cmt_rsp_valid),
    .cmt_rsp_kind(cmt_rsp_kind),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_result(l2_rsp_result),
    .l2_miss_valid(l2_miss_valid),
    .l2_miss_type(l2_miss_type),
    .l2_miss_addr(l2_miss_addr),
    .l2_miss_way(l2_miss_way),
    .l2_fill_credit(l2_fill_credit),
    .l2_co_valid(l2_co_valid),
    .l2_co_kind(l2_co_kind),
    .l2_co_addr(l2_co_addr)
  );

  l1d_ref_model model;
  l1d_l2_model l2;
  l1d_lsu_agent lsu;
  l1d_commit_agent cmt;

  string test_name = "workload";
  int unsigned seed = 1;
  longint max_edges = 400000;
  int reset_length = 1;
  int watchdog_edges = 6000;
  longint edge_count = 0;
  bit agents_running = 0;
  int reset_cycles_left = 0;
  longint reset_start_edge = -100;
  bit last_rst_sampled = 0;
  bit reset_acted = 0;
  int resets_done = 0;

  // a store that a case sends against the store rule on purpose, to show what the block does with it
  longint store_rule_break_serial = -1;
  int store_rule_breaks_seen = 0;

  // castout beats by the edge that sampled them, for the directed cases
  typedef struct {
    longint     at_edge;
    line_addr_t line;
    bit [1:0]   kind;
  } co_beat_t;
  co_beat_t co_beats[$];

  // stores held for a COMMIT's answer
  int held_store_edges = 0;
  int loads_past_held_stores = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // one edge: sample the block, step the agents, drive the next inputs
  always @(posedge clk) begin
    lsu_outputs_t lsu_out;
    commit_outputs_t cmt_out;
    l2_outputs_t l2_out;

    edge_count++;
    now_edge = edge_count;

    // Outputs sampled at the first edge that samples rst_n low still come from the flops'
    // start values, so the agents judge nothing before the edge after it.
    if (agents_running && reset_acted) begin
      l2_out.rst_n = rst_n;
      l2_out.req_ready = l2_req_ready === 1'b1;
      l2_out.rsp_valid = l2_rsp_valid === 1'b1;
      l2_out.rsp_result = l2_rsp_result;
      l2_out.rsp_tracked = l2_rsp_tracked;
      l2_out.rsp_data = l2_rsp_data;
      l2_out.miss_valid = l2_miss_valid === 1'b1;
      l2_out.miss_addr = l2_miss_addr;
      l2_out.miss_way = int'(l2_miss_way);
      l2_out.miss_type = l2_miss_type;
      l2_out.miss_id = l2_miss_id;
      l2_out.miss_mask = l2_miss_mask;
      l2_out.reset_active = l2_reset_active === 1'b1;
      l2_out.fill_credit = l2_fill_credit === 1'b1;
      l2_out.co_valid = l2_co_valid === 1'b1;
      l2_out.co_beat = l2_co_beat;
      l2_out.co_data = l2_co_data;
      l2_out.co_addr = l2_co_addr;
      l2_out.co_kind = l2_co_kind;
      cmt_out.rst_n = rst_n;
      cmt_out.req_ready = cmt_req_ready === 1'b1;
      cmt_out.rsp_valid = cmt_rsp_valid === 1'b1;
      cmt_out.rsp_kind = cmt_rsp_kind;
      cmt_out.rsp_reason = cmt_rsp_reason;
      cmt_out.rsp_addr = cmt_rsp_addr;
      lsu_out.rst_n = rst_n;
      lsu_out.req_ready = lsu_req_ready === 1'b1;
      lsu_out.rsp_valid = lsu_rsp_valid === 1'b1;
      lsu_out.rsp_tag = lsu_rsp_tag;
      lsu_out.rsp_rdata = lsu_rsp_rdata;
      lsu_out.rsp_status = lsu_rsp_status;

      // an outermost COMMIT is answered only after every earlier transactional store has passed S3
      if (cmt_out.rsp_valid && cmt_out.rsp_kind == KIND_ANSWER && cmt_out.rsp_reason == 0 &&
          cmt.outstanding_op.size() > 0 && cmt.outstanding_op[0] == OP_COMMIT && model.depth == 1 &&
          model.aborted_code == 0)
        foreach (lsu.outstanding[tag])
          if (lsu.outstanding[tag].expect_record.request.tx && lsu.outstanding[tag].expect_record.request.store &&
              lsu.outstanding[tag].expect_record.accept_edge < cmt.results[cmt.outstanding_serial[0]].accept_edge)
            tb_error($sformatf("COMMIT answered before transactional store %0d passed S3",
                               lsu.outstanding[tag].expect_record.serial));

      // No store after an outermost COMMIT until its answer. A store transferred at the COMMIT's
      // edge counts as sent before it, and one at the edge that samples the ANSWER was offered
      // before the core could see it, so the window runs from the COMMIT's edge + 1 to the
      // answer's edge. Outermost is the COMMIT that takes the nesting from 1 to 0, counted in
      // the core's order at the command transfers (BEGIN up, COMMIT down, ABORT, NOTICE and
      // reset to 0), so it holds also when the block has aborted the transaction unreported.
      if (rst_n && lsu_req_valid === 1'b1 && lsu_req_ready === 1'b1 && lsu_req_store === 1'b1 &&
          cmt.outermost_commit_waits()) begin
        foreach (cmt.outstanding_serial[i])
          if (cmt.outstanding_op[i] == OP_COMMIT && cmt.outermost[cmt.outstanding_serial[i]]) begin
            string rule_break;
            rule_break = $sformatf("store accepted while an outermost COMMIT waits for its answer (store %0d at edge %0d, COMMIT at edge %0d)",
                                   lsu.current_serial, edge_count, cmt.results[cmt.outstanding_serial[i]].accept_edge);
            if (lsu.current_serial == store_rule_break_serial) begin
              $display("edge %0d: %s, as the case intends", edge_count, rule_break);
              store_rule_breaks_seen++;
            end else
              tb_error(rule_break);
            break;
          end
      end

      if (l2_out.co_valid) begin
        co_beats.push_back('{edge_count, l2_out.co_addr, l2_out.co_kind});
        if (co_beats.size() > 256)
          void'(co_beats.pop_front());
      end
      l2.step(l2_out, edge_count);
      cmt.step(cmt_out, edge_count);
      lsu.hold_stores = stores_held();
      if (lsu.hold_stores && queued_stores() > 0) begin
        held_store_edges++;
        if (lsu.valid && lsu_out.req_ready && !lsu.current.store)
          loads_past_held_stores++;
      end
      lsu.step(lsu_out, edge_count);
      model.tick(edge_count);

      // The core drops its requests at the reset edge. The memory image follows the L2, which
      // sees l2_reset_active one edge later.
      if (!rst_n && last_rst_sampled) begin
        trace("rst_n sampled low");
        reset_start_edge = edge_count;
        lsu.block_reset(edge_count);
        cmt.block_reset(edge_count);
      end
      if (edge_count == reset_start_edge + 1) begin
        model.block_reset(l2.memory);
        resets_done++;
      end

      lsu.watchdog(edge_count, watchdog_edges);
      cmt.watchdog(edge_count, watchdog_edges);
    end
    last_rst_sampled = rst_n;
    if (!rst_n)
      reset_acted = 1;

    if (reset_cycles_left > 0) begin
      rst_n <= 1'b0;
      reset_cycles_left--;
    end else
      rst_n <= 1'b1;

    if (agents_running) begin
      lsu_req_valid <= lsu.valid;
      lsu_req_store <= lsu.current.store;
      lsu_req_tx <= lsu.current.tx;
      lsu_req_addr <= lsu.current.addr;
      lsu_req_be <= lsu.current.be;
      lsu_req_wdata <= lsu.current.wdata;
      lsu_req_tag <= lsu.current_tag;
      cmt_req_valid <= cmt.valid;
      cmt_req_op <= cmt.op;
      l2_req_offer <= l2.req_valid;
      l2_req_type <= l2.req_type;
      l2_req_set <= l2.req_set;
      l2_req_way <= l2.req_way;
      l2_req_mask <= l2.req_mask;
      l2_req_payload <= l2.req_payload;
      l2_miss_credit <= l2.miss_credit;
      l2_fill_valid <= l2.fill_valid;
      l2_fill_id <= l2.fill_id;
      l2_fill_beat <= l2.fill_beat;
      l2_fill_data <= l2.fill_data;
      l2_fill_state <= l2.fill_state;
      l2_co_credit <= l2.co_credit;
    end

    if (error_count >= error_print_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
    if (edge_count > max_edges) begin
      tb_error($sformatf("watchdog: the run passed %0d edges", max_edges));
      finish_run();
    end
  end

  // sequencing helpers

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic lsu_request_t make_request(bit store, bit tx, bit [51:0] addr, bit [31:0] be, bit [255:0] wdata,
                                                int gap);
    lsu_request_t request;
    request.store = store;
    request.tx = tx;
    request.addr = addr;
    request.be = store ? be : 32'h0;
    request.wdata = store ? wdata : 256'h0;
    request.gap = gap;
    return request;
  endfunction

  function automatic longint load(bit [51:0] addr, bit tx = 0, int gap = 0, longint not_before = 0);
    return lsu.push(make_request(1'b0, tx, addr, 32'h0, 256'h0, gap), not_before);
  endfunction

  function automatic longint store(bit [51:0] addr, bit [31:0] be, bit [255:0] wdata, bit tx = 0, int gap = 0,
                                   longint not_before = 0);
    return lsu.push(make_request(1'b1, tx, addr, be, wdata, gap), not_before);
  endfunction

  // one full 64-bit word at an aligned address
  function automatic longint store_word(bit [51:0] addr, bit [63:0] value, bit tx = 0, int gap = 0,
                                        longint not_before = 0);
    bit [31:0] be;
    bit [255:0] wdata;
    be = 32'hff << (8 * addr[4:3]);
    wdata = 256'(value) << (64 * addr[4:3]);
    return store({addr[51:3], 3'b000}, be, wdata, tx, gap, not_before);
  endfunction

  task automatic wait_request(longint serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!lsu.results[serial].done && !lsu.results[serial].dropped && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error($sformatf("request %0d not answered after %0d edges", serial, limit));
  endtask

  task automatic wait_lsu_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!lsu.idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error($sformatf("load-store unit not idle after %0d edges (%0d pending)", limit, lsu.pending()));
  endtask

  function automatic longint command(bit [1:0] op, longint not_before = 0);
    return cmt.push(op, not_before);
  endfunction

  task automatic wait_command(longint serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!cmt.results[serial].done && !cmt.results[serial].dropped && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error($sformatf("command %0d not answered after %0d edges", serial, limit));
  endtask

  task automatic do_command(bit [1:0] op, int expected_reason = 0);
    longint serial;
    serial = command(op);
    wait_command(serial);
    if (cmt.results[serial].done && expected_reason >= 0 && int'(cmt.results[serial].reason) != expected_reason)
      tb_error($sformatf("%s answered %0d, expected %0d", op_name(op), cmt.results[serial].reason, expected_reason));
  endtask

  task automatic wait_notice(int count_before, int limit = 2000);
    int waited;
    waited = 0;
    while (cmt.notices.size() <= count_before && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error("no abort notice arrived");
  endtask

  task automatic wait_l2_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!l2.idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error($sformatf("L2 channels not idle after %0d edges", limit));
  endtask

  task automatic quiesce();
    wait_lsu_idle();
    while (!cmt.idle())
      @(negedge clk);
    wait_l2_idle();
    wait_edges(4);
  endtask

  task automatic wait_snoop(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (!l2.snoop_done(id) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      tb_error($sformatf("snoop %0d not answered after %0d edges", id, limit));
  endtask

  function automatic int snoop_line(bit [1:0] snoop_type, line_addr_t line, bit [15:0] mask, int check = CHECK_STRICT,
                                    longint present_edge = 0);
    int way;
    way = l2.find_way(line);
    if (way < 0) begin
      tb_error($sformatf("bench: line %h is not in the L2 directory", line_base(line)));
      way = 0;
    end
    return l2.queue_snoop(snoop_type, set_of_line(line), way, mask, check, 1'b0, present_edge);
  endfunction

  task automatic snoop_and_wait(bit [1:0] snoop_type, line_addr_t line, bit [15:0] mask, int result = -1,
                                int tracked = -1, int data = -1);
    int id;
    id = snoop_line(snoop_type, line, mask);
    l2.set_expectation(id, result, tracked, data);
    wait_snoop(id);
  endtask

  task automatic configure(int register_number, int value);
    int id;
    id = l2.queue_config(register_number, value);
    wait_snoop(id);
  endtask

  task automatic drain_and_compare(string where);
    quiesce();
    l2.queue_drain();
    wait_l2_idle();
    wait_edges(4);
    l2.compare_memory(where);
  endtask

  task automatic wait_credit_balance(int miss_balance, int co_balance, int limit = 2000);
    int waited;
    waited = 0;
    while ((l2.miss_granted - l2.miss_used < miss_balance || l2.co_granted - l2.co_used < co_balance) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Miss entries kept busy by fills that the L2 holds back. The loads that took them are
  // transactional and dropped by an ABORT, so that no request waits in the replay queue.
  line_addr_t blocker_lines[$];
  int blocker_count = 0;

  task automatic occupy_entries(int count, int avoid_set);
    int misses_before, waited;
    do_command(OP_BEGIN);
    misses_before = l2.misses_seen;
    for (int i = 0; i < count; i++) begin
      line_addr_t line;
      int set;
      set = (avoid_set + 1 + blocker_lines.size()) % SETS;
      if (set == avoid_set)
        set = (set + 1) % SETS;
      line = make_line(600 + blocker_count, set);
      blocker_count++;
      l2.held_lines[line] = 1;
      blocker_lines.push_back(line);
      void'(load(line_base(line), 1'b1));
    end
    waited = 0;
    while (l2.misses_seen < misses_before + count && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      tb_error("bench: the loads that keep miss entries busy sent no miss");
    do_command(OP_ABORT);
    wait_lsu_idle();
  endtask

  task automatic release_entries();
    foreach (blocker_lines[i])
      l2.held_lines.delete(blocker_lines[i]);
    blocker_lines.delete();
    wait_l2_idle();
  endtask

  // Every set holds tags first_tag to first_tag + count - 1. A set takes one line at a time,
  // because the victim search need not prefer an empty way.
  task automatic warm_up(int first_tag, int count);
    for (int tag = first_tag; tag < first_tag + count; tag++) begin
      for (int set = 0; set < SETS; set++)
        void'(load(make_addr(tag, set, 0)));
      wait_lsu_idle();
      wait_l2_idle();
    end
  endtask

  function automatic bit [31:0] random_full_enables();
    bit [31:0] be;
    be = '0;
    while (be == 0)
      for (int word = 0; word < 4; word++)
        if (chance(50))
          be[8*word +: 8] = 8'hff;
    return be;
  endfunction

  function automatic bit [31:0] partial_enables();
    bit [31:0] be;
    be = random32();
    if (be == 0)
      be = 32'h0000_0010;
    if (full_word_enables(be)) begin
      int bit_number;
      bit_number = 8 * random_range(0, 3) + random_range(0, 7);
      be[bit_number] = ~be[bit_number];
    end
    if (be == 0)
      be = 32'h0000_0010;
    return be;
  endfunction

  function automatic bit [51:0] random_addr_in(line_addr_t line);
    return line_base(line) + 52'(random_range(0, 127));
  endfunction

  // traffic generator shared by the random, miss and reset runs

  localparam int GEN_PLAIN = 0;
  localparam int GEN_BEGIN = 1;
  localparam int GEN_TX = 2;
  localparam int GEN_END = 3;
  localparam int GEN_CLOSE = 4;
  localparam int GEN_NOTICED = 5;
  localparam int GEN_ACK = 6;

  int gen_phase = GEN_PLAIN;
  int gen_tags = 12;
  int gen_first_tag = 200;
  int gen_sets = SETS;
  int gen_tx_percent = 3;
  int gen_tx_access_percent = 60;
  int gen_store_percent = 35;
  int gen_partial_percent = 20;
  int gen_abort_percent = 20;
  int gen_tx_lines_max = 5;
  int gen_plain_written_percent = 0;
  int gen_outstanding_max = 20;
  int gen_gap_percent = 20;
  longint gen_command_serial = 0;
  int gen_tx_left = 0;
  line_addr_t gen_tx_lines[$];
  bit gen_tx_written[line_addr_t];
  int gen_notices_seen = 0;
  longint gen_reset_edge = -100;
  int gen_transactions = 0;
  int gen_aborted = 0;
  int gen_close_op = -1;

  // Stores wait from the decision to send an outermost COMMIT until its answer, and loads go on.
  // The hold starts before the COMMIT is offered, because a store already offered on the port
  // cannot be withdrawn and would be transferred after the COMMIT.
  bit store_hold = 0;
  longint store_hold_command = 0;

  function automatic int queued_stores();
    int count;
    count = 0;
    foreach (lsu.queue[i])
      if (lsu.queue[i].store)
        count++;
    return count;
  endfunction

  function automatic bit stores_held();
    if (store_hold && store_hold_command != 0 &&
        (cmt.results[store_hold_command].done || cmt.results[store_hold_command].dropped))
      store_hold = 0;
    return store_hold;
  endfunction

  function automatic line_addr_t gen_pool_line();
    return make_line(gen_first_tag + random_range(0, gen_tags - 1), random_range(0, gen_sets - 1));
  endfunction

  function automatic void gen_end_transaction();
    gen_tx_lines.delete();
    gen_tx_written.delete();
  endfunction

  function automatic void gen_start_transaction();
    int per_set[int];
    int count;
    gen_end_transaction();
    count = random_range(1, gen_tx_lines_max);
    for (int i = 0; i < count; i++) begin
      line_addr_t line;
      int set;
      line = gen_pool_line();
      set = set_of_line(line);
      if (!per_set.exists(set))
        per_set[set] = 0;
      if (per_set[set] < 3) begin
        per_set[set]++;
        gen_tx_lines.push_back(line);
      end
    end
    gen_tx_left = random_range(4, 30);
    gen_transactions++;
  endfunction

  function automatic lsu_request_t gen_request(bit tx_phase);
    lsu_request_t request;
    line_addr_t line;
    bit store, tx;
    bit [31:0] be;
    bit [51:0] addr;

    tx = tx_phase && gen_tx_lines.size() > 0 && chance(gen_tx_access_percent);
    if (tx)
      line = gen_tx_lines[random_range(0, gen_tx_lines.size() - 1)];
    else begin
      line = gen_pool_line();
      while (gen_tx_written.exists(line))
        line = gen_pool_line();
    end
    store = chance(gen_store_percent);
    if (!tx && store && gen_plain_written_percent > 0 && gen_tx_written.size() > 0
        && chance(gen_plain_written_percent)) begin
      line_addr_t written[$];
      foreach (gen_tx_written[written_line])
        written.push_back(written_line);
      line = written[random_range(0, written.size() - 1)];
    end
    addr = random_addr_in(line);
    if (store) begin
      be = chance(gen_partial_percent) ? partial_enables() : random_full_enables();
      if (tx)
        gen_tx_written[line] = 1;
    end else
      be = 0;
    request = make_request(store, tx, addr, be, random256(), chance(gen_gap_percent) ? random_range(1, 3) : 0);
    return request;
  endfunction

  function automatic void gen_step(bit may_start);
    if (reset_start_edge != gen_reset_edge) begin
      gen_reset_edge = reset_start_edge;
      gen_phase = GEN_PLAIN;
      gen_end_transaction();
      gen_notices_seen = cmt.notices.size();
    end
    if (cmt.notices.size() > gen_notices_seen) begin
      gen_notices_seen = cmt.notices.size();
      if (gen_phase inside {GEN_TX, GEN_END, GEN_CLOSE, GEN_BEGIN})
        gen_phase = GEN_NOTICED;
    end
    if (gen_phase != GEN_END) begin
      gen_close_op = -1;
      if (store_hold_command == 0)
        store_hold = 0;
    end

    case (gen_phase)
      GEN_PLAIN: begin
        if (may_start && cmt.idle() && chance(gen_tx_percent)) begin
          gen_command_serial = command(OP_BEGIN);
          gen_phase = GEN_BEGIN;
        end
      end
      GEN_BEGIN: begin
        if (cmt.results[gen_command_serial].dropped)
          gen_phase = GEN_PLAIN;
        else if (cmt.results[gen_command_serial].done) begin
          if (cmt.results[gen_command_serial].reason == 0) begin
            gen_start_transaction();
            gen_phase = GEN_TX;
          end else
            gen_phase = GEN_NOTICED;
        end
      end
      GEN_TX: begin
        if (gen_tx_left <= 0)
          gen_phase = GEN_END;
      end
      GEN_END: begin
        if (gen_close_op < 0 && !lsu.has_transactional_load())
          gen_close_op = chance(gen_abort_percent) ? OP_ABORT : OP_COMMIT;
        if (gen_close_op == OP_COMMIT) begin
          store_hold = 1;
          store_hold_command = 0;
        end
        if (gen_close_op >= 0 && !(gen_close_op == OP_COMMIT && lsu.offering_store())) begin
          gen_command_serial = command(2'(gen_close_op));
          if (gen_close_op == OP_COMMIT)
            store_hold_command = gen_command_serial;
          gen_close_op = -1;
          gen_phase = GEN_CLOSE;
        end
      end
      GEN_CLOSE: begin
        if (cmt.results[gen_command_serial].dropped)
          gen_phase = GEN_PLAIN;
        else if (cmt.results[gen_command_serial].done) begin
          if (cmt.results[gen_command_serial].reason == 0) begin
            gen_end_transaction();
            gen_phase = GEN_PLAIN;
          end else
            gen_phase = GEN_NOTICED;
        end
      end
      GEN_NOTICED: begin
        if (model.aborted_code != 0 && model.notice_expected == 0 && cmt.idle() && !lsu.has_transactional()) begin
          gen_end_transaction();
          gen_aborted++;
          gen_command_serial = command(OP_ACK);
          gen_phase = GEN_ACK;
        end else if (model.aborted_code == 0 && model.depth == 0 && cmt.idle()) begin
          gen_end_transaction();
          gen_phase = GEN_PLAIN;
        end
      end
      GEN_ACK: begin
        if (cmt.results[gen_command_serial].done || cmt.results[gen_command_serial].dropped)
          gen_phase = GEN_PLAIN;
      end
      default: gen_phase = GEN_PLAIN;
    endcase

    if (lsu.queue.size() < 2 && lsu.pending() < gen_outstanding_max && (may_start || gen_phase != GEN_PLAIN)) begin
      bit tx_phase;
      tx_phase = gen_phase == GEN_TX;
      void'(lsu.push(gen_request(tx_phase)));
      if (tx_phase)
        gen_tx_left--;
    end
  endfunction

  // credit and fill holds for the miss run
  longint hold_until = 0;
  int hold_kind = 0;

  function automatic void hold_step();
    if (now_edge < hold_until)
      return;
    l2.hold_miss_credits = 0;
    l2.hold_co_credits = 0;
    l2.hold_fills = 0;
    if (chance(1)) begin
      hold_kind = random_range(0, 3);
      hold_until = now_edge + random_range(80, 300);
      case (hold_kind)
        0: l2.hold_miss_credits = 1;
        1: l2.hold_co_credits = 1;
        2: l2.hold_fills = 1;
        default: begin
          l2.hold_miss_credits = 1;
          l2.hold_co_credits = 1;
        end
      endcase
    end
  endfunction

  // resets at random points, each with a request held through it
  longint next_reset_edge = 0;
  longint reset_probe_serial = -1;
  longint reset_release_edge = 0;
  int reset_probes = 0;

  function automatic void reset_step();
    if (next_reset_edge == 0)
      next_reset_edge = now_edge + random_range(300, 1200);
    if (reset_cycles_left == 0 && rst_n && now_edge >= next_reset_edge && !lsu.valid && lsu.queue.size() == 0)
      void'(load(random_addr_in(gen_pool_line())));
    if (reset_cycles_left == 0 && rst_n && now_edge >= next_reset_edge && lsu.valid && !lsu.current.tx) begin
      reset_cycles_left = reset_length;
      next_reset_edge = now_edge + random_range(300, 1200);
      reset_probe_serial = -2;
    end
    if (reset_probe_serial == -2 && !rst_n) begin
      reset_probe_serial = lsu.valid ? lsu.current_serial : -1;
    end
    if (reset_probe_serial >= 0 && rst_n && lsu.results[reset_probe_serial].done) begin
      if (lsu.results[reset_probe_serial].accept_edge > reset_start_edge + reset_length + 12)
        tb_error($sformatf("request held through reset accepted at edge %0d, %0d edges after reset", 
                           lsu.results[reset_probe_serial].accept_edge,
                           lsu.results[reset_probe_serial].accept_edge - reset_start_edge));
      reset_probes++;
      reset_probe_serial = -1;
    end
  endfunction

  task automatic run_generator(longint edges, bit with_holds = 0, bit with_resets = 0);
    longint until_edge;
    int guard;
    until_edge = now_edge + edges;
    while (now_edge < until_edge) begin
      gen_step(1'b1);
      if (with_holds)
        hold_step();
      if (with_resets)
        reset_step();
      @(negedge clk);
    end
    l2.hold_miss_credits = 0;
    l2.hold_co_credits = 0;
    l2.hold_fills = 0;
    guard = 0;
    while ((gen_phase != GEN_PLAIN || reset_cycles_left != 0 || !rst_n) && guard < 20000) begin
      gen_step(1'b0);
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000)
      tb_error($sformatf("traffic generator stuck in phase %0d", gen_phase));
  endtask

  // runs

  // sustained hits in and out of transactions; prints the throughput figure
  task automatic test_workload();
    int phase;
    int tx_left;
    int plain_left;
    longint begin_serial, commit_serial;
    line_addr_t tx_line;
    int fresh_tag, fresh_set;
    longint stream_start, measure_start, measure_end;
    int transactions;
    int figure;

    l2.grant_s_percent = 0;
    l2.grant_once_percent = 0;
    warm_up(0, WAYS);
    for (int tag = 0; tag < WAYS / 2; tag++)
      for (int set = 0; set < SETS; set++)
        void'(store_word(make_addr(tag, set, random_range(0, 15)), random64()));
    wait_lsu_idle();
    wait_l2_idle();
    wait_edges(8);

    phase = 0;
    plain_left = random_range(8, 16);
    fresh_tag = WAYS / 2;
    fresh_set = 0;
    transactions = 0;
    stream_start = now_edge;
    measure_start = stream_start + 100;
    measure_end = measure_start + 4000;
    lsu.window_start = measure_start;
    lsu.window_end = measure_end;

    while (now_edge < measure_end + 40 || phase != 0) begin
      // command flow
      case (phase)
        0: if (plain_left <= 0 && now_edge < measure_end + 40) begin
          begin_serial = command(OP_BEGIN);
          phase = 1;
        end
        1: if (cmt.results[begin_serial].done) begin
          if (cmt.results[begin_serial].reason != 0)
            tb_error("workload BEGIN refused");
          tx_line = make_line(fresh_tag, fresh_set);
          fresh_set++;
          if (fresh_set == SETS) begin
            fresh_set = 0;
            fresh_tag++;
          end
          if (fresh_tag > WAYS - 1)
            tb_error("workload ran out of clean lines for transactional stores");
          tx_left = random_range(18, 28);
          phase = 2;
        end
        2: if (tx_left <= 0)
          phase = 3;
        3: if (!lsu.has_transactional_load()) begin
          store_hold = 1;
          store_hold_command = 0;
          if (!lsu.offering_store()) begin
            commit_serial = command(OP_COMMIT);
            store_hold_command = commit_serial;
            phase = 4;
          end
        end
        4: if (cmt.results[commit_serial].done) begin
          if (cmt.results[commit_serial].reason != 0)
            tb_error("workload COMMIT refused");
          transactions++;
          plain_left = random_range(8, 16);
          phase = 0;
        end
        default: ;
      endcase

      // one request offered every cycle, with loads ready to pass the stores that wait for an answer
      while (lsu.queue.size() - (stores_held() ? queued_stores() : 0) < 3) begin
        lsu_request_t request;
        int choice;
        line_addr_t line;
        choice = random_range(0, 99);
        if (phase == 2 && choice < 25) begin
          request = make_request(1'b1, 1'b1, line_base(tx_line) + 52'(8 * random_range(0, 15)), 32'h0, random256(), 0);
          request.be = random_full_enables();
          request.addr[4:3] = 0;
          tx_left--;
        end else if (phase == 2 && choice < 50) begin
          line = make_line(random_range(0, WAYS - 1), random_range(0, SETS - 1));
          request = make_request(1'b0, 1'b1, random_addr_in(line), 32'h0, 256'h0, 0);
          tx_left--;
        end else if (choice < 75) begin
          line = make_line(random_range(0, WAYS / 2 - 1), random_range(0, SETS - 1));
          request = make_request(1'b1, 1'b0, line_base(line) + 52'(32 * random_range(0, 3)), 32'h0, random256(), 0);
          request.be = random_full_enables();
        end else begin
          line = make_line(random_range(0, WAYS - 1), random_range(0, SETS - 1));
          if (phase >= 2 && line == tx_line)
            line = make_line(random_range(0, WAYS / 2 - 1), random_range(0, SETS - 1));
          request = make_request(1'b0, 1'b0, random_addr_in(line), 32'h0, 256'h0, 0);
        end
        void'(lsu.push(request));
        if (phase == 0)
          plain_left--;
      end
      @(negedge clk);
    end

    wait_lsu_idle();
    figure = int'(lsu.window_accepted * 1000 / (measure_end - measure_start));
    $display("FIGURE lookups_per_kcycle %0d", figure);
    $display("workload: %0d requests in %0d cycles, %0d transactions, %0d load hits checked, worst %0d cycles",
             lsu.window_accepted, measure_end - measure_start, transactions, lsu.hits_checked, lsu.worst_hit);
    if (figure != 1000)
      tb_error($sformatf("workload gave %0d lookups a kilocycle, 1000 required", figure));
    if (l2.misses_seen != 256)
      tb_error($sformatf("workload window needed L2 transfers: %0d misses", l2.misses_seen));
    drain_and_compare("workload");
  endtask

  // transactional stores to dirty lines, and the cost of the clean
  task automatic test_clean();
    bit [51:0] line_z, line_x, line_y, line_w;
    longint serial_store, serial;
    longint first_load_serial;
    int accepted_in_window;
    int latency;

    // castout credits held at zero through a transactional store to an M line, then abort and retry
    line_z = make_addr(20, 3, 0);
    void'(store_word(line_z, 64'h1));
    wait_lsu_idle();
    do_command(OP_BEGIN);
    serial_store = store_word(line_z, 64'h2222, 1'b1);
    wait_edges(100);
    if (lsu.results[serial_store].done && lsu.results[serial_store].status == STATUS_OK)
      tb_error("transactional store to an M line answered although its clean could not leave");
    if (l2.castouts_by_kind[CO_CLEAN] != 0)
      tb_error("a CLEAN left without castout credits");
    do_command(OP_ABORT);
    wait_request(serial_store);

    // a ONCE grant whose waiting stores need a clean, while castout credits are still held; the
    // transactional store writes the word of the plain store's OWN, which the grant covers
    line_w = make_addr(21, 4, 0);
    l2.remote_tracked[line_of(line_w)] = 1;
    l2.fill_start_delay = 10;
    do_command(OP_BEGIN);
    void'(store_word(line_w, 64'h77));
    serial = store_word(line_w, 64'h78, 1'b1);
    wait_edges(150);
    l2.hold_co_credits = 0;
    wait_request(serial);
    do_command(OP_COMMIT);
    quiesce();
    wait_edges(100);
    wait_l2_idle();
    l2.remote_tracked.delete();
    l2.fill_start_delay = 1;
    wait_lsu_idle();
    wait_l2_idle();
    do_command(OP_BEGIN);
    void'(load(line_z, 1'b1));
    void'(store_word(line_z, 64'h3333, 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    void'(load(line_z));
    quiesce();

    // the cost of a clean, with 4 castout credits in the block and no other transfer
    warm_up(0, 4);
    for (int i = 0; i < 6; i++) begin
      line_x = make_addr(30 + i, 8 + i, 0);
      void'(load(line_x));
      void'(store_word(line_x + 52'd8, random64()));
      quiesce();
      l2.co_target = 4;
      wait_credit_balance(0, 4);
      wait_edges(4);
      do_command(OP_BEGIN);
      serial_store = store_word(line_x + 52'd16, random64(), 1'b1);
      first_load_serial = load(make_addr(random_range(0, 3), random_range(0, SETS - 1), 0));
      for (int k = 1; k < 80; k++)
        void'(load(random_addr_in(make_line(random_range(0, 3), random_range(0, SETS - 1)))));
      wait_lsu_idle();
      latency = int'(lsu.results[serial_store].answer_edge - lsu.results[serial_store].accept_edge);
      accepted_in_window = 0;
      for (longint s = serial_store; s < serial_store + 80; s++)
        if (lsu.results[s].accept_edge >= lsu.results[serial_store].accept_edge &&
            lsu.results[s].accept_edge < lsu.results[serial_store].accept_edge + 60)
          accepted_in_window++;
      $display("clean %0d: store latency %0d cycles, %0d lookup slots lost", i, latency, 60 - accepted_in_window);
      if (latency > 24)
        tb_error($sformatf("store behind a clean took %0d cycles, at most 24 allowed", latency));
      if (60 - accepted_in_window > 8)
        tb_error($sformatf("a clean cost %0d lookup slots, at most 8 allowed", 60 - accepted_in_window));
      if (!l2.last_castout_kind.exists(line_of(line_x)) || l2.last_castout_kind[line_of(line_x)] != CO_CLEAN)
        tb_error($sformatf("no CLEAN for line %h", line_x));
      do_command(OP_COMMIT);
      l2.co_target = 8;
      quiesce();
    end

    // plain store and first transactional store back to back, then abort
    for (int gap = 0; gap < 3; gap++) begin
      line_y = make_addr(40 + gap, 5, 0);
      void'(load(line_y));
      quiesce();
      do_command(OP_BEGIN);
      void'(store_word(line_y, 64'haaaa_0000 + 64'(gap), 1'b0, gap));
      serial = store_word(line_y + 52'd8, 64'hbbbb_0000 + 64'(gap), 1'b1);
      wait_lsu_idle();
      wait_l2_idle();
      if (!l2.last_castout_kind.exists(line_of(line_y)) || l2.last_castout_kind[line_of(line_y)] != CO_CLEAN ||
          l2.last_castout_edge[line_of(line_y)] < lsu.results[serial].accept_edge)
        tb_error($sformatf("no CLEAN between a plain store and the first transactional store %0d cycles later", gap + 1));
      do_command(OP_ABORT);
      quiesce();
      if (l2.read_memory(line_of(line_y)) != model.read_line(line_of(line_y)))
        tb_error($sformatf("after the abort the L2 lacks the plain store to line %h", line_y));
      void'(load(line_y));
      void'(load(line_y + 52'd8));
      quiesce();
    end
    drain_and_compare("clean");
  endtask

  // one access and one snoop to the same set and way at offsets -3 to +3
  task automatic test_offsets();
    int tag;
    int cases;
    tag = 100;
    cases = 0;
    l2.fill_start_delay = 1;
    for (int kind = 0; kind < 6; kind++)
      for (int snoop_type = 0; snoop_type < 3; snoop_type++)
        for (int offset = -3; offset <= 3; offset++) begin
          line_addr_t line, neighbour;
          bit [51:0] addr;
          bit tx, is_store, access_first, expect_miss;
          int id, way, misses_before;
          int exp_result, exp_tracked, exp_data;
          longint serial, snoop_edge;
          snoop_t answer;
          int actual;

          line = make_line(tag, tag % SETS);
          tag++;
          addr = line_base(line);
          l2.forced_grant[line] = GRANT_E;
          void'(load(addr + 52'd32));
          neighbour = make_line(tag + 1000, set_of_line(line));
          if (kind >= 4)
            void'(load(line_base(neighbour)));
          quiesce();
          tx = kind == 2 || kind == 3 || kind == 5;
          is_store = kind == 1 || kind == 3;
          if (tx)
            do_command(OP_BEGIN);
          wait_edges(2);
          misses_before = l2.miss_count[line];
          snoop_edge = now_edge + 6;
          way = l2.find_way(line);
          id = l2.queue_snoop(2'(snoop_type), set_of_line(line), way, 16'h0001, CHECK_STRICT, 1'b0, snoop_edge);
          if (kind >= 4)
            serial = load(line_base(neighbour) + 52'd40, kind == 5, 0, snoop_edge + offset);
          else if (is_store)
            serial = store_word(addr, 64'hc0de_0000 + 64'(tag), tx, 0, snoop_edge + offset);
          else
            serial = load(addr, tx, 0, snoop_edge + offset);

          // Expected answer for the planned order. An access in S3 in the snoop's decision cycle
          // (offset -1) takes effect first, except a plain store, which an accepted snoop cancels.
          // The words of a transactional access there count in the snoop's compare.
          access_first = offset <= -2 || (offset == -1 && kind != 1);
          exp_result = RESULT_ACCEPT;
          exp_tracked = 0;
          exp_data = 0;
          expect_miss = 0;
          case (kind)
            0: expect_miss = !access_first && snoop_type != SNOOP_READ;
            4, 5: expect_miss = 0;
            1: begin
              exp_data = access_first;
              expect_miss = !access_first;
            end
            2: begin
              if (access_first) begin
                exp_tracked = 1;
                exp_result = snoop_type == SNOOP_READ ? RESULT_ACCEPT : RESULT_REJECT;
              end else
                expect_miss = snoop_type != SNOOP_READ;
            end
            default: begin
              if (access_first) begin
                exp_tracked = 1;
                exp_result = RESULT_REJECT;
              end else
                expect_miss = 1;
            end
          endcase
          l2.set_expectation(id, exp_result, exp_tracked, exp_data);
          wait_snoop(id);
          wait_request(serial);
          wait_lsu_idle();
          wait_l2_idle();
          answer = l2.answered[id];
          actual = int'(lsu.results[serial].accept_edge - answer.accept_edge);
          if (actual != offset)
            tb_error($sformatf("offset case kind %0d %s: access at offset %0d, planned %0d", kind,
                               snoop_name(2'(snoop_type)), actual, offset));
          if (kind >= 4 && lsu.results[serial].answer_edge - lsu.results[serial].accept_edge > LOAD_HIT_BOUND)
            tb_error($sformatf("offset %0d %s: a load hit to another way of the set took %0d cycles", offset,
                               snoop_name(2'(snoop_type)), lsu.results[serial].answer_edge - lsu.results[serial].accept_edge));
          if ((kind == 0 || kind == 2) && access_first &&
              lsu.results[serial].answer_edge - lsu.results[serial].accept_edge > LOAD_HIT_BOUND)
            tb_error($sformatf("offset %0d kind %0d %s: a load hit ahead of the snoop took %0d cycles", offset, kind,
                               snoop_name(2'(snoop_type)), lsu.results[serial].answer_edge - lsu.results[serial].accept_edge));
          if ((l2.miss_count[line] - misses_before != 0) != expect_miss)
            tb_error($sformatf("offset %0d kind %0d %s: %0d misses, expected %0d", offset, kind,
                               snoop_name(2'(snoop_type)), l2.miss_count[line] - misses_before, expect_miss));
          if (tx)
            do_command(OP_COMMIT);
          void'(load(addr));
          quiesce();
          cases++;
        end
    $display("offsets: %0d cases", cases);
    drain_and_compare("offsets");
  endtask

  // load hits around stolen array cycles, beats spaced apart, store buffer cases
  task automatic test_stolen();
    longint serial, commit_serial, first, last;
    line_addr_t line;
    int found;

    warm_up(0, 6);

    // a fill begins at every offset inside a stream of hitting loads
    for (int delay = 0; delay < 8; delay++) begin
      l2.fill_start_delay = delay;
      for (int k = 0; k < 40; k++) begin
        if (k == 4)
          void'(load(make_addr(60 + delay, delay, 0)));
        else
          void'(load(random_addr_in(make_line(random_range(0, 5), random_range(8, SETS - 1)))));
      end
      wait_lsu_idle();
    end
    l2.fill_start_delay = 1;
    quiesce();

    // several fills with interleaved beats inside a stream of hitting loads
    for (int round = 0; round < 9; round++) begin
      l2.fill_start_delay = 4 + round;
      l2.fill_spacing = round % 3;
      for (int k = 0; k < 50; k++) begin
        if (k < 4)
          void'(load(make_addr(90 + 4 * round + k, k, 0)));
        else
          void'(load(random_addr_in(make_line(random_range(0, 5), random_range(8, SETS - 1)))));
      end
      wait_lsu_idle();
    end
    l2.fill_start_delay = 1;
    l2.fill_spacing = 0;
    quiesce();

    // hits to other lines of a set whose fill or ONCE writeback is under way are not held back
    l2.fill_spacing = 6;
    for (int set = 0; set < 8; set++) begin
      if (set >= 4)
        l2.remote_tracked[make_line(64 + set, set)] = 1;
      do_command(OP_BEGIN);
      for (int k = 0; k < 60; k++) begin
        if (k == 2 && set >= 4)
          void'(store_word(make_addr(64 + set, set, 1), random64()));
        else if (k == 2)
          void'(load(make_addr(64 + set, set, 0), set[0]));
        else
          void'(load(random_addr_in(make_line(random_range(0, 5), set)), set[0]));
      end
      wait_lsu_idle();
      do_command(OP_COMMIT);
    end
    l2.remote_tracked.delete();
    l2.fill_spacing = 0;
    quiesce();

    // castouts of dirty victims inside the stream
    for (int set = 0; set < 4; set++)
      for (int tag = 0; tag < 6; tag++)
        void'(store_word(make_addr(tag, set, 2), random64()));
    wait_lsu_idle();
    for (int k = 0; k < 120; k++) begin
      if (k % 10 == 3)
        void'(load(make_addr(70 + k, k % 4, 0)));
      else
        void'(load(random_addr_in(make_line(random_range(0, 5), random_range(8, SETS - 1)))));
    end
    quiesce();

    // a store, then snoop data or an eviction of its line under continuous loads
    for (int variant = 0; variant < 4; variant++) begin
      line = make_line(random_range(0, 5), 12 + variant);
      if (l2.find_way(line) < 0) begin
        void'(load(line_base(line)));
        quiesce();
      end
      for (int k = 0; k < 30; k++) begin
        if (k == 5)
          serial = store_word(line_base(line) + 52'(8 * variant), random64());
        else
          void'(load(random_addr_in(make_line(random_range(0, 5), random_range(16, SETS - 1)))));
      end
      wait_request(serial);
      void'(snoop_line(variant[0] ? SNOOP_EVICT : SNOOP_READ, line, 16'h0001, CHECK_LOOSE));
      for (int k = 0; k < 30; k++)
        void'(load(random_addr_in(make_line(random_range(0, 5), random_range(16, SETS - 1)))));
      wait_lsu_idle();
      wait_l2_idle();
      if (l2.read_memory(line) != model.read_line(line))
        tb_error($sformatf("snoop data of line %h misses the buffered store", line_base(line)));
    end
    quiesce();

    // the tracker's tag read for a conflict abort inside a load stream
    configure(0, 0);
    line = make_line(1, 20);
    if (l2.find_way(line) < 0) begin
      void'(load(line_base(line)));
      quiesce();
    end
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    found = cmt.notices.size();
    for (int k = 0; k < 40; k++)
      void'(load(random_addr_in(make_line(random_range(0, 5), random_range(24, SETS - 1)))));
    wait_edges(6);
    void'(snoop_line(SNOOP_WRITE, line, 16'h0001));
    wait_notice(found);
    wait_lsu_idle();
    do_command(OP_ACK);
    configure(0, 4);
    quiesce();

    // beats spaced by the L2, a second request to each beat one cycle after it passed
    l2.fill_start_delay = 3;
    l2.fill_spacing = 10;
    l2.fill_gap_max = 0;
    for (int beat = 0; beat < 4; beat++)
      for (int second_store = 0; second_store < 2; second_store++) begin
        longint beat_edge;
        line = make_line(80 + 2 * beat + second_store, 2 + beat);
        l2.forced_grant[line] = GRANT_E;
        void'(load(line_base(line) + 52'(32 * beat)));
        beat_edge = -1;
        for (int waited = 0; waited < 400 && beat_edge < 0; waited++) begin
          foreach (l2.fill_log[i])
            if (l2.fill_log[i].line == line && l2.fill_log[i].beat == beat)
              beat_edge = l2.fill_log[i].at_edge;
          if (beat_edge < 0)
            @(negedge clk);
        end
        if (beat_edge < 0)
          tb_error($sformatf("beat %0d of line %h never sent", beat, line_base(line)));
        if (second_store)
          serial = store_word(line_base(line) + 52'(32 * beat + 8), random64(), 1'b0, 0, beat_edge + 2);
        else
          serial = load(line_base(line) + 52'(32 * beat + 5), 1'b0, 0, beat_edge + 2);
        wait_request(serial);
        void'(load(line_base(line) + 52'(32 * beat)));
        quiesce();
      end
    l2.fill_start_delay = 1;
    l2.fill_spacing = 0;

    // transactional store, COMMIT, then 200 hitting loads
    line = make_line(2, 21);
    if (l2.find_way(line) < 0) begin
      void'(load(line_base(line)));
      quiesce();
    end
    do_command(OP_BEGIN);
    serial = store_word(line_base(line), random64(), 1'b1);
    wait_request(serial);
    commit_serial = command(OP_COMMIT);
    first = lsu.serial_counter + 1;
    for (int k = 0; k < 200; k++)
      void'(load(random_addr_in(make_line(random_range(0, 5), random_range(24, SETS - 1)))));
    last = lsu.serial_counter;
    wait_lsu_idle();
    wait_command(commit_serial);
    if (!cmt.results[commit_serial].done || cmt.results[commit_serial].answer_edge > lsu.results[last].answer_edge)
      tb_error("COMMIT not answered while 200 hitting loads ran");
    if (lsu.results[last].accept_edge - lsu.results[first].accept_edge != 199)
      tb_error($sformatf("200 hitting loads took %0d cycles to accept",
                         lsu.results[last].accept_edge - lsu.results[first].accept_edge + 1));

    // a transactional store that a fill moves into the hold entry, then COMMIT at once
    begin
      int held;
      held = 0;
      for (int delay = 0; delay < 16; delay++) begin
        longint store_serial, bound;
        line = make_line(delay % 6, 27 + delay / 6);
        if (!l2.holds(line)) begin
          void'(load(line_base(line)));
          quiesce();
        end
        do_command(OP_BEGIN);
        l2.fill_start_delay = delay;
        void'(load(make_addr(400 + delay, 30, 0)));
        for (int k = 0; k < 10; k++)
          void'(load(random_addr_in(make_line(random_range(0, 5), random_range(8, 19)))));
        store_serial = store_word(line_base(line) + 52'd8, random64(), 1'b1);
        wait_request(store_serial);
        commit_serial = command(OP_COMMIT);
        wait_command(commit_serial);
        bound = cmt.results[commit_serial].accept_edge + 8;
        if (lsu.results[store_serial].answer_edge + 5 > bound)
          bound = lsu.results[store_serial].answer_edge + 5;
        if (cmt.results[commit_serial].done && cmt.results[commit_serial].answer_edge > bound)
          tb_error($sformatf("COMMIT after a store that waited in the hold entry answered at edge %0d, bound %0d",
                             cmt.results[commit_serial].answer_edge, bound));
        if (lsu.results[store_serial].answer_edge - lsu.results[store_serial].accept_edge > 4)
          held++;
        quiesce();
      end
      l2.fill_start_delay = 1;
      if (held == 0)
        tb_error("bench: no transactional store met a stolen cycle before COMMIT");
    end

    // transactional stores with partly enabled words back to back fill the store buffer and wait in
    // the hold entry, and belong to the transaction all the same
    line = make_line(1, 28);
    if (!l2.holds(line)) begin
      void'(load(line_base(line)));
      quiesce();
    end
    do_command(OP_BEGIN);
    void'(store_word(line_base(line), random64(), 1'b1));
    wait_lsu_idle();
    for (int k = 0; k < 40; k++)
      void'(store(line_base(line) + 52'(32 * (k % 4)), partial_enables(), random256(), 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    for (int beat = 0; beat < 4; beat++)
      void'(load(line_base(line) + 52'(32 * beat)));
    quiesce();

    // three stores, then loads of the same words, with ready high throughout
    first = lsu.serial_counter + 1;
    for (int k = 0; k < 3; k++)
      void'(store_word(make_addr(k, 26, 4 * k), 64'h5151_0000 + 64'(k)));
    for (int k = 0; k < 10; k++)
      void'(load(make_addr(k % 3, 26, 4 * (k % 3))));
    last = lsu.serial_counter;
    wait_lsu_idle();
    if (lsu.results[last].accept_edge - lsu.results[first].accept_edge != 12)
      tb_error($sformatf("three stores and ten loads took %0d cycles to accept",
                         lsu.results[last].accept_edge - lsu.results[first].accept_edge + 1));
    $display("stolen: %0d load hits checked, worst %0d cycles", lsu.hits_checked, lsu.worst_hit);
    drain_and_compare("stolen");
  endtask

  // aborts of every cause during transactional store streams, nesting and parity
  task automatic tx_store_stream(int count, int first_set);
    for (int k = 0; k < count; k++)
      void'(store_word(make_addr(k % 4, first_set + (k / 4) % 8, k % 16), random64(), 1'b1));
  endtask

  task automatic read_back(int first_set);
    for (int tag = 0; tag < 4; tag++)
      for (int set = first_set; set < first_set + 8; set++)
        for (int beat = 0; beat < 4; beat++)
          void'(load(make_addr(tag, set, 4 * beat)));
    wait_lsu_idle();
  endtask

  task automatic test_aborts();
    line_addr_t line, other;
    int notices;
    longint serial;

    warm_up(0, 8);

    // conflict at limit 0 during a store stream
    configure(0, 0);
    line = make_line(5, 2);
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    tx_store_stream(30, 8);
    wait_edges(10);
    void'(snoop_line(SNOOP_WRITE, line, 16'h0003));
    wait_notice(notices);
    wait_lsu_idle();
    do_command(OP_ACK);
    read_back(8);
    quiesce();

    // conflict at limit 3 during a store stream
    configure(0, 3);
    line = make_line(6, 3);
    do_command(OP_BEGIN);
    void'(store_word(line_base(line), 64'h77, 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    tx_store_stream(30, 16);
    for (int k = 0; k < 4; k++) begin
      wait_edges(3);
      snoop_and_wait(SNOOP_WRITE, line, 16'h0001);
    end
    wait_notice(notices);
    wait_lsu_idle();
    do_command(OP_ACK);
    read_back(16);
    quiesce();

    // core ABORT during a store stream
    configure(0, 4);
    do_command(OP_BEGIN);
    tx_store_stream(30, 24);
    wait_edges(12);
    lsu.drop_queued();
    while (lsu.valid)
      @(negedge clk);
    do_command(OP_ABORT);
    wait_lsu_idle();
    read_back(24);
    quiesce();

    // every way of a set tracked, then a store or a load misses in it
    for (int variant = 0; variant < 2; variant++) begin
      int set;
      set = 4 + variant;
      do_command(OP_BEGIN);
      for (int tag = 0; tag < WAYS; tag++)
        void'(load(make_addr(tag, set, 0), 1'b1));
      wait_lsu_idle();
      notices = cmt.notices.size();
      tx_store_stream(12, 8);
      other = make_line(50 + variant, set);
      model.expect_notice(variant == 0 ? 8'd8 : 8'd7, line_base(other));
      if (variant == 0)
        serial = store_word(line_base(other), 64'h99, 1'b1);
      else
        serial = load(line_base(other), 1'b1);
      tx_store_stream(12, 16);
      wait_notice(notices);
      wait_lsu_idle();
      if (lsu.results[serial].status != STATUS_TX_ABORTED)
        tb_error("the request that overflowed its set was not answered TX_ABORTED");
      do_command(OP_ACK);
      read_back(8);
      quiesce();
    end

    // nesting to 16, a BEGIN beyond, the ABORTED state, then 16 levels committed
    for (int depth = 0; depth < 16; depth++)
      do_command(OP_BEGIN);
    void'(store_word(make_addr(1, 30, 0), 64'h1616, 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    model.expect_notice(8'd13, 52'h0);
    serial = command(OP_BEGIN);
    wait_notice(notices);
    wait_edges(10);
    if (cmt.results[serial].kind != KIND_NOTICE)
      tb_error("BEGIN at depth 16 was not answered by its NOTICE alone");
    do_command(OP_BEGIN, 13);
    do_command(OP_COMMIT, 13);
    do_command(OP_ABORT, 13);
    void'(load(make_addr(1, 30, 0), 1'b1));
    void'(store_word(make_addr(1, 30, 0), 64'h1717, 1'b1));
    void'(load(make_addr(1, 30, 0)));
    wait_lsu_idle();
    do_command(OP_ACK);
    do_command(OP_ACK);
    for (int depth = 0; depth < 16; depth++) begin
      do_command(OP_BEGIN);
      void'(store_word(make_addr(2, 30, depth), 64'h1800 + 64'(depth), 1'b1));
    end
    wait_lsu_idle();
    for (int depth = 0; depth < 16; depth++)
      do_command(OP_COMMIT);
    read_back(24);
    quiesce();

    // parity error on an untracked line drops it
    l2.silent_drops_possible = 1;
    l2.fill_start_delay = 8;
    line = make_line(90, 7);
    configure(1, 1);
    serial = load(line_base(line) + 52'd40);
    while (!(l2.miss_count.exists(line) && l2.miss_count[line] >= 2) && !lsu.results[serial].done)
      @(negedge clk);
    l2.hold_fills = 1;
    configure(1, 0);
    l2.hold_fills = 0;
    wait_request(serial);
    quiesce();
    if (l2.miss_count[line] != 2)
      tb_error($sformatf("parity error on an untracked line gave %0d misses, expected 2", l2.miss_count[line]));

    // parity error on a tracked line met by a load
    line = make_line(91, 9);
    void'(load(line_base(line)));
    quiesce();
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    snoop_and_wait(SNOOP_WRITE, line, 16'h0100, RESULT_ACCEPT, 1, 0);
    configure(1, 1);
    notices = cmt.notices.size();
    model.expect_notice(8'd14, line_base(line));
    serial = load(line_base(line) + 52'd32, 1'b1);
    wait_notice(notices, 4000);
    wait_request(serial);
    configure(1, 0);
    do_command(OP_ACK);
    quiesce();

    // parity error on a tracked line met by a store
    line = make_line(92, 10);
    l2.forced_grant[line] = GRANT_S;
    void'(load(line_base(line)));
    quiesce();
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    configure(1, 1);
    notices = cmt.notices.size();
    model.expect_notice(8'd15, line_base(line));
    serial = store_word(line_base(line) + 52'd8, 64'h15, 1'b1);
    wait_notice(notices, 4000);
    wait_request(serial);
    configure(1, 0);
    do_command(OP_ACK);
    l2.fill_start_delay = 1;
    quiesce();

    // parity error on a tracked line met by a plain load or store: abort, then the request is
    // served on the rolled-back state
    for (int variant = 0; variant < 2; variant++) begin
      line = make_line(96 + variant, 9 + variant);
      if (variant == 1)
        l2.forced_grant[line] = GRANT_S;
      void'(load(line_base(line)));
      quiesce();
      l2.forced_grant.delete(line);
      do_command(OP_BEGIN);
      void'(load(line_base(line), 1'b1));
      wait_lsu_idle();
      if (variant == 0)
        snoop_and_wait(SNOOP_WRITE, line, 16'h0100, RESULT_ACCEPT, 1, 0);
      configure(1, 1);
      notices = cmt.notices.size();
      model.expect_notice(variant == 1 ? 8'd15 : 8'd14, line_base(line));
      if (variant == 1)
        serial = store_word(line_base(line) + 52'd8, 64'h9292);
      else
        serial = load(line_base(line) + 52'd32);
      wait_notice(notices, 4000);
      l2.hold_fills = 1;
      configure(1, 0);
      l2.hold_fills = 0;
      wait_request(serial);
      if (lsu.results[serial].done && lsu.results[serial].status != STATUS_OK)
        tb_error($sformatf("plain %s that met the parity error answered status %0d", variant == 1 ? "store" : "load",
                           lsu.results[serial].status));
      do_command(OP_ACK);
      void'(load(line_base(line) + 52'd8));
      quiesce();
    end

    // parity error on an untracked line inside a transaction drops the line and aborts nothing
    for (int variant = 0; variant < 2; variant++) begin
      line = make_line(98 + variant, 7);
      do_command(OP_BEGIN);
      void'(load(make_addr(0, 11, 0), 1'b1));
      wait_lsu_idle();
      configure(1, 1);
      serial = load(line_base(line) + 52'd40, variant == 1);
      while (!(l2.miss_count.exists(line) && l2.miss_count[line] >= 2) && !lsu.results[serial].done)
        @(negedge clk);
      l2.hold_fills = 1;
      configure(1, 0);
      l2.hold_fills = 0;
      wait_request(serial);
      wait_lsu_idle();
      if (l2.miss_count[line] != 2)
        tb_error($sformatf("parity error on an untracked line in a transaction gave %0d misses, expected 2",
                           l2.miss_count[line]));
      do_command(OP_COMMIT);
      quiesce();
    end

    // a core ABORT while transactional requests wait for their fills answers them TX_ABORTED
    begin
      longint load_serial;
      line = make_line(94, 13);
      other = make_line(95, 13);
      do_command(OP_BEGIN);
      l2.held_lines[line] = 1;
      l2.held_lines[other] = 1;
      serial = store_word(line_base(line) + 52'd16, 64'h9191, 1'b1);
      load_serial = load(line_base(other) + 52'd64, 1'b1);
      wait_edges(30);
      do_command(OP_ABORT);
      wait_request(serial);
      wait_request(load_serial);
      if (lsu.results[serial].status != STATUS_TX_ABORTED || lsu.results[load_serial].status != STATUS_TX_ABORTED)
        tb_error("transactional requests in the replay queue at a core ABORT were not answered TX_ABORTED");
      l2.held_lines.delete(line);
      l2.held_lines.delete(other);
      quiesce();
      void'(load(line_base(line) + 52'd16));
      void'(load(line_base(other) + 52'd64));
      quiesce();
    end

    // A core ABORT with the replay queue nearly full of transactional requests waiting for fills.
    // Fourteen requests are all taken before lsu_req_ready falls, so none is left offered.
    begin
      longint first_serial;
      for (int k = 0; k < 4; k++)
        l2.held_lines[make_line(110 + k, 14 + k)] = 1;
      do_command(OP_BEGIN);
      first_serial = lsu.serial_counter + 1;
      for (int k = 0; k < 14; k++) begin
        if (k % 3 == 2)
          void'(store_word(make_addr(110 + k % 4, 14 + k % 4, k % 16), random64(), 1'b1));
        else
          void'(load(make_addr(110 + k % 4, 14 + k % 4, k % 16), 1'b1));
      end
      wait_edges(60);
      if (lsu.valid || lsu.queue.size() != 0)
        tb_error("bench: the transactional requests before the ABORT were not all taken");
      do_command(OP_ABORT);
      wait_lsu_idle();
      for (longint serial_number = first_serial; serial_number <= lsu.serial_counter; serial_number++)
        if (lsu.results[serial_number].done && lsu.results[serial_number].status != STATUS_TX_ABORTED)
          tb_error($sformatf("transactional request %0d waiting at a core ABORT answered status %0d", serial_number,
                             lsu.results[serial_number].status));
      l2.held_lines.delete();
      quiesce();
    end

    // a core ABORT during a stream of transactional stores with partly enabled words
    do_command(OP_BEGIN);
    for (int k = 0; k < 30; k++)
      void'(store(line_base(make_line(k % 3, 12)) + 52'(32 * (k % 4)), partial_enables(), random256(), 1'b1));
    wait_edges(14);
    lsu.drop_queued();
    while (lsu.valid)
      @(negedge clk);
    do_command(OP_ABORT);
    wait_lsu_idle();
    for (int tag = 0; tag < 3; tag++)
      for (int beat = 0; beat < 4; beat++)
        void'(load(make_addr(tag, 12, 4 * beat)));
    quiesce();

    // bits 15:8 of the limit and other registers are ignored
    configure(0, 16'h0102);
    configure(7, 0);
    configure(1, 16'hfffe);
    line = make_line(3, 11);
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    for (int k = 0; k < 3; k++)
      snoop_and_wait(SNOOP_WRITE, line, 16'h0001);
    wait_notice(notices);
    do_command(OP_ACK);
    line = make_line(93, 12);
    void'(load(line_base(line)));
    void'(load(line_base(line) + 52'd64));
    quiesce();
    if (l2.miss_count[line] != 1)
      tb_error("mode bits other than bit 0 changed tag parity");
    configure(0, 4);
    drain_and_compare("aborts");
  endtask

  // commands that cross an abort notice
  task automatic test_crossing();
    line_addr_t line_x, line_y, line_z, line_w, line_v;
    int notices, id;
    longint snoop_edge, begin_serial, commit_serial;

    warm_up(0, 8);
    configure(0, 0);

    // nested BEGIN accepted after the aborting snoop, before the notice
    line_x = make_line(1, 4);
    line_y = make_line(2, 4);
    line_z = make_line(3, 4);
    line_w = make_line(4, 4);
    do_command(OP_BEGIN);
    void'(load(line_base(line_x), 1'b1));
    void'(store_word(line_base(line_y), 64'hdead, 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    snoop_edge = now_edge + 6;
    id = l2.queue_snoop(SNOOP_WRITE, set_of_line(line_x), l2.find_way(line_x), 16'h0001, CHECK_STRICT, 1'b0, snoop_edge);
    begin_serial = command(OP_BEGIN, snoop_edge + 1);
    wait_notice(notices);
    wait_command(begin_serial);
    do_command(OP_BEGIN, 9);
    void'(store_word(line_base(line_z), 64'hbeef, 1'b1));
    wait_lsu_idle();
    do_command(OP_ACK);
    do_command(OP_BEGIN);
    void'(store_word(line_base(line_w), 64'h600d, 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    for (int depth = 0; depth < 16; depth++)
      do_command(OP_BEGIN);
    notices = cmt.notices.size();
    model.expect_notice(8'd13, 52'h0);
    void'(command(OP_BEGIN));
    wait_notice(notices);
    do_command(OP_ACK);
    for (int k = 0; k < 4; k++)
      void'(load(make_addr(1 + k, 4, 0)));
    quiesce();

    // COMMIT accepted after the aborting snoop, before the notice
    do_command(OP_BEGIN);
    void'(load(line_base(line_x), 1'b1));
    void'(store_word(line_base(line_y), 64'hfeed, 1'b1));
    wait_lsu_idle();
    notices = cmt.notices.size();
    snoop_edge = now_edge + 6;
    id = l2.queue_snoop(SNOOP_WRITE, set_of_line(line_x), l2.find_way(line_x), 16'h0001, CHECK_LOOSE, 1'b0, snoop_edge);
    commit_serial = command(OP_COMMIT, snoop_edge + 1);
    wait_command(commit_serial);
    if (cmt.results[commit_serial].reason != 0) begin
      wait_notice(notices);
      do_command(OP_ACK);
    end
    void'(load(line_base(line_y)));
    quiesce();

    // a COMMIT waiting for a store when the transaction aborts is answered after the notice
    line_v = make_line(95, 4);
    do_command(OP_BEGIN);
    void'(load(line_base(line_x), 1'b1));
    wait_lsu_idle();
    l2.hold_fills = 1;
    void'(store_word(line_base(line_v), 64'h7777, 1'b1));
    wait_edges(20);
    commit_serial = command(OP_COMMIT);
    wait_edges(20);
    if (cmt.results[commit_serial].done)
      tb_error("COMMIT answered before its transactional store passed S3");
    notices = cmt.notices.size();
    void'(snoop_line(SNOOP_WRITE, line_x, 16'h0001));
    wait_notice(notices);
    wait_command(commit_serial);
    if (cmt.results[commit_serial].reason != 9)
      tb_error($sformatf("waiting COMMIT answered %0d after an abort, expected 9", cmt.results[commit_serial].reason));
    if (cmt.results[commit_serial].answer_edge <= cmt.notices[$].at_edge)
      tb_error("waiting COMMIT answered before the NOTICE");
    l2.hold_fills = 0;
    wait_lsu_idle();
    do_command(OP_ACK);
    void'(load(line_base(line_v)));
    configure(0, 4);
    drain_and_compare("crossing");
  endtask

  // A snoop to a line whose last fill beat has arrived, with a store waiting for the fill. With
  // stream set, stores to other lines of the set follow, which keep the beats from being written
  // until after the snoop.
  task automatic snoop_after_fill(bit [1:0] snoop_type, int offset, line_addr_t line, bit stream = 0);
    longint last_beat, serial;
    snoop_t answer;
    bit store_first;
    int id, misses_before;
    l2.forced_grant[line] = GRANT_E;
    if (stream) begin
      for (int k = 0; k < 3; k++)
        void'(load(make_addr(k, set_of_line(line), 0)));
      wait_lsu_idle();
    end
    misses_before = l2.miss_count.exists(line) ? l2.miss_count[line] : 0;
    serial = store_word(line_base(line) + 52'd24, 64'h5555_0000 + 64'(offset));
    if (stream) begin
      for (int waited = 0; waited < 400 && !(l2.miss_count.exists(line) && l2.miss_count[line] > misses_before); waited++)
        @(negedge clk);
      for (int k = 0; k < 48; k++)
        void'(store_word(make_addr(k % 3, set_of_line(line), k % 16), random64()));
    end
    last_beat = -1;
    for (int waited = 0; waited < 400 && last_beat < 0; waited++) begin
      foreach (l2.fill_log[i])
        if (l2.fill_log[i].line == line && l2.fill_log[i].beat == 3)
          last_beat = l2.fill_log[i].at_edge;
      if (last_beat < 0)
        @(negedge clk);
    end
    id = l2.queue_snoop(snoop_type, set_of_line(line), l2.find_way(line), 16'h0008, CHECK_LOOSE, 1'b0,
                        last_beat + 1 + offset);
    wait_snoop(id);
    wait_request(serial);
    quiesce();
    answer = l2.answered[id];
    store_first = lsu.results[serial].answer_edge <= answer.accept_edge + 2;
    if (answer.data != store_first)
      tb_error($sformatf("%s snoop %0d edges after the last beat answered data %0d, the store %s",
                         snoop_name(snoop_type), answer.accept_edge - last_beat - 1, answer.data,
                         store_first ? "came first" : "came after"));
    if (!store_first && (l2.miss_count[line] != 2 || l2.last_miss_type[line] != MISS_OWN))
      tb_error($sformatf("%s snoop %0d edges after the last beat: the waiting store wrote the line without a new OWN miss",
                         snoop_name(snoop_type), answer.accept_edge - last_beat - 1));
    void'(load(line_base(line) + 52'd24));
    quiesce();
  endtask

  // review cases
  task automatic test_review();
    line_addr_t line, line_x, line_y, victim;
    int notices, id, way;
    longint serial;

    warm_up(0, 8);

    // a passing READ snoop takes no data from a line with transactional writes
    for (int dirty = 0; dirty < 2; dirty++) begin
      line = make_line(1 + dirty, 2);
      if (dirty) begin
        void'(store_word(line_base(line) + 52'd64, 64'h0d0d));
        quiesce();
      end
      do_command(OP_BEGIN);
      void'(store_word(line_base(line), 64'h0101_0101, 1'b1));
      wait_lsu_idle();
      snoop_and_wait(SNOOP_READ, line, 16'h0020, RESULT_ACCEPT, 1, 0);
      do_command(OP_ABORT);
      quiesce();
      if (l2.read_memory(line) != model.read_line(line))
        tb_error("after the abort the L2 does not hold the committed line");
      void'(load(line_base(line)));
      quiesce();
    end

    // a transactional store to a written line that a passing READ left in S sends OWN with its own
    // words and every written word
    line = make_line(4, 2);
    do_command(OP_BEGIN);
    void'(store_word(line_base(line), 64'h0404, 1'b1));
    wait_lsu_idle();
    snoop_and_wait(SNOOP_READ, line, 16'h0020, RESULT_ACCEPT, 1, 0);
    void'(store_word(line_base(line) + 52'd16, 64'h0505, 1'b1));
    wait_lsu_idle();
    if (l2.last_miss_type[line] != MISS_OWN || l2.last_miss_mask[line] != 16'h0005)
      tb_error($sformatf("store to a written line in S sent miss type %0d mask %h, expected OWN with mask 0005",
                         l2.last_miss_type[line], l2.last_miss_mask[line]));
    do_command(OP_COMMIT);
    void'(load(line_base(line)));
    quiesce();

    // a passing WRITE keeps tracking, and a later conflicting snoop is still checked
    line = make_line(3, 2);
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    snoop_and_wait(SNOOP_WRITE, line, 16'h0020, RESULT_ACCEPT, 1, 0);
    snoop_and_wait(SNOOP_WRITE, line, 16'h0001, RESULT_REJECT, 1, 0);
    do_command(OP_COMMIT);
    quiesce();

    // stale read bits, then back-to-back transactional loads to each pair of beats
    configure(0, 255);
    line = make_line(4, 6);
    do_command(OP_BEGIN);
    void'(load(line_base(line) + 52'd64, 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++) begin
        bit [15:0] expected;
        expected = (16'hf << (4 * first)) | (16'hf << (4 * second));
        void'(load(line_base(line)));
        quiesce();
        do_command(OP_BEGIN);
        void'(load(line_base(line) + 52'(32 * first), 1'b1));
        void'(load(line_base(line) + 52'(32 * second), 1'b1));
        wait_lsu_idle();
        for (int word = 0; word < 16; word++)
          if (expected[word])
            snoop_and_wait(SNOOP_WRITE, line, 16'h1 << word, RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_WRITE, line, ~expected, RESULT_ACCEPT, 1, -1);
        do_command(OP_COMMIT);
        quiesce();
      end

    // stale write bits, then back-to-back transactional stores to each pair of beats
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++) begin
        bit [15:0] expected;
        expected = (16'h1 << (4 * first + 1)) | (16'h1 << (4 * second + 2));
        void'(load(line_base(line)));
        quiesce();
        do_command(OP_BEGIN);
        void'(store_word(line_base(line) + 52'(32 * first + 8), random64(), 1'b1));
        void'(store_word(line_base(line) + 52'(32 * second + 16), random64(), 1'b1));
        wait_lsu_idle();
        wait_l2_idle();
        for (int word = 0; word < 16; word++)
          if (expected[word])
            snoop_and_wait(SNOOP_READ, line, 16'h1 << word, RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_READ, line, ~expected, RESULT_ACCEPT, 1, 0);
        do_command(OP_ABORT);
        quiesce();
      end

    // every bit of both halves of a mask row: a first tracked access sets its field, a second
    // access to another beat adds its bits and keeps the first ones
    for (int odd = 0; odd < 2; odd++) begin
      line = 0;
      for (int tag = 0; tag < WAYS; tag++)
        if (l2.holds(make_line(tag, 10)) && l2.find_way(make_line(tag, 10)) % 2 == odd)
          line = make_line(tag, 10);
      if (line == 0)
        tb_error($sformatf("bench: set 10 holds no line in an %s way", odd == 1 ? "odd" : "even"));
      for (int word = 0; word < 16; word++) begin
        int other;
        other = (word + 5) % 16;
        do_command(OP_BEGIN);
        void'(store_word(line_base(line) + 52'(8 * word), random64(), 1'b1));
        void'(store_word(line_base(line) + 52'(8 * other), random64(), 1'b1));
        wait_lsu_idle();
        snoop_and_wait(SNOOP_READ, line, 16'h1 << word, RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_READ, line, 16'h1 << other, RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_READ, line, ~((16'h1 << word) | (16'h1 << other)), RESULT_ACCEPT, 1, 0);
        do_command(OP_ABORT);
        quiesce();
      end
      for (int beat = 0; beat < 4; beat++) begin
        int other;
        other = (beat + 1) % 4;
        do_command(OP_BEGIN);
        void'(load(line_base(line) + 52'(32 * beat), 1'b1));
        void'(load(line_base(line) + 52'(32 * other), 1'b1));
        wait_lsu_idle();
        for (int word = 4 * beat; word < 4 * beat + 4; word++)
          snoop_and_wait(SNOOP_WRITE, line, 16'h1 << word, RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_WRITE, line, 16'h1 << (4 * other + 3), RESULT_REJECT, 1, 0);
        snoop_and_wait(SNOOP_WRITE, line, ~((16'hf << (4 * beat)) | (16'hf << (4 * other))), RESULT_ACCEPT, 1, 0);
        do_command(OP_COMMIT);
        quiesce();
      end
    end
    configure(0, 4);

    // a line granted ONCE leaves after the waiting accesses unless it is tracked. The loads of
    // words 5 and 12 are outside the mask of the first and wait for misses of their own.
    line = make_line(110, 3);
    l2.remote_tracked[line] = 1;
    l2.fill_start_delay = 10;
    void'(load(line_base(line)));
    void'(load(line_base(line) + 52'd40));
    void'(load(line_base(line) + 52'd100));
    quiesce();
    void'(load(line_base(line) + 52'd8));
    quiesce();
    if (l2.miss_count[line] != 4)
      tb_error($sformatf("a line granted ONCE was kept, or a load outside its mask was served from it: %0d misses",
                         l2.miss_count[line]));
    line = make_line(111, 3);
    l2.remote_tracked[line] = 1;
    void'(store_word(line_base(line) + 52'd16, 64'h0e0e));
    quiesce();
    for (int waited = 0; waited < 300 && !l2.last_castout_kind.exists(line); waited++)
      @(negedge clk);
    wait_l2_idle();
    if (!l2.last_castout_kind.exists(line) || l2.last_castout_kind[line] != CO_ONCE_WRITEBACK)
      tb_error("a written line granted ONCE left without ONCE_WRITEBACK");
    void'(load(line_base(line) + 52'd16));
    quiesce();
    if (l2.miss_count[line] != 2)
      tb_error("a written line granted ONCE was kept");
    line = make_line(112, 3);
    l2.remote_tracked[line] = 1;
    do_command(OP_BEGIN);
    void'(load(line_base(line), 1'b1));
    wait_lsu_idle();
    void'(load(line_base(line) + 52'd96, 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    quiesce();
    if (l2.miss_count[line] != 1)
      tb_error("a tracked line granted ONCE was dropped");
    line = make_line(113, 3);
    l2.remote_tracked[line] = 1;
    do_command(OP_BEGIN);
    void'(store_word(line_base(line) + 52'd8, 64'h1313));
    void'(store_word(line_base(line) + 52'd72, 64'h1414, 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT);
    quiesce();
    wait_edges(100);
    wait_l2_idle();
    l2.remote_tracked.delete();
    l2.fill_start_delay = 1;

    // snoops to every way of a set while a miss waits for its credit
    l2.hold_miss_credits = 1;
    while (l2.miss_granted - l2.miss_used > 0) begin
      void'(load(make_addr(120 + int'(l2.miss_used), 20, 0)));
      wait_lsu_idle();
    end
    line = make_line(130, 9);
    serial = load(line_base(line));
    wait_edges(12);
    begin
      int misses_before[int];
      for (int tag = 0; tag < WAYS; tag++) begin
        misses_before[tag] = l2.miss_count.exists(make_line(tag, 9)) ? l2.miss_count[make_line(tag, 9)] : 0;
        void'(load(make_addr(tag, 9, 4)));
      end
      wait_edges(40);
      for (int tag = 0; tag < WAYS; tag++)
        if (l2.miss_count.exists(make_line(tag, 9)) && l2.miss_count[make_line(tag, 9)] != misses_before[tag])
          tb_error($sformatf("line %h missed while a miss to its set waited for a credit, so its way was taken before the miss was sent",
                             make_addr(tag, 9, 0)));
    end
    for (int w = 0; w < WAYS; w++) begin
      id = l2.queue_snoop(SNOOP_WRITE, 9, w, 16'hffff, CHECK_STRICT);
      l2.set_expectation(id, RESULT_ACCEPT, 0, 0);
    end
    wait_l2_idle(200);
    l2.hold_miss_credits = 0;
    wait_request(serial);
    quiesce();
    serial = store_word(line_base(line) + 52'd8, 64'h4444);
    quiesce();
    if (l2.miss_count[line] != 1)
      tb_error("the line filled after snoops to its old way was lost");
    snoop_and_wait(SNOOP_READ, line, 16'h0002, RESULT_ACCEPT, 0, 1);
    quiesce();

    // the same with dirty lines and the victim still in the castout buffer
    for (int tag = 0; tag < WAYS; tag++)
      if (l2.find_way(make_line(tag, 13)) >= 0)
        void'(store_word(make_addr(tag, 13, 1), random64()));
    wait_lsu_idle();
    l2.hold_miss_credits = 1;
    l2.hold_co_credits = 1;
    while (l2.miss_granted - l2.miss_used > 0) begin
      void'(load(make_addr(140 + int'(l2.miss_used), 21, 0)));
      wait_lsu_idle();
    end
    while (l2.co_granted - l2.co_used >= 4) begin
      line_y = make_line(0, 22);
      void'(store_word(line_base(line_y), random64()));
      wait_lsu_idle();
      void'(snoop_line(SNOOP_EVICT, line_y, 16'hffff, CHECK_LOOSE));
      wait_edges(20);
      void'(load(line_base(line_y)));
      l2.hold_miss_credits = 0;
      wait_lsu_idle();
      l2.hold_miss_credits = 1;
      while (l2.miss_granted - l2.miss_used > 0) begin
        void'(load(make_addr(150 + int'(l2.miss_used), 21, 0)));
        wait_lsu_idle();
      end
    end
    line = make_line(131, 13);
    serial = load(line_base(line));
    wait_edges(12);
    for (int w = 0; w < WAYS; w++)
      if (l2.directory[l2.index_of(13, w)].valid)
        void'(l2.queue_snoop(SNOOP_WRITE, 13, w, 16'hffff, CHECK_LOOSE));
    wait_edges(40);
    l2.hold_co_credits = 0;
    l2.hold_miss_credits = 0;
    wait_request(serial);
    quiesce();

    // A snoop after the last fill beat refers to the new line. The store waiting on the entry
    // comes first only if it passed S3 before the snoop's decision cycle.
    l2.fill_start_delay = 6;
    for (int snoop_type = 0; snoop_type < 3; snoop_type++)
      for (int offset = 1; offset <= 8; offset++)
        snoop_after_fill(2'(snoop_type), offset, make_line(160 + 8 * snoop_type + offset, 14));

    // the same while stores to the set hold the beats back, with the store's miss in every entry in
    // turn and the lower entries kept busy
    for (int busy = 0; busy < 16; busy++) begin
      if (busy > 0)
        occupy_entries(1, 15);
      snoop_after_fill(SNOOP_READ, 1, make_line(200 + 2 * busy, 15), 1'b1);
      snoop_after_fill(SNOOP_WRITE, 1, make_line(201 + 2 * busy, 15), 1'b1);
    end
    release_entries();
    l2.fill_start_delay = 1;

    // lost lines regained in ascending order at commit, disjoint snoops rejected uncounted
    configure(0, 0);
    line_x = make_line(5, 16);
    line_y = make_line(5, 17);
    do_command(OP_BEGIN);
    void'(store_word(line_base(line_x), 64'hA0, 1'b1));
    void'(store_word(line_base(line_y), 64'hB0, 1'b1));
    wait_lsu_idle();
    snoop_and_wait(SNOOP_WRITE, line_x, 16'h0020, RESULT_ACCEPT, 1, 0);
    snoop_and_wait(SNOOP_WRITE, line_y, 16'h0020, RESULT_ACCEPT, 1, 0);
    l2.remote_write(line_x, 16'h0020, 64'h5a5a_0000);
    l2.remote_write(line_y, 16'h0020, 64'h6b6b_0000);
    l2.regains.delete();
    notices = cmt.notices.size();
    serial = command(OP_COMMIT);
    for (int waited = 0; waited < 3000 && !cmt.results[serial].done; waited++) begin
      if (l2.snoop_queue.size() == 0 && !l2.presenting && waited % 3 == 0) begin
        line = waited % 6 == 0 ? line_x : line_y;
        way = l2.find_way(line);
        if (way >= 0 && !l2.directory[l2.index_of(set_of_line(line), way)].fill_pending)
          void'(l2.queue_snoop(SNOOP_WRITE, set_of_line(line), way, 16'h0040, CHECK_LOOSE));
      end
      @(negedge clk);
    end
    wait_command(serial);
    if (cmt.notices.size() != notices)
      tb_error("a commit with disjoint snoops aborted");
    if (l2.regains.size() < 2)
      tb_error($sformatf("%0d REGAIN misses for two lines that lost ownership", l2.regains.size()));
    quiesce();
    for (int word = 0; word < 16; word += 4) begin
      void'(load(line_base(line_x) + 52'(8 * word)));
      void'(load(line_base(line_y) + 52'(8 * word)));
    end
    configure(0, 4);
    quiesce();

    // a REGAIN takes a free miss entry whichever lower ones are busy, and waits while all are
    for (int busy = 0; busy <= 16; busy++) begin
      int misses_before;
      line = make_line(320 + busy, 18);
      void'(load(line_base(line)));
      wait_lsu_idle();
      if (busy > 0)
        occupy_entries(1, 18);
      do_command(OP_BEGIN);
      void'(store_word(line_base(line) + 52'd8, 64'h7e00 + 64'(busy), 1'b1));
      wait_lsu_idle();
      snoop_and_wait(SNOOP_WRITE, line, 16'h0100, RESULT_ACCEPT, 1, 0);
      misses_before = l2.miss_count.exists(line) ? l2.miss_count[line] : 0;
      serial = command(OP_COMMIT);
      if (busy == 16) begin
        wait_edges(60);
        release_entries();
      end
      wait_command(serial);
      if (cmt.results[serial].done && cmt.results[serial].reason != 0)
        tb_error($sformatf("COMMIT with %0d miss entries busy answered %0d", busy, cmt.results[serial].reason));
      if (!l2.miss_count.exists(line) || l2.miss_count[line] != misses_before + 1 || l2.last_miss_type[line] != MISS_REGAIN)
        tb_error($sformatf("with %0d miss entries busy the commit sent no single REGAIN for its lost line", busy));
    end
    quiesce();

    // a clean, a lost line and its REGAIN at every set and way
    warm_up(300, WAYS);
    for (int set = 0; set < SETS; set++) begin
      line_addr_t lines[$];
      int cleans;
      for (int w = 0; w < WAYS; w++)
        if (l2.directory[l2.index_of(set, w)].held)
          lines.push_back(l2.directory[l2.index_of(set, w)].line);
      if (lines.size() != WAYS)
        tb_error($sformatf("bench: set %0d holds %0d lines after the warm-up", set, lines.size()));
      foreach (lines[i])
        void'(store_word(line_base(lines[i]) + 52'(8 * i), random64()));
      wait_lsu_idle();
      cleans = l2.castouts_by_kind[CO_CLEAN];
      do_command(OP_BEGIN);
      foreach (lines[i])
        void'(store_word(line_base(lines[i]) + 52'(8 * i + 64), random64(), 1'b1));
      wait_lsu_idle();
      foreach (lines[i])
        snoop_and_wait(SNOOP_WRITE, lines[i], 16'h1 << i, RESULT_ACCEPT, 1, 0);
      l2.regains.delete();
      serial = command(OP_COMMIT);
      wait_command(serial);
      if (cmt.results[serial].done && cmt.results[serial].reason != 0)
        tb_error($sformatf("COMMIT of set %0d answered %0d", set, cmt.results[serial].reason));
      if (l2.castouts_by_kind[CO_CLEAN] - cleans != lines.size())
        tb_error($sformatf("set %0d: %0d CLEANs for %0d dirty lines", set, l2.castouts_by_kind[CO_CLEAN] - cleans,
                           lines.size()));
      if (l2.regains.size() != lines.size())
        tb_error($sformatf("set %0d: %0d REGAIN misses for %0d lost lines", set, l2.regains.size(), lines.size()));
    end
    quiesce();

    // snoops of every type against untracked, read-tracked and write-tracked lines, limit 2
    configure(0, 2);
    for (int snoop_type = 0; snoop_type < 3; snoop_type++)
      for (int target = 0; target < 3; target++) begin
        line = make_line(6, 24 + target);
        if (!l2.holds(line)) begin
          void'(load(line_base(line)));
          quiesce();
        end
        do_command(OP_BEGIN);
        if (target == 1)
          void'(load(line_base(line), 1'b1));
        if (target == 2)
          void'(store_word(line_base(line), random64(), 1'b1));
        wait_lsu_idle();
        notices = cmt.notices.size();
        for (int k = 0; k < 3 && cmt.notices.size() == notices; k++) begin
          snoop_and_wait(2'(snoop_type), line, 16'h0001);
          wait_edges(8);
          if (l2.find_way(line) < 0)
            break;
        end
        wait_edges(20);
        if (cmt.notices.size() != notices)
          do_command(OP_ACK);
        else
          do_command(OP_ABORT);
        quiesce();
      end
    configure(0, 4);

    // partial-word stores with loads of the same bytes
    line = make_line(7, 28);
    for (int k = 0; k < 64; k++) begin
      if (chance(50))
        void'(store(line_base(line) + 52'(32 * random_range(0, 3)), partial_enables(), random256()));
      else
        void'(load(random_addr_in(line)));
    end
    quiesce();

    // stores with one partly enabled word, missing and replayed while loads of other lines pass,
    // then hitting
    l2.fill_start_delay = 8;
    for (int word = 0; word < 4; word++)
      for (int beat = 0; beat < 4; beat += 3) begin
        bit [31:0] be;
        be = '0;
        for (int other = 0; other < 4; other++)
          be[8*other +: 8] = other == word ? 8'h3c : (other % 2 == beat % 2 ? 8'hff : 8'h00);
        line = make_line(250 + 2 * word + beat / 3, 29);
        void'(store(line_base(line) + 52'(32 * beat), be, random256()));
        for (int k = 0; k < 24; k++)
          void'(load(random_addr_in(make_line(random_range(0, 7), random_range(0, 27)))));
        void'(load(line_base(line) + 52'(32 * beat)));
        wait_lsu_idle();
        void'(store(line_base(line) + 52'(32 * beat), be, random256()));
        void'(load(random_addr_in(make_line(random_range(0, 7), random_range(0, 27)))));
        void'(load(line_base(line) + 52'(32 * beat)));
        wait_lsu_idle();
      end
    l2.fill_start_delay = 1;
    quiesce();
    drain_and_compare("review");
  endtask

  task automatic test_misses();
    gen_tags = 24;
    gen_sets = 6;
    gen_tx_percent = 2;
    gen_store_percent = 45;
    gen_plain_written_percent = 10;
    gen_partial_percent = 30;
    l2.grant_s_percent = 25;
    l2.grant_once_percent = 8;
    l2.fill_gap_max = 3;
    l2.miss_target = 3;
    l2.co_target = 6;
    run_generator(14000, 1'b1, 1'b0);
    $display("misses: %0d misses, castouts %0d, snoop data %0d, cleans %0d, once writebacks %0d, transactions %0d",
             l2.misses_seen, l2.castouts_by_kind[CO_CASTOUT], l2.castouts_by_kind[CO_SNOOP_DATA],
             l2.castouts_by_kind[CO_CLEAN], l2.castouts_by_kind[CO_ONCE_WRITEBACK], gen_transactions);
    drain_and_compare("misses");
  endtask

  task automatic test_random();
    gen_tags = 14;
    gen_sets = SETS;
    gen_tx_percent = 4;
    gen_store_percent = 35;
    gen_plain_written_percent = 10;
    gen_partial_percent = 15;
    l2.grant_s_percent = 15;
    l2.grant_once_percent = 3;
    l2.fill_gap_max = 2;
    l2.random_snoop_percent = 4;
    for (int round = 0; round < 4; round++) begin
      configure(0, random_range(0, 6));
      run_generator(4000);
    end
    $display("random: %0d transactions, %0d aborted, %0d misses, %0d snoops, %0d load hits checked",
             gen_transactions, gen_aborted, l2.misses_seen, l2.snoop_ids, lsu.hits_checked);
    l2.random_snoop_percent = 0;
    drain_and_compare("random");
  endtask

  task automatic test_reset();
    gen_tags = 14;
    gen_sets = SETS;
    gen_tx_percent = 4;
    l2.grant_s_percent = 15;
    l2.fill_gap_max = 2;
    l2.random_snoop_percent = 2;
    run_generator(12000, 1'b0, 1'b1);
    l2.random_snoop_percent = 0;
    $display("reset: %0d resets of %0d cycles, %0d requests held through a reset", resets_done, reset_length,
             reset_probes);
    if (resets_done < 6)
      tb_error("too few resets in the reset run");
    drain_and_compare("reset");
  endtask

  // directed cases of the protocol models, one task a case

  string case_name = "";
  int case_tag = 1000;
  int case_checks = 0;

  function automatic void check_case(bit ok, string message);
    case_checks++;
    if (!ok)
      tb_error({case_name, ": ", message});
  endfunction

  // each call gives a line not used before, above every earlier one of its set
  function automatic line_addr_t fresh_line(int set = 3);
    case_tag++;
    return make_line(case_tag, set);
  endfunction

  function automatic int misses_of(line_addr_t line);
    return l2.miss_count.exists(line) ? l2.miss_count[line] : 0;
  endfunction

  function automatic bit [63:0] l2_word(line_addr_t line, int word);
    line_t data;
    data = l2.read_memory(line);
    return data[64*word +: 64];
  endfunction

  function automatic bit answered_ok(longint serial);
    return lsu.results[serial].done && lsu.results[serial].status == STATUS_OK;
  endfunction

  function automatic bit [63:0] first_word(longint serial);
    return lsu.results[serial].rdata[63:0];
  endfunction

  function automatic longint latency_of(longint serial);
    return lsu.results[serial].answer_edge - lsu.results[serial].accept_edge;
  endfunction

  function automatic bit castout_of(line_addr_t line, bit [1:0] kind);
    return l2.last_castout_kind.exists(line) && l2.last_castout_kind[line] == kind;
  endfunction

  function automatic bit answer_is(int id, bit result, bit tracked);
    return l2.answered.exists(id) && l2.answered[id].result == result && l2.answered[id].tracked == tracked;
  endfunction

  // -1 leaves a field unchecked
  function automatic void check_answer(int id, int result, int tracked, int data, string what);
    snoop_t answer;
    if (!l2.answered.exists(id)) begin
      check_case(0, {what, ": no answer"});
      return;
    end
    answer = l2.answered[id];
    check_case(result < 0 || int'(answer.result) == result,
               $sformatf("%s answered %s, expected %s", what, answer.result ? "REJECT" : "ACCEPT",
                         result == 1 ? "REJECT" : "ACCEPT"));
    check_case(tracked < 0 || int'(answer.tracked) == tracked,
               $sformatf("%s answered tracked %0d, expected %0d", what, answer.tracked, tracked));
    check_case(data < 0 || int'(answer.data) == data,
               $sformatf("%s answered data %0d, expected %0d", what, answer.data, data));
  endfunction

  function automatic void check_accept_edge(longint actual, longint planned, string what);
    check_case(actual == planned, $sformatf("bench: %s accepted at edge %0d, planned %0d", what, actual, planned));
  endfunction

  function automatic bit new_notice(int notices_before, int reason, line_addr_t line);
    if (cmt.notices.size() <= notices_before)
      return 1'b0;
    return cmt.notices[notices_before].reason == 8'(reason) && cmt.notices[notices_before].addr == line_base(line);
  endfunction

  task automatic bring_line(line_addr_t line, bit [1:0] grant = GRANT_E);
    l2.forced_grant[line] = grant;
    void'(load(line_base(line) + 52'd120));
    quiesce();
  endtask

  task automatic wait_castout(line_addr_t line, bit [1:0] kind, int limit = 400);
    for (int waited = 0; waited < limit && !castout_of(line, kind); waited++)
      @(negedge clk);
  endtask

  task automatic wait_misses(line_addr_t line, int count, int limit = 400);
    for (int waited = 0; waited < limit && misses_of(line) < count; waited++)
      @(negedge clk);
  endtask

  // edge at which the L2 model transferred the given beat of a line, -1 if none since the edge
  function automatic longint beat_edge(line_addr_t line, int beat, longint since);
    for (int i = l2.fill_log.size() - 1; i >= 0; i--)
      if (l2.fill_log[i].line == line && l2.fill_log[i].beat == beat && l2.fill_log[i].at_edge + 1 > since)
        return l2.fill_log[i].at_edge + 1;
    return -1;
  endfunction

  task automatic wait_beat(line_addr_t line, int beat, longint since, int limit = 400);
    for (int waited = 0; waited < limit && beat_edge(line, beat, since) < 0; waited++)
      @(negedge clk);
  endtask

  // The L2 grants no more miss credits, and loads of other lines use up those the block holds,
  // so that the next miss waits in the block.
  task automatic drain_miss_credits(int set);
    l2.hold_miss_credits = 1;
    wait_edges(3);
    while (l2.miss_granted - l2.miss_used > 0) begin
      void'(load(line_base(fresh_line(set))));
      wait_lsu_idle();
    end
  endtask

  // Every case starts from a reset, so that it finds every line invalid, reject limit 1, and the
  // L2 model with its default settings.
  task automatic start_case(string name, bit hold_castout_credits = 0, int miss_credits = 6);
    case_name = name;
    lsu.drop_queued();
    l2.forced_grant.delete();
    l2.remote_tracked.delete();
    l2.held_lines.delete();
    l2.hold_miss_credits = 0;
    l2.hold_fills = 0;
    l2.hold_co_credits = hold_castout_credits;
    l2.miss_target = miss_credits;
    l2.co_target = 8;
    l2.fill_start_delay = 1;
    l2.fill_spacing = 0;
    l2.fill_gap_max = 0;
    l2.snoop_refetch = 0;
    l2.snoop_at_last_beat = 0;
    reset_cycles_left = 2;
    while (rst_n)
      @(negedge clk);

    // A request that a failed case left offered is withdrawn while rst_n is low, when the block
    // can take no transfer.
    if (lsu.valid) begin
      lsu.results[lsu.current_serial].dropped = 1;
      lsu.valid = 0;
    end
    while (!rst_n || l2_reset_active !== 1'b0 || lsu_req_ready !== 1'b1)
      @(negedge clk);
    wait_edges(8);
    configure(0, 1);
  endtask

  task automatic case_dr01();
    line_addr_t x;
    bit [63:0] old_word, new_word;
    longint serial;
    int id, misses;

    start_case("dr01_no_data_from_tx_write");
    x = fresh_line();
    bring_line(x);
    old_word = l2_word(x, 0);
    new_word = ~old_word;
    do_command(OP_BEGIN);
    serial = store_word(line_base(x), new_word, 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial), "transactional store to an E line not answered OK");
    check_case(!l2.last_castout_kind.exists(x), "a castout left for a line that was E");

    id = snoop_line(SNOOP_READ, x, 16'h0020, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 1, 0, "READ on word 5 of a line with a transactional write");
    wait_edges(20);
    check_case(!l2.last_castout_kind.exists(x), "an l2_co beat left for the line with a transactional write");

    serial = load(line_base(x), 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial) && first_word(serial) == new_word,
               $sformatf("transactional load returned %h, its own store wrote %h", first_word(serial), new_word));
    do_command(OP_ABORT, 0);

    misses = misses_of(x);
    serial = load(line_base(x));
    wait_request(serial);
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "load after the abort sent no READ miss");
    check_case(first_word(serial) == old_word,
               $sformatf("load after the abort returned %h, the committed word is %h", first_word(serial), old_word));
    check_case(l2_word(x, 0) == old_word, "the L2 image lost the committed word 0");
    check_case(!l2.last_castout_kind.exists(x), "an l2_co beat left for the line");
  endtask

  // One access and one snoop at offsets d = s - a from -3 to +3. An accepted WRITE that the
  // access follows stands for another core's store to the snooped word.
  task automatic case_dr02();
    start_case("dr02_snoop_offset");
    for (int kind = 0; kind < 4; kind++)
      for (int snoop_type = 0; snoop_type < 2; snoop_type++)
        for (int word = 0; word <= 8; word += 8)
          for (int d = -3; d <= 3; d++) begin
            line_addr_t x;
            bit store, tx, snoop_first, meets, accepted, expect_miss;
            bit [15:0] mask, words;
            longint a, s, serial;
            int id, misses;
            string what, access;

            store = kind[0];
            tx = kind[1];
            mask = 16'h1 << word;
            words = store ? 16'h0001 : 16'h000f;
            snoop_first = d <= 0;
            meets = snoop_type == SNOOP_WRITE ? (mask & words) != 0 : store && (mask & words) != 0;
            if (tx)
              access = "transactional";
            else
              access = "plain";
            if (store)
              access = {access, " store"};
            else
              access = {access, " load"};
            what = $sformatf("%s, %s on word %0d, d = %0d", access, snoop_name(2'(snoop_type)), word, d);

            x = fresh_line();
            bring_line(x);
            if (tx)
              do_command(OP_BEGIN);
            s = now_edge + 10;
            a = s - d;
            misses = misses_of(x);
            id = snoop_line(2'(snoop_type), x, mask, CHECK_LOOSE, s);
            if (snoop_type == SNOOP_WRITE && snoop_first) begin
              l2.remote_words[id] = mask;
              l2.remote_value[id] = random64();
            end
            if (store)
              serial = store_word(line_base(x), random64(), tx, 0, a);
            else
              serial = load(line_base(x), tx, 0, a);
            wait_snoop(id);
            wait_request(serial);
            check_accept_edge(l2.answered[id].accept_edge, s, {what, ": snoop"});
            check_accept_edge(lsu.results[serial].accept_edge, a, {what, ": access"});
            check_case(l2.answered[id].answer_edge - l2.answered[id].accept_edge == SNOOP_ANSWER_EDGES,
                       $sformatf("%s: snoop answered after %0d cycles", what,
                                 l2.answered[id].answer_edge - l2.answered[id].accept_edge));

            accepted = !(tx && !snoop_first && meets);
            if (!accepted)
              check_answer(id, RESULT_REJECT, 1, 0, what);
            else if (tx)
              check_answer(id, RESULT_ACCEPT, !snoop_first, 0, what);
            else
              check_answer(id, RESULT_ACCEPT, 0, store && d >= 2, what);

            if (store)
              expect_miss = accepted && d <= 1;
            else
              expect_miss = snoop_type == SNOOP_WRITE && snoop_first;
            check_case(misses_of(x) - misses == int'(expect_miss),
                       $sformatf("%s: %0d misses before the answer, expected %0d", what, misses_of(x) - misses,
                                 expect_miss));
            if (expect_miss && misses_of(x) > misses)
              check_case(l2.last_miss_type[x] == (store ? MISS_OWN : MISS_READ),
                         $sformatf("%s: miss of type %0d", what, l2.last_miss_type[x]));
            check_case(answered_ok(serial), {what, ": access not answered OK"});
            if (!store && !expect_miss)
              check_case(latency_of(serial) <= LOAD_HIT_BOUND,
                         $sformatf("%s: load hit answered after %0d cycles", what, latency_of(serial)));
            if (store && accepted && d == 1)
              check_case(latency_of(serial) > 4, $sformatf("%s: store in S3 in the decision cycle was not replayed", what));

            if (tx)
              do_command(OP_COMMIT, 0);
            for (int beat = 0; beat < 4; beat++)
              void'(load(line_base(x) + 52'(32 * beat)));
            quiesce();
          end
  endtask

  task automatic case_dr03();
    line_addr_t x;
    longint first, second, base;
    int id, cleans;

    start_case("dr03_stale_mask_bits");
    x = fresh_line();
    bring_line(x);
    do_command(OP_BEGIN);
    void'(load(line_base(x) + 52'd64, 1'b1));
    void'(load(line_base(x) + 52'd96, 1'b1));
    for (int word = 8; word < 16; word++)
      void'(store_word(line_base(x) + 52'(8 * word), random64(), 1'b1));
    wait_lsu_idle();
    do_command(OP_COMMIT, 0);
    id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 0, 1, "READ of the committed line");
    l2.forced_grant[x] = GRANT_S;

    for (int word = 0; word < 8; word++) begin
      if (!l2.holds(x)) begin
        void'(load(line_base(x)));
        quiesce();
      end
      do_command(OP_BEGIN);
      base = now_edge + 6;
      first = load(line_base(x), 1'b1, 0, base);
      second = load(line_base(x) + 52'd32, 1'b1, 0, base + 1);
      wait_request(first);
      wait_request(second);
      check_accept_edge(lsu.results[first].accept_edge, base, "first transactional load");
      check_accept_edge(lsu.results[second].accept_edge, base + 1, "second transactional load");
      id = snoop_line(SNOOP_WRITE, x, 16'h1 << word, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_REJECT, 1, -1, $sformatf("WRITE on word %0d after loads of words 0 to 7", word));
      id = snoop_line(SNOOP_WRITE, x, 16'h0200, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 9, whose bits are stale");
      do_command(OP_COMMIT, 0);
      quiesce();
    end

    // back-to-back first transactional stores to an E line, one snoop a transaction
    for (int word = 0; word < 2; word++) begin
      x = fresh_line();
      bring_line(x);
      cleans = l2.castouts_by_kind[CO_CLEAN];
      do_command(OP_BEGIN);
      base = now_edge + 6;
      first = store_word(line_base(x), random64(), 1'b1, 0, base);
      second = store_word(line_base(x) + 52'd8, random64(), 1'b1, 0, base + 1);
      wait_request(first);
      wait_request(second);
      check_accept_edge(lsu.results[first].accept_edge, base, "first transactional store");
      check_accept_edge(lsu.results[second].accept_edge, base + 1, "second transactional store");
      check_case(answered_ok(first) && answered_ok(second), "back-to-back transactional stores not answered OK");
      check_case(l2.castouts_by_kind[CO_CLEAN] == cleans, "a CLEAN left for a line that was E");
      id = snoop_line(SNOOP_READ, x, 16'h1 << word, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_REJECT, 1, 0, $sformatf("READ on written word %0d", word));
      do_command(OP_COMMIT, 0);
      quiesce();
    end
  endtask

  task automatic case_dr05();
    start_case("dr05_commit_waits_for_stores");
    for (int stream = 0; stream < 2; stream++) begin
      line_addr_t x, hit;
      longint base, store_serial, commit_serial, first_load, last_load, release_edge;
      int misses;

      hit = fresh_line(7);
      if (stream)
        bring_line(hit);
      x = fresh_line();
      l2.held_lines[x] = 1;
      misses = misses_of(x);
      do_command(OP_BEGIN);
      base = now_edge + 6;
      store_serial = store_word(line_base(x), random64(), 1'b1, 0, base);
      commit_serial = command(OP_COMMIT, base + 1);
      first_load = lsu.serial_counter + 1;
      if (stream)
        for (int k = 0; k < 300; k++)
          void'(load(line_base(hit) + 52'(32 * (k % 4)), 1'b0, 0, k == 0 ? base + 2 : 0));
      last_load = lsu.serial_counter;
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN, "the transactional store sent no OWN miss");
      wait_edges(10);
      check_case(!lsu.results[store_serial].done, "the missing store answered before its fill");
      check_case(!cmt.results[commit_serial].done, "COMMIT answered before its store's fill");
      release_edge = now_edge;
      l2.held_lines.delete(x);
      wait_request(store_serial);
      wait_command(commit_serial);
      check_accept_edge(lsu.results[store_serial].accept_edge, base, "transactional store");
      check_accept_edge(cmt.results[commit_serial].accept_edge, base + 1, "COMMIT");
      check_case(answered_ok(store_serial) && lsu.results[store_serial].answer_edge > release_edge,
                 "the store was not answered OK after its fill");
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
      check_case(cmt.results[commit_serial].answer_edge > lsu.results[store_serial].answer_edge,
                 $sformatf("COMMIT answered at edge %0d, its store at edge %0d", cmt.results[commit_serial].answer_edge,
                           lsu.results[store_serial].answer_edge));
      check_case(cmt.results[commit_serial].answer_edge <=
                 (cmt.results[commit_serial].accept_edge + 8 > lsu.results[store_serial].answer_edge + 5 ?
                  cmt.results[commit_serial].accept_edge + 8 : lsu.results[store_serial].answer_edge + 5),
                 $sformatf("COMMIT answered at edge %0d, later than its bound", cmt.results[commit_serial].answer_edge));
      wait_lsu_idle();
      if (stream) begin
        check_case(cmt.results[commit_serial].answer_edge < lsu.results[last_load].accept_edge,
                   "COMMIT not answered while hitting loads ran");
        for (longint serial = first_load; serial <= last_load; serial++)
          check_case(answered_ok(serial), "a hitting load of the stream was not answered OK");
      end
    end
  endtask

  task automatic case_dr06();
    start_case("dr06_abort_in_flight");
    configure(0, 0);
    for (int core_abort = 0; core_abort < 2; core_abort++) begin
      line_addr_t x;
      longint base, rollback_cycle, serials[4], abort_serial;
      int id, notices, misses;
      longint loads[4];

      x = fresh_line();
      bring_line(x);
      do_command(OP_BEGIN);
      notices = cmt.notices.size();
      base = now_edge + 8;
      for (int k = 0; k < 3; k++)
        serials[k] = store_word(line_base(x) + 52'(8 * k), random64(), 1'b1, 0, base + k);
      serials[3] = load(line_base(x) + 52'd24, 1'b1, 0, base + 3);
      if (core_abort) begin
        abort_serial = command(OP_ABORT, base + 2);
        rollback_cycle = base + 4;
      end else begin
        id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE, base + 1);
        rollback_cycle = base + 3;
      end
      foreach (serials[k])
        wait_request(serials[k]);
      if (core_abort) begin
        wait_command(abort_serial);
        check_accept_edge(cmt.results[abort_serial].accept_edge, base + 2, "ABORT");
        check_case(cmt.results[abort_serial].done && cmt.results[abort_serial].reason == 0, "ABORT not answered 0");
      end else begin
        wait_snoop(id);
        wait_edges(40);
        check_accept_edge(l2.answered[id].accept_edge, base + 1, "WRITE snoop");
        check_answer(id, RESULT_ACCEPT, 0, 0, "WRITE on word 0 at the limit");
        check_case(new_notice(notices, 10, x), "no NOTICE 10 with the line's address");
        if (cmt.notices.size() > notices)
          do_command(OP_ACK, 0);
        else
          do_command(OP_ABORT, 0);
      end
      foreach (serials[k]) begin
        check_accept_edge(lsu.results[serials[k]].accept_edge, base + k, $sformatf("transactional request %0d", k));
        check_case(lsu.results[serials[k]].done, $sformatf("transactional request %0d not answered", k));
        if (lsu.results[serials[k]].status == STATUS_OK && (core_abort || cmt.notices.size() > notices))
          check_case(lsu.results[serials[k]].answer_edge - 2 < rollback_cycle,
                     $sformatf("transactional request %0d in S3 in cycle %0d answered OK, the rollback cycle is %0d", k,
                               lsu.results[serials[k]].answer_edge - 2, rollback_cycle));
      end

      misses = misses_of(x);
      for (int word = 0; word < 4; word++)
        loads[word] = load(line_base(x) + 52'(8 * word));
      wait_lsu_idle();
      check_case(misses_of(x) > misses && l2.last_miss_type[x] == MISS_READ, "plain loads after the abort sent no READ miss");
      foreach (loads[word])
        check_case(answered_ok(loads[word]) && first_word(loads[word]) == l2_word(x, word),
                   $sformatf("plain load of word %0d returned %h, the L2 holds %h", word, first_word(loads[word]),
                             l2_word(x, word)));
    end
  endtask

  task automatic case_dr09();
    for (int snooped = 0; snooped < 2; snooped++) begin
      line_addr_t x;
      bit [63:0] plain_word;
      longint serial, tx_store;
      int id, cleans, snoop_data, misses;
      longint co_used;

      start_case("dr09_clean_before_retry", 1'b1);
      x = fresh_line();
      bring_line(x);
      plain_word = random64();
      serial = store_word(line_base(x), plain_word);
      wait_request(serial);
      check_case(answered_ok(serial), "plain store to an E line not answered OK");
      do_command(OP_BEGIN);
      cleans = l2.castouts_by_kind[CO_CLEAN];
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      co_used = l2.co_used;
      tx_store = store_word(line_base(x) + 52'd8, random64(), 1'b1);
      wait_edges(20);
      check_case(!lsu.results[tx_store].done, "the transactional store to an M line answered before its CLEAN");
      check_case(l2.co_used == co_used, "an l2_co beat left without a castout credit");
      misses = misses_of(x);
      if (snooped) begin
        id = snoop_line(SNOOP_READ, x, 16'h0004, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 0, 1, "READ while the CLEAN waits");
      end
      l2.co_target = 4;
      l2.hold_co_credits = 0;
      wait_request(tx_store);
      check_case(l2.castouts_by_kind[CO_CLEAN] == cleans + 1 && castout_of(x, CO_CLEAN), "no CLEAN of the line");
      check_case(l2_word(x, 0) == plain_word, "the CLEAN did not carry the plain store");
      check_case(answered_ok(tx_store), "the transactional store not answered OK");
      check_case(l2.last_castout_edge.exists(x) && lsu.results[tx_store].answer_edge > l2.last_castout_edge[x],
                 "the transactional store answered before the CLEAN left");
      if (snooped) begin
        check_case(l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data, "SNOOP_DATA sent although the CLEAN carries the data");
        check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN,
                   "the waiting store sent no OWN miss for the line the READ left in S");
      end
      do_command(OP_ABORT, 0);
      misses = misses_of(x);
      serial = load(line_base(x));
      wait_request(serial);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "load after the abort sent no READ miss");
      check_case(l2.last_miss_edge.exists(x) && l2.last_castout_edge.exists(x) && l2.last_miss_edge[x] > l2.last_castout_edge[x],
                 "the READ miss left before the last CLEAN beat");
      check_case(first_word(serial) == plain_word,
                 $sformatf("load after the abort returned %h, the plain store wrote %h", first_word(serial), plain_word));
    end
  endtask

  // The L2 either snoops the refetching way while the refetch waits behind another core's
  // request, or serves the refetch first.
  task automatic case_msg_l2_refetch_snoop();
    start_case("msg_l2_refetch_snoop");
    for (int snoop_first = 0; snoop_first < 2; snoop_first++) begin
      line_addr_t x;
      longint serial;
      int id, way, misses;

      x = fresh_line();
      bring_line(x, GRANT_S);
      l2.forced_grant.delete(x);
      do_command(OP_BEGIN);
      serial = load(line_base(x), 1'b1);
      wait_request(serial);
      id = snoop_line(SNOOP_WRITE, x, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 8 of a read line");
      way = l2.find_way(x);
      misses = misses_of(x);
      if (snoop_first) begin
        l2.held_lines[x] = 1;
        l2.snoop_refetch = 1;
      end
      serial = load(line_base(x) + 52'd64);
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "the load sent no READ miss");
      check_case(way >= 0 && l2.directory[l2.index_of(set_of_line(x), way)].line == x,
                 "the refetch did not go to the way that keeps the line's tracking");

      // another core's store to word 12 needs a snoop of this way
      id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h1000, CHECK_LOOSE);
      if (snoop_first) begin
        wait_snoop(id);
        check_case(!lsu.results[serial].done, "bench: the refetch was served before the snoop");
        l2.held_lines.delete(x);
        l2.snoop_refetch = 0;
      end
      wait_request(serial);
      wait_snoop(id);
      check_case(answered_ok(serial), "the refetching load not answered OK");
      check_answer(id, RESULT_ACCEPT, 1, -1, $sformatf("WRITE on word 12, snoop first %0d", snoop_first));
      do_command(OP_COMMIT, 0);
    end
  endtask

  task automatic case_msg_once_regain();
    line_addr_t x;
    bit [63:0] value;
    longint serial, commit_serial, last_beat;
    int id, misses;

    start_case("msg_once_regain");
    x = fresh_line();
    bring_line(x);
    value = random64();
    do_command(OP_BEGIN);
    serial = store_word(line_base(x), value, 1'b1);
    wait_request(serial);
    id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 5 of the written line");

    l2.forced_grant.delete(x);
    l2.remote_tracked[x] = 1;
    misses = misses_of(x);
    commit_serial = command(OP_COMMIT);
    wait_misses(x, misses + 1);
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_REGAIN, "the COMMIT sent no REGAIN");
    wait_beat(x, 3, cmt.results[commit_serial].accept_edge);
    last_beat = beat_edge(x, 3, cmt.results[commit_serial].accept_edge);
    id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), l2.find_way(x) < 0 ? 0 : l2.find_way(x), 16'h0020, CHECK_LOOSE);
    wait_snoop(id);
    wait_command(commit_serial);
    check_case(last_beat > 0, "the REGAIN was not filled");
    check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
    if (l2.answered.exists(id) && l2.answered[id].answer_edge <= cmt.results[commit_serial].answer_edge)
      check_answer(id, RESULT_REJECT, 1, 0, "WRITE on word 5 between the REGAIN's last beat and the ANSWER");
    else
      check_case(0, "bench: the snoop after the REGAIN's last beat was not answered before the COMMIT");

    wait_castout(x, CO_ONCE_WRITEBACK);
    check_case(castout_of(x, CO_ONCE_WRITEBACK), "no ONCE_WRITEBACK of the regained line");
    check_case(!l2.last_castout_edge.exists(x) || l2.last_castout_edge[x] >= cmt.results[commit_serial].answer_edge,
               "the ONCE_WRITEBACK left before the COMMIT was answered");
    check_case(l2_word(x, 0) == value, "the ONCE_WRITEBACK did not carry the committed word");
    l2.remote_tracked.delete(x);
    quiesce();
    misses = misses_of(x);
    serial = load(line_base(x));
    wait_request(serial);
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "the line granted ONCE was kept");
  endtask

  task automatic case_msg_once_requester_tracked();
    line_addr_t x;
    bit [63:0] value;
    longint serial;
    int id, misses;

    start_case("msg_once_requester_tracked");
    x = fresh_line();
    bring_line(x, GRANT_S);
    l2.forced_grant.delete(x);
    do_command(OP_BEGIN);
    misses = misses_of(x);
    serial = load(line_base(x) + 52'd64, 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial) && misses_of(x) == misses, "the transactional load of an S line did not hit");

    l2.remote_tracked[x] = 1;
    value = random64();
    serial = store_word(line_base(x) + 52'd64, value);
    wait_request(serial);
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0100,
               "the plain store sent no OWN miss with mask 0100");
    check_case(answered_ok(serial), "the plain store not answered OK");
    wait_castout(x, CO_ONCE_WRITEBACK);
    check_case(castout_of(x, CO_ONCE_WRITEBACK), "no ONCE_WRITEBACK of the line written by a plain store");
    check_case(l2_word(x, 8) == value, "the L2 lacks the stored word");

    id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), l2.find_way(x) < 0 ? 0 : l2.find_way(x), 16'h0200, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_REJECT, 1, -1, "WRITE on word 9 of the read line after its ONCE writeback");
    do_command(OP_COMMIT, 0);
    l2.remote_tracked.delete(x);
    misses = misses_of(x);
    serial = load(line_base(x));
    wait_request(serial);
    check_case(misses_of(x) == misses + 1, "the line granted ONCE and written back was kept");
  endtask

  task automatic case_msg_once_tracked_line();
    line_addr_t x;
    longint serial, commit_serial;
    bit owned;
    int misses;

    start_case("msg_once_tracked_line");

    // a transactional store under ONCE
    x = fresh_line();
    l2.remote_tracked[x] = 1;
    do_command(OP_BEGIN);
    serial = store_word(line_base(x) + 52'd40, random64(), 1'b1);
    wait_request(serial);
    check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0020,
               "the transactional store sent no OWN miss with mask 0020");
    check_case(answered_ok(serial), "the transactional store not answered OK");
    wait_edges(40);
    check_case(!castout_of(x, CO_ONCE_WRITEBACK), "ONCE_WRITEBACK of a line with a transactional write");
    l2.remote_tracked.delete(x);
    serial = store_word(line_base(x), random64(), 1'b1);
    wait_request(serial);
    check_case(misses_of(x) == 2 && l2.last_miss_type[x] inside {MISS_OWN, MISS_REGAIN} && l2.last_miss_mask[x][0],
               "the second transactional store hit a line granted ONCE without a miss for word 0");
    // the second miss regains the line unless it was granted ONCE as well
    owned = l2.line_owned(x) && l2.directory[l2.index_of(set_of_line(x), l2.find_way(x))].state == GRANT_E;
    misses = misses_of(x);
    commit_serial = command(OP_COMMIT);
    wait_command(commit_serial);
    check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
    if (!owned)
      check_case(misses_of(x) > misses && l2.last_miss_type[x] == MISS_REGAIN &&
                 l2.last_miss_edge[x] < cmt.results[commit_serial].answer_edge,
                 "the line granted ONCE was not regained before the ANSWER");
    quiesce();

    // a transactional load under ONCE
    x = fresh_line();
    l2.remote_tracked[x] = 1;
    do_command(OP_BEGIN);
    serial = load(line_base(x) + 52'd40, 1'b1);
    wait_request(serial);
    check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_READ, "the transactional load sent no READ miss");
    check_case(answered_ok(serial), "the transactional load not answered OK");
    wait_edges(20);
    l2.remote_tracked.delete(x);
    serial = store_word(line_base(x), random64(), 1'b1);
    wait_request(serial);
    check_case(misses_of(x) == 2 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0001,
               "a transactional store to the read line granted ONCE sent no OWN miss with mask 0001");
    do_command(OP_COMMIT, 0);
  endtask

  // The refetch waits in the block for a miss credit. The snoop to its way comes before the credit,
  // up to 6 edges after it, so that it is transferred before the L2 samples the miss or, held back
  // by the L2 model, after the last fill beat, or between the miss and its first fill beat.
  task automatic case_msg_snoop_refill_tracked();
    start_case("msg_snoop_refill_tracked", 1'b0, 1);
    for (int delay = -1; delay <= 7; delay++) begin
      line_addr_t x;
      longint serial;
      int id, way, misses, notices;
      string when;

      x = fresh_line();
      bring_line(x, GRANT_S);
      l2.forced_grant.delete(x);
      do_command(OP_BEGIN);
      serial = load(line_base(x), 1'b1);
      wait_request(serial);
      id = snoop_line(SNOOP_WRITE, x, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 8 of a read line");
      way = l2.find_way(x);

      drain_miss_credits(set_of_line(x) + 1);
      misses = misses_of(x);
      serial = load(line_base(x) + 52'd64);
      wait_edges(12);
      if (delay < 0) begin
        id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0001, CHECK_LOOSE);
        wait_snoop(id);
        l2.hold_miss_credits = 0;
      end else if (delay < 7) begin
        id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0001, CHECK_LOOSE, 1'b0,
                            now_edge + 2 + delay);
        l2.hold_miss_credits = 0;
      end else begin
        l2.held_lines[x] = 1;
        l2.snoop_refetch = 1;
        l2.hold_miss_credits = 0;
        wait_misses(x, misses + 1);
        id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0001, CHECK_LOOSE);
        wait_snoop(id);
        l2.held_lines.delete(x);
        l2.snoop_refetch = 0;
      end
      wait_request(serial);
      wait_snoop(id);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "the load sent no READ miss");
      check_case(way >= 0 && l2.find_way(x) == way, "the refetch did not go to the way that keeps the line's tracking");
      check_case(answered_ok(serial), "the refetching load not answered OK");
      if (l2.answered.exists(id) && l2.last_miss_edge.exists(x) && l2.answered[id].accept_edge <= l2.last_miss_edge[x])
        when = "transferred before the L2 sampled the miss";
      else if (delay == 7)
        when = "transferred before the first fill beat";
      else
        when = "transferred after the last fill beat";
      check_answer(id, RESULT_REJECT, 1, -1,
                   $sformatf("WRITE on read word 0 to the way refetching its tracked line, %s", when));

      notices = cmt.notices.size();
      id = snoop_line(SNOOP_WRITE, x, 16'h0002, CHECK_LOOSE);
      wait_snoop(id);
      wait_edges(40);
      check_case(answer_is(id, RESULT_REJECT, 1) || (answer_is(id, RESULT_ACCEPT, 0) && new_notice(notices, 9, x)),
                 "WRITE on read word 1 after the refill was neither rejected nor the NOTICE 9 at the limit");
      if (cmt.notices.size() > notices)
        do_command(OP_ACK, 0);
      else
        do_command(OP_COMMIT, 0);
    end
  endtask

  task automatic case_pipe_abort_snoop_same_edge();
    start_case("pipe_abort_snoop_same_edge");
    for (int offset = -2; offset <= 2; offset++) begin
      line_addr_t x;
      bit [63:0] old_word;
      longint serial, abort_serial, s;
      int id, misses;

      x = fresh_line();
      bring_line(x);
      old_word = l2_word(x, 0);
      do_command(OP_BEGIN);
      serial = store_word(line_base(x), ~old_word, 1'b1);
      wait_request(serial);
      s = now_edge + 10;
      id = snoop_line(SNOOP_READ, x, 16'h0100, CHECK_LOOSE, s);
      abort_serial = command(OP_ABORT, s - 1 + offset);
      wait_snoop(id);
      wait_command(abort_serial);
      check_accept_edge(l2.answered[id].accept_edge, s, "READ snoop");
      check_accept_edge(cmt.results[abort_serial].accept_edge, s - 1 + offset, "ABORT");
      check_answer(id, RESULT_ACCEPT, -1, 0, $sformatf("READ with the rollback %0d edges after its change", offset));
      check_case(cmt.results[abort_serial].done && cmt.results[abort_serial].reason == 0, "ABORT not answered 0");
      misses = misses_of(x);
      serial = load(line_base(x));
      wait_request(serial);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ,
                 $sformatf("rollback %0d edges after the READ's change left the line valid", offset));
      check_case(first_word(serial) == old_word,
                 $sformatf("load after the abort returned %h, the L2 holds %h", first_word(serial), old_word));
    end
  endtask

  // The COMMIT is swept so that with nothing in flight its answer, in cycle c+7, falls from
  // three cycles before the snoop's decision cycle to three after it.
  task automatic case_pipe_commit_snoop_same_cycle();
    start_case("pipe_commit_snoop_same_cycle");
    for (int offset = -3; offset <= 3; offset++) begin
      line_addr_t x;
      bit [63:0] value;
      longint serial, commit_serial, s, c;
      int id, misses;

      x = fresh_line();
      bring_line(x);
      value = random64();
      do_command(OP_BEGIN);
      serial = store_word(line_base(x), value, 1'b1);
      wait_request(serial);
      s = now_edge + 14;
      c = s + 1 - 7 + offset;
      misses = misses_of(x);
      id = snoop_line(SNOOP_READ, x, 16'h0100, CHECK_LOOSE, s);
      commit_serial = command(OP_COMMIT, c);
      wait_snoop(id);
      wait_command(commit_serial);
      check_accept_edge(l2.answered[id].accept_edge, s, "READ snoop");
      check_accept_edge(cmt.results[commit_serial].accept_edge, c, "COMMIT");
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
      // a line that the commit has secured rejects the READ, and one it took must be regained
      if (answer_is(id, RESULT_ACCEPT, 1)) begin
        check_answer(id, RESULT_ACCEPT, 1, 0, "READ that met the written line before the commit");
        check_case(misses_of(x) > misses && l2.last_miss_type[x] == MISS_REGAIN &&
                   l2.last_miss_edge[x] < cmt.results[commit_serial].answer_edge,
                   $sformatf("COMMIT %0d cycles from the READ answered without a REGAIN of the line it took", offset));
      end else if (answer_is(id, RESULT_REJECT, 1))
        check_answer(id, RESULT_REJECT, 1, 0, "READ that met the secured line");
      else
        check_answer(id, RESULT_ACCEPT, 0, 1, "READ that met the committed line");
      quiesce();
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      quiesce();
      check_case(l2_word(x, 0) == value,
                 $sformatf("COMMIT %0d cycles from the READ: the L2 holds %h for the committed word %h", offset,
                           l2_word(x, 0), value));
    end
  endtask

  task automatic case_pipe_forward_after_write();
    start_case("pipe_forward_after_write");
    for (int bubble = 2; bubble <= 5; bubble++) begin
      line_addr_t x;
      bit [63:0] value;
      longint base, store_serial, loads[$];
      int edges[$];

      x = fresh_line();
      bring_line(x);
      value = ~l2_word(x, 0);
      base = now_edge + 8;
      store_serial = store_word(line_base(x), value, 1'b0, 0, base);
      for (int k = 1; k <= 6; k++)
        if (k != bubble) begin
          loads.push_back(load(line_base(x), 1'b0, 0, base + k));
          edges.push_back(k);
        end
      wait_lsu_idle();
      check_accept_edge(lsu.results[store_serial].accept_edge, base, "store");
      foreach (loads[i]) begin
        check_accept_edge(lsu.results[loads[i]].accept_edge, base + edges[i], "load");
        check_case(answered_ok(loads[i]) && first_word(loads[i]) == value,
                   $sformatf("load %0d cycles after the store (bubble at %0d) returned %h, the store wrote %h", edges[i],
                             bubble, first_word(loads[i]), value));
      end
    end
  endtask

  task automatic case_pipe_load_after_refill();
    start_case("pipe_load_after_refill");
    for (int delay = 0; delay <= 10; delay++) begin
      line_addr_t x;
      bit [63:0] remote;
      longint base, first, second;
      int id, misses;

      x = fresh_line();
      bring_line(x);
      remote = ~l2_word(x, 0);
      l2.fill_start_delay = delay;
      do_command(OP_BEGIN);
      base = now_edge + 8;
      misses = misses_of(x);
      id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE, base);
      l2.remote_words[id] = 16'h0001;
      l2.remote_value[id] = remote;
      first = load(line_base(x), 1'b1, 0, base);
      second = load(line_base(x), 1'b0, 0, base + 5);
      wait_snoop(id);
      wait_request(first);
      wait_request(second);
      check_accept_edge(l2.answered[id].accept_edge, base, "WRITE snoop");
      check_accept_edge(lsu.results[first].accept_edge, base, "transactional load");
      check_accept_edge(lsu.results[second].accept_edge, base + 5, "plain load");
      check_answer(id, RESULT_ACCEPT, 0, 0, "WRITE ahead of the transactional load");
      check_case(misses_of(x) > misses && l2.last_miss_type[x] == MISS_READ, "the transactional load sent no READ miss");
      check_case(answered_ok(first) && first_word(first) == remote,
                 $sformatf("fill delay %0d: transactional load returned %h, the other core wrote %h", delay,
                           first_word(first), remote));
      check_case(answered_ok(second) && first_word(second) == remote,
                 $sformatf("fill delay %0d: plain load returned %h, the other core wrote %h", delay,
                           first_word(second), remote));
      do_command(OP_COMMIT, 0);
      l2.fill_start_delay = 1;
      quiesce();
    end
  endtask

  task automatic case_pipe_mask_write_bypass();
    line_addr_t x;
    start_case("pipe_mask_write_bypass");
    x = fresh_line();
    bring_line(x);
    for (int offset = 2; offset <= 4; offset++) begin
      longint base, serial;
      int id;

      // a committed load of words 0 to 3 leaves the way's read bits of words 8 to 11 clear
      do_command(OP_BEGIN);
      serial = load(line_base(x), 1'b1);
      wait_request(serial);
      do_command(OP_COMMIT, 0);

      do_command(OP_BEGIN);
      base = now_edge + 8;
      serial = load(line_base(x) + 52'd64, 1'b1, 0, base);
      id = snoop_line(SNOOP_WRITE, x, 16'h0200, CHECK_LOOSE, base + offset);
      wait_request(serial);
      wait_snoop(id);
      check_accept_edge(lsu.results[serial].accept_edge, base, "transactional load");
      check_accept_edge(l2.answered[id].accept_edge, base + offset, "WRITE snoop");
      check_answer(id, RESULT_REJECT, 1, -1, $sformatf("WRITE on word 9, %0d edges after the load of words 8 to 11", offset));
      do_command(OP_COMMIT, 0);
    end
  endtask

  task automatic case_pipe_replay_order();
    line_addr_t x;
    bit [63:0] value;
    longint base, store_serial, load_serial;
    int id, misses;

    start_case("pipe_replay_order");
    x = fresh_line();
    bring_line(x);
    value = ~l2_word(x, 0);
    misses = misses_of(x);
    base = now_edge + 8;
    store_serial = store_word(line_base(x), value, 1'b0, 0, base);
    load_serial = load(line_base(x), 1'b0, 0, base + 1);
    id = snoop_line(SNOOP_READ, x, 16'h0100, CHECK_LOOSE, base + 1);
    wait_request(store_serial);
    wait_request(load_serial);
    wait_snoop(id);
    check_accept_edge(lsu.results[store_serial].accept_edge, base, "store");
    check_accept_edge(lsu.results[load_serial].accept_edge, base + 1, "load");
    check_accept_edge(l2.answered[id].accept_edge, base + 1, "READ snoop");
    check_answer(id, RESULT_ACCEPT, 0, 0, "READ deciding in the store's S3 cycle");
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN, "the replayed store sent no OWN miss");
    check_case(answered_ok(store_serial), "the store not answered OK");
    check_case(answered_ok(load_serial) && first_word(load_serial) == value,
               $sformatf("the load returned %h, the older store wrote %h", first_word(load_serial), value));
  endtask

  task automatic case_pipe_s3_words_in_snoop();
    start_case("pipe_s3_words_in_snoop");
    for (int word = 0; word <= 8; word += 8) begin
      line_addr_t x;
      longint base, serial;
      int id, notices;

      x = fresh_line();
      bring_line(x, GRANT_S);
      do_command(OP_BEGIN);
      notices = cmt.notices.size();
      base = now_edge + 8;
      serial = load(line_base(x), 1'b1, 0, base);
      id = snoop_line(SNOOP_WRITE, x, 16'h1 << word, CHECK_LOOSE, base + 1);
      wait_request(serial);
      wait_snoop(id);
      wait_edges(40);
      check_accept_edge(lsu.results[serial].accept_edge, base, "transactional load");
      check_accept_edge(l2.answered[id].accept_edge, base + 1, "WRITE snoop");
      check_case(answered_ok(serial) && latency_of(serial) == 4,
                 $sformatf("transactional load in S3 in the decision cycle of a WRITE on word %0d answered after %0d cycles",
                           word, latency_of(serial)));
      if (word == 0)
        check_case(answer_is(id, RESULT_REJECT, 1) || (answer_is(id, RESULT_ACCEPT, 0) && new_notice(notices, 9, x)),
                   "WRITE on the word of the load in S3 was neither rejected nor the NOTICE 9 at the limit");
      else
        check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 8 with a load of words 0 to 3 in S3");
      if (cmt.notices.size() > notices)
        do_command(OP_ACK, 0);
      else
        do_command(OP_COMMIT, 0);
    end
  endtask

  // Loads of a line that hits from edge first on, back to back or with a bubble after every
  // second one. The serials follow on.
  function automatic longint queue_hits(line_addr_t line, longint first, int count, bit bubbles = 0);
    longint first_serial;
    first_serial = lsu.serial_counter + 1;
    for (int k = 0; k < count; k++)
      void'(load(line_base(line) + 52'(32 * (k % 4) + 8 * (k % 3)), 1'b0, bubbles && k % 2 == 1 ? 1 : 0,
                 k == 0 ? first : 0));
    return first_serial;
  endfunction

  function automatic void check_hits(longint serials[$], string what);
    foreach (serials[i])
      check_case(answered_ok(serials[i]) && latency_of(serials[i]) <= LOAD_HIT_BOUND,
                 $sformatf("%s: load hit accepted at edge %0d answered after %0d cycles", what,
                           lsu.results[serials[i]].accept_edge, latency_of(serials[i])));
  endfunction

  task automatic case_pipe_stolen_cycles();
    line_addr_t x, y, z, v, t;
    line_addr_t dirty[$];
    longint serials[$], first, first_serial;
    int misses, castouts, notices, id;

    start_case("pipe_stolen_cycles");

    // Fill beats of one or two lines, each with two waiting loads, back to back or 1 to 3 cycles
    // apart, the first 0 to 4 cycles after the first hit of a stream with or without bubbles.
    y = fresh_line();
    bring_line(y, GRANT_S);
    for (int run = 0; run < 80; run++) begin
      line_addr_t waiting[$];
      longint waiting_loads[$], first_beat;
      int offset;
      offset = run % 5;
      l2.fill_spacing = (run / 5) % 4;
      for (int k = 0; k <= (run / 20) % 2; k++) begin
        x = fresh_line();
        waiting.push_back(x);
        l2.held_lines[x] = 1;
        misses = misses_of(x);
        waiting_loads.push_back(load(line_base(x) + 52'd8));
        waiting_loads.push_back(load(line_base(x) + 52'd72));
        wait_misses(x, misses + 1);
      end
      wait_edges(4);
      first = now_edge + 6;
      first_serial = queue_hits(y, first, 32, run >= 40);
      while (now_edge < first + offset - 2)
        @(negedge clk);
      foreach (waiting[k])
        l2.held_lines.delete(waiting[k]);
      wait_lsu_idle();
      first_beat = beat_edge(waiting[0], 0, first - 1);
      foreach (waiting[k])
        if (beat_edge(waiting[k], 0, first - 1) > 0 && beat_edge(waiting[k], 0, first - 1) < first_beat)
          first_beat = beat_edge(waiting[k], 0, first - 1);
      check_case(first_beat == first + offset, $sformatf("bench: first beat at edge %0d, planned %0d", first_beat,
                                                         first + offset));
      serials.delete();
      for (longint serial = first_serial; serial < first_serial + 32; serial++)
        serials.push_back(serial);
      check_hits(serials, $sformatf("%0d fills, beats %0d cycles apart from %0d cycles after the first hit, bubbles %0d",
                                    waiting.size(), l2.fill_spacing + 1, offset, run >= 40));
      foreach (waiting_loads[k])
        check_case(answered_ok(waiting_loads[k]), "a load waiting for a fill not answered OK");
      quiesce();
    end
    l2.fill_spacing = 0;

    // castouts of dirty victims inside the stream
    for (int k = 0; k < WAYS - 1; k++) begin
      dirty.push_back(fresh_line(5));
      bring_line(dirty[k]);
      void'(store_word(line_base(dirty[k]), random64()));
    end
    y = fresh_line(5);
    bring_line(y, GRANT_S);
    for (int position = 0; position <= 4; position++) begin
      castouts = l2.castouts_by_kind[CO_CASTOUT];
      z = fresh_line(5);
      first = now_edge + 6;
      serials.delete();
      for (int k = 0; k < 24; k++)
        if (k == position)
          void'(load(line_base(z), 1'b0, 0, k == 0 ? first : 0));
        else
          serials.push_back(load(line_base(y) + 52'(32 * (k % 4)), 1'b0, 0, k == 0 ? first : 0));
      wait_lsu_idle();
      check_case(l2.castouts_by_kind[CO_CASTOUT] > castouts, "bench: no castout inside the stream");
      check_hits(serials, $sformatf("castout of a victim of a load at position %0d", position));
      void'(store_word(line_base(z), random64()));
      quiesce();
    end

    // snoop data of a line with a buffered store: forced store write, tag read and line reads
    y = fresh_line(6);
    bring_line(y, GRANT_S);
    v = fresh_line(6);
    bring_line(v);
    for (int position = 0; position <= 4; position++) begin
      int snoop_data;
      if (!l2.line_owned(v)) begin
        void'(store_word(line_base(v) + 52'd120, random64()));
        quiesce();
      end
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      first = now_edge + 6;
      serials.delete();
      for (int k = 0; k < 24; k++)
        if (k == position)
          void'(store_word(line_base(v) + 52'(8 * position), random64(), 1'b0, 0, k == 0 ? first : 0));
        else
          serials.push_back(load(line_base(y) + 52'(32 * (k % 4)), 1'b0, 0, k == 0 ? first : 0));
      id = snoop_line(SNOOP_READ, v, 16'h0001, CHECK_LOOSE, first + position + 3);
      wait_lsu_idle();
      wait_snoop(id);
      quiesce();
      check_case(l2.castouts_by_kind[CO_SNOOP_DATA] > snoop_data, "bench: no snoop data inside the stream");
      check_hits(serials, $sformatf("snoop data of a line stored at position %0d", position));
    end

    // the tracker's tag read for a conflict abort at limit 0
    configure(0, 0);
    y = fresh_line(7);
    bring_line(y, GRANT_S);
    for (int position = 0; position <= 4; position++) begin
      t = fresh_line(7);
      bring_line(t);
      do_command(OP_BEGIN);
      serials.delete();
      void'(load(line_base(t), 1'b1));
      wait_lsu_idle();
      notices = cmt.notices.size();
      first = now_edge + 6;
      first_serial = queue_hits(y, first, 24);
      id = snoop_line(SNOOP_WRITE, t, 16'h0001, CHECK_LOOSE, first + position);
      wait_lsu_idle();
      wait_snoop(id);
      wait_notice(notices);
      check_case(new_notice(notices, 9, t), "bench: no NOTICE 9 for the conflict at limit 0");
      for (longint serial = first_serial; serial < first_serial + 24; serial++)
        serials.push_back(serial);
      check_hits(serials, $sformatf("tracker's tag read for a snoop at position %0d", position));
      do_command(OP_ACK, 0);
      quiesce();
    end
    configure(0, 1);
  endtask

  task automatic case_sr1_once_grant();
    line_addr_t x;
    longint serial;
    int id, notices;

    start_case("sr1_once_grant");
    x = fresh_line();
    bring_line(x, GRANT_S);
    do_command(OP_BEGIN);
    serial = load(line_base(x), 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial), "the transactional load not answered OK");
    id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 5");
    id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_REJECT, 1, -1, "first WRITE on read word 0");
    notices = cmt.notices.size();
    id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE);
    wait_snoop(id);
    wait_notice(notices);
    check_answer(id, RESULT_ACCEPT, 0, 0, "second WRITE on read word 0");
    check_case(new_notice(notices, 9, x), "no NOTICE 9 with the line's address");
    do_command(OP_ACK, 0);
    do_command(OP_COMMIT, 0);
  endtask

  task automatic case_sr3_store_then_tx_store();
    start_case("sr3_store_then_tx_store");
    for (int gap = 1; gap <= 3; gap++) begin
      line_addr_t x;
      bit [63:0] plain_word, old_word_1;
      longint base, plain_store, tx_store, serial;
      int misses;

      x = fresh_line();
      bring_line(x);
      plain_word = random64();
      old_word_1 = l2_word(x, 1);
      do_command(OP_BEGIN);
      base = now_edge + 8;
      plain_store = store_word(line_base(x), plain_word, 1'b0, 0, base);
      tx_store = store_word(line_base(x) + 52'd8, random64(), 1'b1, 0, base + gap);
      wait_request(plain_store);
      wait_request(tx_store);
      check_accept_edge(lsu.results[plain_store].accept_edge, base, "plain store");
      check_accept_edge(lsu.results[tx_store].accept_edge, base + gap, "transactional store");
      check_case(castout_of(x, CO_CLEAN) && l2.last_castout_edge[x] < lsu.results[tx_store].answer_edge,
                 $sformatf("no CLEAN before the transactional store %0d cycles after the plain store", gap));
      check_case(l2_word(x, 0) == plain_word, "the CLEAN did not carry the plain store");
      do_command(OP_ABORT, 0);
      misses = misses_of(x);
      serial = load(line_base(x));
      wait_request(serial);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ, "load after the abort sent no READ miss");
      check_case(first_word(serial) == plain_word,
                 $sformatf("load after the abort returned %h, the plain store wrote %h", first_word(serial), plain_word));
      check_case(l2_word(x, 0) == plain_word && l2_word(x, 1) == old_word_1,
                 "the L2 does not hold the plain store and the old word 1");
    end
  endtask

  task automatic case_sr4_snoop_around_refill();
    for (int dirty = 0; dirty < 2; dirty++) begin
      line_addr_t x, z;
      line_addr_t others[$];
      bit [63:0] value;
      longint serial;
      int id, way, snoop_data;

      start_case("sr4_snoop_around_refill", dirty == 1, 1);
      x = fresh_line();
      bring_line(x);
      value = random64();
      if (dirty) begin
        serial = store_word(line_base(x), value);
        wait_request(serial);
      end
      for (int k = 0; k < WAYS - 1; k++) begin
        others.push_back(fresh_line());
        bring_line(others[k]);
      end
      foreach (others[k])
        void'(load(line_base(others[k])));
      wait_lsu_idle();
      way = l2.find_way(x);
      check_case(way >= 0 && l2.holds(x), "bench: the set does not hold the line");
      if (!dirty)
        drain_miss_credits(set_of_line(x) + 1);

      // the load takes the line's way; its miss waits for a credit or behind the castout
      z = fresh_line();
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      serial = load(line_base(z));
      wait_edges(12);
      check_case(misses_of(z) == 0, "bench: the miss left before the snoop");
      id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 0, dirty, "WRITE to the given-up way before the L2 sampled the miss");
      l2.hold_miss_credits = 0;
      l2.hold_co_credits = 0;
      wait_request(serial);
      check_case(answered_ok(serial), "the load of the new line not answered OK");
      check_case(misses_of(z) == 1 && l2.find_way(z) == way, "the new line was not fetched into the old line's way");
      if (dirty) begin
        check_case(castout_of(x, CO_CASTOUT) && l2.last_castout_edge[x] < l2.last_miss_edge[z],
                   "the dirty victim was not cast out before the miss");
        check_case(l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data, "SNOOP_DATA sent although the CASTOUT carries the data");
        check_case(l2_word(x, 0) == value, "the CASTOUT did not carry the stored word");
      end else
        check_case(!l2.last_castout_kind.exists(x), "a castout of the clean victim");

      id = snoop_line(SNOOP_READ, z, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 0, 0, "READ to the way after the last fill beat");
      serial = store_word(line_base(z), random64());
      wait_request(serial);
      check_case(misses_of(z) == 2 && l2.last_miss_type[z] == MISS_OWN, "the READ after the fill did not leave the new line S");
    end
  endtask

  task automatic case_sr5_commit_secure_order();
    for (int count_probe = 0; count_probe < 2; count_probe++) begin
      line_addr_t x, y;
      bit [63:0] value_x;
      longint commit_serial, last_beat;
      int id, notices;

      start_case("sr5_commit_secure_order");
      x = fresh_line();
      y = fresh_line();
      bring_line(x);
      bring_line(y);
      value_x = random64();
      do_command(OP_BEGIN);
      void'(store_word(line_base(y), random64(), 1'b1));
      void'(store_word(line_base(x), value_x, 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, y, 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 5 of the upper written line");
      id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 5 of the lower written line");

      l2.held_lines[y] = 1;
      l2.regains.delete();
      notices = cmt.notices.size();
      commit_serial = command(OP_COMMIT);
      wait_beat(x, 3, now_edge);
      last_beat = beat_edge(x, 3, cmt.results[commit_serial].accept_edge);
      check_case(last_beat > 0 && l2.last_miss_type[x] == MISS_REGAIN && l2.last_miss_mask[x] == 16'h0001,
                 "no REGAIN with mask 0001 for the lower line");
      check_case(l2.regains.size() > 0 && l2.regains[0] == x, "the first REGAIN was not for the lower line");
      id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), l2.find_way(x) < 0 ? 0 : l2.find_way(x), 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_case(!cmt.results[commit_serial].done, "bench: COMMIT answered before the upper line's REGAIN was filled");
      check_answer(id, RESULT_REJECT, 1, 0, "WRITE on word 5 of the secured lower line");

      if (count_probe) begin
        id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_REJECT, 1, 0, "first WRITE on written word 0 after the uncounted reject");
        id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE);
        wait_snoop(id);
        wait_notice(notices);
        check_answer(id, RESULT_ACCEPT, 0, -1, "second WRITE on written word 0");
        check_case(new_notice(notices, 10, x), "no NOTICE 10 with the lower line's address");
        l2.held_lines.delete(y);
        wait_command(commit_serial);
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 10,
                   "the waiting COMMIT not answered with code 10");
        do_command(OP_ACK, 0);
      end else begin
        l2.held_lines.delete(y);
        wait_command(commit_serial);
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
        check_case(l2.regains.size() == 2 && l2.regains[0] == x && l2.regains[1] == y,
                   $sformatf("%0d REGAIN misses, not one for each line in ascending order", l2.regains.size()));
        quiesce();
        id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
        wait_snoop(id);
        quiesce();
        check_answer(id, RESULT_ACCEPT, 0, 1, "READ on the committed word 0");
        check_case(castout_of(x, CO_SNOOP_DATA) && l2_word(x, 0) == value_x, "SNOOP_DATA did not carry the committed word");
      end
    end
  endtask

  task automatic case_msg_notice_in_commit_tag();
    start_case("msg_notice_in_commit_tag");
    configure(0, 0);
    for (int offset = 0; offset <= 16; offset++) begin
      line_addr_t x, lost;
      longint base, commit_serial;
      int id, notices;

      x = fresh_line();
      lost = fresh_line(4);
      bring_line(x);
      bring_line(lost);
      do_command(OP_BEGIN);
      void'(load(line_base(x), 1'b1));
      void'(store_word(line_base(lost), random64(), 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, lost, 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on word 5 of the written line");

      notices = cmt.notices.size();
      base = now_edge + 8;
      commit_serial = command(OP_COMMIT, base);
      id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE, base + offset);
      wait_command(commit_serial);
      wait_snoop(id);
      quiesce();
      check_accept_edge(cmt.results[commit_serial].accept_edge, base, "COMMIT");
      check_accept_edge(l2.answered[id].accept_edge, base + offset, "WRITE snoop");
      if (cmt.notices.size() > notices) begin
        check_case(new_notice(notices, 9, x),
                   $sformatf("WRITE %0d edges after the COMMIT: NOTICE %0d with address %h, expected 9 with %h", offset,
                             cmt.notices[notices].reason, cmt.notices[notices].addr, line_base(x)));
        check_case(cmt.results[commit_serial].reason == 8'd9,
                   $sformatf("WRITE %0d edges after the COMMIT: the COMMIT answered %0d, not 9", offset,
                             cmt.results[commit_serial].reason));
        do_command(OP_ACK, 0);
      end else begin
        check_case(cmt.results[commit_serial].reason == 8'd0,
                   $sformatf("WRITE %0d edges after the COMMIT: the COMMIT answered %0d with no NOTICE", offset,
                             cmt.results[commit_serial].reason));
      end
      quiesce();
    end
  endtask

  function automatic int beats_of(line_addr_t line, longint since);
    int count;
    count = 0;
    foreach (l2.fill_log[i])
      if (l2.fill_log[i].line == line && l2.fill_log[i].at_edge + 1 > since)
        count++;
    return count;
  endfunction

  // The L2 sends the beats of two lines in turn while loads of a third line take most array
  // cycles, so that the first line's last beat still waits in the fill buffer when READs of the
  // second line are decided against its granted state.
  task automatic case_msg_install_beside_snoop();
    start_case("msg_install_beside_snoop");
    for (int reads = 1; reads <= 4; reads++) begin
      line_addr_t p, q, r;
      longint base, serial_p, serial_q, store_serial;
      int ids[$];

      p = fresh_line(3);
      q = fresh_line(4);
      r = fresh_line(5);
      bring_line(r);
      l2.forced_grant[p] = GRANT_E;
      l2.forced_grant[q] = GRANT_E;
      l2.held_lines[p] = 1;
      l2.held_lines[q] = 1;
      base = now_edge + 8;
      serial_p = load(line_base(p) + 52'd8, 1'b0, 0, base);
      serial_q = load(line_base(q) + 52'd8, 1'b0, 0, base + 1);
      for (int k = 0; k < 60; k++)
        void'(load(line_base(r) + 52'(8 * (k % 16)), 1'b0, 0, base + 2));
      wait_misses(p, 1);
      wait_misses(q, 1);
      for (int k = 0; k < reads; k++)
        ids.push_back(snoop_line(SNOOP_READ, q, 16'h0100, CHECK_LOOSE));
      for (int waited = 0; waited < 400 && beats_of(q, base) < 4; waited++) begin
        if (beats_of(p, base) <= beats_of(q, base)) begin
          l2.held_lines.delete(p);
          l2.held_lines[q] = 1;
        end else begin
          l2.held_lines.delete(q);
          l2.held_lines[p] = 1;
        end
        @(negedge clk);
      end
      l2.held_lines.delete(p);
      l2.held_lines.delete(q);
      wait_request(serial_p);
      wait_request(serial_q);
      foreach (ids[i]) begin
        wait_snoop(ids[i]);
        check_answer(ids[i], RESULT_ACCEPT, 0, 0, $sformatf("READ %0d of %0d around the install", i, reads));
      end
      wait_lsu_idle();
      check_case(answered_ok(serial_p) && first_word(serial_p) == l2_word(p, 1), "the load of the E line not answered");
      check_case(beats_of(p, base) == 4 && beats_of(q, base) == 4, "bench: the beats of the two lines did not come");

      // the line granted E takes a store without a miss
      store_serial = store_word(line_base(p) + 52'd16, random64());
      wait_request(store_serial);
      check_case(answered_ok(store_serial) && misses_of(p) == 1,
                 $sformatf("%0d READs of the other line: the store to the line granted E sent %0d misses, expected 1",
                           reads, misses_of(p)));
      l2.forced_grant.delete(p);
      l2.forced_grant.delete(q);
      quiesce();
    end
  endtask

  task automatic case_f2_lost_line_load();
    line_addr_t x;
    bit [63:0] new_word;
    longint serial;
    int misses;

    start_case("f2_lost_line_load");
    x = fresh_line();
    bring_line(x);
    new_word = ~l2_word(x, 0);
    do_command(OP_BEGIN);
    serial = store_word(line_base(x), new_word, 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial), "transactional store to word 0 not answered OK");
    snoop_and_wait(SNOOP_WRITE, x, 16'h0020, RESULT_ACCEPT, 1, 0);
    l2.remote_write(x, 16'h0020, random64());
    misses = misses_of(x);
    serial = load(line_base(x) + 52'd40, 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial) && first_word(serial) == l2_word(x, 5),
               $sformatf("load of word 5 of the lost line returned %h, another core wrote %h", first_word(serial),
                         l2_word(x, 5)));
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h00f1,
               $sformatf("load of word 5 of the lost line sent %0d misses, last type %0d mask %h, expected OWN 00f1",
                         misses_of(x) - misses, l2.last_miss_type.exists(x) ? l2.last_miss_type[x] : 0,
                         l2.last_miss_mask.exists(x) ? l2.last_miss_mask[x] : 16'h0));
    serial = load(line_base(x), 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial) && first_word(serial) == new_word, "the regain lost the written word 0");
    check_case(misses_of(x) == misses + 1, "load of the written word after the regain missed");
    l2.regains.delete();
    do_command(OP_COMMIT, 0);
    check_case(l2.regains.size() == 0, "the commit regained a line that the load had regained");
  endtask

  task automatic case_sr6_waiting_outside_mask();
    line_addr_t x;
    bit [63:0] value;
    longint first, store_serial, load_serial;

    start_case("sr6_waiting_outside_mask");
    x = fresh_line();
    l2.forced_grant[x] = GRANT_E;
    l2.hold_fills = 1;
    first = load(line_base(x));
    store_serial = store_word(line_base(x) + 52'd64, random64());
    wait_misses(x, 1);
    wait_edges(8);
    l2.hold_fills = 0;
    wait_request(first);
    wait_request(store_serial);
    check_case(answered_ok(first) && answered_ok(store_serial), "E grant: a request not answered OK");
    check_case(misses_of(x) == 1 && l2.last_miss_mask[x] == 16'h000f,
               $sformatf("E grant: %0d misses for the line, expected the load's alone", misses_of(x)));
    quiesce();

    x = fresh_line();
    l2.forced_grant[x] = GRANT_ONCE;
    l2.hold_fills = 1;
    value = random64();
    first = load(line_base(x));
    store_serial = store_word(line_base(x) + 52'd16, value);
    load_serial = load(line_base(x) + 52'd96);
    wait_misses(x, 1);
    wait_edges(8);
    l2.hold_fills = 0;
    wait_request(first);
    wait_request(store_serial);
    wait_request(load_serial);
    check_case(answered_ok(first) && answered_ok(store_serial) && answered_ok(load_serial),
               "ONCE grant: a request not answered OK");
    check_case(misses_of(x) == 3 && l2.last_miss_type[x] == MISS_READ && l2.last_miss_mask[x] == 16'hf000,
               $sformatf("ONCE grant: %0d misses for the line, last mask %h, expected 3 ending with READ f000",
                         misses_of(x), l2.last_miss_mask[x]));
    quiesce();
    check_case(castout_of(x, CO_ONCE_WRITEBACK) && l2_word(x, 2) == value,
               "ONCE grant: the stored word 2 did not leave as ONCE_WRITEBACK");
    l2.forced_grant.delete(x);
  endtask

  // A plain store to word 14 waits on the ONCE READ of word 0. A READ's ONCE grant covers no store,
  // so the store misses with its own word once the entry is free. The pipe takes the lowest free
  // entry, so blocker misses below put the READ in entry 0 to 3 in turn: the cover check is one
  // copy per entry.
  task automatic case_sr6_store_word14_once();
    start_case("sr6_store_word14_once");
    for (int intended = 0; intended < 4; intended++) begin
      line_addr_t x;
      bit [63:0] value;
      longint first, store_serial;
      int entry;
      string what;

      what = $sformatf("READ in entry %0d", intended);
      if (intended > 0)
        occupy_entries(intended, 3);
      x = fresh_line();
      l2.forced_grant[x] = GRANT_ONCE;
      l2.hold_fills = 1;
      value = random64();
      first = load(line_base(x));
      store_serial = store_word(line_base(x) + 52'd112, value);
      wait_misses(x, 1);

      entry = -1;
      foreach (l2.entries[i])
        if (l2.entries[i].valid && l2.entries[i].line == x)
          entry = i;
      check_case(entry == intended, $sformatf("bench: %s intended, the miss named entry %0d", what, entry));

      wait_edges(8);
      l2.hold_fills = 0;
      wait_request(first);
      wait_request(store_serial);
      check_case(answered_ok(first) && answered_ok(store_serial), {what, ": a request not answered OK"});
      check_case(misses_of(x) == 2 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h4000,
                 $sformatf("%s: %0d misses for the line, last type %0d mask %h, expected 2 ending with OWN 4000",
                           what, misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      wait_castout(x, CO_ONCE_WRITEBACK);
      quiesce();
      check_case(castout_of(x, CO_ONCE_WRITEBACK) && l2_word(x, 14) == value,
                 {what, ": the stored word 14 did not leave as ONCE_WRITEBACK"});
      l2.forced_grant.delete(x);
      release_entries();
    end
  endtask

  // A plain store to a line that the open transaction has written aborts the transaction with code
  // 10 and is carried out on the rolled-back line. Kind 0 finds the line owned, kind 1 lost, kinds 2
  // to 4 meet a snoop that aborts at the limit at d = kind - 3 from the store's S3 cycle, and kind 5
  // comes while the commit waits for the REGAIN of a lost line above it.
  task automatic case_f4_plain_store_written_line();
    start_case("f4_plain_store_written_line");
    for (int kind = 0; kind < 6; kind++) begin
      line_addr_t x, y;
      bit [63:0] plain_word, old_word_1;
      longint serial, plain_serial, commit_serial, base;
      longint loads[2];
      int id, notices, misses, breaks;
      bit snooped;
      string what;

      snooped = kind >= 2 && kind <= 4;
      what = kind == 0 ? "owned written line" : kind == 1 ? "lost written line"
             : kind == 5 ? "line secured by the commit" : $sformatf("snoop abort at d = %0d", kind - 3);
      configure(0, snooped ? 0 : 1);
      x = fresh_line();
      bring_line(x);
      if (kind >= 2) begin
        y = fresh_line();
        bring_line(y);
      end
      plain_word = random64();
      old_word_1 = l2_word(x, 1);
      do_command(OP_BEGIN);
      serial = store_word(line_base(x) + 52'd8, random64(), 1'b1);
      wait_request(serial);
      check_case(answered_ok(serial), {what, ": transactional store not answered OK"});
      if (kind >= 2) begin
        serial = store_word(line_base(y) + 52'd8, random64(), 1'b1);
        wait_request(serial);
      end
      if (kind == 1) begin
        id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 5 of the written line"});
      end
      if (kind == 5) begin
        id = snoop_line(SNOOP_WRITE, y, 16'h0020, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 5 of the line above"});
      end

      notices = cmt.notices.size();
      misses = misses_of(x);
      if (kind == 5) begin
        int regains;
        regains = misses_of(y);
        l2.held_lines[y] = 1;
        commit_serial = command(OP_COMMIT);
        wait_misses(y, regains + 1);
        check_case(misses_of(y) == regains + 1 && l2.last_miss_type[y] == MISS_REGAIN,
                   {what, ": the COMMIT sent no REGAIN for the line above"});
        breaks = store_rule_breaks_seen;
        plain_serial = store_word(line_base(x), plain_word);
        store_rule_break_serial = plain_serial;
        wait_request(plain_serial);
        check_case(store_rule_breaks_seen == breaks + 1,
                   {"bench: ", what, ": the store sent while the COMMIT waits was not seen to break the store rule"});
        store_rule_break_serial = -1;
        l2.held_lines.delete(y);
        wait_command(commit_serial);
      end else if (snooped) begin
        base = now_edge + 8;
        plain_serial = store_word(line_base(x), plain_word, 1'b0, 0, base);
        id = snoop_line(SNOOP_READ, y, 16'h0002, CHECK_LOOSE, base + kind - 2);
      end else
        plain_serial = store_word(line_base(x), plain_word);
      wait_request(plain_serial);
      if (snooped) begin
        wait_snoop(id);
        check_accept_edge(lsu.results[plain_serial].accept_edge, base, "plain store");
        if (l2.answered.exists(id))
          check_accept_edge(l2.answered[id].accept_edge, base + kind - 2, "READ snoop");
      end
      wait_edges(20);

      check_case(answered_ok(plain_serial), {what, ": plain store not answered OK"});
      if (snooped)
        check_case(cmt.notices.size() == notices + 1 && (new_notice(notices, 10, x) || new_notice(notices, 10, y)),
                   $sformatf("%s: %0d NOTICEs, expected one with reason 10", what, cmt.notices.size() - notices));
      else begin
        check_case(cmt.notices.size() == notices + 1 && new_notice(notices, 10, x),
                   $sformatf("%s: %0d NOTICEs, expected one with reason 10 at the line", what, cmt.notices.size() - notices));
        check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0001,
                   {what, ": the plain store sent no OWN with mask 0001 after the rollback"});
      end
      if (kind == 5)
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 10,
                   {what, ": COMMIT not answered 10"});
      if (cmt.notices.size() > notices)
        do_command(OP_ACK, 0);
      else
        do_command(OP_ABORT, 0);

      loads[0] = load(line_base(x));
      loads[1] = load(line_base(x) + 52'd8);
      wait_lsu_idle();
      check_case(answered_ok(loads[0]) && first_word(loads[0]) == plain_word,
                 $sformatf("%s: load of word 0 returned %h, the plain store wrote %h", what, first_word(loads[0]),
                           plain_word));
      check_case(answered_ok(loads[1]) && first_word(loads[1]) == old_word_1,
                 $sformatf("%s: load of word 1 returned %h, the committed word is %h", what, first_word(loads[1]),
                           old_word_1));
      quiesce();
    end
  endtask

  // The transactional store is cancelled in S3 by a snoop of its set while the plain store ahead
  // waits on the entry, so the fill releases it by its line. Two blocker misses put the line in
  // entry 2. The castout credits are held, so the store's clean keeps the ONCE entry waiting.
  task automatic case_pipe_once_release_by_line();
    line_addr_t x;
    longint base, plain_serial, tx_serial, commit_serial;
    bit [63:0] plain_value, tx_value;
    int id, entry, misses, cleans, writebacks;

    start_case("pipe_once_release_by_line", 1'b1);
    occupy_entries(2, 3);
    x = fresh_line(3);
    l2.remote_tracked[x] = 1;
    cleans = l2.castouts_by_kind[CO_CLEAN];
    writebacks = l2.castouts_by_kind[CO_ONCE_WRITEBACK];
    plain_value = random64();
    tx_value = random64();
    do_command(OP_BEGIN);
    base = now_edge + 8;
    plain_serial = store_word(line_base(x), plain_value, 1'b0, 0, base - 1);
    // word 0, so that the ONCE grant of the plain store's OWN covers the transactional store too
    tx_serial = store_word(line_base(x), tx_value, 1'b1, 0, base);
    id = l2.queue_snoop(SNOOP_READ, set_of_line(x), WAYS - 1, 16'h0001, CHECK_LOOSE, 1'b0, base + 1);
    wait_misses(x, 1);
    wait_snoop(id);
    check_accept_edge(lsu.results[plain_serial].accept_edge, base - 1, "plain store");
    check_accept_edge(lsu.results[tx_serial].accept_edge, base, "transactional store");
    check_accept_edge(l2.answered[id].accept_edge, base + 1, "READ snoop");
    check_answer(id, RESULT_ACCEPT, 0, 0, "READ on an empty way of the set");
    check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN, "the plain store sent no OWN miss");
    check_case(l2.find_way(x) != WAYS - 1, "bench: the miss took the snooped way");
    release_entries();

    entry = -1;
    foreach (l2.fill_log[i])
      if (l2.fill_log[i].line == x)
        entry = l2.fill_log[i].entry;
    check_case(entry == 2, $sformatf("bench: the line was filled through entry %0d, not 2", entry));
    wait_request(plain_serial);
    check_case(answered_ok(plain_serial), "the plain store not answered OK");
    wait_edges(60);
    check_case(!lsu.results[tx_serial].done, "the transactional store answered although its CLEAN cannot leave");
    check_case(misses_of(x) == 1, "the line granted ONCE was missed again while the transactional store waited");

    l2.hold_co_credits = 0;
    wait_request(tx_serial);
    wait_edges(40);
    check_case(answered_ok(tx_serial), "the transactional store not answered OK");
    check_case(l2.castouts_by_kind[CO_CLEAN] == cleans + 1, "no CLEAN before the transactional store");
    check_case(l2.castouts_by_kind[CO_ONCE_WRITEBACK] == writebacks,
               "ONCE_WRITEBACK while a store released by the line's fill still waited for its CLEAN");
    check_case(misses_of(x) == 1, "the line granted ONCE was missed again before the transactional store used it");

    l2.remote_tracked.delete(x);
    misses = misses_of(x);
    commit_serial = command(OP_COMMIT);
    wait_command(commit_serial);
    check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0, "COMMIT not answered 0");
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_REGAIN && l2.last_miss_mask[x] == 16'h0001,
               "the COMMIT sent no REGAIN with mask 0001 for the line that the ONCE check left in S");
  endtask

  // a stream of load hits to another line around the REGAIN allocation of a commit
  task automatic case_f5_access_after_regain_alloc();
    start_case("f5_access_after_regain_alloc");
    for (int variant = 0; variant < 2; variant++) begin
      line_addr_t x, z;
      longint commit_serial, start, serial;
      longint loads[$];
      int id, regains, slow;
      string what;

      what = variant == 0 ? "line of the same set" : "line of another set";
      x = fresh_line();
      bring_line(x);
      z = variant == 0 ? fresh_line() : fresh_line(5);
      bring_line(z);
      do_command(OP_BEGIN);
      serial = store_word(line_base(x) + 52'd8, random64(), 1'b1);
      wait_request(serial);
      check_case(answered_ok(serial), {what, ": transactional store not answered OK"});
      id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 5 of the written line"});

      regains = misses_of(x);
      start = now_edge + 8;
      commit_serial = command(OP_COMMIT, start);
      loads.delete();
      for (int k = 0; k < 40; k++)
        loads.push_back(load(line_base(z) + 52'(8 * (k % 16)), 1'b0, 0, start));
      wait_command(commit_serial);
      wait_lsu_idle();
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 {what, ": COMMIT not answered 0"});
      check_case(misses_of(x) == regains + 1 && l2.last_miss_type[x] == MISS_REGAIN && l2.last_miss_mask[x] == 16'h0002,
                 {what, ": the COMMIT sent no REGAIN with mask 0002"});
      slow = 0;
      foreach (loads[k])
        if (!answered_ok(loads[k]) || latency_of(loads[k]) > LOAD_HIT_BOUND)
          slow++;
      check_case(slow == 0, $sformatf("%s: %0d of 40 load hits not answered OK within %0d cycles", what, slow,
                                      LOAD_HIT_BOUND));
      quiesce();
    end
  endtask

  // the ONCE check of a line that a transactional store wrote, moved against the commit's last check
  // by READ snoops to another line, which take the mask read cycle that the check waits for
  task automatic case_f6_once_check_at_commit();
    line_addr_t y;

    start_case("f6_once_check_at_commit");
    y = fresh_line(5);
    bring_line(y);
    for (int burst = 1; burst <= 3; burst++)
      for (int offset = 0; offset < 14; offset++) begin
        line_addr_t x;
        bit [63:0] plain_word, tx_word;
        longint plain_serial, tx_serial, commit_serial, base;
        int id;
        string what;

        what = $sformatf("%0d snoops at +%0d", burst, offset);
        x = fresh_line();
        plain_word = random64();
        tx_word = random64();
        l2.remote_tracked[x] = 1;
        l2.held_lines[x] = 1;
        do_command(OP_BEGIN);
        plain_serial = store_word(line_base(x) + 52'd64, plain_word);
        wait_misses(x, 1);
        tx_serial = store_word(line_base(x), tx_word, 1'b1);
        wait_edges(6);
        check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0100,
                   {what, ": the plain store sent no OWN with mask 0100"});
        l2.held_lines.delete(x);
        commit_serial = command(OP_COMMIT);
        wait_castout(x, CO_CLEAN);
        base = now_edge + offset;
        for (int k = 0; k < burst; k++)
          id = snoop_line(SNOOP_READ, y, 16'h0001, CHECK_LOOSE, base + k);
        wait_request(plain_serial);
        wait_request(tx_serial);
        wait_command(commit_serial);
        check_case(answered_ok(plain_serial) && answered_ok(tx_serial), {what, ": the stores not answered OK"});
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                   {what, ": COMMIT not answered 0"});
        quiesce();
        l2.remote_tracked.delete(x);
        if (l2.find_way(x) >= 0) begin
          id = snoop_line(SNOOP_EVICT, x, 16'hffff, CHECK_LOOSE);
          wait_snoop(id);
          quiesce();
        end
        check_case(l2_word(x, 0) == tx_word && l2_word(x, 8) == plain_word,
                   $sformatf("%s: L2 image words 0 and 8 are %h and %h, committed %h and %h", what,
                             l2_word(x, 0), l2_word(x, 8), tx_word, plain_word));
      end
  endtask

  // A plain store to the word that the transaction wrote, sent after the outermost COMMIT. When
  // it ends the commit, the core acknowledges and runs the transaction again. The plain store
  // comes after the transaction in program order, so its word must be the one left.
  task automatic case_f9_plain_after_commit();
    start_case("f9_plain_after_commit");
    for (int variant = 0; variant < 9; variant++) begin
      line_addr_t x, y;
      bit [63:0] tx_word, plain_word, other_word;
      longint commit_serial, plain_serial, tx_serial, serial, start;
      int id, notices, runs, delay;
      bit lost_line, ended;
      string what;

      lost_line = variant == 0;
      delay = lost_line ? 1 : variant;
      what = lost_line ? "REGAIN of the line above held"
             : $sformatf("no lost line, plain store %0d edges after the COMMIT", delay);
      x = fresh_line();
      y = fresh_line();
      bring_line(x);
      bring_line(y);
      tx_word = random64();
      plain_word = ~tx_word;
      other_word = random64();
      ended = 0;

      // first run, and the re-run after an abort
      for (runs = 1; runs <= 2; runs++) begin
        do_command(OP_BEGIN);
        tx_serial = store_word(line_base(x), tx_word, 1'b1);
        serial = store_word(line_base(y) + 52'd8, other_word, 1'b1);
        wait_lsu_idle();
        check_case(answered_ok(tx_serial) && answered_ok(serial),
                   $sformatf("%s: run %0d: transactional stores not answered OK", what, runs));
        if (runs == 1 && lost_line) begin
          id = snoop_line(SNOOP_WRITE, y, 16'h0020, CHECK_LOOSE);
          wait_snoop(id);
          check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 5 of the line above"});
          l2.held_lines[y] = 1;
        end
        wait_edges(8);

        notices = cmt.notices.size();
        start = now_edge + 4;
        commit_serial = command(OP_COMMIT, start);
        if (runs == 1) begin
          plain_serial = store_word(line_base(x), plain_word, 1'b0, 0, start + delay);
          wait_request(plain_serial);
          l2.held_lines.delete(y);
          check_accept_edge(cmt.results[commit_serial].accept_edge, start, "COMMIT");
          check_accept_edge(lsu.results[plain_serial].accept_edge, start + delay, "plain store");
          check_case(answered_ok(plain_serial), {what, ": plain store not answered OK"});
        end
        wait_command(commit_serial);
        wait_lsu_idle();
        if (runs == 2) begin
          check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                     {what, ": the re-run COMMIT not answered 0"});
          break;
        end
        ended = cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 10;
        $display("%s: %s: COMMIT accepted at edge %0d answered %0d at edge %0d, plain store accepted at edge %0d, %0d NOTICEs",
                 case_name, what, cmt.results[commit_serial].accept_edge, cmt.results[commit_serial].reason,
                 cmt.results[commit_serial].answer_edge, lsu.results[plain_serial].accept_edge,
                 cmt.notices.size() - notices);
        if (!ended) begin
          check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                     $sformatf("%s: COMMIT answered %0d", what, cmt.results[commit_serial].reason));
          break;
        end
        check_case(new_notice(notices, 10, x), {what, ": COMMIT answered 10 without a NOTICE 10 at the line"});
        do_command(OP_ACK, 0);
      end

      serial = load(line_base(x));
      wait_request(serial);
      check_case(answered_ok(serial) && first_word(serial) == plain_word,
                 $sformatf("%s: word 0 is %h after %0d run%s of the transaction, program order requires %h of the plain store sent after the COMMIT (the transaction wrote %h)",
                           what, first_word(serial), ended ? 2 : 1, ended ? "s" : "", plain_word, tx_word));
      quiesce();
    end
  endtask

  // The plain store of f9_plain_after_commit, held by the core until the COMMIT's answer and sent at
  // the first edge that the store rule allows, with and without a lost line above.
  task automatic case_f9_plain_after_answer();
    start_case("f9_plain_after_answer");
    for (int variant = 0; variant < 2; variant++) begin
      line_addr_t x, y;
      bit [63:0] tx_word, plain_word, other_word;
      longint commit_serial, plain_serial, tx_serial, serial, start;
      int id, notices, misses;
      bit lost_line;
      string what;

      lost_line = variant == 0;
      what = lost_line ? "REGAIN of the line above held" : "no lost line";
      x = fresh_line();
      y = fresh_line();
      bring_line(x);
      bring_line(y);
      tx_word = random64();
      plain_word = ~tx_word;
      other_word = random64();

      do_command(OP_BEGIN);
      tx_serial = store_word(line_base(x), tx_word, 1'b1);
      serial = store_word(line_base(y) + 52'd8, other_word, 1'b1);
      wait_lsu_idle();
      check_case(answered_ok(tx_serial) && answered_ok(serial), {what, ": transactional stores not answered OK"});
      if (lost_line) begin
        id = snoop_line(SNOOP_WRITE, y, 16'h0020, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 5 of the line above"});
        l2.held_lines[y] = 1;
      end
      wait_edges(8);

      // the store is queued with the COMMIT and waits for its answer
      notices = cmt.notices.size();
      misses = misses_of(y);
      start = now_edge + 4;
      commit_serial = command(OP_COMMIT, start);
      store_hold = 1;
      store_hold_command = commit_serial;
      plain_serial = store_word(line_base(x), plain_word, 1'b0, 0, start + 1);
      if (lost_line) begin
        wait_misses(y, misses + 1);
        check_case(misses_of(y) == misses + 1 && l2.last_miss_type[y] == MISS_REGAIN,
                   {what, ": the COMMIT sent no REGAIN for the line above"});
        wait_edges(8);
        check_case(!cmt.results[commit_serial].done, {"bench: ", what, ": COMMIT answered while its REGAIN was held"});
        l2.held_lines.delete(y);
      end
      wait_command(commit_serial);
      wait_request(plain_serial);
      check_accept_edge(cmt.results[commit_serial].accept_edge, start, "COMMIT");
      check_accept_edge(lsu.results[plain_serial].accept_edge, cmt.results[commit_serial].answer_edge + 1,
                        "plain store");
      $display("%s: %s: COMMIT accepted at edge %0d answered %0d at edge %0d, plain store accepted at edge %0d, %0d NOTICEs",
               case_name, what, cmt.results[commit_serial].accept_edge, cmt.results[commit_serial].reason,
               cmt.results[commit_serial].answer_edge, lsu.results[plain_serial].accept_edge,
               cmt.notices.size() - notices);
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0 &&
                 cmt.notices.size() == notices, {what, ": COMMIT not answered 0 without a NOTICE"});
      check_case(answered_ok(plain_serial), {what, ": plain store not answered OK"});

      serial = load(line_base(x));
      wait_request(serial);
      check_case(answered_ok(serial) && first_word(serial) == plain_word,
                 $sformatf("%s: word 0 is %h, the plain store sent after the answer wrote %h (the transaction %h)",
                           what, first_word(serial), plain_word, tx_word));
      quiesce();
    end
  endtask

  // A commit with two lost lines and an owned written line between them, first alone and then
  // under a stream of plain load hits, one offered every cycle from before the COMMIT until well
  // after its bound.
  task automatic case_f11_commit_under_loads();
    localparam int LOST = 2;
    localparam int OWNED = 1;
    localparam int STREAM = 1200;

    // Each round reads the tag of every lost line left and of every owned written line not yet
    // secured, and each REGAIN writes 4 fill beats, all in stolen cycles. Under a full stream a
    // stolen cycle waits at most the 2 cycles in which the hold entry drains.
    localparam int STOLEN = LOST * (LOST + 1) / 2 + LOST * OWNED + 4 * LOST;
    localparam int DRAIN_WAIT = 2;

    start_case("f11_commit_under_loads");
    for (int variant = 0; variant < 3; variant++) begin
      longint quiet;
      string what;

      what = variant == 0 ? "loads of a line of another set"
             : variant == 1 ? "loads of a line of the lost lines' set" : "loads of the owned written line";
      quiet = -1;
      for (int stream = 0; stream < 2; stream++) begin
        line_addr_t lost[LOST], owned, hit;
        longint commit_serial, start, latency, first_serial, last_accept, bound;
        int id, during;

        lost[0] = fresh_line();
        owned = fresh_line();
        lost[1] = fresh_line();
        hit = variant == 0 ? fresh_line(5) : fresh_line();
        foreach (lost[k])
          bring_line(lost[k]);
        bring_line(owned);
        bring_line(hit);

        do_command(OP_BEGIN);
        foreach (lost[k])
          void'(store_word(line_base(lost[k]) + 52'd8, random64(), 1'b1));
        void'(store_word(line_base(owned) + 52'd8, random64(), 1'b1));
        wait_lsu_idle();
        foreach (lost[k]) begin
          id = snoop_line(SNOOP_WRITE, lost[k], 16'h0020, CHECK_LOOSE);
          wait_snoop(id);
          check_answer(id, RESULT_ACCEPT, 1, 0, $sformatf("%s: WRITE on word 5 of lost line %0d", what, k));
        end
        wait_edges(20);

        l2.regains.delete();
        start = now_edge + 16;
        first_serial = lsu.serial_counter + 1;
        if (stream)
          for (int k = 0; k < STREAM; k++)
            void'(load(line_base(variant == 2 ? owned : hit) + 52'(32 * (k % 4) + 8 * (k % 3)), 1'b0, 0,
                       k == 0 ? start - 10 : 0));
        commit_serial = command(OP_COMMIT, start);
        wait_command(commit_serial, 3 * STREAM);
        wait_lsu_idle();

        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                   $sformatf("%s: COMMIT not answered 0", what));
        check_case(l2.regains.size() == LOST && l2.regains[0] == lost[0] && l2.regains[1] == lost[1],
                   $sformatf("%s: %0d REGAIN misses, not one for each lost line in ascending order", what,
                             l2.regains.size()));
        latency = cmt.results[commit_serial].answer_edge - cmt.results[commit_serial].accept_edge;
        if (!stream) begin
          quiet = latency;
          $display("%s: %s: commit alone answered after %0d cycles", case_name, what, latency);
          continue;
        end

        during = 0;
        last_accept = 0;
        for (longint serial = first_serial; serial < first_serial + STREAM; serial++) begin
          longint accept_edge;
          accept_edge = lsu.results[serial].accept_edge;
          if (accept_edge > cmt.results[commit_serial].accept_edge &&
              accept_edge <= cmt.results[commit_serial].answer_edge)
            during++;
          if (accept_edge > last_accept)
            last_accept = accept_edge;
        end
        check_case(lsu.results[first_serial].accept_edge < cmt.results[commit_serial].accept_edge,
                   $sformatf("bench: %s: the stream started at edge %0d, after the COMMIT", what,
                             lsu.results[first_serial].accept_edge));
        bound = quiet + DRAIN_WAIT * STOLEN;
        $display("%s: %s: commit under the stream answered after %0d cycles, bound %0d (%0d alone, %0d stolen cycles), %0d loads accepted in those cycles, stream until edge %0d",
                 case_name, what, latency, bound, quiet, STOLEN, during, last_accept);
        check_case(latency <= bound,
                   $sformatf("%s: commit under a full load stream answered after %0d cycles, bound %0d (%0d alone, %0d stolen cycles delayed %0d cycles at most)",
                             what, latency, bound, quiet, STOLEN, DRAIN_WAIT));
        check_case(last_accept > cmt.results[commit_serial].accept_edge + bound,
                   $sformatf("bench: %s: the stream ended at edge %0d, before the bound ran out", what, last_accept));
        quiesce();
      end
    end
  endtask

  function automatic int regains_of(line_addr_t line);
    int count;
    count = 0;
    foreach (l2.regains[i])
      if (l2.regains[i] == line)
        count++;
    return count;
  endfunction

  // The transaction of case_f11_commit_under_loads: lines lost[0], owned and lost[1] of set 3 in
  // ascending address, each written in word 1, and both lost lines taken by a WRITE on word 5.
  task automatic f11_lose_lines(string what, output line_addr_t lost[2], output line_addr_t owned);
    int id;

    lost[0] = fresh_line();
    owned = fresh_line();
    lost[1] = fresh_line();
    foreach (lost[k])
      bring_line(lost[k]);
    bring_line(owned);

    do_command(OP_BEGIN);
    foreach (lost[k])
      void'(store_word(line_base(lost[k]) + 52'd8, random64(), 1'b1));
    void'(store_word(line_base(owned) + 52'd8, random64(), 1'b1));
    wait_lsu_idle();
    foreach (lost[k]) begin
      id = snoop_line(SNOOP_WRITE, lost[k], 16'h0020, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, $sformatf("%s: WRITE on word 5 of lost line %0d", what, k));
    end
    wait_edges(20);
  endtask

  // The same commit under streams that case_f11_commit_under_loads leaves out, one request offered
  // every cycle: loads of the lost lines themselves, plain stores, and a mix. Kinds:
  //   0 loads of both lost lines from the COMMIT's edge
  //   1 loads of lost[1] from the edge after the REGAIN of lost[0] is sent
  //   2 full-word stores to a line of another set
  //   3 full-word stores to another line of the lost lines' set
  //   4 stores to word 3 of the owned written line, which the transaction has not written
  //   5 stores to word 3 of lost[1]
  //   6 a load of a lost line, a store to a line of another set and a load of a line of the lost
  //     lines' set, in turn
  //   7 a load of a lost line, a store to another line of the lost lines' set and a load of a line
  //     of another set, in turn
  //   8 a store to another line of the lost lines' set and a load of a line of another set, in turn
  task automatic f11_commit_under_stream(string name, int kinds[$]);
    localparam int LOST = 2;
    localparam int OWNED = 1;
    localparam int STREAM = 600;
    localparam int DRAIN_WAIT = 2;

    // A stolen cycle waits at most the 2 cycles in which the hold entry drains. The commit alone
    // reads LOST * (LOST + 1) / 2 + LOST * OWNED tags and writes 4 fill beats a lost line.
    localparam int STOLEN = LOST * (LOST + 1) / 2 + LOST * OWNED + 4 * LOST;

    // A load of a lost line sends OWN, after which the line is owned, so each lost line has at
    // most one OWN under a stream. A round in which an OWN is outstanding or ends yields until it
    // is over and starts again, and no REGAIN follows the OWN of its line. That costs one more
    // round, so there are at most 2 x LOST rounds of LOST + OWNED tag reads each. Such a round
    // waits for at most one miss, which is less than a round of the commit alone, so the LOST
    // extra rounds add at most the quiet latency once more. Each lost line has one fill, for its
    // OWN or its REGAIN.
    localparam int STOLEN_YIELD = 2 * LOST * (LOST + OWNED) + 4 * LOST;

    // A store accepted at edge a is in S3 by cycle a + 3 after one stolen cycle. The rollback
    // cycle is 2 later, the NOTICE is sampled at the edge after the next cycle and the ANSWER
    // one edge after it.
    localparam int ABORT_ANSWER = 3 + 2 + 2 + 1;

    longint quiet;

    start_case(name);
    begin
      line_addr_t lost[LOST], owned;
      longint commit_serial;

      f11_lose_lines("alone", lost, owned);
      l2.regains.delete();
      commit_serial = command(OP_COMMIT);
      wait_command(commit_serial);
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 "alone: COMMIT not answered 0");
      check_case(l2.regains.size() == LOST, $sformatf("alone: %0d REGAIN misses, expected %0d", l2.regains.size(), LOST));
      quiet = cmt.results[commit_serial].answer_edge - cmt.results[commit_serial].accept_edge;
      $display("%s: commit alone answered after %0d cycles", case_name, quiet);
      quiesce();
    end

    foreach (kinds[i]) begin
      line_addr_t lost[LOST], owned, other, same;
      longint commit_serial, start, latency, first_serial, first_accept, last_accept, bound, limit;
      int kind, notices, owns[LOST], during;
      bit aborts, loads_lost;
      string what;

      kind = kinds[i];
      what = kind == 0 ? "loads of both lost lines"
             : kind == 1 ? "loads of the upper lost line from the lower line's REGAIN"
             : kind == 2 ? "full-word stores to a line of another set"
             : kind == 3 ? "full-word stores to another line of the lost lines' set"
             : kind == 4 ? "stores to an unwritten word of the owned written line"
             : kind == 5 ? "stores to an unwritten word of the upper lost line"
             : kind == 6 ? "loads of the lost lines, stores to a line of another set and loads of a line of their set"
             : kind == 7 ? "loads of the lost lines and of a line of another set, and full-word stores to another line of the lost lines' set"
             : "full-word stores to another line of the lost lines' set every other cycle";
      aborts = kind == 4 || kind == 5;
      loads_lost = kind == 0 || kind == 1 || kind == 6 || kind == 7;

      f11_lose_lines(what, lost, owned);
      other = fresh_line(5);
      same = fresh_line();
      bring_line(other);
      bring_line(same);
      foreach (lost[k])
        owns[k] = misses_of(lost[k]);

      l2.regains.delete();
      notices = cmt.notices.size();
      start = now_edge + 16;
      commit_serial = command(OP_COMMIT, start);
      if (kind == 1) begin
        wait_misses(lost[0], owns[0] + 1);
        check_case(misses_of(lost[0]) == owns[0] + 1 && l2.last_miss_type[lost[0]] == MISS_REGAIN,
                   {what, ": the COMMIT sent no REGAIN of the lower lost line"});
      end
      first_serial = lsu.serial_counter + 1;
      for (int k = 0; k < STREAM; k++) begin
        longint not_before;
        bit [51:0] word;
        not_before = k > 0 || kind == 1 ? 0 : kind == 0 || kind >= 6 ? start : start + 1;
        word = 52'(32 * (k % 4) + 8 * (k % 3));
        case (kind)
          0: void'(load(line_base(lost[k % 2]) + word, 1'b0, 0, not_before));
          1: void'(load(line_base(lost[1]) + word, 1'b0, 0, not_before));
          2: void'(store_word(line_base(other) + word, random64(), 1'b0, 0, not_before));
          3: void'(store_word(line_base(same) + word, random64(), 1'b0, 0, not_before));
          4: void'(store_word(line_base(owned) + 52'd24, random64(), 1'b0, 0, not_before));
          5: void'(store_word(line_base(lost[1]) + 52'd24, random64(), 1'b0, 0, not_before));
          6:
            case (k % 3)
              0: void'(load(line_base(lost[(k / 3) % 2]) + word, 1'b0, 0, not_before));
              1: void'(store_word(line_base(other) + word, random64(), 1'b0, 0, not_before));
              default: void'(load(line_base(same) + word, 1'b0, 0, not_before));
            endcase
          7:
            case (k % 3)
              0: void'(load(line_base(lost[(k / 3) % 2]) + word, 1'b0, 0, not_before));
              1: void'(store_word(line_base(same) + word, random64(), 1'b0, 0, not_before));
              default: void'(load(line_base(other) + word, 1'b0, 0, not_before));
            endcase
          default:
            if (k % 2 == 0)
              void'(store_word(line_base(same) + word, random64(), 1'b0, 0, not_before));
            else
              void'(load(line_base(other) + word, 1'b0, 0, not_before));
        endcase
      end

      // the stream lasts well past every bound, so a commit that waits for its end is seen
      wait_command(commit_serial, 3 * STREAM);
      wait_lsu_idle();
      check_case(cmt.results[commit_serial].done,
                 $sformatf("%s: COMMIT not answered within %0d edges", what, 3 * STREAM));

      first_accept = lsu.results[first_serial].accept_edge;
      last_accept = 0;
      during = 0;
      for (longint serial = first_serial; serial < first_serial + STREAM; serial++) begin
        if (lsu.results[serial].accept_edge > last_accept)
          last_accept = lsu.results[serial].accept_edge;
        if (lsu.results[serial].accept_edge > cmt.results[commit_serial].accept_edge &&
            lsu.results[serial].accept_edge <= cmt.results[commit_serial].answer_edge)
          during++;
      end
      latency = cmt.results[commit_serial].answer_edge - cmt.results[commit_serial].accept_edge;

      if (aborts) begin
        bound = first_accept + ABORT_ANSWER - cmt.results[commit_serial].accept_edge;
        check_case(first_accept > cmt.results[commit_serial].accept_edge,
                   $sformatf("bench: %s: the first store was accepted at edge %0d, not after the COMMIT", what,
                             first_accept));
        check_case(cmt.results[commit_serial].reason == 10 && new_notice(notices, 10, kind == 4 ? owned : lost[1]),
                   $sformatf("%s: COMMIT answered %0d, expected 10 after a NOTICE 10 at the line", what,
                             cmt.results[commit_serial].reason));
      end else begin
        bound = loads_lost ? 2 * quiet + DRAIN_WAIT * STOLEN_YIELD : quiet + DRAIN_WAIT * STOLEN;
        check_case(cmt.results[commit_serial].reason == 0,
                   $sformatf("%s: COMMIT answered %0d", what, cmt.results[commit_serial].reason));
        check_case(kind == 1 ? lsu.results[first_serial].accept_edge > cmt.results[commit_serial].accept_edge
                   : lsu.results[first_serial].accept_edge <= cmt.results[commit_serial].accept_edge + 1,
                   $sformatf("bench: %s: the stream started at edge %0d", what, lsu.results[first_serial].accept_edge));
      end

      $display("%s: %s: commit under the stream answered %0d after %0d cycles, bound %0d (%0d alone), %0d REGAIN, OWN of the lost lines %0d and %0d, %0d requests accepted in those cycles, stream from edge %0d to %0d",
               case_name, what, cmt.results[commit_serial].reason, latency, bound, quiet, l2.regains.size(),
               misses_of(lost[0]) - owns[0] - regains_of(lost[0]), misses_of(lost[1]) - owns[1] - regains_of(lost[1]),
               during, first_accept, last_accept);
      check_case(latency <= bound,
                 $sformatf("%s: commit under a full stream answered after %0d cycles, bound %0d", what, latency, bound));
      foreach (lost[k])
        check_case(misses_of(lost[k]) - owns[k] - regains_of(lost[k]) == 0 || regains_of(lost[k]) == 0,
                   $sformatf("%s: REGAIN of lost line %0d after the OWN of a load had made it owned again", what, k));
      check_case(last_accept > cmt.results[commit_serial].accept_edge + bound,
                 $sformatf("bench: %s: the stream ended at edge %0d, before the bound ran out", what, last_accept));
      if (cmt.notices.size() > notices)
        do_command(OP_ACK, 0);
      quiesce();
    end
  endtask

  task automatic case_f11_lost_line_loads();
    f11_commit_under_stream("f11_lost_line_loads", '{0, 1});
  endtask

  task automatic case_f11_commit_under_stores();
    f11_commit_under_stream("f11_commit_under_stores", '{2, 4, 5});
  endtask

  task automatic case_f11_commit_under_set_stores();
    f11_commit_under_stream("f11_commit_under_set_stores", '{3, 8});
  endtask

  task automatic case_f11_commit_under_mix();
    f11_commit_under_stream("f11_commit_under_mix", '{6, 7});
  endtask

  // A plain load misses on a line of one set while plain full-word stores to another line of
  // that set, present in E, are offered every cycle, or every second, third or fourth cycle
  // with loads of a line of set 5 between them. No transaction is open. Each variant has a set
  // of its own, so that no victim is in M and no castout job of the set comes between.
  task automatic case_f11_fill_under_set_stores();
    localparam int STREAM = 600;
    localparam int DRAIN_WAIT = 2;

    // the 4 fill beat writes and the load's replay, each in a stolen cycle
    localparam int STOLEN = 4 + 1;

    int spacings[$] = '{0, 1, 2, 3, 4};
    longint quiet;

    start_case("f11_fill_under_set_stores");
    foreach (spacings[i]) begin
      line_addr_t missed, same, other;
      longint serial, start, latency, first_serial, last_accept, miss_edge, first_beat, last_beat, bound;
      int every, set, during, hit_misses;
      string what;

      every = spacings[i];
      set = 3 + 6 * i;
      what = every == 0 ? "alone" : every == 1 ? "stores every cycle"
             : $sformatf("a store every %0s cycle, loads of another set between",
                         every == 2 ? "second" : every == 3 ? "third" : "fourth");
      missed = fresh_line(set);
      same = fresh_line(set);
      other = fresh_line(5);
      bring_line(same);
      bring_line(other);
      hit_misses = misses_of(same) + misses_of(other);

      start = now_edge + 16;
      serial = load(line_base(missed) + 52'd16, 1'b0, 0, start);
      first_serial = lsu.serial_counter + 1;
      if (every > 0)
        for (int k = 0; k < STREAM; k++) begin
          bit [51:0] word;
          word = 52'(32 * (k % 4) + 8 * (k % 3));
          if (k % every == 0)
            void'(store_word(line_base(same) + word, random64()));
          else
            void'(load(line_base(other) + word));
        end
      wait_request(serial, 3 * STREAM);
      wait_lsu_idle();

      check_case(answered_ok(serial), $sformatf("%s: the load miss was not answered OK", what));
      check_case(misses_of(missed) == 1, $sformatf("%s: %0d misses of the loaded line, expected 1", what,
                                                   misses_of(missed)));
      latency = latency_of(serial);
      miss_edge = l2.last_miss_edge.exists(missed) ? l2.last_miss_edge[missed] : -1;
      first_beat = beat_edge(missed, 0, lsu.results[serial].accept_edge);
      last_beat = beat_edge(missed, 3, lsu.results[serial].accept_edge);
      if (every == 0) begin
        quiet = latency;
        check_case(first_beat == miss_edge + 1 + l2.fill_start_delay && last_beat == first_beat + 3,
                   $sformatf("bench: %s: fill beats at edges %0d to %0d for the miss request at edge %0d", what,
                             first_beat, last_beat, miss_edge));
        $display("%s: %s: load miss answered after %0d cycles, miss request at +%0d, fill beats at +%0d to +%0d",
                 case_name, what, latency, miss_edge - lsu.results[serial].accept_edge,
                 first_beat - lsu.results[serial].accept_edge, last_beat - lsu.results[serial].accept_edge);
        quiesce();
        continue;
      end

      during = 0;
      last_accept = 0;
      for (longint other_serial = first_serial; other_serial < first_serial + STREAM; other_serial++) begin
        if (lsu.results[other_serial].accept_edge > lsu.results[serial].accept_edge &&
            lsu.results[other_serial].accept_edge <= lsu.results[serial].answer_edge)
          during++;
        if (lsu.results[other_serial].accept_edge > last_accept)
          last_accept = lsu.results[other_serial].accept_edge;
      end
      bound = quiet + DRAIN_WAIT * STOLEN;
      $display("%s: %s: load miss answered after %0d cycles, bound %0d (%0d alone), miss request at +%0d, fill beats at +%0d to +%0d, %0d requests accepted in those cycles, stream from edge %0d to %0d",
               case_name, what, latency, bound, quiet, miss_edge - lsu.results[serial].accept_edge,
               first_beat - lsu.results[serial].accept_edge, last_beat - lsu.results[serial].accept_edge, during,
               lsu.results[first_serial].accept_edge, last_accept);
      check_case(latency <= bound, $sformatf("%s: the load miss was answered after %0d cycles, bound %0d", what,
                                             latency, bound));
      check_case(lsu.results[first_serial].accept_edge == lsu.results[serial].accept_edge + 1,
                 $sformatf("bench: %s: the stream started at edge %0d, the load was accepted at edge %0d", what,
                           lsu.results[first_serial].accept_edge, lsu.results[serial].accept_edge));
      check_case(last_accept > lsu.results[serial].accept_edge + bound,
                 $sformatf("bench: %s: the stream ended at edge %0d, before the bound ran out", what, last_accept));
      check_case(misses_of(same) + misses_of(other) == hit_misses, $sformatf("bench: %s: the stream missed", what));
      quiesce();
    end
  endtask

  // The L2 model plays the other L1 too. That L1 tracks X, so this L1's OWN of X is granted
  // ONCE, and then holds X secured by its own commit: every miss of X waits until that commit
  // has regained Y, whose WRITE snoop names words that this L1 has not written. The ONCE check
  // of X waits for the plain loads released with the store, so their number moves it against
  // the commit's securing of X below Y.
  task automatic case_f8_once_secured_regain();
    localparam int WAIT_LIMIT = 600;
    int counts[$] = '{0, 1, 2, 3, 4, 6, 8};

    foreach (counts[variant]) begin
      line_addr_t x, y;
      longint tx_serial, commit_serial, release_edge, start;
      longint loads[$];
      int id, rejected, waited;
      bit other_done, order_broken;
      string what;

      start_case("f8_once_secured_regain");
      what = $sformatf("%0d released loads", counts[variant]);
      x = fresh_line();
      y = fresh_line();
      bring_line(y);

      // Y written, and lost to the other L1's store to word 8
      do_command(OP_BEGIN);
      void'(store_word(line_base(y) + 52'd8, random64(), 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, y, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 8 of Y"});
      l2.held_lines[y] = 1;

      // X missed by a transactional store, with plain loads of its words waiting behind it
      l2.remote_tracked[x] = 1;
      l2.held_lines[x] = 1;
      tx_serial = store(line_base(x), 32'hffff_ffff, random256(), 1'b1);
      for (int k = 0; k < counts[variant]; k++)
        loads.push_back(load(line_base(x) + 52'(8 * (k % 4))));
      wait_misses(x, 1);
      for (waited = 0; waited < 40 && (lsu.valid || lsu.queue.size() > 0); waited++)
        @(negedge clk);
      wait_edges(4);
      check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h000f,
                 {what, ": the transactional store sent no OWN with mask 000f"});

      l2.regains.delete();
      commit_serial = command(OP_COMMIT);
      release_edge = now_edge + 8;
      while (now_edge < release_edge)
        @(negedge clk);
      l2.held_lines.delete(x);
      wait_beat(x, 3, release_edge);
      check_case(beat_edge(x, 3, release_edge) > 0, {"bench: ", what, ": the ONCE fill of X did not arrive"});
      l2.held_lines[x] = 1;

      for (waited = 0; waited < WAIT_LIMIT && l2.regains.size() == 0; waited++)
        @(negedge clk);
      check_case(l2.regains.size() > 0, {what, ": the COMMIT sent no REGAIN"});
      if (l2.regains.size() > 0 && l2.regains[0] == y)
        wait_edges(60);
      l2.held_lines.delete(y);
      for (waited = 0; waited < WAIT_LIMIT && !cmt.results[commit_serial].done &&
           !(l2.last_miss_type[x] == MISS_REGAIN && misses_of(x) > 1); waited++)
        @(negedge clk);
      order_broken = l2.regains.size() > 1 && l2.regains[0] == y && l2.regains[1] == x;
      check_case(!order_broken,
                 {what, ": the REGAIN of X followed that of Y above it, since the ONCE check kept the secured X in S"});

      // the other L1's REGAIN of Y, retried after each reject
      start = now_edge;
      rejected = 0;
      other_done = 0;
      while (!other_done && !cmt.results[commit_serial].done && now_edge < start + WAIT_LIMIT) begin
        id = snoop_line(SNOOP_WRITE, y, 16'h0100, CHECK_LOOSE);
        wait_snoop(id);
        if (answer_is(id, RESULT_REJECT, 1'b1)) begin
          rejected++;
          wait_edges(random_range(3, 20));
        end else
          other_done = 1;
      end
      if (other_done)
        l2.held_lines.delete(x);
      for (waited = 0; waited < WAIT_LIMIT && !cmt.results[commit_serial].done; waited++)
        @(negedge clk);
      $display("%s: %s: REGAIN order %s, the other L1's snoop of Y rejected %0d times, COMMIT %s after %0d cycles",
               case_name, what, order_broken ? "Y, X" : l2.regains.size() > 0 && l2.regains[0] == x ? "X first" : "other",
               rejected, cmt.results[commit_serial].done ? "answered" : "still waiting",
               (cmt.results[commit_serial].done ? cmt.results[commit_serial].answer_edge : now_edge)
               - cmt.results[commit_serial].accept_edge);
      check_case(cmt.results[commit_serial].done,
                 $sformatf("%s: the COMMIT waits for its REGAIN of X, which the other L1 holds secured, and rejects the other L1's REGAIN snoop of Y without counting (%0d rejects in %0d cycles): neither commit ends",
                           what, rejected, now_edge - start));

      // the other L1 gives up, so that the run can end
      l2.held_lines.delete(x);
      wait_command(commit_serial);
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 {what, ": COMMIT not answered 0"});
      check_case(answered_ok(tx_serial), {what, ": the transactional store not answered OK"});
      foreach (loads[k])
        check_case(answered_ok(loads[k]), $sformatf("%s: released load %0d of X not answered OK", what, k));
      l2.remote_tracked.delete(x);
      quiesce();
    end
  endtask

  // The L2 model plays the other L1 again. Its transactional store to word 5 of X is a WRITE that
  // this L1 passes, and from then on it holds X secured by its own commit until its REGAIN of Y, a
  // WRITE on word 8, is accepted here. The WRITE on X is accepted at each offset from the COMMIT,
  // so that it meets X before the commit's scan for lost lines, between that scan and the securing
  // of X, and after X is secured.
  task automatic case_f13_snoop_between_scans();
    localparam int FIRST_OFFSET = 0;
    localparam int LAST_OFFSET = 24;
    localparam int WAIT_LIMIT = 600;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      line_addr_t x, y;
      bit [63:0] value_x, value_y;
      longint commit_serial, start, since, latency;
      int id, waited, rejected;
      bit taken, other_done, order_broken;
      string what, order;

      start_case("f13_snoop_between_scans");
      what = $sformatf("WRITE on X at COMMIT+%0d", offset);
      x = fresh_line();
      y = fresh_line();
      bring_line(x);
      bring_line(y);
      value_x = random64();
      value_y = random64();

      // X and Y written, Y lost to the other L1's store to word 8
      do_command(OP_BEGIN);
      void'(store_word(line_base(x), value_x, 1'b1));
      void'(store_word(line_base(y) + 52'd8, value_y, 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, y, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 8 of Y"});
      wait_edges(8);

      // the other L1's store to word 5 of X
      l2.regains.delete();
      start = now_edge + 4;
      commit_serial = command(OP_COMMIT, start);
      id = snoop_line(SNOOP_WRITE, x, 16'h0020, CHECK_LOOSE, start + offset);
      wait_snoop(id);
      check_accept_edge(cmt.results[commit_serial].accept_edge, start, "COMMIT");
      if (l2.answered.exists(id))
        check_accept_edge(l2.answered[id].accept_edge, start + offset, "WRITE on X");
      check_case(!cmt.results[commit_serial].done, {"bench: ", what, ": the COMMIT was answered before the WRITE on X"});
      taken = answer_is(id, RESULT_ACCEPT, 1'b1);
      check_case(taken || answer_is(id, RESULT_REJECT, 1'b1),
                 {what, ": answered neither ACCEPT nor REJECT with tracked 1"});
      if (taken)
        l2.held_lines[x] = 1;

      // Y secured here before the other L1 asks for it, when Y is regained first
      for (waited = 0; waited < WAIT_LIMIT && l2.regains.size() == 0 && !cmt.results[commit_serial].done; waited++)
        @(negedge clk);
      if (l2.regains.size() > 0 && l2.regains[0] == y) begin
        wait_beat(y, 3, start);
        wait_edges(8);
      end

      // the other L1's REGAIN of Y, retried after each reject
      since = now_edge;
      rejected = 0;
      other_done = !taken;
      while (!other_done && !cmt.results[commit_serial].done && now_edge < since + WAIT_LIMIT) begin
        id = snoop_line(SNOOP_WRITE, y, 16'h0100, CHECK_LOOSE);
        wait_snoop(id);
        if (answer_is(id, RESULT_REJECT, 1'b1)) begin
          rejected++;
          wait_edges(random_range(3, 20));
        end else
          other_done = 1;
      end
      if (other_done)
        l2.held_lines.delete(x);
      while (!cmt.results[commit_serial].done && now_edge < start + WAIT_LIMIT)
        @(negedge clk);

      order_broken = l2.regains.size() > 1 && l2.regains[0] == y && l2.regains[1] == x;
      order = "";
      foreach (l2.regains[k])
        order = {order, k > 0 ? ", " : "", l2.regains[k] == x ? "X" : l2.regains[k] == y ? "Y" : "other"};
      latency = (cmt.results[commit_serial].done ? cmt.results[commit_serial].answer_edge : now_edge)
                - cmt.results[commit_serial].accept_edge;
      $display("%s: %s: %s, REGAIN order %s, the other L1's WRITE on Y rejected %0d times, COMMIT %s after %0d cycles",
               case_name, what, taken ? "accepted" : "rejected", order == "" ? "none" : order, rejected,
               cmt.results[commit_serial].done ? "answered" : "still waiting", latency);
      check_case(!order_broken,
                 {what, ": the REGAIN of X followed that of Y above it, since the WRITE took X after the scan for lost lines had passed it and before X was secured"});
      check_case(cmt.results[commit_serial].done,
                 $sformatf("%s: the COMMIT waits for its REGAIN of X, which the other L1 holds secured, and rejects the other L1's REGAIN snoop of Y without counting (%0d rejects in %0d cycles): neither commit ends",
                           what, rejected, now_edge - since));

      // the other L1 gives up, so that the run can end
      l2.held_lines.delete(x);
      wait_command(commit_serial);
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 {what, ": COMMIT not answered 0"});
      quiesce();

      // committed words in the L2 image
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      quiesce();
      check_answer(id, RESULT_ACCEPT, 0, 1, {what, ": READ on the committed word 0 of X"});
      check_case(castout_of(x, CO_SNOOP_DATA) && l2_word(x, 0) == value_x,
                 {what, ": SNOOP_DATA did not carry the committed word 0 of X"});
      id = snoop_line(SNOOP_READ, y, 16'h0002, CHECK_LOOSE);
      wait_snoop(id);
      quiesce();
      check_answer(id, RESULT_ACCEPT, 0, 1, {what, ": READ on the committed word 1 of Y"});
      check_case(castout_of(y, CO_SNOOP_DATA) && l2_word(y, 1) == value_y,
                 {what, ": SNOOP_DATA did not carry the committed word 1 of Y"});
    end
  endtask

  // Commit time with k lost lines and w owned written lines and no other traffic: 8 cycles of drain
  // and clear, 17 for each REGAIN round under the L2 model's default fill timing, and 6 for each of
  // the k(k+1)/2 + k x w tag reads. The cases of F-14 and F-15 allow twice that.
  function automatic longint commit_bound(int lost, int owned);
    return 2 * (8 + 17 * lost + 6 * (lost * (lost + 1) / 2 + lost * owned));
  endfunction

  // The L2 model plays the other L1, which reads word 8 of every line that this L1 has written. Each
  // READ passes and leaves the line in S, and since the other L1 then tracks the line, the L2 grants
  // every REGAIN of the commit ONCE. The entry of such a REGAIN stays busy until the clear, so the
  // commit needs one free entry for each lost line.
  task automatic case_f14_once_regains_fill_entries();
    localparam int ENTRIES = 16;
    int counts[$] = '{1, 2, 3, ENTRIES, ENTRIES + 1};

    foreach (counts[variant]) begin
      line_addr_t lines[$];
      bit [63:0] values[$];
      longint commit_serial, latency, bound;
      int count, id, waited, notices;
      bit answered;
      string what;

      count = counts[variant];
      start_case("f14_once_regains_fill_entries");
      what = $sformatf("%0d lost lines", count);
      for (int k = 0; k < count; k++) begin
        lines.push_back(fresh_line(k % SETS));
        values.push_back(random64());
        bring_line(lines[k]);
      end

      // every line written in word 0, then read by the other L1 in word 8
      do_command(OP_BEGIN);
      foreach (lines[k])
        void'(store_word(line_base(lines[k]), values[k], 1'b1));
      wait_lsu_idle();
      foreach (lines[k]) begin
        id = snoop_line(SNOOP_READ, lines[k], 16'h0100, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 1, 0, $sformatf("%s: READ on word 8 of line %0d", what, k));
        l2.remote_tracked[lines[k]] = 1;
      end
      wait_edges(8);

      l2.regains.delete();
      notices = cmt.notices.size();
      bound = commit_bound(count, 0);
      commit_serial = command(OP_COMMIT);
      for (waited = 0; waited < bound + 8 && !cmt.results[commit_serial].done; waited++)
        @(negedge clk);
      answered = cmt.results[commit_serial].done;
      latency = (answered ? cmt.results[commit_serial].answer_edge : now_edge) - cmt.results[commit_serial].accept_edge;
      $display("%s: %s: %0d REGAINs sent, COMMIT %s after %0d cycles (bound %0d)", case_name, what,
               l2.regains.size(), answered ? "answered" : "still waiting", latency, bound);
      check_case(answered,
                 $sformatf("%s: the COMMIT waits for a miss entry for its REGAIN of line %0d, the %0d REGAINs granted ONCE before it hold every entry until the clear: not answered within %0d cycles",
                           what, l2.regains.size(), l2.regains.size(), bound));
      check_case(!answered || latency <= bound,
                 $sformatf("%s: COMMIT answered after %0d cycles, bound %0d", what, latency, bound));
      check_case(l2.regains.size() == ((answered && count <= ENTRIES) ? count : ENTRIES),
                 $sformatf("%s: %0d REGAINs sent", what, l2.regains.size()));

      // the last REGAIN finds every entry held by the commit, so the transaction aborts as a store overflow
      if (answered && count > ENTRIES) begin
        check_case(cmt.results[commit_serial].reason == 8, {what, ": COMMIT not answered with code 8"});
        wait_notice(notices);
        check_case(new_notice(notices, 8, lines[count - 1]),
                   $sformatf("%s: no NOTICE 8 at the line to regain, line %0d", what, count - 1));
        wait_lsu_idle();
        do_command(OP_ACK);
        quiesce();
        continue;
      end

      // the other L1 stores to word 0 of the last line, a conflict that ends the commit at the limit
      if (!answered) begin
        for (int k = 0; k < 2 && !cmt.results[commit_serial].done; k++) begin
          id = snoop_line(SNOOP_WRITE, lines[count - 1], 16'h0001, CHECK_LOOSE);
          wait_snoop(id);
        end
        wait_command(commit_serial);
        $display("%s: %s: a conflicting WRITE on line %0d ended the commit with code %0d after %0d cycles",
                 case_name, what, count - 1, cmt.results[commit_serial].reason,
                 cmt.results[commit_serial].answer_edge - cmt.results[commit_serial].accept_edge);
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason != 0,
                   {"bench: ", what, ": the conflicting WRITE did not end the commit with a code"});
        wait_notice(notices);
        wait_lsu_idle();
        do_command(OP_ACK);
        quiesce();
        continue;
      end

      // each line leaves as ONCE_WRITEBACK after the clear, with the committed word
      check_case(cmt.results[commit_serial].reason == 0, {what, ": COMMIT not answered 0"});
      foreach (lines[k])
        wait_castout(lines[k], CO_ONCE_WRITEBACK);
      quiesce();
      foreach (lines[k])
        check_case(castout_of(lines[k], CO_ONCE_WRITEBACK) && l2_word(lines[k], 0) == values[k],
                   $sformatf("%s: line %0d did not leave as ONCE_WRITEBACK with its committed word 0", what, k));
    end
  endtask

  // The L2 model plays the other L1, B, which is committing: it holds the lines P secured and waits
  // for its REGAIN of Y, a WRITE on word 8. Until that WRITE is accepted here the L2 grants none of
  // this L1's misses to P. This L1 has written word 1 of Y, which it owns, and of Z above it, which
  // it has lost to B, and its transactional loads of P wait in miss entries. lsu_req_ready admits at
  // most 15 of them before the replay queue stops it, so in the last variant a lost line W below Y,
  // whose REGAIN is granted ONCE and held until the clear, takes the last entry.
  task automatic case_f15_entries_held_by_secured_misses();
    localparam int WAIT_LIMIT = 600;
    int load_counts[$] = '{15, 14, 15};
    bit with_w[$] = '{0, 1, 1};

    foreach (load_counts[variant]) begin
      line_addr_t held[$];
      line_addr_t w, y, z;
      longint loads[$];
      longint commit_serial, since, latency, bound;
      int count, id, waited, rejected, outstanding, lost, notices;
      bit other_done, answered, overflow;
      string what;

      count = load_counts[variant];
      overflow = with_w[variant] && count == 15;
      lost = with_w[variant] ? 2 : 1;
      start_case("f15_entries_held_by_secured_misses");
      what = $sformatf("%0d loads of secured lines%s", count, with_w[variant] ? " and W" : "");
      for (int k = 0; k < count; k++)
        held.push_back(fresh_line(4 + k));
      w = fresh_line();
      y = fresh_line();
      z = fresh_line();
      if (with_w[variant])
        bring_line(w);
      bring_line(y);
      bring_line(z);

      // Y and Z written, Z lost to B's store to word 8, and W lost to a read of word 8
      do_command(OP_BEGIN);
      if (with_w[variant])
        void'(store_word(line_base(w) + 52'd8, random64(), 1'b1));
      void'(store_word(line_base(y) + 52'd8, random64(), 1'b1));
      void'(store_word(line_base(z) + 52'd8, random64(), 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, z, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 8 of Z"});
      if (with_w[variant]) begin
        id = snoop_line(SNOOP_READ, w, 16'h0100, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": READ on word 8 of W"});
        l2.remote_tracked[w] = 1;
      end

      // loads of the lines that B holds secured, each waiting in a miss entry
      foreach (held[k]) begin
        l2.held_lines[held[k]] = 1;
        loads.push_back(load(line_base(held[k]), 1'b1));
      end
      foreach (held[k])
        wait_misses(held[k], 1);
      for (waited = 0; waited < 40 && (lsu.valid || lsu.queue.size() > 0); waited++)
        @(negedge clk);
      wait_edges(8);
      outstanding = 0;
      foreach (l2.entries[i])
        if (l2.entries[i].valid)
          outstanding++;
      check_case(outstanding == count && !lsu.valid && lsu.queue.size() == 0,
                 $sformatf("bench: %s: %0d misses wait for their fill, %0d loads not accepted", what, outstanding,
                           lsu.queue.size() + lsu.valid));

      l2.regains.delete();
      notices = cmt.notices.size();
      bound = commit_bound(lost, 1);
      commit_serial = command(OP_COMMIT);
      wait_edges(4);

      // B asks for Y once the round that regains Z has begun, which rejects the WRITE while it scans and
      // once Y is secured
      if (with_w[variant]) begin
        for (waited = 0; waited < WAIT_LIMIT && l2.regains.size() == 0; waited++)
          @(negedge clk);
        wait_beat(w, 3, cmt.results[commit_serial].accept_edge);
      end
      wait_edges(20);

      // B's REGAIN of Y, retried after each reject; once it is accepted, B's commit ends and B frees P
      since = now_edge;
      rejected = 0;
      other_done = 0;
      while (!other_done && now_edge < since + WAIT_LIMIT) begin
        id = snoop_line(SNOOP_WRITE, y, 16'h0100, CHECK_LOOSE);
        wait_snoop(id);
        if (answer_is(id, RESULT_REJECT, 1'b1)) begin
          rejected++;
          wait_edges(random_range(3, 20));
        end else
          other_done = 1;
      end
      if (other_done)
        foreach (held[k])
          l2.held_lines.delete(held[k]);
      answered = cmt.results[commit_serial].done;
      latency = (answered ? cmt.results[commit_serial].answer_edge : now_edge) - cmt.results[commit_serial].accept_edge;
      $display("%s: %s: %0d REGAINs sent, B's WRITE on Y rejected %0d times and %s, COMMIT %s after %0d cycles (bound %0d)",
               case_name, what, l2.regains.size(), rejected, other_done ? "then accepted" : "never accepted",
               answered ? "answered" : "still waiting", latency, bound);
      check_case(answered,
                 $sformatf("%s: the COMMIT waits for a miss entry for its REGAIN of Z, every entry held by a miss that B does not let the L2 serve, and rejects B's REGAIN snoop of Y without counting (%0d rejects in %0d cycles): neither commit ends",
                           what, rejected, now_edge - since));
      check_case(!answered || latency <= bound,
                 $sformatf("%s: COMMIT answered after %0d cycles, bound %0d", what, latency, bound));
      check_case(l2.regains.size() == ((answered && !overflow) ? lost : lost - 1),
                 $sformatf("%s: %0d REGAINs sent", what, l2.regains.size()));

      // B gives up, so that the run can end
      foreach (held[k])
        l2.held_lines.delete(held[k]);
      wait_command(commit_serial);

      // with W's entry held by the commit and the rest by the loads, the REGAIN of Z finds no free entry and
      // the transaction aborts as a store overflow, which frees Y for B
      if (overflow) begin
        check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 8,
                   {what, ": COMMIT not answered with code 8"});
        wait_notice(notices);
        check_case(new_notice(notices, 8, z), {what, ": no NOTICE 8 at Z"});
        foreach (loads[k]) begin
          wait_request(loads[k]);
          check_case(lsu.results[loads[k]].done, $sformatf("%s: load %0d of the held lines not answered", what, k));
        end
        wait_lsu_idle();
        do_command(OP_ACK);
        quiesce();
        continue;
      end
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 {what, ": COMMIT not answered 0"});
      foreach (loads[k]) begin
        wait_request(loads[k]);
        check_case(answered_ok(loads[k]), $sformatf("%s: load %0d of the held lines not answered OK", what, k));
      end
      quiesce();
    end
  endtask

  // X is granted ONCE during the commit, and its check, waiting for the plain loads released with
  // the store, decides while the commit secures and leaves X in M with its entry busy. The REGAIN
  // of W below X is held, so that X stays owned and not yet secured while a snoop that passes
  // takes it. The commit then regains X after W, while the held entry still covers the same line.
  task automatic case_sr5_held_once_snooped();
    localparam int WAIT_LIMIT = 600;
    localparam int LOADS = 8;
    int delays[$] = '{0, 4, 12, 30};

    for (int variant = 0; variant < 2 * delays.size(); variant++) begin
      line_addr_t w, x;
      bit [1:0] snoop_type;
      bit [255:0] data_x;
      longint tx_serial, commit_serial, release_edge, answered_edge;
      longint loads[$];
      int id, waited, delay, way, writebacks;
      bit once_fill, regained_once;
      string what, order;

      start_case("sr5_held_once_snooped");
      snoop_type = variant % 2 ? SNOOP_READ : SNOOP_WRITE;
      delay = delays[variant / 2];
      what = $sformatf("%s on word 8 of X %0d edges after the last released load", snoop_name(snoop_type), delay);
      w = fresh_line();
      x = fresh_line();
      bring_line(w);

      // W written, and lost to another L1's store to word 8
      do_command(OP_BEGIN);
      void'(store_word(line_base(w) + 52'd8, random64(), 1'b1));
      wait_lsu_idle();
      id = snoop_line(SNOOP_WRITE, w, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 8 of W"});
      l2.held_lines[w] = 1;

      // X missed by a transactional store of beat 0, granted ONCE after the COMMIT
      l2.remote_tracked[x] = 1;
      l2.held_lines[x] = 1;
      data_x = random256();
      tx_serial = store(line_base(x), 32'hffff_ffff, data_x, 1'b1);
      for (int k = 0; k < LOADS; k++)
        loads.push_back(load(line_base(x) + 52'(8 * (k % 4))));
      wait_misses(x, 1);
      for (waited = 0; waited < 40 && (lsu.valid || lsu.queue.size() > 0); waited++)
        @(negedge clk);
      wait_edges(4);
      check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h000f,
                 {what, ": the transactional store sent no OWN with mask 000f"});

      way = l2.find_way(x);

      l2.regains.delete();
      writebacks = l2.castouts_by_kind[CO_ONCE_WRITEBACK];
      commit_serial = command(OP_COMMIT);
      release_edge = now_edge + 8;
      while (now_edge < release_edge)
        @(negedge clk);
      l2.held_lines.delete(x);
      wait_beat(x, 3, release_edge);
      once_fill = beat_edge(x, 3, release_edge) > 0;
      check_case(once_fill, {"bench: ", what, ": the ONCE fill of X did not arrive"});

      // the snoop while the REGAIN of W waits for its fill
      for (waited = 0; waited < WAIT_LIMIT && l2.regains.size() == 0; waited++)
        @(negedge clk);
      check_case(l2.regains.size() == 1 && l2.regains[0] == w, {what, ": the COMMIT sent no REGAIN of W"});
      foreach (loads[k])
        wait_request(loads[k]);
      wait_request(tx_serial);
      wait_edges(delay);
      id = snoop_line(snoop_type, x, 16'h0100, CHECK_LOOSE);
      wait_snoop(id);
      check_case(!cmt.results[commit_serial].done, {"bench: ", what, ": the COMMIT was answered before the snoop"});
      check_answer(id, RESULT_ACCEPT, 1, 0, what);
      wait_edges(8);
      l2.held_lines.delete(w);

      // the second round regains X while the entry of the ONCE check still holds it
      wait_command(commit_serial, WAIT_LIMIT);
      answered_edge = cmt.results[commit_serial].answer_edge;
      order = "";
      foreach (l2.regains[k])
        order = {order, k > 0 ? ", " : "", l2.regains[k] == x ? "X" : l2.regains[k] == w ? "W" : "other"};
      regained_once = l2.last_miss_type[x] == MISS_REGAIN;
      $display("%s: %s: REGAIN order %s, %0d misses of X, COMMIT %s answered %0d after %0d cycles",
               case_name, what, order == "" ? "none" : order, misses_of(x),
               cmt.results[commit_serial].done ? "" : "not", cmt.results[commit_serial].reason,
               (cmt.results[commit_serial].done ? answered_edge : now_edge) - cmt.results[commit_serial].accept_edge);
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0,
                 $sformatf("%s: COMMIT not answered 0 within %0d cycles", what, WAIT_LIMIT));
      check_case(l2.regains.size() == 2 && l2.regains[0] == w && l2.regains[1] == x,
                 $sformatf("%s: REGAIN order %s, not W and then X", what, order));
      check_case(regained_once && l2.last_miss_mask[x] == 16'h000f && l2.find_way(x) == way,
                 $sformatf("%s: the REGAIN of X did not name the written beat 0 in way %0d of the held entry", what, way));
      check_case(answered_ok(tx_serial), {what, ": the transactional store not answered OK"});
      foreach (loads[k])
        check_case(answered_ok(loads[k]), $sformatf("%s: released load %0d of X not answered OK", what, k));

      // X leaves after the commit, with the committed words
      wait_castout(x, CO_ONCE_WRITEBACK);
      quiesce();
      check_case(castout_of(x, CO_ONCE_WRITEBACK) && l2.castouts_by_kind[CO_ONCE_WRITEBACK] == writebacks + 1,
                 $sformatf("%s: %0d ONCE_WRITEBACKs of X after the commit, expected 1", what,
                           l2.castouts_by_kind[CO_ONCE_WRITEBACK] - writebacks));
      check_case(!l2.last_castout_edge.exists(x) || l2.last_castout_edge[x] >= answered_edge,
                 {what, ": X was written back before the COMMIT was answered"});
      for (int word = 0; word < 4; word++)
        check_case(l2_word(x, word) == data_x[64 * word +: 64],
                   $sformatf("%s: word %0d of X in the L2 image is %h, the transaction stored %h", what, word,
                             l2_word(x, word), data_x[64 * word +: 64]));
      l2.remote_tracked.delete(x);
    end
  endtask

  // Rollback cases. X is written by the transaction and lost to a WRITE snoop, so that a plain
  // load of X sends an OWN that keeps the written words and is cancelled by the rollback.
  task automatic lose_written_line(line_addr_t x, bit [15:0] snoop_words, int beat = 0);
    longint serial;
    int id;

    bring_line(x);
    do_command(OP_BEGIN);
    serial = store(line_base(x) + 52'(32 * beat), 32'hffffffff, random256(), 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial), $sformatf("transactional store to beat %0d not answered OK", beat));
    id = snoop_line(SNOOP_WRITE, x, snoop_words, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 1, 0, "WRITE on the written line");
  endtask

  // The install beat of the OWN reaches the array slot around the rollback cycle of a core ABORT.
  task automatic case_f20_rollback_install();
    start_case("f20_rollback_install");
    for (int offset = -2; offset <= 2; offset++) begin
      line_addr_t x;
      bit [63:0] committed[16];
      longint load_serial, abort_serial, serial, since, abort_edge;
      int id, misses;
      string what;

      what = $sformatf("ABORT at beat 3 %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      x = fresh_line();
      for (int word = 0; word < 16; word++)
        committed[word] = l2_word(x, word);
      lose_written_line(x, 16'h0100);
      misses = misses_of(x);
      l2.held_lines[x] = 1;
      load_serial = load(line_base(x) + 52'd64);
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0f0f,
                 {what, ": the plain load of word 8 sent no OWN with mask 0f0f"});

      since = now_edge;
      l2.fill_spacing = 12;
      l2.held_lines.delete(x);
      wait_beat(x, 2, since);
      abort_edge = beat_edge(x, 2, since) + 12 + offset;
      abort_serial = command(OP_ABORT, abort_edge);
      wait_command(abort_serial);
      check_accept_edge(cmt.results[abort_serial].accept_edge, abort_edge, "ABORT");
      check_case(beat_edge(x, 3, since) == beat_edge(x, 2, since) + 13, {"bench: ", what, ": beat 3 off its plan"});
      l2.fill_spacing = 0;

      wait_request(load_serial);
      check_case(answered_ok(load_serial) && first_word(load_serial) == committed[8],
                 $sformatf("%s: the waiting load returned %h, committed %h", what, first_word(load_serial),
                           committed[8]));
      check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_READ,
                 $sformatf("%s: the waiting load sent %0d misses after the OWN, expected a READ", what,
                           misses_of(x) - misses - 1));
      quiesce();
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 0, 0, {what, ": READ on word 0 after the rollback"});
      serial = load(line_base(x));
      wait_request(serial);
      check_case(answered_ok(serial) && first_word(serial) == committed[0],
                 $sformatf("%s: load of word 0 returned %h, committed %h", what, first_word(serial), committed[0]));
      quiesce();
    end
  endtask

  // The install beat of the OWN waits behind EVICT snoops to X's set and way, the third of which
  // aborts the transaction at the limit, so that the beat is written after the rollback cycle.
  task automatic case_f20_rollback_waiting();
    start_case("f20_rollback_waiting");
    configure(0, 2);
    for (int offset = 0; offset <= 2; offset++) begin
      line_addr_t x;
      bit [63:0] committed[16];
      longint loads[2], since, last_beat;
      int ids[4], misses, notices;
      string what;

      what = $sformatf("snoops from beat 3 + %0d", offset + 2);
      x = fresh_line();
      for (int word = 0; word < 16; word++)
        committed[word] = l2_word(x, word);
      lose_written_line(x, 16'h0100, 1);
      misses = misses_of(x);
      notices = cmt.notices.size();
      l2.held_lines[x] = 1;
      loads[0] = load(line_base(x) + 52'd96);
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'hf0f0,
                 {what, ": the plain load of word 12 sent no OWN with mask f0f0"});

      since = now_edge;
      l2.fill_spacing = 12;
      l2.held_lines.delete(x);
      wait_beat(x, 2, since);
      last_beat = beat_edge(x, 2, since) + 12;
      loads[1] = load(line_base(x) + 52'd104, 1'b0, 0, last_beat + 1);
      for (int k = 0; k < 4; k++)
        ids[k] = l2.queue_snoop(SNOOP_EVICT, set_of_line(x), l2.find_way(x) < 0 ? 0 : l2.find_way(x), 16'hffff,
                                CHECK_LOOSE, 1'b0, last_beat + 2 + offset + k);
      for (int k = 0; k < 4; k++)
        wait_snoop(ids[k]);
      l2.fill_spacing = 0;
      check_case(beat_edge(x, 3, since) == last_beat + 1, {"bench: ", what, ": beat 3 off its plan"});
      check_accept_edge(lsu.results[loads[1]].accept_edge, last_beat + 1, "second load");
      for (int k = 0; k < 4; k++)
        if (l2.answered.exists(ids[k]))
          check_accept_edge(l2.answered[ids[k]].accept_edge, last_beat + 2 + offset + k, $sformatf("EVICT %0d", k));
      check_answer(ids[0], RESULT_REJECT, 1, 0, {what, ": first EVICT"});
      check_answer(ids[1], RESULT_REJECT, 1, 0, {what, ": second EVICT"});
      check_answer(ids[2], RESULT_ACCEPT, -1, 0, {what, ": third EVICT, at the limit"});
      wait_notice(notices);
      check_case(new_notice(notices, 16, x), {what, ": no NOTICE 16 for X"});

      for (int k = 0; k < 2; k++) begin
        int word;
        word = 12 + k;
        wait_request(loads[k]);
        check_case(answered_ok(loads[k]) && first_word(loads[k]) == committed[word],
                   $sformatf("%s: plain load of word %0d returned %h, committed %h", what, word,
                             first_word(loads[k]), committed[word]));
      end
      check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_READ,
                 $sformatf("%s: %0d misses after the OWN, expected one READ", what, misses_of(x) - misses - 1));
      do_command(OP_ACK, 0);
      quiesce();
    end
  endtask

  // A plain load of X passes S3 around the rollback cycle of a core ABORT, when it would regain X.
  task automatic case_f20_rollback_load_alloc();
    start_case("f20_rollback_load_alloc");
    for (int offset = -2; offset <= 2; offset++) begin
      line_addr_t x;
      bit [63:0] committed[16];
      longint load_serial, abort_serial, serial, abort_edge;
      int id;
      string what;

      what = $sformatf("load at the ABORT's edge %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      x = fresh_line();
      for (int word = 0; word < 16; word++)
        committed[word] = l2_word(x, word);
      lose_written_line(x, 16'h0100);
      abort_edge = now_edge + 8;
      abort_serial = command(OP_ABORT, abort_edge);
      load_serial = load(line_base(x) + 52'd64, 1'b0, 0, abort_edge + offset);
      wait_command(abort_serial);
      wait_request(load_serial);
      check_accept_edge(cmt.results[abort_serial].accept_edge, abort_edge, "ABORT");
      check_accept_edge(lsu.results[load_serial].accept_edge, abort_edge + offset, "plain load");
      check_case(answered_ok(load_serial) && first_word(load_serial) == committed[8],
                 $sformatf("%s: the load returned %h, committed %h", what, first_word(load_serial), committed[8]));
      check_case(l2.last_miss_type[x] == MISS_READ && l2.last_miss_mask[x] == 16'h0f00,
                 $sformatf("%s: the load's last miss has type %0d mask %h, expected a READ with mask 0f00", what,
                           l2.last_miss_type[x], l2.last_miss_mask[x]));
      quiesce();
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 0, 0, {what, ": READ on word 0 after the rollback"});
      serial = load(line_base(x));
      wait_request(serial);
      check_case(answered_ok(serial) && first_word(serial) == committed[0],
                 $sformatf("%s: load of word 0 returned %h, committed %h", what, first_word(serial), committed[0]));
      quiesce();
    end
  endtask

  // The OWN waits for a miss credit, which the L2 grants so that it reaches the block in the
  // rollback cycle of a core ABORT. A plain load of another line then misses at once.
  task automatic case_f20_rollback_miss_id();
    start_case("f20_rollback_miss_id");
    for (int offset = -1; offset <= 1; offset++) begin
      line_addr_t x, z;
      bit [63:0] committed;
      longint load_serial, other_serial, abort_serial, abort_edge;
      int misses, own_id;
      string what;

      what = $sformatf("miss credit at the ABORT's edge %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      x = fresh_line();
      z = fresh_line(7);
      committed = l2_word(x, 8);
      lose_written_line(x, 16'h0100);
      drain_miss_credits(5);
      misses = misses_of(x);
      l2.held_lines[x] = 1;
      load_serial = load(line_base(x) + 52'd64);
      wait_edges(20);
      check_case(misses_of(x) == misses, {"bench: ", what, ": the OWN left without a miss credit"});

      abort_edge = now_edge + 4;
      abort_serial = command(OP_ABORT, abort_edge);
      while (now_edge < abort_edge - 1 + offset)
        @(negedge clk);
      l2.hold_miss_credits = 0;
      other_serial = load(line_base(z), 1'b0, 0, abort_edge + 2);

      // no miss may name the OWN's id while the OWN's beats are held
      own_id = -1;
      for (int edge_index = 0; edge_index < 60; edge_index++) begin
        @(negedge clk);
        if (l2_miss_valid === 1'b1) begin
          if (l2_miss_type == MISS_OWN && l2_miss_addr == x)
            own_id = int'(l2_miss_id);
          else
            check_case(own_id < 0 || int'(l2_miss_id) != own_id,
                       $sformatf("%s: a miss for line %h names id %0d of the OWN of X, whose beats have not come",
                                 what, line_base(l2_miss_addr), own_id));
        end
      end
      check_accept_edge(cmt.results[abort_serial].accept_edge, abort_edge, "ABORT");
      check_case(answered_ok(other_serial), {what, ": the plain load of another line not answered"});

      l2.held_lines.delete(x);
      wait_request(load_serial);
      check_case(answered_ok(load_serial) && first_word(load_serial) == committed,
                 $sformatf("%s: the waiting load returned %h, committed %h", what, first_word(load_serial),
                           committed));
      check_case(l2.last_miss_type[x] == MISS_READ, {what, ": the waiting load sent no READ after the rollback"});
      quiesce();
    end
  endtask

  // X's READ is granted ONCE with nobody waiting for it, and its install reaches the array around
  // the rollback cycle of a snoop abort at the limit on another line Y.
  task automatic case_f21_once_rollback_check();
    line_addr_t y;

    start_case("f21_once_rollback_check");
    y = fresh_line(5);
    bring_line(y);
    for (int offset = -1; offset <= 3; offset++) begin
      line_addr_t x;
      bit [63:0] value;
      longint serial, since, snoop_edge;
      int id, misses, notices;
      string what;

      what = $sformatf("WRITE at beat 3 %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      x = fresh_line();
      configure(0, 1);
      l2.forced_grant[x] = GRANT_ONCE;
      l2.held_lines[x] = 1;
      do_command(OP_BEGIN);
      serial = load(line_base(x), 1'b1);
      wait_misses(x, 1);
      do_command(OP_ABORT, 0);
      wait_request(serial);
      check_case(lsu.results[serial].done && lsu.results[serial].status == STATUS_TX_ABORTED,
                 {what, ": the transactional load of X not answered TX_ABORTED"});

      do_command(OP_BEGIN);
      serial = load(line_base(y), 1'b1);
      wait_request(serial);
      check_case(answered_ok(serial), {what, ": the transactional load of Y not answered OK"});
      configure(0, 0);
      notices = cmt.notices.size();

      since = now_edge;
      l2.fill_spacing = 12;
      l2.held_lines.delete(x);
      wait_beat(x, 2, since);
      snoop_edge = beat_edge(x, 2, since) + 12 + offset;
      id = snoop_line(SNOOP_WRITE, y, 16'h0001, CHECK_LOOSE, snoop_edge);
      wait_snoop(id);
      l2.fill_spacing = 0;
      check_case(beat_edge(x, 3, since) == beat_edge(x, 2, since) + 13, {"bench: ", what, ": beat 3 off its plan"});
      if (l2.answered.exists(id))
        check_accept_edge(l2.answered[id].accept_edge, snoop_edge, "WRITE");
      check_answer(id, RESULT_ACCEPT, 0, 0, {what, ": WRITE on Y at the limit"});
      wait_notice(notices);
      check_case(new_notice(notices, 9, y), {what, ": no NOTICE 9 for Y"});
      do_command(OP_ACK, 0);
      quiesce();

      misses = misses_of(x);
      value = random64();
      serial = store_word(line_base(x) + 52'd8, value);
      wait_request(serial);
      check_case(answered_ok(serial), {what, ": the plain store to X not answered OK"});
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN,
                 {what, ": the plain store to X sent no OWN, X granted ONCE stayed owned"});
      l2.forced_grant.delete(x);
      quiesce();
    end
  endtask

  task automatic case_f20_rollback_snoop();
    line_addr_t x;
    longint serial, since;
    int id, way, misses, snoop_data;
    bit [63:0] committed;

    start_case("f20_rollback_snoop");
    x = fresh_line();
    bring_line(x);
    committed = l2_word(x, 4);
    do_command(OP_BEGIN);
    serial = store(line_base(x), 32'hffff_ffff, {random64(), random64(), random64(), random64()}, 1'b1);
    wait_request(serial);
    check_case(answered_ok(serial), "transactional store to words 0 to 3 not answered OK");
    snoop_and_wait(SNOOP_WRITE, x, 16'h0100, RESULT_ACCEPT, 1, 0);
    way = l2.find_way(x);

    // the OWN of the lost written line is cancelled long before its beats
    l2.held_lines[x] = 1;
    misses = misses_of(x);
    serial = load(line_base(x) + 52'd32);
    wait_misses(x, misses + 1);
    check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h00ff,
               "plain load of the lost written line sent no OWN with mask 00ff");
    do_command(OP_ABORT, 0);

    // a WRITE transferred with the last beat of the cancelled OWN
    snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
    l2.snoop_at_last_beat = 1;
    id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0100, CHECK_LOOSE);
    since = now_edge;
    l2.held_lines.delete(x);
    wait_snoop(id);
    l2.snoop_at_last_beat = 0;
    check_accept_edge(l2.answered.exists(id) ? l2.answered[id].accept_edge : -1, beat_edge(x, 3, since),
                      "WRITE with the last beat of the cancelled OWN");
    check_answer(id, RESULT_ACCEPT, 0, 0, "WRITE with the last beat of the cancelled OWN");

    wait_request(serial);
    check_case(answered_ok(serial) && first_word(serial) == committed,
               $sformatf("plain load of word 4 returned %h, the committed word is %h", first_word(serial), committed));
    check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_READ,
               "the plain load was not replayed as a READ miss after the cancelled OWN");
    wait_edges(20);
    check_case(l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data, "SNOOP_DATA left for the line that was not installed");
  endtask

  // A WRITE to X's way is transferred with the last beat of the OWN, so that its mask read cycle holds
  // the install beat, and the rollback cycle of a core ABORT falls around its decision cycle.
  task automatic case_f20_rollback_cycle_snoop();
    start_case("f20_rollback_cycle_snoop");
    for (int offset = -2; offset <= 1; offset++) begin
      line_addr_t x;
      bit [63:0] committed[16];
      longint load_serial, abort_serial, serial, since, last_beat, abort_edge;
      int id, way, misses, snoop_data;
      string what;

      what = $sformatf("rollback cycle at the decision cycle %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      x = fresh_line();
      for (int word = 0; word < 16; word++)
        committed[word] = l2_word(x, word);
      lose_written_line(x, 16'h0100);
      way = l2.find_way(x);
      misses = misses_of(x);
      l2.held_lines[x] = 1;
      load_serial = load(line_base(x) + 52'd64);
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0f0f,
                 {what, ": the plain load of word 8 sent no OWN with mask 0f0f"});

      since = now_edge;
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      l2.fill_spacing = 12;
      l2.snoop_at_last_beat = 1;
      l2.held_lines.delete(x);
      wait_beat(x, 2, since);
      last_beat = beat_edge(x, 2, since) + 13;
      id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0100, CHECK_LOOSE, 1'b0, last_beat);
      abort_edge = last_beat - 1 + offset;
      abort_serial = command(OP_ABORT, abort_edge);
      wait_command(abort_serial);
      wait_snoop(id);
      l2.fill_spacing = 0;
      l2.snoop_at_last_beat = 0;
      check_case(beat_edge(x, 3, since) == last_beat, {"bench: ", what, ": beat 3 off its plan"});
      check_accept_edge(cmt.results[abort_serial].accept_edge, abort_edge, "ABORT");
      check_accept_edge(l2.answered.exists(id) ? l2.answered[id].accept_edge : -1, last_beat, "WRITE");
      check_answer(id, RESULT_ACCEPT, offset > 0 ? 1 : 0, 0, {what, ": WRITE with the last beat"});

      wait_request(load_serial);
      check_case(answered_ok(load_serial) && first_word(load_serial) == committed[8],
                 $sformatf("%s: the waiting load returned %h, committed %h", what, first_word(load_serial),
                           committed[8]));
      check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_READ,
                 $sformatf("%s: the waiting load sent %0d misses after the OWN, expected a READ", what,
                           misses_of(x) - misses - 1));
      wait_edges(20);
      check_case(l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data,
                 {what, ": SNOOP_DATA left for the line that was not installed"});
      quiesce();
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE);
      wait_snoop(id);
      check_answer(id, RESULT_ACCEPT, 0, 0, {what, ": READ on word 0 after the rollback"});
      serial = load(line_base(x));
      wait_request(serial);
      check_case(answered_ok(serial) && first_word(serial) == committed[0],
                 $sformatf("%s: load of word 0 returned %h, committed %h", what, first_word(serial), committed[0]));
      quiesce();
    end
  endtask

  // variant 0: WRITE during the READ refetch of a tracked line that a WRITE invalidated, variant 1: READ
  // there, variant 2: READ during the OWN of a tracked line in S, variant 3: WRITE during the commit's
  // REGAIN of a written line
  task automatic case_f22_snoop_during_refetch();
    start_case("f22_snoop_during_refetch");
    for (int variant = 0; variant < 4; variant++) begin
      line_addr_t x;
      longint serial, since, accepted;
      int id, way, misses;
      bit [63:0] remote, written;
      string what;

      what = $sformatf("%s during the %s of a tracked line", variant inside {0, 3} ? "WRITE" : "READ",
                       variant == 3 ? "REGAIN" : (variant == 2 ? "OWN" : "READ refetch"));
      x = fresh_line();
      bring_line(x, variant == 3 ? GRANT_E : GRANT_S);
      l2.forced_grant[x] = variant == 0 ? GRANT_S : GRANT_E;
      do_command(OP_BEGIN);
      written = random64();
      if (variant == 3)
        serial = store_word(line_base(x), written, 1'b1);
      else
        serial = load(line_base(x), 1'b1);
      wait_request(serial);
      if (variant == 2)
        snoop_and_wait(SNOOP_READ, x, 16'h0200, RESULT_ACCEPT, 1, 0);
      else
        snoop_and_wait(SNOOP_WRITE, x, 16'h0200, RESULT_ACCEPT, 1, 0);
      way = l2.find_way(x);

      misses = misses_of(x);
      l2.fill_spacing = 8;
      since = now_edge;
      if (variant < 2)
        serial = load(line_base(x) + 52'd96, 1'b1);
      else if (variant == 2)
        serial = store_word(line_base(x) + 52'd96, random64(), 1'b1);
      else
        serial = command(OP_COMMIT);
      wait_beat(x, 1, since);

      // another core's access to word 6 between beats 1 and 2
      l2.snoop_refetch = 1;
      id = l2.queue_snoop(variant inside {0, 3} ? SNOOP_WRITE : SNOOP_READ, set_of_line(x), way < 0 ? 0 : way,
                          16'h0040, CHECK_LOOSE);
      remote = random64();
      if (variant inside {0, 3}) begin
        l2.remote_words[id] = 16'h0040;
        l2.remote_value[id] = remote;
      end
      wait_snoop(id);
      l2.snoop_refetch = 0;
      accepted = l2.answered.exists(id) ? l2.answered[id].accept_edge : -1;
      check_case(accepted > beat_edge(x, 1, since) && beat_edge(x, 2, since) < 0,
                 $sformatf("bench: %s not accepted between beats 1 and 2", what));
      check_answer(id, RESULT_ACCEPT, 1, 0, what);
      if (variant == 3) begin
        wait_command(serial);
        l2.fill_spacing = 0;
        check_case(cmt.results[serial].done && cmt.results[serial].reason == 0, "COMMIT not answered 0");
        check_case(misses_of(x) == misses + 2 && regains_of(x) == 2,
                   $sformatf("the commit sent %0d misses for the line, expected a second REGAIN after the WRITE",
                             misses_of(x) - misses));
        serial = load(line_base(x));
        wait_request(serial);
        check_case(answered_ok(serial) && first_word(serial) == written, "the committed word 0 was lost");
        serial = load(line_base(x) + 52'd32);
        wait_request(serial);
        check_case(answered_ok(serial) && lsu.results[serial].rdata[128 +: 64] == l2_word(x, 6),
                   $sformatf("load of word 6 returned %h, the other core wrote %h", lsu.results[serial].rdata[128 +: 64],
                             l2_word(x, 6)));
        continue;
      end
      wait_request(serial);
      l2.fill_spacing = 0;
      check_case(answered_ok(serial), $sformatf("the request behind the fetch not answered OK, %s", what));

      if (variant == 0) begin
        serial = load(line_base(x) + 52'd32, 1'b1);
        wait_request(serial);
        check_case(answered_ok(serial) && lsu.results[serial].rdata[128 +: 64] == l2_word(x, 6),
                   $sformatf("load of word 6 returned %h, the other core wrote %h", lsu.results[serial].rdata[128 +: 64],
                             l2_word(x, 6)));
        check_case(misses_of(x) >= misses + 2, "the line was not fetched again after the WRITE");
        do_command(OP_COMMIT, 0);
      end else if (variant == 1) begin
        do_command(OP_COMMIT, 0);
        misses = misses_of(x);
        serial = store_word(line_base(x) + 52'd96, random64());
        wait_request(serial);
        check_case(answered_ok(serial) && misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN,
                   "plain store to the line that the READ left in S sent no OWN");
      end else begin
        check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_OWN,
                   $sformatf("the store sent %0d misses, expected a second OWN after the READ", misses_of(x) - misses));
        do_command(OP_COMMIT, 0);
      end
    end
  endtask

  // Castout credits come back one at a time. Ten loads whose victims are M take entries 0 to 9, and a
  // transactional store asks for the CLEAN of L in entry 10 and is aborted. Loads with M victims
  // then keep coming, so the low entries always have a CASTOUT job waiting.
  task automatic case_f26_castout_job_order();
    localparam int DIRTY_SETS = 16;
    localparam int FIRST_LOADS = 10;
    localparam int STREAM_LOADS = 30;
    localparam int STREAM_GAP = 6;
    localparam int JOB_BOUND = 16;
    line_addr_t l;
    longint serial, tx_serial, clean_edge;
    longint loads[$];
    int castouts_before, castouts_ahead, id, next_set;

    start_case("f26_castout_job_order");

    // every way of the dirty sets holds an M line
    for (int k = 0; k < WAYS; k++) begin
      for (int set = 0; set < DIRTY_SETS; set++)
        void'(store_word(line_base(fresh_line(4 + set)), random64()));
      quiesce();
    end
    l = fresh_line();
    bring_line(l);
    serial = store_word(line_base(l), random64());
    wait_request(serial);
    quiesce();

    l2.co_target = 1;
    next_set = 0;
    for (int k = 0; k < FIRST_LOADS; k++) begin
      loads.push_back(load(line_base(fresh_line(4 + next_set))));
      next_set = (next_set + 1) % DIRTY_SETS;
    end
    wait_edges(FIRST_LOADS + 6);

    // the CLEAN outlives the store that asked for it
    do_command(OP_BEGIN);
    tx_serial = store_word(line_base(l) + 52'd8, random64(), 1'b1);
    for (int waited = 0; waited < 40 && lsu.results[tx_serial].accept_edge == 0; waited++)
      @(negedge clk);
    castouts_before = l2.castouts_by_kind[CO_CASTOUT];
    wait_edges(8);
    do_command(OP_ABORT);
    wait_request(tx_serial);
    id = snoop_line(SNOOP_READ, l, 16'h0010, CHECK_LOOSE);
    wait_snoop(id);
    check_answer(id, RESULT_ACCEPT, 0, 1, "READ of L while its CLEAN waits");

    for (int k = 0; k < STREAM_LOADS; k++) begin
      loads.push_back(load(line_base(fresh_line(4 + next_set)), 1'b0, 0, now_edge + STREAM_GAP * k));
      next_set = (next_set + 1) % DIRTY_SETS;
    end
    wait_castout(l, CO_CLEAN, STREAM_LOADS * 40);
    clean_edge = l2.last_castout_edge.exists(l) ? l2.last_castout_edge[l] : now_edge;
    castouts_ahead = l2.castouts_by_kind[CO_CASTOUT] - castouts_before;
    $display("%s: CLEAN of L %s at edge %0d, %0d edges after the store that asked for it, behind %0d CASTOUTs (%0d loads)",
             case_name, castout_of(l, CO_CLEAN) ? "complete" : "still waiting", clean_edge,
             clean_edge - lsu.results[tx_serial].accept_edge, castouts_ahead, FIRST_LOADS + STREAM_LOADS);
    check_case(castout_of(l, CO_CLEAN) && castouts_ahead <= JOB_BOUND,
               $sformatf("the CLEAN of L waits behind %0d CASTOUT jobs of lower entries, more than the %0d of one round",
                         castouts_ahead, JOB_BOUND));
    foreach (loads[k]) begin
      wait_request(loads[k]);
      check_case(answered_ok(loads[k]), $sformatf("load %0d of a dirty set not answered OK", k));
    end
    l2.co_target = 8;
    quiesce();
  endtask

  // Two loads whose fills are held take entries 0 and 1, and four loads with M victims take entries 2
  // to 5 while the castout credits are held, so the job of entry 2 sits in the buffer. The held fills
  // come in and two more loads with M victims take entries 0 and 1. The credits return one edge later
  // in the second variant, so a pick that drifts while a job is under way differs in one of the two.
  task automatic case_f26_castout_turn_order();
    localparam int FIRST_SET = 4;
    localparam int LOADS = 6;
    localparam int EARLY_LOADS = 4;
    localparam int SETTLE = 12;

    for (int variant = 0; variant < 2; variant++) begin
      line_addr_t held[2];
      line_addr_t lines[LOADS];
      longint held_serials[2];
      longint serials[LOADS];
      longint since;
      int miss_id[line_addr_t];
      int started[$], expected[$], later[$];
      bit seen[line_addr_t];
      string what, started_text, expected_text;

      what = $sformatf("credits back %0d edges after the last load", SETTLE + variant);
      start_case("f26_castout_turn_order", 1'b1);

      // every way of the victim sets holds an M line
      for (int k = 0; k < WAYS; k++) begin
        for (int set = 0; set < LOADS; set++)
          void'(store_word(line_base(fresh_line(FIRST_SET + set)), random64()));
        quiesce();
      end
      since = now_edge;

      // entries 0 and 1 wait for fills, entries 2 to 5 for the castout buffer
      foreach (held[i]) begin
        held[i] = fresh_line();
        l2.held_lines[held[i]] = 1;
        held_serials[i] = load(line_base(held[i]));
      end
      wait_misses(held[1], 1);
      for (int k = 0; k < EARLY_LOADS; k++) begin
        lines[k] = fresh_line(FIRST_SET + k);
        serials[k] = load(line_base(lines[k]));
      end
      wait_edges(SETTLE);

      // entries 0 and 1 come free and take two more victims
      l2.held_lines.delete();
      foreach (held_serials[i])
        wait_request(held_serials[i]);
      wait_edges(4);
      for (int k = EARLY_LOADS; k < LOADS; k++) begin
        lines[k] = fresh_line(FIRST_SET + k);
        serials[k] = load(line_base(lines[k]));
      end
      for (int waited = 0; waited < 40 && lsu.results[serials[LOADS - 1]].accept_edge == 0; waited++)
        @(negedge clk);
      wait_edges(SETTLE + variant);
      foreach (lines[k])
        check_case(misses_of(lines[k]) == 0 && !castout_of(lines[k], CO_CASTOUT),
                   $sformatf("bench: %s: the miss of load %0d left before the credits", what, k));

      // entry of each load from its miss id
      l2.hold_co_credits = 0;
      for (int waited = 0; waited < 1000 && miss_id.num() < LOADS; waited++) begin
        @(negedge clk);
        if (l2_miss_valid === 1'b1)
          foreach (lines[k])
            if (l2_miss_addr == lines[k])
              miss_id[lines[k]] = int'(l2_miss_id);
      end
      foreach (serials[k]) begin
        wait_request(serials[k]);
        check_case(answered_ok(serials[k]), $sformatf("%s: load %0d not answered OK", what, k));
      end
      check_case(miss_id.num() == LOADS, $sformatf("bench: %s: %0d of %0d misses seen", what, miss_id.num(), LOADS));
      if (miss_id.num() < LOADS)
        continue;

      // castout jobs in the order of their first beats, named by the entry of the load of their set
      foreach (co_beats[i])
        if (co_beats[i].at_edge > since && co_beats[i].kind == CO_CASTOUT && !seen.exists(co_beats[i].line)) begin
          seen[co_beats[i].line] = 1;
          foreach (lines[k])
            if (set_of_line(lines[k]) == set_of_line(co_beats[i].line))
              started.push_back(miss_id[lines[k]]);
        end

      // the job under way, then the lowest waiting entry above the one started last, wrapping round
      expected.push_back(miss_id[lines[0]]);
      for (int k = 1; k < LOADS; k++)
        later.push_back(miss_id[lines[k]]);
      later.sort();
      foreach (later[k])
        if (later[k] > expected[0])
          expected.push_back(later[k]);
      foreach (later[k])
        if (later[k] < expected[0])
          expected.push_back(later[k]);

      started_text = "";
      foreach (started[k])
        started_text = $sformatf("%s %0d", started_text, started[k]);
      expected_text = "";
      foreach (expected[k])
        expected_text = $sformatf("%s %0d", expected_text, expected[k]);
      $display("%s: %s: CASTOUT jobs started for entries%s, expected%s", case_name, what, started_text,
               expected_text);
      check_case(started.size() == LOADS, $sformatf("%s: %0d CASTOUTs for %0d loads with M victims", what,
                                                    started.size(), LOADS));
      check_case(started == expected, $sformatf("%s: CASTOUT jobs started for entries%s, expected%s", what,
                                                started_text, expected_text));
      quiesce();
    end
  endtask

  // L is M and its CLEAN waits for castout credits. The other seven ways of L's set are tracked, and
  // touched last so that the victim pointer leads to L's way. The credits return and a load of a new
  // line Z of the set is offered a few edges later, so that Z's S3 cycle meets the last CLEAN beat.
  task automatic case_f29_clean_done_victim();
    localparam int FIRST_DELAY = 3;
    localparam int DELAYS = 5;

    for (int delay = FIRST_DELAY; delay < FIRST_DELAY + DELAYS; delay++) begin
      line_addr_t l, z;
      line_addr_t lines[$];
      line_addr_t by_way[int];
      longint serial, tx_serial, z_serial, release_edge, last_clean_edge;
      int castouts, cleans, way_l;
      string what;

      what = $sformatf("load of Z offered %0d edges after the credits", delay);
      start_case("f29_clean_done_victim", 1'b1);
      for (int k = 0; k < WAYS; k++) begin
        lines.push_back(fresh_line());
        bring_line(lines[k]);
        by_way[l2.find_way(lines[k])] = lines[k];
      end
      check_case(by_way.num() == WAYS && !by_way.exists(-1),
                 $sformatf("bench: %s: the lines of the set take %0d ways", what, by_way.num()));
      l = lines[0];
      way_l = l2.find_way(l);
      serial = store_word(line_base(l), random64());
      wait_request(serial);

      // the CLEAN stays after the abort of the store that asked for it
      do_command(OP_BEGIN);
      tx_serial = store_word(line_base(l) + 52'd8, random64(), 1'b1);
      wait_edges(12);
      do_command(OP_ABORT);
      wait_request(tx_serial);
      check_case(lsu.results[tx_serial].done && lsu.results[tx_serial].status == STATUS_TX_ABORTED,
                 {"bench: ", what, ": the transactional store not answered TX_ABORTED"});
      check_case(!castout_of(l, CO_CLEAN), {"bench: ", what, ": the CLEAN left without credits"});

      // the other ways tracked, in rising distance from L's way
      do_command(OP_BEGIN);
      for (int distance = 1; distance < WAYS; distance++)
        void'(load(line_base(by_way[way_l ^ distance]), 1'b1));
      wait_lsu_idle();

      release_edge = now_edge;
      l2.hold_co_credits = 0;
      z = fresh_line();
      z_serial = load(line_base(z), 1'b0, 0, release_edge + delay);
      wait_castout(l, CO_CLEAN);
      wait_edges(12);
      do_command(OP_COMMIT);
      wait_request(z_serial);
      quiesce();

      castouts = 0;
      cleans = 0;
      last_clean_edge = 0;
      foreach (co_beats[i])
        if (co_beats[i].line == l && co_beats[i].at_edge > release_edge) begin
          if (co_beats[i].kind == CO_CLEAN) begin
            cleans++;
            last_clean_edge = co_beats[i].at_edge;
          end else
            castouts++;
        end
      $display("%s: %s: last CLEAN beat of L in cycle %0d, Z accepted at edge %0d (S3 in cycle %0d) and answered at edge %0d, %0d other beats of L",
               case_name, what, last_clean_edge - 1, lsu.results[z_serial].accept_edge,
               lsu.results[z_serial].accept_edge + 2, lsu.results[z_serial].answer_edge, castouts);
      check_case(cleans == 4, $sformatf("%s: %0d CLEAN beats of L", what, cleans));
      check_case(castouts == 0, $sformatf("%s: L, E once its CLEAN has left, leaves again in %0d beats as %s", what,
                                          castouts, castout_of(l, CO_CASTOUT) ? "CASTOUT" : "another kind"));
      check_case(answered_ok(z_serial), {what, ": the load of Z not answered OK"});
    end
  endtask

  // A CLEAN or a victim CASTOUT of X has read its line and waits for castout credits. The credits
  // return, and a READ snoop to X's set and way is presented 3 to 6 edges later, so that its decision
  // cycle falls on each of the four beats that would leave without the hold.
  task automatic case_f30_castout_snoop_hold();
    localparam int FIRST_DELAY = 3;
    localparam int DELAYS = 4;

    for (int variant = 0; variant < 2 * DELAYS; variant++) begin
      line_addr_t x, newcomer;
      line_addr_t lines[$];
      bit clean, data_expected;
      bit [1:0] kind;
      int delay, id, snoop_data, ways_seen, beats;
      longint serial, tx_serial, release_edge, accept_edge, decide_sample, last_beat_edge;
      string what, beat_list;

      clean = variant % 2;
      kind = clean ? CO_CLEAN : CO_CASTOUT;
      delay = FIRST_DELAY + variant / 2;
      what = $sformatf("%s, READ presented %0d edges after the credits", clean ? "CLEAN" : "CASTOUT", delay);
      start_case("f30_castout_snoop_hold", 1'b1);

      if (clean) begin
        // X made M by a plain store; the first transactional store to it asks for a CLEAN
        x = fresh_line();
        bring_line(x);
        serial = store_word(line_base(x), random64());
        wait_request(serial);
        do_command(OP_BEGIN);
        tx_serial = store_word(line_base(x) + 52'd8, random64(), 1'b1);
      end else begin
        // eight lines made M one at a time, seven of them then tracked, so that a miss of the set can
        // take only X's way and casts X out
        ways_seen = 0;
        for (int k = 0; k < WAYS; k++) begin
          lines.push_back(fresh_line());
          serial = store_word(line_base(lines[k]), random64());
          wait_request(serial);
          quiesce();
        end
        foreach (lines[k])
          if (l2.find_way(lines[k]) >= 0)
            ways_seen |= 1 << l2.find_way(lines[k]);
        check_case(ways_seen == (1 << WAYS) - 1, $sformatf("bench: %s: the lines of the set fill ways %b", what, ways_seen));
        x = lines[WAYS - 1];
        do_command(OP_BEGIN);
        for (int k = 0; k < WAYS - 1; k++)
          void'(load(line_base(lines[k]), 1'b1));
        wait_lsu_idle();
        newcomer = fresh_line();
        tx_serial = load(line_base(newcomer));
      end
      wait_edges(20);
      check_case(!castout_of(x, kind), {"bench: ", what, ": the castout left without credits"});

      // credits back, then the snoop
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      release_edge = now_edge;
      l2.hold_co_credits = 0;
      id = snoop_line(SNOOP_READ, x, 16'h0010, CHECK_LOOSE, release_edge + delay);
      wait_snoop(id);
      wait_castout(x, kind);
      wait_request(tx_serial);
      accept_edge = l2.answered.exists(id) ? l2.answered[id].accept_edge : 0;

      // a snoop accepted at edge s decides in cycle s+1, which the L2 samples at edge s+2
      decide_sample = accept_edge + 2;
      beat_list = "";
      beats = 0;
      last_beat_edge = 0;
      foreach (co_beats[i])
        if (co_beats[i].line == x && co_beats[i].at_edge > release_edge) begin
          beat_list = {beat_list, $sformatf(" %0d", co_beats[i].at_edge - 1)};
          beats++;
          last_beat_edge = co_beats[i].at_edge;
          check_case(co_beats[i].at_edge != decide_sample,
                     $sformatf("%s: beat %0d of X is on l2_co in cycle %0d, the decision cycle of the READ accepted at edge %0d",
                               what, beats - 1, co_beats[i].at_edge - 1, accept_edge));
        end
      $display("%s: %s: READ accepted at edge %0d (decision cycle %0d), beats of X in cycles%s, answered data %0d",
               case_name, what, accept_edge, accept_edge + 1, beat_list,
               l2.answered.exists(id) ? l2.answered[id].data : -1);
      check_case(beats == 4, $sformatf("%s: %0d beats of X", what, beats));

      // the snoop meets the castout whose beats are not all out by its decision cycle, and the castout
      // carries the data
      data_expected = last_beat_edge >= decide_sample;
      check_answer(id, RESULT_ACCEPT, 0, data_expected, what);
      check_case(l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data, {what, ": a SNOOP_DATA followed"});
      check_case(answered_ok(tx_serial), {what, ": the waiting request not answered OK"});
      do_command(OP_ABORT);
    end
  endtask

  // A plain load of the lost written line X sends OWN, which the L2 grants ONCE. Its first three
  // beats come before the COMMIT and the last one at an offset from it, so that the fill is
  // installed while the commit secures. The ONCE check then leaves X in M until the clear, and the
  // commit must end with X owned again: no REGAIN of X, and X written back after the ANSWER.
  task automatic case_f23_commit_once_own();
    localparam int WAIT_LIMIT = 600;
    int offsets[$] = '{-2, 2, 4, 6, 10, 20};

    start_case("f23_commit_once_own");
    foreach (offsets[variant]) begin
      line_addr_t x, z;
      bit [63:0] tx_word, remote_word;
      longint load_serial, commit_serial, start, release_edge, last_edge, answered_edge;
      int misses, writebacks, notices, id;
      string what;

      what = $sformatf("last beat %0d edges after the COMMIT", offsets[variant]);
      x = fresh_line();
      z = fresh_line(5);
      bring_line(x);
      bring_line(z);
      tx_word = random64();
      remote_word = random64();

      do_command(OP_BEGIN);
      void'(load(line_base(z), 1'b1));
      void'(store_word(line_base(x) + 52'd32, tx_word, 1'b1));
      wait_lsu_idle();
      snoop_and_wait(SNOOP_WRITE, x, 16'h0001, RESULT_ACCEPT, 1, 0);
      l2.remote_write(x, 16'h0001, remote_word);

      // the OWN of the plain load carries the load's beat 2 and the written word 4
      l2.remote_tracked[x] = 1;
      l2.held_lines[x] = 1;
      misses = misses_of(x);
      load_serial = load(line_base(x) + 52'd64);
      wait_misses(x, misses + 1);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0f10,
                 {what, ": the plain load of the lost line sent no OWN with mask 0f10"});

      // beats 0 to 2, then the last beat at its offset from the COMMIT
      start = now_edge;
      l2.held_lines.delete(x);
      wait_beat(x, 2, start);
      l2.held_lines[x] = 1;
      check_case(beat_edge(x, 2, start) > 0 && beat_edge(x, 3, start) < 0, {"bench: ", what, ": beats 0 to 2 of X did not come alone"});
      l2.regains.delete();
      notices = cmt.notices.size();
      writebacks = l2.castouts_by_kind[CO_ONCE_WRITEBACK];
      start = now_edge + 6;
      commit_serial = command(OP_COMMIT, start);

      // the beat driven after the edge at which the line is released comes at the edge after
      release_edge = start + offsets[variant] - 2;
      while (now_edge < release_edge)
        @(negedge clk);
      l2.held_lines.delete(x);
      wait_beat(x, 3, start - 8);
      last_edge = beat_edge(x, 3, start - 8);

      wait_command(commit_serial, WAIT_LIMIT);
      if (!cmt.results[commit_serial].done) begin
        // a conflicting snoop at the limit ends the transaction, so that the case can go on
        id = l2.queue_snoop(SNOOP_WRITE, set_of_line(z), l2.find_way(z), 16'h0001, CHECK_LOOSE, 1'b1);
        wait_command(commit_serial);
      end
      answered_edge = cmt.results[commit_serial].answer_edge;
      check_accept_edge(cmt.results[commit_serial].accept_edge, start, {what, ": COMMIT"});
      $display("%s: %s: last beat of X at edge %0d, COMMIT at edge %0d %s %0d after %0d cycles, %0d REGAIN",
               case_name, what, last_edge, cmt.results[commit_serial].accept_edge,
               cmt.results[commit_serial].done ? "answered" : "not answered", cmt.results[commit_serial].reason,
               (cmt.results[commit_serial].done ? answered_edge : now_edge) - cmt.results[commit_serial].accept_edge,
               l2.regains.size());
      check_case(last_edge - cmt.results[commit_serial].accept_edge == offsets[variant],
                 $sformatf("bench: %s: the last beat came %0d edges after the COMMIT", what,
                           last_edge - cmt.results[commit_serial].accept_edge));
      check_case(cmt.results[commit_serial].done && cmt.results[commit_serial].reason == 0 &&
                 answered_edge - cmt.results[commit_serial].accept_edge <= WAIT_LIMIT,
                 $sformatf("%s: COMMIT not answered 0 within %0d cycles", what, WAIT_LIMIT));
      check_case(l2.regains.size() == 0, $sformatf("%s: %0d REGAIN sent for X, which the OWN owns again", what,
                                                   l2.regains.size()));
      wait_request(load_serial);
      check_case(answered_ok(load_serial) && first_word(load_serial) == l2_word(x, 8),
                 $sformatf("%s: the plain load of word 8 returned %h, expected %h", what, first_word(load_serial),
                           l2_word(x, 8)));
      if (cmt.notices.size() > notices)
        do_command(OP_ACK);

      // X leaves after the clear with the committed word 4 and the other core's word 0
      wait_castout(x, CO_ONCE_WRITEBACK);
      quiesce();
      check_case(castout_of(x, CO_ONCE_WRITEBACK) && l2.castouts_by_kind[CO_ONCE_WRITEBACK] == writebacks + 1 &&
                 l2.last_castout_edge[x] >= answered_edge,
                 {what, ": X not written back as ONCE_WRITEBACK once after the ANSWER"});
      check_case(l2_word(x, 4) == tx_word && l2_word(x, 0) == remote_word,
                 $sformatf("%s: words 0 and 4 of X in the L2 image are %h and %h, expected %h and %h", what,
                           l2_word(x, 0), l2_word(x, 4), remote_word, tx_word));
      l2.remote_tracked.delete(x);
    end
  endtask

  // A transactional request accepted before the outermost COMMIT waits in the replay queue and
  // meets its own abort in S3 at an offset from the COMMIT, around the cycle in which the commit
  // clears the flags. Kind 0: a load of the tracked line X, invalid after a WRITE, whose refill is
  // installed with inverted parity (CONFIG register 1 = 1), so that its replay finds a parity error
  // on the tracked way (code 14). Kind 1: a load of Y that waits for a victim while every other way
  // of its set is tracked, and the fill of W into the last way, for a transactional load of W, is
  // released at the offset, so that Y's replay finds every way tracked (code 7). Either the abort
  // is taken (NOTICE, the COMMIT answered with the code, the load TX_ABORTED) or the commit is
  // (no NOTICE, the COMMIT answered 0, the load served as a plain one with OK and data).
  task automatic case_f24_commit_abort_in_s3();
    localparam int WAIT_LIMIT = 600;
    int offsets[2][$] = '{'{1, 2, 3, 4, 5, 6}, '{-12, -10, -9, -8, -7, -6, -4}};

    start_case("f24_commit_abort_in_s3");
    for (int kind = 0; kind < 2; kind++) begin
      int aborted_runs, committed_runs;

      aborted_runs = 0;
      committed_runs = 0;
      for (int variant = 0; variant < offsets[kind].size(); variant++) begin
        line_addr_t x, w, target;
        line_addr_t tracked_lines[$];
        longint load_serial, commit_serial, start, last_edge;
        int set, misses, notices, code;
        bit aborted;
        string what;

        set = 8 + variant;
        what = $sformatf("%s, offset %0d", kind == 0 ? "parity" : "overflow", offsets[kind][variant]);
        code = kind == 0 ? 14 : 7;
        notices = cmt.notices.size();
        if (kind == 0) begin
          // X tracked, then invalid and still tracked after a WRITE on word 9
          x = fresh_line(set);
          bring_line(x);
          do_command(OP_BEGIN);
          void'(load(line_base(x), 1'b1));
          wait_lsu_idle();
          snoop_and_wait(SNOOP_WRITE, x, 16'h0200, RESULT_ACCEPT, 1, 0);
          configure(1, 1);
          target = x;
          l2.held_lines[x] = 1;
          misses = misses_of(x);
          load_serial = load(line_base(x), 1'b1);
          wait_misses(x, misses + 1);
          check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_READ,
                     {what, ": the load of the invalid tracked line sent no READ"});

          // the refill, installed with inverted parity, and the COMMIT at the offset from its last beat
          start = now_edge;
          l2.held_lines.delete(x);
          wait_beat(x, 3, start);
          last_edge = beat_edge(x, 3, start);
          l2.held_lines[x] = 1;
          commit_serial = command(OP_COMMIT, last_edge + offsets[kind][variant]);
        end else begin
          // every way of the set but one tracked, W missing into the last one and Y waiting for a victim
          for (int k = 0; k < WAYS - 1; k++) begin
            tracked_lines.push_back(fresh_line(set));
            bring_line(tracked_lines[k]);
          end
          w = fresh_line(set);
          target = fresh_line(set);
          do_command(OP_BEGIN);
          foreach (tracked_lines[k])
            void'(load(line_base(tracked_lines[k]), 1'b1));
          wait_lsu_idle();
          l2.held_lines[w] = 1;
          void'(load(line_base(w), 1'b1));
          wait_misses(w, 1);
          load_serial = load(line_base(target), 1'b1);
          wait_edges(8);
          check_case(misses_of(target) == 0 && !lsu.results[load_serial].done,
                     {"bench: ", what, ": the load of Y did not wait for a victim"});

          // the fill of W released at the offset from the COMMIT
          start = now_edge + 40;
          commit_serial = command(OP_COMMIT, start);
          while (now_edge < start + offsets[kind][variant] - 2)
            @(negedge clk);
          l2.held_lines.delete(w);
        end
        model.expect_notice(8'(code), line_base(target));

        wait_command(commit_serial, WAIT_LIMIT);
        if (kind == 0) begin
          configure(1, 0);
          l2.held_lines.delete(x);
        end
        wait_request(load_serial);
        aborted = cmt.notices.size() > notices;
        $display("%s: %s: COMMIT at edge %0d answered %0d after %0d cycles, %s, the load answered %s at edge %0d",
                 case_name, what, cmt.results[commit_serial].accept_edge, cmt.results[commit_serial].reason,
                 cmt.results[commit_serial].answer_edge - cmt.results[commit_serial].accept_edge,
                 aborted ? $sformatf("NOTICE %0d", cmt.notices[notices].reason) : "no NOTICE",
                 lsu.results[load_serial].status == STATUS_OK ? "OK" : "TX_ABORTED", lsu.results[load_serial].answer_edge);
        check_case(cmt.results[commit_serial].done, {what, ": COMMIT not answered"});
        if (aborted) begin
          aborted_runs++;
          check_case(new_notice(notices, code, target) && cmt.results[commit_serial].reason == code &&
                     lsu.results[load_serial].done && lsu.results[load_serial].status == STATUS_TX_ABORTED,
                     $sformatf("%s: after the NOTICE the COMMIT answered %0d and the load status %0d, expected %0d and TX_ABORTED",
                               what, cmt.results[commit_serial].reason, lsu.results[load_serial].status, code));
          do_command(OP_ACK);
        end else begin
          committed_runs++;
          model.notice_expects.delete();
          check_case(cmt.results[commit_serial].reason == 0 && answered_ok(load_serial) &&
                     first_word(load_serial) == l2_word(target, 0),
                     $sformatf("%s: without a NOTICE the COMMIT answered %0d and the load status %0d, expected 0 and OK with the data",
                               what, cmt.results[commit_serial].reason, lsu.results[load_serial].status));
        end
        quiesce();
        if (kind == 0) begin
          // a plain load drops the way with inverted parity, if it is still there, and refetches X
          void'(load(line_base(x) + 52'd8));
          quiesce();
        end
      end
      check_case(aborted_runs > 0 && committed_runs > 0,
                 $sformatf("bench: %s: %0d runs aborted and %0d committed, the offsets do not straddle the clear",
                           kind == 0 ? "parity" : "overflow", aborted_runs, committed_runs));
    end
  endtask

  // Every way of the set gets a busy miss entry: transactional loads of new lines whose fills the
  // L2 holds, dropped by an ABORT so that none of them waits in the replay queue.
  task automatic busy_every_way(int set, output line_addr_t blockers[$]);
    int misses_before;
    blockers.delete();
    do_command(OP_BEGIN);
    misses_before = l2.misses_seen;
    for (int way = 0; way < WAYS; way++) begin
      blockers.push_back(fresh_line(set));
      l2.held_lines[blockers[way]] = 1;
      void'(load(line_base(blockers[way]), 1'b1));
    end
    for (int waited = 0; waited < 400 && l2.misses_seen < misses_before + WAYS; waited++)
      @(negedge clk);
    check_case(l2.misses_seen == misses_before + WAYS, "bench: the loads that keep the ways busy sent no miss");
    do_command(OP_ABORT);
    wait_lsu_idle();
  endtask

  function automatic void release_lines(line_addr_t lines[$]);
    foreach (lines[i])
      l2.held_lines.delete(lines[i]);
  endfunction

  // A plain load of L waits for a victim, every way of its set being busy. Two plain stores to
  // L wait behind it, accepted around the rollback of a core ABORT, so that they pass S1 or S2
  // in the rollback cycle or are taken at the edge that ends it. They must keep their place
  // behind the load: the fills of the set are then written, the load misses and is answered, and
  // the stores follow.
  task automatic case_f25_plain_kill_mark();
    line_addr_t blockers[$], line;
    bit [63:0] old_word, values[2];
    longint base, load_serial, store_serials[2], abort_serial, reads[2];

    start_case("f25_plain_kill_mark", 0, 12);
    busy_every_way(3, blockers);
    line = fresh_line(3);
    old_word = l2_word(line, 0);
    load_serial = load(line_base(line));
    wait_edges(12);
    check_case(!lsu.results[load_serial].done && misses_of(line) == 0,
               "bench: the load of L did not wait for a victim");

    do_command(OP_BEGIN);
    base = now_edge + 8;
    abort_serial = command(OP_ABORT, base);
    foreach (values[k]) begin
      values[k] = ~l2_word(line, k + 1);
      store_serials[k] = store_word(line_base(line) + 52'(8 * (k + 1)), values[k], 1'b0, 0, base + 1 + k);
    end
    wait_command(abort_serial);
    check_accept_edge(cmt.results[abort_serial].accept_edge, base, "ABORT");
    foreach (store_serials[k])
      check_accept_edge(lsu.results[store_serials[k]].accept_edge, base + 1 + k, $sformatf("plain store %0d", k));
    wait_edges(20);
    release_lines(blockers);

    wait_request(load_serial, 600);
    foreach (store_serials[k])
      wait_request(store_serials[k], 600);
    check_case(answered_ok(load_serial) && first_word(load_serial) == old_word,
               $sformatf("the load of L waiting for a victim returned %h (done %0d), the L2 holds %h",
                         first_word(load_serial), lsu.results[load_serial].done, old_word));
    check_case(misses_of(line) == 1, $sformatf("L sent %0d misses, expected 1", misses_of(line)));
    foreach (store_serials[k]) begin
      check_case(answered_ok(store_serials[k]), $sformatf("plain store %0d to L not answered OK", k));
      check_case(!lsu.results[load_serial].done || !lsu.results[store_serials[k]].done ||
                 lsu.results[store_serials[k]].answer_edge > lsu.results[load_serial].answer_edge,
                 $sformatf("plain store %0d answered at edge %0d, before the older load at edge %0d", k,
                           lsu.results[store_serials[k]].answer_edge, lsu.results[load_serial].answer_edge));
    end
    foreach (reads[k])
      reads[k] = load(line_base(line) + 52'(8 * (k + 1)));
    foreach (reads[k]) begin
      wait_request(reads[k], 600);
      check_case(answered_ok(reads[k]) && first_word(reads[k]) == values[k],
                 $sformatf("word %0d of L reads %h, the store wrote %h", k + 1, first_word(reads[k]), values[k]));
    end
  endtask

  // A transactional request answered TX_ABORTED after a rollback still completes after the older
  // requests of its line: a transactional store to X waiting for its fill, and a plain load of Y
  // waiting for a victim, each with a younger transactional load of its line behind it.
  task automatic case_f27_aborted_answer_order();
    line_addr_t x, y, z, blockers[$];
    longint base, store_serial, load_serial, abort_serial, plain_serial, tx_serial, serial;
    int notices;

    start_case("f27_aborted_answer_order", 0, 12);
    x = fresh_line(5);
    l2.held_lines[x] = 1;
    do_command(OP_BEGIN);
    base = now_edge + 8;
    store_serial = store_word(line_base(x), random64(), 1'b1, 0, base);
    load_serial = load(line_base(x) + 52'd8, 1'b1, 0, base + 7);
    abort_serial = command(OP_ABORT, base + 13);
    wait_command(abort_serial);
    wait_edges(20);
    l2.held_lines.delete(x);
    wait_request(store_serial, 600);
    wait_request(load_serial, 600);
    check_accept_edge(lsu.results[store_serial].accept_edge, base, "transactional store");
    check_accept_edge(lsu.results[load_serial].accept_edge, base + 7, "transactional load");
    check_accept_edge(cmt.results[abort_serial].accept_edge, base + 13, "ABORT");
    check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN, "the store sent no OWN");
    check_case(lsu.results[store_serial].done && lsu.results[store_serial].status == STATUS_TX_ABORTED,
               "the transactional store not answered TX_ABORTED");
    check_case(lsu.results[load_serial].done && lsu.results[load_serial].status == STATUS_TX_ABORTED,
               "the transactional load not answered TX_ABORTED");
    check_case(lsu.results[load_serial].answer_edge > lsu.results[store_serial].answer_edge,
               $sformatf("the load answered at edge %0d, before the older store at edge %0d",
                         lsu.results[load_serial].answer_edge, lsu.results[store_serial].answer_edge));
    quiesce();

    busy_every_way(3, blockers);
    y = fresh_line(3);
    plain_serial = load(line_base(y));
    wait_edges(12);
    do_command(OP_BEGIN);
    base = now_edge + 8;
    tx_serial = load(line_base(y) + 52'd8, 1'b1, 0, base);
    abort_serial = command(OP_ABORT, base + 6);
    wait_command(abort_serial);
    wait_edges(20);
    release_lines(blockers);
    wait_request(plain_serial, 600);
    wait_request(tx_serial, 600);
    check_accept_edge(lsu.results[tx_serial].accept_edge, base, "transactional load of Y");
    check_accept_edge(cmt.results[abort_serial].accept_edge, base + 6, "second ABORT");
    check_case(answered_ok(plain_serial) && first_word(plain_serial) == l2_word(y, 0),
               "the plain load of Y not answered OK with the L2's word");
    check_case(lsu.results[tx_serial].done && lsu.results[tx_serial].status == STATUS_TX_ABORTED,
               "the transactional load of Y not answered TX_ABORTED");
    check_case(lsu.results[tx_serial].answer_edge > lsu.results[plain_serial].answer_edge,
               $sformatf("the transactional load answered at edge %0d, before the older plain load at edge %0d",
                         lsu.results[tx_serial].answer_edge, lsu.results[plain_serial].answer_edge));
    quiesce();

    // the same after a block abort, with the transactional load accepted in the ABORTED state and
    // the ACK sent while it waits
    z = fresh_line(5);
    bring_line(z);
    busy_every_way(3, blockers);
    y = fresh_line(3);
    plain_serial = load(line_base(y));
    wait_edges(12);
    do_command(OP_BEGIN);
    serial = load(line_base(z), 1'b1);
    wait_request(serial);
    notices = cmt.notices.size();
    configure(0, 0);
    snoop_and_wait(SNOOP_WRITE, z, 16'h0001);
    wait_notice(notices);
    tx_serial = load(line_base(y) + 52'd8, 1'b1);
    wait_edges(12);
    do_command(OP_ACK);
    wait_edges(20);
    release_lines(blockers);
    wait_request(plain_serial, 600);
    wait_request(tx_serial, 600);
    check_case(new_notice(notices, 9, z), "bench: no NOTICE 9 for the WRITE on Z");
    check_case(answered_ok(plain_serial), "the plain load of the third line not answered OK");
    check_case(lsu.results[tx_serial].done && lsu.results[tx_serial].status == STATUS_TX_ABORTED,
               "the transactional load accepted in the ABORTED state not answered TX_ABORTED");
    check_case(lsu.results[tx_serial].answer_edge > lsu.results[plain_serial].answer_edge,
               $sformatf("the load accepted in the ABORTED state answered at edge %0d, before the older plain load at edge %0d",
                         lsu.results[tx_serial].answer_edge, lsu.results[plain_serial].answer_edge));
  endtask

  // Every way of a set in E. Loads of new lines take all ways but the last one filled while the L2
  // holds their fills. A load of one more new line must miss into that way at once.
  task automatic case_f28_victim_wait();
    line_addr_t filled[$], waiting[$], line;
    int last_way, misses_before;
    longint serial;
    bit [WAYS-1:0] ways_seen;

    start_case("f28_victim_wait", 0, 12);
    ways_seen = '0;
    for (int way = 0; way < WAYS; way++) begin
      filled.push_back(fresh_line(3));
      bring_line(filled[way]);
      last_way = l2.find_way(filled[way]);
      if (last_way >= 0)
        ways_seen[last_way] = 1'b1;
    end
    check_case(&ways_seen, $sformatf("bench: the set holds the new lines in ways %b only", ways_seen));

    misses_before = l2.misses_seen;
    for (int k = 0; k < WAYS - 1; k++) begin
      waiting.push_back(fresh_line(3));
      l2.held_lines[waiting[k]] = 1;
      void'(load(line_base(waiting[k])));
      wait_misses(waiting[k], 1, 40);
    end
    check_case(l2.misses_seen == misses_before + WAYS - 1, "bench: the loads of new lines sent too few misses");
    foreach (waiting[k])
      check_case(l2.find_way(waiting[k]) != last_way,
                 $sformatf("bench: new line %0d took the last filled way %0d", k, last_way));

    line = fresh_line(3);
    serial = load(line_base(line));
    wait_misses(line, 1, 40);
    check_case(misses_of(line) == 1,
               $sformatf("no miss for the new line 40 edges after it was offered, way %0d being E and untracked", last_way));
    check_case(misses_of(line) == 0 || l2.find_way(line) == last_way,
               $sformatf("the new line went to way %0d, way %0d expected", l2.find_way(line), last_way));
    release_lines(waiting);
    wait_request(serial, 600);
    check_case(answered_ok(serial) && first_word(serial) == l2_word(line, 0), "the load of the new line not answered OK");
  endtask

  // A set whose ways are tracked but way W (in the lower half) and way W + WAYS/2. The L2 holds the
  // fill of a new line A into W, from miss entry E, while four loads of A wait for it. The fill is
  // released, and a load of a new line B is offered 8 to 14 edges later, so that it looks for a
  // victim while the loads released by the fill are replayed. W is held for them, so B must miss
  // into W + WAYS/2 and the loads of A must hit. Every entry that B leaves a free one for is played,
  // each round on the lines that the one before left in the set, with one more held blocker entry.
  task automatic case_f28_held_way_victim();
    localparam int ENTRIES = 15;
    localparam int LOADS = 4;

    start_case("f28_held_way_victim", 0, 12);
    for (int k = 0; k < WAYS; k++)
      bring_line(fresh_line(3));

    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_addr_t a, b;
      line_addr_t by_way[int];
      longint a_serials[LOADS], b_serial, release_edge, last_a_edge;
      int held_way, spare_way, a_entry, delay;
      string what;

      held_way = entry % (WAYS / 2);
      spare_way = held_way + WAYS / 2;
      delay = 8 + 3 * (entry % 3);
      what = $sformatf("entry %0d, way %0d, B offered %0d edges after the release", entry, held_way, delay);
      for (int way = 0; way < WAYS; way++)
        if (l2.directory[l2.index_of(3, way)].valid)
          by_way[way] = l2.directory[l2.index_of(3, way)].line;
      check_case(by_way.num() == WAYS, $sformatf("bench: %s: the set holds lines in %0d ways", what, by_way.num()));
      if (entry > 0)
        occupy_entries(1, 3);

      // the last tracked way is in the upper half, so that A's miss goes to the lower of its two ways
      do_command(OP_BEGIN);
      for (int way = 0; way < WAYS; way++)
        if (way != held_way && way != spare_way && by_way.exists(way))
          void'(load(line_base(by_way[way]), 1'b1));
      wait_lsu_idle();

      a = fresh_line(3);
      l2.held_lines[a] = 1;
      foreach (a_serials[k])
        a_serials[k] = load(line_base(a) + 52'(8 * k));
      wait_misses(a, 1, 40);
      wait_edges(12);
      a_entry = -1;
      foreach (l2.entries[id])
        if (l2.entries[id].valid && l2.entries[id].line == a)
          a_entry = id;
      check_case(misses_of(a) == 1 && l2.find_way(a) == held_way && a_entry == entry,
                 $sformatf("bench: %s: A sent %0d misses, into way %0d from entry %0d", what, misses_of(a),
                           l2.find_way(a), a_entry));

      release_edge = now_edge;
      l2.held_lines.delete(a);
      b = fresh_line(3);
      b_serial = load(line_base(b), 1'b0, 0, release_edge + delay);
      foreach (a_serials[k])
        wait_request(a_serials[k], 200);
      wait_request(b_serial, 200);
      last_a_edge = 0;
      foreach (a_serials[k])
        if (lsu.results[a_serials[k]].answer_edge > last_a_edge)
          last_a_edge = lsu.results[a_serials[k]].answer_edge;
      $display("%s: %s: fill of A released at edge %0d, last load of A answered at edge %0d, B accepted at edge %0d, miss of B at edge %0d into way %0d",
               case_name, what, release_edge, last_a_edge, lsu.results[b_serial].accept_edge,
               l2.last_miss_edge.exists(b) ? l2.last_miss_edge[b] : -1, l2.find_way(b));
      check_case(misses_of(b) == 1 && l2.find_way(b) == spare_way,
                 $sformatf("%s: B sent %0d misses, into way %0d, while way %0d held the fill of A for its loads",
                           what, misses_of(b), l2.find_way(b), held_way));
      check_case(misses_of(a) == 1, $sformatf("%s: A sent %0d misses, the loads released by its fill missed again",
                                              what, misses_of(a)));
      foreach (a_serials[k])
        check_case(answered_ok(a_serials[k]) && first_word(a_serials[k]) == l2_word(a, k),
                   $sformatf("%s: load %0d of A not answered OK with the L2's word", what, k));
      check_case(answered_ok(b_serial) && first_word(b_serial) == l2_word(b, 0),
                 $sformatf("%s: the load of B not answered OK", what));
      do_command(OP_COMMIT);
      quiesce();
    end
    release_entries();
  endtask

  // A transaction tracks every way of a set but that of the M line L, whose CLEAN waits for
  // castout credits. The credits return, and a plain load of a new line Z is offered 4 to 9 edges
  // later, around and after the CLEAN's end. Z can take only L's way and must be answered before
  // the COMMIT.
  task automatic case_f31_clean_way_victim();
    localparam int FIRST_DELAY = 4;
    localparam int DELAYS = 6;
    localparam int WAIT_LIMIT = 200;

    for (int delay = FIRST_DELAY; delay < FIRST_DELAY + DELAYS; delay++) begin
      line_addr_t l, z;
      line_addr_t lines[$];
      line_addr_t by_way[int];
      longint serial, tx_serial, z_serial, release_edge, offer_edge, clean_edge;
      int way_l;
      string what;

      what = $sformatf("load of Z offered %0d edges after the credits", delay);
      start_case("f31_clean_way_victim", 1'b1);
      for (int k = 0; k < WAYS; k++) begin
        lines.push_back(fresh_line());
        bring_line(lines[k]);
        by_way[l2.find_way(lines[k])] = lines[k];
      end
      check_case(by_way.num() == WAYS && !by_way.exists(-1),
                 $sformatf("bench: %s: the lines of the set take %0d ways", what, by_way.num()));
      l = lines[0];
      way_l = l2.find_way(l);
      serial = store_word(line_base(l), random64());
      wait_request(serial);

      // the CLEAN stays after the abort of the store that asked for it
      do_command(OP_BEGIN);
      tx_serial = store_word(line_base(l) + 52'd8, random64(), 1'b1);
      wait_edges(12);
      do_command(OP_ABORT);
      wait_request(tx_serial);
      check_case(!castout_of(l, CO_CLEAN), {"bench: ", what, ": the CLEAN left without credits"});

      do_command(OP_BEGIN);
      for (int distance = 1; distance < WAYS; distance++)
        void'(load(line_base(by_way[way_l ^ distance]), 1'b1));
      wait_lsu_idle();

      // Z, then the COMMIT only once Z is answered or given up
      release_edge = now_edge;
      offer_edge = release_edge + delay;
      l2.hold_co_credits = 0;
      z = fresh_line();
      z_serial = load(line_base(z), 1'b0, 0, offer_edge);
      wait_castout(l, CO_CLEAN);
      clean_edge = now_edge;
      for (int waited = 0; waited < WAIT_LIMIT && !lsu.results[z_serial].done; waited++)
        @(negedge clk);
      $display("%s: %s: CLEAN of L seen at edge %0d, Z offered at edge %0d, %0d misses of Z, %s",
               case_name, what, clean_edge, offer_edge, misses_of(z),
               lsu.results[z_serial].done ? $sformatf("answered at edge %0d", lsu.results[z_serial].answer_edge)
                                          : $sformatf("not answered by edge %0d", now_edge));
      check_case(castout_of(l, CO_CLEAN), {what, ": L did not leave last as CLEAN"});
      check_case(misses_of(z) == 1 && l2.find_way(z) == way_l,
                 $sformatf("%s: Z sent %0d misses, into way %0d, while way %0d of L is E and untracked", what,
                           misses_of(z), l2.find_way(z), way_l));
      check_case(answered_ok(z_serial),
                 $sformatf("%s: the plain load of Z not answered OK %0d edges after the CLEAN, with the COMMIT not sent",
                           what, WAIT_LIMIT));
      do_command(OP_COMMIT);
      wait_request(z_serial);
    end
  endtask

  // A plain store P to beat 1 of X, whose OWN the L2 grants ONCE, and behind it transactional
  // stores T1 to words 4 and 5 and T2 to beat 3. P makes X M, T1 asks for the CLEAN of X, and T2,
  // which the grant does not cover, withdraws the releases of the line, so the ONCE check of X
  // can decide while the CLEAN is pending. A WRITE of word 0 is then presented, with the CLEAN
  // held for castout credits (variant 0) or 2 to 9 edges after P's answer. The line's data must
  // reach the L2 once, and the other core's store after the answer must stay in the L2.
  task automatic case_f32_once_check_clean_pending();
    localparam int VARIANTS = 9;
    localparam int HELD_WAIT = 40;

    for (int variant = 0; variant < VARIANTS; variant++) begin
      line_addr_t x;
      bit held;
      bit [255:0] p_data, t1_data, t2_data;
      bit [63:0] remote;
      longint base, p_serial, t1_serial, t2_serial, present_edge, accept_edge;
      int id, delay, cleans, writebacks, castouts, snoop_data, data_waited;
      string what, beat_list;

      held = variant == 0;
      delay = held ? HELD_WAIT : variant + 1;
      what = held ? $sformatf("CLEAN held, WRITE %0d edges after P's answer", delay)
                  : $sformatf("WRITE %0d edges after P's answer", delay);
      start_case("f32_once_check_clean_pending", held);
      x = fresh_line();
      l2.remote_tracked[x] = 1;
      cleans = l2.castouts_by_kind[CO_CLEAN];
      writebacks = l2.castouts_by_kind[CO_ONCE_WRITEBACK];
      castouts = l2.castouts_by_kind[CO_CASTOUT];
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      p_data = {random64(), random64(), random64(), random64()};
      t1_data = {random64(), random64(), random64(), random64()};
      t2_data = {random64(), random64(), random64(), random64()};
      remote = random64();

      do_command(OP_BEGIN);
      base = now_edge + 8;
      p_serial = store(line_base(x) + 52'd32, 32'hffffffff, p_data, 1'b0, 0, base);
      t1_serial = store(line_base(x) + 52'd32, 32'h0000ffff, t1_data, 1'b1, 0, base + 1);
      t2_serial = store(line_base(x) + 52'd96, 32'hffffffff, t2_data, 1'b1, 0, base + 2);
      wait_request(p_serial);
      check_accept_edge(lsu.results[p_serial].accept_edge, base, {what, ": P"});
      check_accept_edge(lsu.results[t1_serial].accept_edge, base + 1, {what, ": T1"});
      check_accept_edge(lsu.results[t2_serial].accept_edge, base + 2, {what, ": T2"});
      check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h00f0,
                 $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected one OWN 00f0", what,
                           misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      check_case(answered_ok(p_serial), {what, ": P not answered OK"});

      // the other core's WRITE, then its store once the answer's data is in
      present_edge = lsu.results[p_serial].answer_edge + delay;
      id = snoop_line(SNOOP_WRITE, x, 16'h0001, CHECK_LOOSE, present_edge);
      wait_snoop(id);
      accept_edge = l2.answered.exists(id) ? l2.answered[id].accept_edge : -1;
      check_accept_edge(accept_edge, present_edge, {what, ": WRITE"});
      l2.remote_tracked.delete(x);
      if (held) begin
        check_case(!lsu.results[t1_serial].done && !castout_of(x, CO_CLEAN),
                   {"bench: ", what, ": T1 answered or the CLEAN left without credits"});
        check_answer(id, RESULT_ACCEPT, 0, 1, what);
        l2.hold_co_credits = 0;
      end else
        check_answer(id, RESULT_ACCEPT, 0, -1, what);
      data_waited = 0;
      while (l2.data_expects.size() > 0 && data_waited < 400) begin
        @(negedge clk);
        data_waited++;
      end
      check_case(l2.data_expects.size() == 0, {what, ": the data of the WRITE's answer did not arrive"});
      l2.remote_write(x, 16'h0001, remote);

      wait_request(t1_serial);
      wait_request(t2_serial);
      check_case(answered_ok(t1_serial) && answered_ok(t2_serial), {what, ": T1 or T2 not answered OK"});
      do_command(OP_COMMIT);
      quiesce();
      beat_list = "";
      foreach (co_beats[i])
        if (co_beats[i].line == x && co_beats[i].at_edge > base)
          beat_list = {beat_list, $sformatf(" %0d", co_beats[i].at_edge - 1)};
      $display("%s: %s: WRITE accepted at edge %0d and answered data %0d, beats of X in cycles%s, X left as CLEAN %0d, ONCE_WRITEBACK %0d, CASTOUT %0d, SNOOP_DATA %0d times",
               case_name, what, accept_edge, l2.answered.exists(id) ? l2.answered[id].data : -1,
               beat_list, l2.castouts_by_kind[CO_CLEAN] - cleans, l2.castouts_by_kind[CO_ONCE_WRITEBACK] - writebacks,
               l2.castouts_by_kind[CO_CASTOUT] - castouts, l2.castouts_by_kind[CO_SNOOP_DATA] - snoop_data);
      check_case(l2.castouts_by_kind[CO_CLEAN] == cleans + 1,
                 $sformatf("%s: X left as CLEAN %0d times, expected once", what, l2.castouts_by_kind[CO_CLEAN] - cleans));
      check_case(l2.castouts_by_kind[CO_ONCE_WRITEBACK] == writebacks && l2.castouts_by_kind[CO_CASTOUT] == castouts &&
                 l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data,
                 $sformatf("%s: X left again after its CLEAN, as ONCE_WRITEBACK %0d, CASTOUT %0d, SNOOP_DATA %0d times",
                           what, l2.castouts_by_kind[CO_ONCE_WRITEBACK] - writebacks,
                           l2.castouts_by_kind[CO_CASTOUT] - castouts, l2.castouts_by_kind[CO_SNOOP_DATA] - snoop_data));
      check_case(l2_word(x, 0) == remote,
                 $sformatf("%s: word 0 of X in the L2 image is %h, the other core stored %h", what, l2_word(x, 0),
                           remote));
    end
  endtask

  // The OWN of a transactional store to the tracked, invalid line X is granted ONCE, and a READ between
  // its beats leaves X to be installed in S, so the store sends a second OWN into X's way. A plain load
  // released by the first fill with words outside the grant lets the first entry's check decide while the
  // second fill is pending. A transactional load of word 8 is accepted d edges after the second OWN and a
  // WRITE on word 9 decides in its S3 cycle. The load finds the way invalid and waits, so only the read
  // bits of words 0 to 3 count and the WRITE is accepted.
  task automatic case_f34_once_check_refetch_way();
    localparam int FIRST_DELAY = 2;
    localparam int DELAYS = 3;

    for (int delay = FIRST_DELAY; delay < FIRST_DELAY + DELAYS; delay++) begin
      line_addr_t x;
      longint serial, store_serial, waiting_serial, load_serial, since, own_edge, load_edge;
      int id, way, misses;
      string what;

      what = $sformatf("transactional load %0d edges after the second OWN", delay);
      start_case("f34_once_check_refetch_way");
      x = fresh_line();
      bring_line(x, GRANT_S);
      do_command(OP_BEGIN);
      serial = load(line_base(x), 1'b1);
      wait_request(serial);
      snoop_and_wait(SNOOP_WRITE, x, 16'h0200, RESULT_ACCEPT, 1, 0);
      way = l2.find_way(x);

      // the store's OWN, granted ONCE, and a plain load of words 8 to 11 behind it
      l2.forced_grant[x] = GRANT_ONCE;
      l2.fill_spacing = 8;
      misses = misses_of(x);
      since = now_edge;
      store_serial = store_word(line_base(x) + 52'd96, random64(), 1'b1);
      waiting_serial = load(line_base(x) + 52'd64, 1'b0, 0, now_edge + 4);
      wait_beat(x, 1, since);
      check_case(misses_of(x) == misses + 1 && l2.last_miss_type[x] == MISS_OWN && l2.find_way(x) == way,
                 {what, ": the transactional store sent no OWN into X's way"});

      // a READ between beats 1 and 2 leaves X to be installed in S
      l2.snoop_refetch = 1;
      id = l2.queue_snoop(SNOOP_READ, set_of_line(x), way < 0 ? 0 : way, 16'h0040, CHECK_LOOSE);
      wait_snoop(id);
      l2.forced_grant[x] = GRANT_E;
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": READ between the beats of the ONCE fill"});

      // the transactional load, and the WRITE in its S3 cycle, while the second OWN's fill is pending
      wait_misses(x, misses + 2);
      own_edge = l2.last_miss_edge.exists(x) ? l2.last_miss_edge[x] : now_edge;
      check_case(misses_of(x) == misses + 2 && l2.last_miss_type[x] == MISS_OWN && l2.find_way(x) == way,
                 {what, ": the store sent no second OWN into X's way"});
      load_edge = own_edge + delay;
      load_serial = load(line_base(x) + 52'd64, 1'b1, 0, load_edge);
      id = l2.queue_snoop(SNOOP_WRITE, set_of_line(x), way < 0 ? 0 : way, 16'h0200, CHECK_LOOSE, 1'b0,
                          load_edge + 1);
      wait_snoop(id);
      l2.snoop_refetch = 0;
      wait_request(store_serial);
      wait_request(waiting_serial);
      wait_request(load_serial);
      l2.fill_spacing = 0;
      $display("%s: %s: second OWN at edge %0d, WRITE %s, %0d misses of X", case_name, what, own_edge,
               l2.answered.exists(id) && l2.answered[id].result == RESULT_REJECT ? "rejected" : "accepted",
               misses_of(x) - misses);

      check_accept_edge(lsu.results[load_serial].accept_edge, load_edge, {what, ": the load"});
      check_accept_edge(l2.answered.exists(id) ? l2.answered[id].accept_edge : -1, load_edge + 1,
                        {what, ": the WRITE"});
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": WRITE on word 9 in the load's S3 cycle"});
      check_case(answered_ok(store_serial), {what, ": the transactional store not answered OK"});
      check_case(answered_ok(waiting_serial) && first_word(waiting_serial) == l2_word(x, 8),
                 {what, ": the plain load of word 8 not answered OK with the L2 image's word"});
      check_case(answered_ok(load_serial) && first_word(load_serial) == l2_word(x, 8),
                 {what, ": the transactional load of word 8 not answered OK with the L2 image's word"});
      do_command(OP_COMMIT, 0);
    end
  endtask

  // Line X of set 5 is tracked and invalid, and a transactional load of X refetches it. Line A of
  // the set has a plain load waiting for its fill and a younger transactional load behind it. With
  // every tag written with inverted parity, the fill of A is released and that of X 0 to 15 edges
  // later, so that the loads of A are replayed around X's install. Whichever request meets the
  // parity error on X's tracked way first, the transactional load of A must be answered after the
  // plain one.
  task automatic case_f33_parity_abort_line_order();
    localparam int DELAYS = 16;

    for (int delay = 0; delay < DELAYS; delay++) begin
      line_addr_t x, a;
      longint plain_serial, tx_serial, refetch_serial, release_edge;
      int notices, x_way;
      string what;

      what = $sformatf("fill of X released %0d edges after A's", delay);
      start_case("f33_parity_abort_line_order", 0, 12);
      l2.silent_drops_possible = 1;
      x = fresh_line(5);
      a = fresh_line(5);
      bring_line(x);
      x_way = l2.find_way(x);
      do_command(OP_BEGIN);
      void'(load(line_base(x), 1'b1));
      wait_lsu_idle();
      snoop_and_wait(SNOOP_WRITE, x, 16'h0100, RESULT_ACCEPT, 1, 0);

      // both fills held, the loads waiting for them
      l2.held_lines[a] = 1;
      l2.held_lines[x] = 1;
      plain_serial = load(line_base(a));
      wait_misses(a, 1);
      tx_serial = load(line_base(a) + 52'd8, 1'b1);
      refetch_serial = load(line_base(x) + 52'd8, 1'b1);
      wait_misses(x, 2);
      wait_edges(8);
      check_case(misses_of(a) == 1 && misses_of(x) == 2 && l2.last_miss_type[x] == MISS_READ && l2.find_way(x) == x_way,
                 $sformatf("bench: %s: %0d misses of A and %0d of X, X refetched into way %0d, tracked in way %0d", what,
                           misses_of(a), misses_of(x), l2.find_way(x), x_way));
      check_case(!lsu.results[plain_serial].done && !lsu.results[tx_serial].done && !lsu.results[refetch_serial].done,
                 {"bench: ", what, ": a load answered before the fills"});

      configure(1, 1);
      notices = cmt.notices.size();
      model.expect_notice_either(8'd14, line_base(a), line_base(x));
      release_edge = now_edge;
      l2.held_lines.delete(a);
      while (now_edge < release_edge + delay)
        @(negedge clk);
      l2.held_lines.delete(x);
      wait_notice(notices);
      l2.hold_fills = 1;
      configure(1, 0);
      l2.hold_fills = 0;
      wait_request(plain_serial, 600);
      wait_request(tx_serial, 600);
      wait_request(refetch_serial, 600);
      $display("%s: %s: NOTICE for %s at edge %0d, plain load of A answered at edge %0d, transactional load of A at edge %0d, load of X at edge %0d",
               case_name, what, new_notice(notices, 14, a) ? "A" : new_notice(notices, 14, x) ? "X" : "neither",
               cmt.notices.size() > notices ? cmt.notices[notices].at_edge : -1,
               lsu.results[plain_serial].answer_edge, lsu.results[tx_serial].answer_edge,
               lsu.results[refetch_serial].answer_edge);

      check_case(new_notice(notices, 14, a) || new_notice(notices, 14, x), {what, ": no NOTICE 14 for A or X"});
      check_case(answered_ok(plain_serial) && first_word(plain_serial) == l2_word(a, 0),
                 {what, ": the plain load of A not answered OK with the L2's word"});
      check_case(lsu.results[tx_serial].done && lsu.results[tx_serial].status == STATUS_TX_ABORTED,
                 {what, ": the transactional load of A not answered TX_ABORTED"});
      check_case(lsu.results[refetch_serial].done && lsu.results[refetch_serial].status == STATUS_TX_ABORTED,
                 {what, ": the transactional load of X not answered TX_ABORTED"});
      check_case(lsu.results[tx_serial].answer_edge > lsu.results[plain_serial].answer_edge,
                 $sformatf("%s: the transactional load of A answered at edge %0d, before the older plain load at edge %0d",
                           what, lsu.results[tx_serial].answer_edge, lsu.results[plain_serial].answer_edge));
      do_command(OP_ACK);
      quiesce();
      l2.silent_drops_possible = 0;
    end
  endtask

  // Another L1 tracks word 0 of X, so the L2 grants every fill of X ONCE. A transactional store to
  // words 8 and 9 leaves X in S with tx_write, and the OWN of a second one, T, to words 12 to 15 is
  // granted ONCE again. A READ of word 0 accepted 0 to 12 edges after that fill's last beat makes X S
  // before T has passed S3, so T sends one more OWN. The check of that entry must wait for T, so T
  // is answered from that fill while the other L1 still tracks X and no third OWN follows.
  task automatic case_f35_once_store_snooped_to_s();
    localparam int OFFSETS = 13;
    localparam int TRACK_EDGES = 160;

    for (int offset = 0; offset < OFFSETS; offset++) begin
      line_addr_t x;
      bit [255:0] first_data, t_data;
      longint first_serial, t_serial, since, last_beat_edge, accept_edge, drop_edge, t_answer_edge;
      int id, misses, owns_after, others_after;
      string what, miss_list;

      what = $sformatf("READ %0d edges after the last beat", offset);
      start_case("f35_once_store_snooped_to_s");
      x = fresh_line();
      l2.remote_tracked[x] = 1;
      first_data = random256();
      t_data = random256();

      // words 8 and 9 written under a ONCE grant, X kept in S
      do_command(OP_BEGIN);
      first_serial = store(line_base(x) + 52'd64, 32'h0000ffff, first_data, 1'b1);
      wait_request(first_serial);
      check_case(answered_ok(first_serial), {what, ": the store to words 8 and 9 not answered OK"});
      check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h0300,
                 $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected one OWN 0300", what,
                           misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      quiesce();
      wait_edges(32);

      // T's OWN keeps the written words, and the READ follows the last beat of its fill
      since = now_edge;
      t_serial = store(line_base(x) + 52'd96, 32'hffffffff, t_data, 1'b1);
      wait_beat(x, 2, since);
      check_case(misses_of(x) == 2 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'hf300,
                 $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected a second OWN f300",
                           what, misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      last_beat_edge = beat_edge(x, 2, since) + 1;
      misses = misses_of(x);
      l2.snoop_at_last_beat = offset == 0;
      id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE, last_beat_edge + offset);
      wait_beat(x, 3, since);
      check_case(beat_edge(x, 3, since) == last_beat_edge,
                 $sformatf("bench: %s: the last beat of T's fill at edge %0d, planned %0d", what,
                           beat_edge(x, 3, since), last_beat_edge));

      // misses of X while the other L1 still tracks it
      miss_list = "";
      owns_after = 0;
      others_after = 0;
      drop_edge = last_beat_edge + offset + TRACK_EDGES;
      while (now_edge < drop_edge) begin
        @(negedge clk);
        if (misses_of(x) > misses) begin
          misses = misses_of(x);
          if (l2.last_miss_type[x] == MISS_OWN)
            owns_after++;
          else
            others_after++;
          miss_list = {miss_list, $sformatf(" %0d", l2.last_miss_edge[x] - 1)};
        end
      end
      l2.remote_tracked.delete(x);
      l2.snoop_at_last_beat = 0;
      wait_request(t_serial, 600);
      t_answer_edge = lsu.results[t_serial].done ? lsu.results[t_serial].answer_edge : -1;
      accept_edge = l2.answered.exists(id) ? l2.answered[id].accept_edge : -1;
      $display("%s: %s: last beat at edge %0d, READ accepted at edge %0d and answered tracked %0d data %0d, %0d OWN of X after it in cycles%s, T answered at edge %0d, other L1 tracked X until edge %0d",
               case_name, what, last_beat_edge, accept_edge, l2.answered.exists(id) ? l2.answered[id].tracked : -1,
               l2.answered.exists(id) ? l2.answered[id].data : -1, owns_after,
               miss_list == "" ? " none" : miss_list, t_answer_edge, drop_edge);

      check_accept_edge(accept_edge, last_beat_edge + offset, {what, ": READ"});
      check_answer(id, RESULT_ACCEPT, 1, 0, {what, ": READ of word 0"});
      check_case(answered_ok(t_serial), {what, ": T not answered OK"});
      check_case(owns_after <= 1 && others_after == 0,
                 $sformatf("%s: T sent %0d OWN misses of X after the READ while another L1 tracked X (cycles%s), expected at most one",
                           what, owns_after + others_after, miss_list));
      check_case(t_answer_edge >= 0 && t_answer_edge <= drop_edge,
                 $sformatf("%s: T answered at edge %0d, only after the other L1 stopped tracking X at edge %0d",
                           what, t_answer_edge, drop_edge));

      // the committed words reach the L2
      do_command(OP_COMMIT);
      quiesce();
      if (l2.holds(x)) begin
        id = snoop_line(SNOOP_EVICT, x, 16'hffff, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 0, -1, {what, ": EVICT after the COMMIT"});
        quiesce();
      end
      for (int word = 0; word < 2; word++)
        check_case(l2_word(x, 8 + word) == first_data[64 * word +: 64],
                   $sformatf("%s: word %0d of X in the L2 image is %h, the transaction stored %h", what, 8 + word,
                             l2_word(x, 8 + word), first_data[64 * word +: 64]));
      for (int word = 0; word < 4; word++)
        check_case(l2_word(x, 12 + word) == t_data[64 * word +: 64],
                   $sformatf("%s: word %0d of X in the L2 image is %h, T stored %h", what, 12 + word,
                             l2_word(x, 12 + word), t_data[64 * word +: 64]));
    end
  endtask

  // A plain store P to beat 1 of the tracked line X, whose OWN the L2 grants ONCE, and a transactional
  // store T1 to words 4 and 5 behind it. T1 finds X M without tx_write and keeps its release while it
  // waits for the CLEAN, which is held for castout credits. A core ABORT answers T1 TX_ABORTED, after
  // which the check of X decides. The credits are released from 4 edges before the ABORT to 15 after
  // it, which moves the last CLEAN beat across the check's decision cycle one cycle at a time. X must
  // leave once, as CLEAN, and the check that meets the clean-done cycle must find X E and drop it.
  task automatic case_f36_once_check_clean_done();
    localparam int ABORT_DELAY = 10;
    localparam int FIRST_OFFSET = -4;
    localparam int OFFSETS = 20;
    localparam int SETTLE = 40;

    for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
      line_addr_t x;
      bit [255:0] p_data, t1_data;
      longint base, p_serial, t1_serial, abort_serial, abort_edge, release_edge;
      int cleans, writebacks, castouts, snoop_data;
      string what, beat_list;

      what = $sformatf("credits released at ABORT %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      start_case("f36_once_check_clean_done", 1'b1);
      x = fresh_line();
      l2.remote_tracked[x] = 1;
      cleans = l2.castouts_by_kind[CO_CLEAN];
      writebacks = l2.castouts_by_kind[CO_ONCE_WRITEBACK];
      castouts = l2.castouts_by_kind[CO_CASTOUT];
      snoop_data = l2.castouts_by_kind[CO_SNOOP_DATA];
      p_data = {random64(), random64(), random64(), random64()};
      t1_data = {random64(), random64(), random64(), random64()};

      do_command(OP_BEGIN);
      base = now_edge + 8;
      p_serial = store(line_base(x) + 52'd32, 32'hffffffff, p_data, 1'b0, 0, base);
      t1_serial = store(line_base(x) + 52'd32, 32'h0000ffff, t1_data, 1'b1, 0, base + 3);
      wait_request(p_serial);
      check_accept_edge(lsu.results[p_serial].accept_edge, base, {what, ": P"});
      check_accept_edge(lsu.results[t1_serial].accept_edge, base + 3, {what, ": T1"});
      check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h00f0,
                 $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected one OWN 00f0", what,
                           misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      check_case(answered_ok(p_serial), {what, ": P not answered OK"});

      // the ABORT while T1 waits for the CLEAN, and the credits at the planned edge
      abort_edge = lsu.results[p_serial].answer_edge + ABORT_DELAY;
      release_edge = abort_edge + offset;
      abort_serial = command(OP_ABORT, abort_edge);
      while (now_edge < release_edge - 1)
        @(negedge clk);
      check_case(!castout_of(x, CO_CLEAN) && (offset > 0 || !lsu.results[t1_serial].done),
                 {"bench: ", what, ": T1 answered or the CLEAN left before the credits"});
      l2.hold_co_credits = 0;
      wait_command(abort_serial);
      wait_request(t1_serial);
      check_accept_edge(cmt.results[abort_serial].accept_edge, abort_edge, {what, ": ABORT"});
      check_case(cmt.results[abort_serial].done && cmt.results[abort_serial].reason == 0,
                 {what, ": the ABORT not answered 0"});
      check_case(lsu.results[t1_serial].done && lsu.results[t1_serial].status == STATUS_TX_ABORTED,
                 {what, ": T1 not answered TX_ABORTED"});

      // a writeback after the CLEAN would follow within a few cycles, unseen by the L2's idle
      wait_castout(x, CO_CLEAN);
      wait_edges(SETTLE);
      quiesce();

      beat_list = "";
      foreach (co_beats[i])
        if (co_beats[i].line == x && co_beats[i].at_edge > base)
          beat_list = {beat_list, $sformatf(" %0d", co_beats[i].at_edge - 1)};
      $display("%s: %s: ABORT at edge %0d, credits from edge %0d, T1 answered at edge %0d, beats of X in cycles%s, X left as CLEAN %0d, ONCE_WRITEBACK %0d, CASTOUT %0d, SNOOP_DATA %0d times",
               case_name, what, abort_edge, release_edge, lsu.results[t1_serial].answer_edge, beat_list,
               l2.castouts_by_kind[CO_CLEAN] - cleans, l2.castouts_by_kind[CO_ONCE_WRITEBACK] - writebacks,
               l2.castouts_by_kind[CO_CASTOUT] - castouts, l2.castouts_by_kind[CO_SNOOP_DATA] - snoop_data);
      check_case(l2.castouts_by_kind[CO_CLEAN] == cleans + 1,
                 $sformatf("%s: X left as CLEAN %0d times, expected once", what, l2.castouts_by_kind[CO_CLEAN] - cleans));
      check_case(l2.castouts_by_kind[CO_ONCE_WRITEBACK] == writebacks && l2.castouts_by_kind[CO_CASTOUT] == castouts &&
                 l2.castouts_by_kind[CO_SNOOP_DATA] == snoop_data,
                 $sformatf("%s: X left again after its CLEAN, as ONCE_WRITEBACK %0d, CASTOUT %0d, SNOOP_DATA %0d times, while the check should find X E and drop it",
                           what, l2.castouts_by_kind[CO_ONCE_WRITEBACK] - writebacks,
                           l2.castouts_by_kind[CO_CASTOUT] - castouts, l2.castouts_by_kind[CO_SNOOP_DATA] - snoop_data));
      for (int word = 0; word < 4; word++)
        check_case(l2_word(x, 4 + word) == p_data[64*word +: 64],
                   $sformatf("%s: word %0d of X in the L2 image is %h, P stored %h", what, 4 + word,
                             l2_word(x, 4 + word), p_data[64*word +: 64]));
    end
  endtask

  // miss entry whose fill of the line is outstanding in the L2 model, -1 if none
  function automatic int fill_entry_of(line_addr_t line);
    foreach (l2.entries[i])
      if (l2.entries[i].valid && l2.entries[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int held_fill_count();
    int count;
    count = 0;
    foreach (l2.entries[i])
      if (l2.entries[i].valid && l2.held_lines.exists(l2.entries[i].line))
        count++;
    return count;
  endfunction

  // Fills of 15 loads of other lines are held, so the OWN of the transactional store T to the tracked
  // line X takes the last free entry and is granted ONCE. In variant 0 a plain store P to X comes first,
  // so T finds X M without tx_write and needs a CLEAN. In the others X keeps words 8 and 9 written in S,
  // and a READ follows the last beat of T's OWN by d edges, which leaves X S for T when it comes first.
  // T finds no free entry and must give up its release, so the check of X frees the entry and T misses
  // again in it while the 15 fills are still held. A release kept here would hold the entry until they end.
  task automatic case_f35_full_entries_give_up();
    localparam int BLOCKERS = 15;
    localparam int OFFSETS = 10;
    localparam int HELD_EDGES = 400;

    int refetch_needed;

    refetch_needed = 0;
    for (int variant = 0; variant <= OFFSETS; variant++) begin
      line_addr_t x;
      bit clean;
      bit [255:0] p_data, first_data, t_data;
      longint base, p_serial, first_serial, t_serial, since, last_beat_edge, read_edge, held_until, t_answer_edge;
      int id, first_entry, misses, first_misses, other_misses, busy_at_miss, held_at_own, held_at_answer;
      int refetch_entries[$];
      string what, miss_list, read_text;

      clean = variant == 0;
      what = clean ? "CLEAN behind a plain store" : $sformatf("READ %0d edges after the last beat", variant - 1);
      start_case("f35_full_entries_give_up");
      x = fresh_line();
      occupy_entries(BLOCKERS, set_of_line(x));
      l2.remote_tracked[x] = 1;
      p_data = random256();
      first_data = random256();
      t_data = random256();
      id = -1;
      read_edge = -1;
      last_beat_edge = -1;

      do_command(OP_BEGIN);
      if (clean) begin
        // P and T wait for the same ONCE fill, P is served first and makes X M
        base = now_edge + 8;
        p_serial = store(line_base(x) + 52'd32, 32'hffffffff, p_data, 1'b0, 0, base);
        t_serial = store(line_base(x) + 52'd32, 32'h0000ffff, t_data, 1'b1, 0, base + 3);
        wait_misses(x, 1);
        held_at_own = held_fill_count();
        first_entry = fill_entry_of(x);
        check_case(misses_of(x) == 1 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'h00f0,
                   $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected one OWN 00f0", what,
                             misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
      end else begin
        // words 8 and 9 written under a ONCE grant, X kept in S
        first_serial = store(line_base(x) + 52'd64, 32'h0000ffff, first_data, 1'b1);
        wait_request(first_serial);
        check_case(answered_ok(first_serial), {what, ": the store to words 8 and 9 not answered OK"});
        quiesce();
        wait_edges(32);

        // T's OWN keeps the written words, and the READ follows the last beat of its fill
        since = now_edge;
        t_serial = store(line_base(x) + 52'd96, 32'hffffffff, t_data, 1'b1);
        wait_misses(x, 2);
        held_at_own = held_fill_count();
        first_entry = fill_entry_of(x);
        wait_beat(x, 2, since);
        check_case(misses_of(x) == 2 && l2.last_miss_type[x] == MISS_OWN && l2.last_miss_mask[x] == 16'hf300,
                   $sformatf("bench: %s: %0d misses of X, the last of type %0d mask %h, expected a second OWN f300",
                             what, misses_of(x), l2.last_miss_type[x], l2.last_miss_mask[x]));
        last_beat_edge = beat_edge(x, 2, since) + 1;
        l2.snoop_at_last_beat = variant == 1;
        id = snoop_line(SNOOP_READ, x, 16'h0001, CHECK_LOOSE, last_beat_edge + variant - 1);
      end
      check_case(held_at_own == BLOCKERS && first_entry >= 0,
                 $sformatf("bench: %s: %0d held fills beside T's OWN in entry %0d, expected %0d", what, held_at_own,
                           first_entry, BLOCKERS));

      // T must be answered while the other fills are still held
      first_misses = misses_of(x);
      misses = first_misses;
      other_misses = 0;
      busy_at_miss = BLOCKERS;
      miss_list = "";
      held_until = now_edge + HELD_EDGES;
      while (!lsu.results[t_serial].done && now_edge < held_until) begin
        @(negedge clk);
        if (misses_of(x) > misses) begin
          misses = misses_of(x);
          refetch_entries.push_back(fill_entry_of(x));
          if (l2.last_miss_type[x] != MISS_OWN)
            other_misses++;
          if (held_fill_count() < busy_at_miss)
            busy_at_miss = held_fill_count();
          miss_list = {miss_list, $sformatf(" %0d (type %0d entry %0d)", l2.last_miss_edge[x] - 1,
                                            l2.last_miss_type[x], fill_entry_of(x))};
        end
      end
      t_answer_edge = lsu.results[t_serial].done ? lsu.results[t_serial].answer_edge : -1;
      held_at_answer = held_fill_count();
      release_entries();
      wait_request(t_serial);
      if (!clean) begin
        wait_snoop(id);
        read_edge = l2.answered.exists(id) ? l2.answered[id].accept_edge : -1;
      end
      read_text = clean ? "" : $sformatf(", last beat at edge %0d, READ accepted at edge %0d", last_beat_edge, read_edge);
      $display("%s: %s: T's OWN in entry %0d beside %0d held fills%s, misses of X after it in cycles%s, T answered at edge %0d with %0d fills still held (bound edge %0d)",
               case_name, what, first_entry, held_at_own, read_text, miss_list == "" ? " none" : miss_list,
               t_answer_edge, held_at_answer, held_until);

      check_case(t_answer_edge >= 0 && held_at_answer == BLOCKERS,
                 $sformatf("%s: T not answered within %0d edges while %0d other entries waited for held fills, so the entry of X's ONCE fill was not freed for it",
                           what, HELD_EDGES, held_at_answer));
      check_case(busy_at_miss == BLOCKERS,
                 $sformatf("%s: T's new miss of X went out with only %0d held fills", what, busy_at_miss));
      check_case(other_misses == 0,
                 $sformatf("%s: %0d of T's new misses of X were not OWN (cycles%s)", what, other_misses, miss_list));
      foreach (refetch_entries[i])
        check_case(refetch_entries[i] == first_entry,
                   $sformatf("%s: T's new miss of X in entry %0d, while only entry %0d could be free", what,
                             refetch_entries[i], first_entry));
      if (clean) begin
        check_case(misses == first_misses + 1 && l2.last_miss_type[x] == MISS_OWN,
                   $sformatf("%s: %0d misses of X after the first, the last of type %0d, expected one OWN after the ONCE_WRITEBACK",
                             what, misses - first_misses, l2.last_miss_type[x]));
        check_case(castout_of(x, CO_ONCE_WRITEBACK), {what, ": X did not leave as ONCE_WRITEBACK after P's store"});
      end else begin
        check_case(misses <= first_misses + 1,
                   $sformatf("%s: T sent %0d misses of X after the READ, expected at most one", what,
                             misses - first_misses));
        if (misses > first_misses || t_answer_edge < 0)
          refetch_needed++;
      end

      // the committed words reach the L2
      check_case(answered_ok(t_serial), {what, ": T not answered OK"});
      if (clean) begin
        wait_request(p_serial);
        check_case(answered_ok(p_serial), {what, ": P not answered OK"});
      end else
        check_answer(id, RESULT_ACCEPT, -1, -1, {what, ": READ of word 0"});
      l2.remote_tracked.delete(x);
      l2.snoop_at_last_beat = 0;
      do_command(OP_COMMIT);
      quiesce();
      if (l2.holds(x)) begin
        id = snoop_line(SNOOP_EVICT, x, 16'hffff, CHECK_LOOSE);
        wait_snoop(id);
        check_answer(id, RESULT_ACCEPT, 0, -1, {what, ": EVICT after the COMMIT"});
        quiesce();
      end
      if (clean) begin
        for (int word = 0; word < 4; word++)
          check_case(l2_word(x, 4 + word) == (word < 2 ? t_data[64 * word +: 64] : p_data[64 * word +: 64]),
                     $sformatf("%s: word %0d of X in the L2 image is %h, expected %h", what, 4 + word,
                               l2_word(x, 4 + word), word < 2 ? t_data[64 * word +: 64] : p_data[64 * word +: 64]));
      end else begin
        for (int word = 0; word < 2; word++)
          check_case(l2_word(x, 8 + word) == first_data[64 * word +: 64],
                     $sformatf("%s: word %0d of X in the L2 image is %h, the transaction stored %h", what, 8 + word,
                               l2_word(x, 8 + word), first_data[64 * word +: 64]));
        for (int word = 0; word < 4; word++)
          check_case(l2_word(x, 12 + word) == t_data[64 * word +: 64],
                     $sformatf("%s: word %0d of X in the L2 image is %h, T stored %h", what, 12 + word,
                               l2_word(x, 12 + word), t_data[64 * word +: 64]));
      end
    end
    check_case(refetch_needed > 0, "bench: no READ left X S before T passed S3, so no variant needed a second OWN");
  endtask

  task automatic play_case(string name);
    case (name)
      "dr01_no_data_from_tx_write": case_dr01();
      "dr02_snoop_offset": case_dr02();
      "dr03_stale_mask_bits": case_dr03();
      "dr05_commit_waits_for_stores": case_dr05();
      "dr06_abort_in_flight": case_dr06();
      "dr09_clean_before_retry": case_dr09();
      "f2_lost_line_load": case_f2_lost_line_load();
      "f4_plain_store_written_line": case_f4_plain_store_written_line();
      "f5_access_after_regain_alloc": case_f5_access_after_regain_alloc();
      "f6_once_check_at_commit": case_f6_once_check_at_commit();
      "f8_once_secured_regain": case_f8_once_secured_regain();
      "f9_plain_after_commit": case_f9_plain_after_commit();
      "f9_plain_after_answer": case_f9_plain_after_answer();
      "f11_commit_under_loads": case_f11_commit_under_loads();
      "f11_lost_line_loads": case_f11_lost_line_loads();
      "f11_commit_under_stores": case_f11_commit_under_stores();
      "f11_commit_under_mix": case_f11_commit_under_mix();
      "f11_commit_under_set_stores": case_f11_commit_under_set_stores();
      "f11_fill_under_set_stores": case_f11_fill_under_set_stores();
      "f13_snoop_between_scans": case_f13_snoop_between_scans();
      "f14_once_regains_fill_entries": case_f14_once_regains_fill_entries();
      "f15_entries_held_by_secured_misses": case_f15_entries_held_by_secured_misses();
      "sr5_held_once_snooped": case_sr5_held_once_snooped();
      "f20_rollback_snoop": case_f20_rollback_snoop();
      "f20_rollback_cycle_snoop": case_f20_rollback_cycle_snoop();
      "f22_snoop_during_refetch": case_f22_snoop_during_refetch();
      "f23_commit_once_own": case_f23_commit_once_own();
      "f24_commit_abort_in_s3": case_f24_commit_abort_in_s3();
      "msg_install_beside_snoop": case_msg_install_beside_snoop();
      "msg_l2_refetch_snoop": case_msg_l2_refetch_snoop();
      "msg_notice_in_commit_tag": case_msg_notice_in_commit_tag();
      "msg_once_regain": case_msg_once_regain();
      "msg_once_requester_tracked": case_msg_once_requester_tracked();
      "msg_once_tracked_line": case_msg_once_tracked_line();
      "msg_snoop_refill_tracked": case_msg_snoop_refill_tracked();
      "pipe_abort_snoop_same_edge": case_pipe_abort_snoop_same_edge();
      "pipe_commit_snoop_same_cycle": case_pipe_commit_snoop_same_cycle();
      "pipe_forward_after_write": case_pipe_forward_after_write();
      "pipe_load_after_refill": case_pipe_load_after_refill();
      "pipe_mask_write_bypass": case_pipe_mask_write_bypass();
      "pipe_once_release_by_line": case_pipe_once_release_by_line();
      "pipe_replay_order": case_pipe_replay_order();
      "pipe_s3_words_in_snoop": case_pipe_s3_words_in_snoop();
      "pipe_stolen_cycles": case_pipe_stolen_cycles();
      "sr1_once_grant": case_sr1_once_grant();
      "sr3_store_then_tx_store": case_sr3_store_then_tx_store();
      "sr4_snoop_around_refill": case_sr4_snoop_around_refill();
      "sr5_commit_secure_order": case_sr5_commit_secure_order();
      "sr6_waiting_outside_mask": case_sr6_waiting_outside_mask();
      "sr6_store_word14_once": case_sr6_store_word14_once();
      "f20_rollback_install": case_f20_rollback_install();
      "f20_rollback_waiting": case_f20_rollback_waiting();
      "f20_rollback_load_alloc": case_f20_rollback_load_alloc();
      "f20_rollback_miss_id": case_f20_rollback_miss_id();
      "f21_once_rollback_check": case_f21_once_rollback_check();
      "f26_castout_job_order": case_f26_castout_job_order();
      "f26_castout_turn_order": case_f26_castout_turn_order();
      "f29_clean_done_victim": case_f29_clean_done_victim();
      "f30_castout_snoop_hold": case_f30_castout_snoop_hold();
      "f25_plain_kill_mark": case_f25_plain_kill_mark();
      "f27_aborted_answer_order": case_f27_aborted_answer_order();
      "f28_victim_wait": case_f28_victim_wait();
      "f28_held_way_victim": case_f28_held_way_victim();
      "f31_clean_way_victim": case_f31_clean_way_victim();
      "f32_once_check_clean_pending": case_f32_once_check_clean_pending();
      "f34_once_check_refetch_way": case_f34_once_check_refetch_way();
      "f33_parity_abort_line_order": case_f33_parity_abort_line_order();
      "f35_once_store_snooped_to_s": case_f35_once_store_snooped_to_s();
      "f36_once_check_clean_done": case_f36_once_check_clean_done();
      "f35_full_entries_give_up": case_f35_full_entries_give_up();
      default: tb_error($sformatf("unknown case %s", name));
    endcase
  endtask

  task automatic play_and_check(string name, output bit passed);
    int errors_before, checks_before;
    errors_before = error_count;
    checks_before = case_checks;
    play_case(name);
    quiesce();
    drain_and_compare(name);
    model.final_check();
    l2.final_check();
    passed = error_count == errors_before;
    if (passed)
      $display("case %s: pass, %0d checks", name, case_checks - checks_before);
    else
      $display("case %s: FAIL, %0d errors", name, error_count - errors_before);
  endtask

  // The simulators inline every task at each call, so the cases are played from this one place:
  // with a call for each test name the bench's code grew by a copy of every case per name.
  task automatic play_cases(string names[$], bit summary);
    string failed;
    error_print_limit = 400;
    failed = "";
    foreach (names[i]) begin
      bit passed;
      play_and_check(names[i], passed);
      if (!passed)
        failed = {failed, " ", names[i]};
    end
    if (summary)
      $display("cases: %0d played, failed:%s", names.size(), failed == "" ? " none" : failed);
  endtask

  // the case of a design review finding that a test name runs on its own, or "" for none
  function automatic string finding_case(string test);
    case (test)
      "once_secured_regain": return "f8_once_secured_regain";
      "plain_after_commit": return "f9_plain_after_commit";
      "plain_after_answer": return "f9_plain_after_answer";
      "commit_under_loads": return "f11_commit_under_loads";
      "lost_line_loads": return "f11_lost_line_loads";
      "commit_under_stores": return "f11_commit_under_stores";
      "commit_under_mix": return "f11_commit_under_mix";
      "commit_under_set_stores": return "f11_commit_under_set_stores";
      "fill_under_set_stores": return "f11_fill_under_set_stores";
      "snoop_between_scans": return "f13_snoop_between_scans";
      "once_regains_fill_entries": return "f14_once_regains_fill_entries";
      "entries_held_by_secured_misses": return "f15_entries_held_by_secured_misses";
      "held_once_snooped": return "sr5_held_once_snooped";
      default: return "";
    endcase
  endfunction

  // every case of tests/cases, or the one named by +case=NAME; a summary names the failing ones
  task automatic cases_to_play(output string selected[$]);
    string names[$] = '{"dr01_no_data_from_tx_write", "dr02_snoop_offset", "dr03_stale_mask_bits",
                        "dr05_commit_waits_for_stores", "dr06_abort_in_flight", "dr09_clean_before_retry",
                        "f2_lost_line_load",
                        "f4_plain_store_written_line", "f5_access_after_regain_alloc",
                        "f6_once_check_at_commit",
                        "msg_install_beside_snoop", "msg_l2_refetch_snoop", "msg_notice_in_commit_tag",
                        "msg_once_regain", "msg_once_requester_tracked", "msg_once_tracked_line",
                        "msg_snoop_refill_tracked", "pipe_abort_snoop_same_edge",
                        "pipe_commit_snoop_same_cycle", "pipe_forward_after_write", "pipe_load_after_refill",
                        "pipe_mask_write_bypass", "pipe_once_release_by_line", "pipe_replay_order",
                        "pipe_s3_words_in_snoop", "pipe_stolen_cycles", "sr1_once_grant",
                        "sr3_store_then_tx_store", "sr4_snoop_around_refill", "sr5_commit_secure_order",
                        "sr6_waiting_outside_mask", "sr6_store_word14_once",
                        "f8_once_secured_regain", "f9_plain_after_answer", "f11_commit_under_loads",
                        "f11_lost_line_loads", "f13_snoop_between_scans", "f14_once_regains_fill_entries",
                        "f15_entries_held_by_secured_misses", "sr5_held_once_snooped", "f20_rollback_install",
                        "f20_rollback_waiting", "f20_rollback_load_alloc", "f20_rollback_miss_id",
                        "f21_once_rollback_check", "f20_rollback_snoop", "f20_rollback_cycle_snoop",
                        "f22_snoop_during_refetch", "f23_commit_once_own", "f24_commit_abort_in_s3",
                        "f26_castout_job_order", "f26_castout_turn_order", "f29_clean_done_victim",
                        "f30_castout_snoop_hold",
                        "f25_plain_kill_mark", "f27_aborted_answer_order", "f28_victim_wait",
                        "f28_held_way_victim", "f31_clean_way_victim", "f32_once_check_clean_pending",
                        "f34_once_check_refetch_way",
                        "f33_parity_abort_line_order", "f35_once_store_snooped_to_s",
                        "f36_once_check_clean_done", "f35_full_entries_give_up"};
    string only;

    only = "";
    void'($value$plusargs("case=%s", only));
    selected.delete();
    foreach (names[i])
      if (only == "" || only == names[i])
        selected.push_back(names[i]);
    if (selected.size() == 0)
      tb_error($sformatf("no case named %s", only));
  endtask

  function automatic void finish_run();
    model.final_check();
    l2.final_check();
    if (!lsu.idle())
      tb_error($sformatf("%0d requests still pending at the end", lsu.pending()));
    $display("run %s seed %0d: %0d edges, %0d requests, %0d misses, %0d snoops, %0d notices, %0d load hits checked (worst %0d)",
             test_name, seed, now_edge, lsu.accepted, l2.misses_seen, l2.snoop_ids, model.notices, lsu.hits_checked,
             lsu.worst_hit);
    if (l2.answers_at_bound > 0)
      $display("note: %0d snoop answers took 4 cycles", l2.answers_at_bound);
    if (held_store_edges > 0)
      $display("stores held for an outermost COMMIT's answer in %0d edges, %0d loads accepted past them",
               held_store_edges, loads_past_held_stores);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    longint flip;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_edges=%d", max_edges));
    void'($value$plusargs("reset_cycles=%d", reset_length));
    verbose = $test$plusargs("verbose");
    seed_random(seed);

    model = new();
    l2 = new(model);
    lsu = new(model, l2);
    cmt = new(model);
    if ($value$plusargs("flip_load=%d", flip))
      model.flip_serial = flip;
    if (test_name == "clean")
      l2.hold_co_credits = 1;

    reset_cycles_left = 5;
    agents_running = 1;
    @(negedge clk);
    while (!rst_n || l2_reset_active !== 1'b0 || lsu_req_ready !== 1'b1)
      @(negedge clk);
    wait_edges(8);

    case (test_name)
      "workload": test_workload();
      "clean": test_clean();
      "offsets": test_offsets();
      "stolen": test_stolen();
      "aborts": test_aborts();
      "crossing": test_crossing();
      "review": test_review();
      "misses": test_misses();
      "random": test_random();
      "reset": test_reset();
      default: begin
        string names[$];
        bit summary;
        summary = test_name == "cases";
        if (summary)
          cases_to_play(names);
        else if (finding_case(test_name) != "")
          names.push_back(finding_case(test_name));
        else
          tb_error($sformatf("unknown test %s", test_name));
        if (names.size() > 0)
          play_cases(names, summary);
      end
    endcase
    finish_run();
  end

endmodule
