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
  logic l2_req_valid = 0;
  logic l2_req_ready;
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

  weever_l1d dut (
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
    .l2_req_ready(l2_req_ready),
    .l2_reset_active(l2_reset_active),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_status(lsu_rsp_status),
    .cmt_rsp_valid(cmt_rsp_valid),
    .cmt_rsp_kind(cmt_rsp_kind),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_result(l2_rsp_result),
    .l2_miss_valid(l2_miss_valid),
    .l2_miss_type(l2_miss_type),
    .l2_fill_credit(l2_fill_credit),
    .l2_co_valid(l2_co_valid),
    .l2_co_kind(l2_co_kind)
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
  int resets_done = 0;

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

    if (agents_running) begin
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

      l2.step(l2_out, edge_count);
      cmt.step(cmt_out, edge_count);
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
      l2_req_valid <= l2.req_valid;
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
        if (!lsu.has_transactional_load()) begin
          gen_command_serial = command(chance(gen_abort_percent) ? OP_ABORT : OP_COMMIT);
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
    warm_up(0, 8);
    for (int tag = 0; tag < 4; tag++)
      for (int set = 0; set < SETS; set++)
        void'(store_word(make_addr(tag, set, random_range(0, 15)), random64()));
    wait_lsu_idle();
    wait_l2_idle();
    wait_edges(8);

    phase = 0;
    plain_left = random_range(8, 16);
    fresh_tag = 4;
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
          if (fresh_tag > 7)
            tb_error("workload ran out of clean lines for transactional stores");
          tx_left = random_range(18, 28);
          phase = 2;
        end
        2: if (tx_left <= 0)
          phase = 3;
        3: if (!lsu.has_transactional_load()) begin
          commit_serial = command(OP_COMMIT);
          phase = 4;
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

      // one request offered every cycle
      while (lsu.queue.size() < 3) begin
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
          line = make_line(random_range(0, 7), random_range(0, SETS - 1));
          request = make_request(1'b0, 1'b1, random_addr_in(line), 32'h0, 256'h0, 0);
          tx_left--;
        end else if (choice < 75) begin
          line = make_line(random_range(0, 3), random_range(0, SETS - 1));
          request = make_request(1'b1, 1'b0, line_base(line) + 52'(32 * random_range(0, 3)), 32'h0, random256(), 0);
          request.be = random_full_enables();
        end else begin
          line = make_line(random_range(0, 7), random_range(0, SETS - 1));
          if (phase >= 2 && line == tx_line)
            line = make_line(random_range(0, 3), random_range(0, SETS - 1));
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

    // a ONCE grant whose waiting stores need a clean, while castout credits are still held
    line_w = make_addr(21, 4, 0);
    l2.remote_tracked[line_of(line_w)] = 1;
    l2.fill_start_delay = 10;
    do_command(OP_BEGIN);
    void'(store_word(line_w, 64'h77));
    serial = store_word(line_w + 52'd8, 64'h78, 1'b1);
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

          // expected answer for the planned order
          access_first = offset <= -2;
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

    // a transactional store to a written line that a passing READ left in S sends OWN with its own words
    line = make_line(4, 2);
    do_command(OP_BEGIN);
    void'(store_word(line_base(line), 64'h0404, 1'b1));
    wait_lsu_idle();
    snoop_and_wait(SNOOP_READ, line, 16'h0020, RESULT_ACCEPT, 1, 0);
    void'(store_word(line_base(line) + 52'd16, 64'h0505, 1'b1));
    wait_lsu_idle();
    if (l2.last_miss_type[line] != MISS_OWN || l2.last_miss_mask[line] != 16'h0004)
      tb_error($sformatf("store to a written line in S sent miss type %0d mask %h, expected OWN with mask 0004",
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

    // a line granted ONCE leaves after the waiting accesses unless it is tracked
    line = make_line(110, 3);
    l2.remote_tracked[line] = 1;
    l2.fill_start_delay = 10;
    void'(load(line_base(line)));
    void'(load(line_base(line) + 52'd40));
    void'(load(line_base(line) + 52'd100));
    quiesce();
    void'(load(line_base(line) + 52'd8));
    quiesce();
    if (l2.miss_count[line] != 2)
      tb_error($sformatf("a line granted ONCE was kept: %0d misses", l2.miss_count[line]));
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
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
