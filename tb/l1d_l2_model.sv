package l1d_l2_model_pkg;
  import l1d_tb_pkg::*;
  import l1d_ref_model_pkg::*;

  // block outputs toward the L2, as sampled at an edge
  typedef struct {
    bit         rst_n;
    bit         req_ready;
    bit         rsp_valid;
    bit         rsp_result;
    bit         rsp_tracked;
    bit         rsp_data;
    bit         miss_valid;
    bit [44:0]  miss_addr;
    int         miss_way;
    bit [1:0]   miss_type;
    bit [3:0]   miss_id;
    bit [15:0]  miss_mask;
    bit         reset_active;
    bit         fill_credit;
    bit         co_valid;
    bit [1:0]   co_beat;
    bit [255:0] co_data;
    bit [44:0]  co_addr;
    bit [1:0]   co_kind;
  } l2_outputs_t;

  // what the L2 records of this L1 for one set and way
  typedef struct {
    bit         valid;
    bit         held;
    line_addr_t line;
    bit [1:0]   state;
    bit         fill_pending;
    int         entry;
    bit         tracked;
    bit         maybe_dropped;
    longint     fill_done_edge;
    longint     last_snoop_edge;
  } directory_entry_t;

  typedef struct {
    bit         valid;
    line_addr_t line;
    int         set;
    int         way;
    bit [1:0]   miss_type;
    bit [15:0]  mask;
    int         beats_sent;
    bit [1:0]   grant;
    line_t      data;
    longint     next_edge;
    longint     request_edge;
    bit         snooped_shared;
    bit         snooped_dropped;
  } miss_entry_t;

  typedef struct {
    longint     at_edge;
    int         entry;
    int         beat;
    line_addr_t line;
  } fill_event_t;

  typedef struct {
    line_addr_t line;
    longint     at_edge;
  } data_expect_t;

  class l1d_l2_model;
    l1d_ref_model model;
    line_t memory[line_addr_t];
    directory_entry_t directory[SETS * WAYS];
    miss_entry_t entries[16];

    // pins
    bit req_valid = 0;
    bit [1:0] req_type = 0;
    bit [SET_BITS-1:0] req_set = 0;
    bit [WAY_BITS-1:0] req_way = 0;
    bit [15:0] req_mask = 0;
    bit [31:0] req_payload = 0;
    bit miss_credit = 0;
    bit fill_valid = 0;
    bit [3:0] fill_id = 0;
    bit [1:0] fill_beat = 0;
    bit [255:0] fill_data = 0;
    bit [1:0] fill_state = 0;
    bit co_credit = 0;

    // credits
    longint miss_granted = 0;
    longint miss_used = 0;
    longint co_granted = 0;
    longint co_used = 0;
    int fill_credits = 0;
    int miss_target = 6;
    int co_target = 8;
    bit hold_miss_credits = 0;
    bit hold_co_credits = 0;
    bit hold_fills = 0;
    bit in_reset = 0;
    int resets_seen = 0;
    longint reset_fall_edge = -1;
    int fill_credits_since_reset = 0;
    bit fill_credit_check_pending = 0;

    // grants and beat timing
    int grant_s_percent = 0;
    int grant_once_percent = 0;
    int fill_start_delay = 1;
    int fill_gap_max = 0;
    int fill_spacing = 0;
    bit remote_tracked[line_addr_t];
    bit [1:0] forced_grant[line_addr_t];
    bit held_lines[line_addr_t];
    bit silent_drops_possible = 0;

    // snoops
    snoop_t snoop_queue[$];
    snoop_t presented;
    bit presenting = 0;
    snoop_t outstanding[$];
    snoop_t answered[int];
    int snoop_ids = 0;
    int random_snoop_percent = 0;
    int answers_at_bound = 0;

    // another core's store behind an accepted WRITE, applied when the snoop is accepted
    bit [15:0] remote_words[int];
    bit [63:0] remote_value[int];

    // Snoops of a way that refetches its own tracked line may also go after the miss, up to the last
    // fill beat, as another core's request that the refetch waits behind would send them.
    bit snoop_refetch = 0;

    // a queued snoop to a way whose fill has one beat left is transferred with that beat
    bit snoop_at_last_beat = 0;

    // castout intake
    bit co_active = 0;
    line_addr_t co_line;
    bit [1:0] co_kind;
    int co_beats = 0;
    line_t co_data;
    data_expect_t data_expects[$];

    // logs
    longint last_miss_edge[line_addr_t];
    int miss_count[line_addr_t];
    bit [1:0] last_miss_type[line_addr_t];
    bit [15:0] last_miss_mask[line_addr_t];
    int misses_seen = 0;
    int castouts_by_kind[4];
    longint last_castout_edge[line_addr_t];
    bit [1:0] last_castout_kind[line_addr_t];
    fill_event_t fill_log[$];
    line_addr_t regains[$];
    int regain_commit = 0;
    bit regain_taken_in_fetch[line_addr_t];

    // A victim whose tracking so far comes only from requests in flight is judged a few edges
    // later. A request that hit the line has answered by then, and one that missed has sent a
    // miss of its own for the line, so only the first case means a tracked line was replaced.
    localparam int REPLACED_WAIT = 6;
    line_addr_t replaced_lines[$];
    longint replaced_edges[$];
    string replaced_what[$];

    function new(l1d_ref_model model_handle);
      model = model_handle;
      foreach (directory[i])
        directory[i] = '{default: 0};
      foreach (entries[i])
        entries[i] = '{default: 0};
      foreach (castouts_by_kind[i])
        castouts_by_kind[i] = 0;
    endfunction

    function line_t read_memory(line_addr_t line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function int index_of(int set, int way);
      return set * WAYS + way;
    endfunction

    // a line that the L1 holds in a settled state, for the load-hit bound
    function bit line_settled(line_addr_t line, longint at_edge);
      int set;
      set = set_of_line(line);
      if (co_active && co_line == line)
        return 1'b0;
      foreach (data_expects[i])
        if (data_expects[i].line == line)
          return 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        directory_entry_t entry;
        entry = directory[index_of(set, way)];
        if (entry.valid && entry.held && entry.line == line && !entry.fill_pending &&
            (entry.state == GRANT_S || entry.state == GRANT_E) && !entry.maybe_dropped &&
            entry.fill_done_edge + 12 <= at_edge &&
            entry.last_snoop_edge + 6 <= at_edge)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit snooped_since(line_addr_t line, longint at_edge);
      int set;
      set = set_of_line(line);
      for (int way = 0; way < WAYS; way++)
        if (directory[index_of(set, way)].line == line && directory[index_of(set, way)].last_snoop_edge >= at_edge)
          return 1'b1;
      return 1'b0;
    endfunction

    function int find_way(line_addr_t line);
      int set;
      set = set_of_line(line);
      for (int way = 0; way < WAYS; way++)
        if (directory[index_of(set, way)].valid && directory[index_of(set, way)].line == line)
          return way;
      return -1;
    endfunction

    function bit holds(line_addr_t line);
      int way;
      way = find_way(line);
      return way >= 0 && directory[index_of(set_of_line(line), way)].held;
    endfunction

    // requests from the bench

    function int queue_snoop(bit [1:0] snoop_type, int set, int way, bit [15:0] mask, int check = CHECK_STRICT,
                             bit retry = 0, longint present_edge = 0);
      snoop_t snoop;
      snoop = '{default: 0};
      snoop.id = ++snoop_ids;
      snoop.snoop_type = snoop_type;
      snoop.set = set;
      snoop.way = way;
      snoop.mask = mask;
      snoop.check = check;
      snoop.retry = retry;
      snoop.expect_result = -1;
      snoop.expect_tracked = -1;
      snoop.expect_data = -1;
      snoop.present_edge = present_edge;
      snoop_queue.push_back(snoop);
      return snoop.id;
    endfunction

    function int queue_config(int register_number, int value);
      snoop_t snoop;
      snoop = '{default: 0};
      snoop.id = ++snoop_ids;
      snoop.snoop_type = SNOOP_CONFIG;
      snoop.payload = {8'(register_number), 8'h00, 16'(value)};
      snoop.expect_result = -1;
      snoop.expect_tracked = -1;
      snoop.expect_data = -1;
      snoop_queue.push_back(snoop);
      return snoop.id;
    endfunction

    function void set_expectation(int id, int result, int tracked, int data);
      foreach (snoop_queue[i])
        if (snoop_queue[i].id == id) begin
          snoop_queue[i].expect_result = result;
          snoop_queue[i].expect_tracked = tracked;
          snoop_queue[i].expect_data = data;
        end
    endfunction

    function bit snoop_done(int id);
      return answered.exists(id);
    endfunction

    function bit idle();
      if (snoop_queue.size() != 0 || presenting || outstanding.size() != 0 || data_expects.size() != 0 || co_active)
        return 1'b0;
      foreach (entries[i])
        if (entries[i].valid && !held_lines.exists(entries[i].line))
          return 1'b0;
      return 1'b1;
    endfunction

    // evict every line that the L1 may hold, so that memory can be compared
    function void queue_drain();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++)
          if (directory[index_of(set, way)].valid && !directory[index_of(set, way)].fill_pending)
            void'(queue_snoop(SNOOP_EVICT, set, way, 16'hffff, CHECK_LOOSE, 1'b1));
    endfunction

    function void compare_memory(string where);
      int mismatches;
      mismatches = 0;
      foreach (model.image[line])
        if (read_memory(line) != model.image[line]) begin
          mismatches++;
          if (mismatches <= 4)
            tb_error($sformatf("%s: L2 holds %h for line %h, expected %h", where, read_memory(line),
                               line_base(line), model.image[line]));
        end
      foreach (memory[line])
        if (!model.image.exists(line) && memory[line] != initial_line(line)) begin
          mismatches++;
          if (mismatches <= 4)
            tb_error($sformatf("%s: L2 line %h changed although no store reached it", where, line_base(line)));
        end
      if (mismatches > 4)
        tb_error($sformatf("%s: %0d lines differ in the L2", where, mismatches));
    endfunction

    // another core writes words of a line that this L1 does not hold
    function void remote_write(line_addr_t line, bit [15:0] words, bit [63:0] value);
      line_t data;
      bit [127:0] byte_mask;
      data = read_memory(line);
      byte_mask = '0;
      for (int word = 0; word < 16; word++)
        if (words[word]) begin
          data[64*word +: 64] = value ^ 64'(word);
          byte_mask[8*word +: 8] = 8'hff;
        end
      memory[line] = data;
      model.remote_write(line, byte_mask, data);
    endfunction

    // reset of the block: drop everything of this L1
    function void block_reset();
      replaced_lines.delete();
      replaced_edges.delete();
      replaced_what.delete();
      foreach (directory[i])
        directory[i] = '{default: 0};
      foreach (entries[i])
        entries[i] = '{default: 0};
      miss_granted = 0;
      miss_used = 0;
      co_granted = 0;
      co_used = 0;
      fill_credits = 0;
      presenting = 0;
      outstanding.delete();
      snoop_queue.delete();
      model.rolled_back.delete();
      co_active = 0;
      data_expects.delete();
      req_valid = 0;
      miss_credit = 0;
      co_credit = 0;
      fill_valid = 0;
      regains.delete();
      regain_taken_in_fetch.delete();
    endfunction

    // one edge: take what the block sent, then choose what to send

    function void step(l2_outputs_t outputs, longint at_edge);
      if (outputs.reset_active) begin
        if (!in_reset) begin
          trace("l2_reset_active seen");
          resets_seen++;
          block_reset();
        end
        in_reset = 1;
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        reset_fall_edge = at_edge;
        fill_credits_since_reset = 0;
        fill_credit_check_pending = 1;
      end
      while (replaced_lines.size() > 0 && replaced_edges[0] <= at_edge - REPLACED_WAIT) begin
        line_addr_t old_line;
        longint replaced_edge;
        string what;
        old_line = replaced_lines.pop_front();
        replaced_edge = replaced_edges.pop_front();
        what = replaced_what.pop_front();
        if (!(last_miss_edge.exists(old_line) && last_miss_edge[old_line] > replaced_edge) &&
            model.line_tracked_answered(old_line))
          tb_error($sformatf("%s replaces tracked line %h, which a request in flight tracked there", what,
                             line_base(old_line)));
      end
      while (model.rolled_back.size() > 0) begin
        int way;
        line_addr_t line;
        line = model.rolled_back.pop_front();
        way = find_way(line);
        if (way >= 0)
          directory[index_of(set_of_line(line), way)].maybe_dropped = 1;
      end
      if (fill_credit_check_pending && at_edge >= reset_fall_edge + 12) begin
        fill_credit_check_pending = 0;
        if (fill_credits_since_reset < FILL_BUFFER)
          tb_error($sformatf("only %0d fill credits within 12 edges after reset", fill_credits_since_reset));
      end

      if (outputs.rsp_valid)
        take_answer(outputs, at_edge);
      if (presenting && outputs.req_ready && outputs.rst_n) begin
        presented.accept_edge = at_edge;
        if (presented.snoop_type != SNOOP_CONFIG)
          directory[index_of(presented.set, presented.way)].last_snoop_edge = at_edge;
        if (remote_words.exists(presented.id))
          remote_write(presented.target_line, remote_words[presented.id], remote_value[presented.id]);
        outstanding.push_back(presented);
        presenting = 0;
      end
      foreach (outstanding[i])
        if (at_edge - outstanding[i].accept_edge > SNOOP_ANSWER_BOUND) begin
          tb_error($sformatf("%s packet %0d accepted at edge %0d has no answer after %0d edges",
                             snoop_name(outstanding[i].snoop_type), outstanding[i].id, outstanding[i].accept_edge,
                             SNOOP_ANSWER_BOUND));
          outstanding.delete(i);
          break;
        end
      if (outputs.co_valid)
        take_castout(outputs, at_edge);
      if (outputs.miss_valid)
        take_miss(outputs, at_edge);
      if (outputs.fill_credit) begin
        trace($sformatf("fill credit, L2 now holds %0d", fill_credits + 1));
        fill_credits++;
        fill_credits_since_reset++;
        if (fill_credits > FILL_BUFFER) begin
          tb_error($sformatf("the L2 holds %0d fill credits, more than the fill buffer", fill_credits));
          fill_credits = FILL_BUFFER;
        end
      end
      if (miss_credit)
        miss_granted++;
      if (co_credit)
        co_granted++;

      drive(at_edge);
    endfunction

    function void take_answer(l2_outputs_t outputs, longint at_edge);
      snoop_t snoop;
      int index;
      if (outstanding.size() == 0) begin
        tb_error("l2_rsp without an accepted packet");
        return;
      end
      snoop = outstanding.pop_front();
      trace($sformatf("answer %0d %s set %0d way %0d mask %h: result %0d tracked %0d data %0d", snoop.id,
                      snoop_name(snoop.snoop_type), snoop.set, snoop.way, snoop.mask, outputs.rsp_result,
                      outputs.rsp_tracked, outputs.rsp_data));
      if (at_edge - snoop.accept_edge > SNOOP_ANSWER_BOUND || at_edge - snoop.accept_edge < SNOOP_ANSWER_EDGES)
        tb_error($sformatf("answer to packet %0d %0d edges after acceptance", snoop.id, at_edge - snoop.accept_edge));
      if (at_edge - snoop.accept_edge == SNOOP_ANSWER_BOUND)
        answers_at_bound++;
      snoop.answer_edge = at_edge;
      snoop.result = outputs.rsp_result;
      snoop.tracked = outputs.rsp_tracked;
      snoop.data = outputs.rsp_data;
      snoop.answered = 1;
      model.snoop_answer(snoop);
      answered[snoop.id] = snoop;
      if (snoop.snoop_type == SNOOP_CONFIG)
        return;

      index = index_of(snoop.set, snoop.way);
      if (snoop.data) begin
        data_expect_t expect_entry;
        if (!snoop.target_valid)
          tb_error($sformatf("snoop %0d to a way with no line answered with data", snoop.id));
        expect_entry.line = snoop.target_line;
        expect_entry.at_edge = at_edge;
        data_expects.push_back(expect_entry);
      end
      if (snoop.target_valid && !snoop.target_given_up && directory[index].line == snoop.target_line &&
          !directory[index].fill_pending) begin
        if (snoop.result == RESULT_ACCEPT) begin
          if (snoop.snoop_type == SNOOP_READ) begin
            if (directory[index].held)
              directory[index].state = GRANT_S;
          end else
            directory[index].held = 0;
        end
        directory[index].tracked = snoop.tracked;
        directory[index].valid = directory[index].held || directory[index].tracked;
      end else if (snoop.target_valid && directory[index].fill_pending && directory[index].line == snoop.target_line &&
                   snoop.result == RESULT_ACCEPT && snoop.accept_edge > entries[directory[index].entry].request_edge) begin
        // accepted after the miss was sampled, so the line is installed as the snoop leaves it
        if (snoop.snoop_type == SNOOP_READ)
          entries[directory[index].entry].snooped_shared = 1;
        else
          entries[directory[index].entry].snooped_dropped = 1;
      end
      if (snoop.result == RESULT_REJECT && snoop.retry) begin
        snoop.present_edge = at_edge + random_range(3, 20);
        snoop.answered = 0;
        snoop.id = ++snoop_ids;
        snoop_queue.push_back(snoop);
      end
    endfunction

    function bit line_owned(line_addr_t line);
      int way;
      way = find_way(line);
      if (way < 0)
        return 1'b0;
      return directory[index_of(set_of_line(line), way)].held &&
             directory[index_of(set_of_line(line), way)].state inside {GRANT_E, GRANT_ONCE};
    endfunction

    function void take_castout(l2_outputs_t outputs, longint at_edge);
      if (co_used >= co_granted)
        tb_error($sformatf("castout beat with no castout credit (%0d used of %0d)", co_used, co_granted));
      co_used++;
      if (outputs.co_beat == 0) begin
        if (co_active)
          tb_error($sformatf("castout of line %h starts inside line %h", line_base(outputs.co_addr), line_base(co_line)));
        co_active = 1;
        co_line = outputs.co_addr;
        co_kind = outputs.co_kind;
        co_beats = 0;
      end else if (!co_active || int'(outputs.co_beat) != co_beats || co_line != outputs.co_addr ||
                   co_kind != outputs.co_kind) begin
        tb_error($sformatf("castout beat %0d of line %h kind %0d out of order", outputs.co_beat,
                           line_base(outputs.co_addr), outputs.co_kind));
        co_active = 0;
        return;
      end
      co_data[256 * outputs.co_beat +: 256] = outputs.co_data;
      co_beats++;
      if (co_beats == 4)
        finish_castout(at_edge);
    endfunction

    function void finish_castout(longint at_edge);
      int way;
      bit expected;
      int index;
      co_active = 0;
      expected = 0;
      trace($sformatf("castout kind %0d line %h complete", co_kind, line_base(co_line)));
      foreach (data_expects[i])
        if (data_expects[i].line == co_line) begin
          data_expects.delete(i);
          expected = 1;
          break;
        end
      if (co_kind == CO_SNOOP_DATA && !expected)
        tb_error($sformatf("SNOOP_DATA of line %h that no answer announced", line_base(co_line)));
      if (co_kind != CO_SNOOP_DATA && !expected && !line_owned(co_line))
        tb_error($sformatf("castout kind %0d of line %h that this L1 does not own", co_kind, line_base(co_line)));
      model.check_castout(co_kind, co_line, co_data);
      memory[co_line] = co_data;
      castouts_by_kind[co_kind]++;
      last_castout_edge[co_line] = at_edge;
      last_castout_kind[co_line] = co_kind;

      way = find_way(co_line);
      if (way >= 0) begin
        index = index_of(set_of_line(co_line), way);
        if (!directory[index].fill_pending && (co_kind == CO_CASTOUT || co_kind == CO_ONCE_WRITEBACK)) begin
          directory[index].held = 0;
          directory[index].valid = directory[index].tracked;
        end
      end
    endfunction

    function void take_miss(l2_outputs_t outputs, longint at_edge);
      int set, index, old_way;
      line_addr_t line;
      miss_entry_t entry;
      string what;

      line = outputs.miss_addr;
      set = set_of_line(line);
      what = $sformatf("miss %0d type %0d for line %h way %0d mask %h", outputs.miss_id, outputs.miss_type,
                       line_base(line), outputs.miss_way, outputs.miss_mask);
      misses_seen++;
      trace(what);
      if (miss_used >= miss_granted)
        tb_error($sformatf("%s with no miss credit (%0d used of %0d)", what, miss_used, miss_granted));
      miss_used++;
      if (entries[outputs.miss_id].valid)
        tb_error($sformatf("%s names an entry that is still waiting for its fill", what));
      if (outputs.miss_type == 2'd3)
        tb_error($sformatf("%s has type 3", what));
      if (outputs.miss_way >= WAYS)
        tb_error($sformatf("%s names way %0d", what, outputs.miss_way));
      if (outputs.miss_mask == 0)
        tb_error($sformatf("%s has an empty mask", what));
      if (outputs.miss_type == MISS_READ && !(outputs.miss_mask inside {16'h000f, 16'h00f0, 16'h0f00, 16'hf000}))
        tb_error($sformatf("%s: a load's mask is the 4 words of its beat", what));
      if (outputs.miss_type inside {MISS_READ, MISS_OWN} &&
          !model.request_words(line, outputs.miss_mask, outputs.miss_type == MISS_OWN, model.write_set(line)))
        tb_error($sformatf("%s: the mask is not the words of a %s waiting for the line", what,
                           outputs.miss_type == MISS_OWN ? "load or store" : "load"));
      if (outputs.miss_type == MISS_REGAIN) begin
        bit [15:0] written;
        written = model.write_set(line);
        if (outputs.miss_mask != written)
          tb_error($sformatf("%s: REGAIN mask differs from the write set %h", what, written));
        if (!model.committing() || model.commits_accepted != regain_commit)
          regains.delete();
        regain_commit = model.commits_accepted;
        regains.push_back(line);
        model.regain_sent(line, what, regain_taken_in_fetch.exists(line));
        regain_taken_in_fetch.delete(line);
      end
      if (co_active && co_line == line)
        tb_error($sformatf("%s sent while the line's castout is under way", what));

      index = index_of(set, outputs.miss_way);
      if (directory[index].fill_pending)
        tb_error($sformatf("%s names a way with a fill outstanding", what));
      if (directory[index].valid && directory[index].tracked && directory[index].line != line &&
          model.line_tracked(directory[index].line)) begin
        if (model.line_tracked_answered(directory[index].line))
          tb_error($sformatf("%s replaces tracked line %h", what, line_base(directory[index].line)));
        else begin
          replaced_lines.push_back(directory[index].line);
          replaced_edges.push_back(at_edge);
          replaced_what.push_back(what);
        end
      end

      old_way = -1;
      for (int way = 0; way < WAYS; way++)
        if (way != outputs.miss_way && directory[index_of(set, way)].valid && directory[index_of(set, way)].line == line)
          old_way = way;
      if (old_way >= 0) begin
        directory_entry_t old_entry;
        old_entry = directory[index_of(set, old_way)];
        if (old_entry.tracked && !old_entry.held && model.line_tracked(line))
          tb_error($sformatf("%s: the line keeps tracking in way %0d and must be filled there", what, old_way));
        else if (old_entry.held && old_entry.state != GRANT_ONCE && !old_entry.maybe_dropped && !silent_drops_possible)
          tb_error($sformatf("%s: the L1 already holds the line in way %0d", what, old_way));
        directory[index_of(set, old_way)] = '{default: 0};
      end

      // A snoop still waiting for l2_req_ready has not been offered, so it goes back to the
      // queue and waits for the fill like any later snoop to this way.
      if (presenting && presented.snoop_type != SNOOP_CONFIG && presented.set == set && presented.way == outputs.miss_way) begin
        snoop_queue.push_front(presented);
        presenting = 0;
      end

      // a snoop in flight to this way refers to the line given up, unless the same line is fetched again
      foreach (outstanding[i])
        if (outstanding[i].snoop_type != SNOOP_CONFIG && outstanding[i].set == set && outstanding[i].way == outputs.miss_way &&
            outstanding[i].target_line != line)
          outstanding[i].target_given_up = 1;

      directory[index].tracked = directory[index].line == line && directory[index].tracked;
      directory[index].valid = 1;
      directory[index].held = 0;
      directory[index].line = line;
      directory[index].fill_pending = 1;
      directory[index].entry = outputs.miss_id;

      entry = '{default: 0};
      entry.valid = 1;
      entry.line = line;
      entry.set = set;
      entry.way = outputs.miss_way;
      entry.miss_type = outputs.miss_type;
      entry.mask = outputs.miss_mask;
      entry.next_edge = at_edge + fill_start_delay + random_range(0, fill_gap_max);
      entry.request_edge = at_edge;
      entries[outputs.miss_id] = entry;

      model.once_words.delete(line);
      last_miss_edge[line] = at_edge;
      last_miss_type[line] = outputs.miss_type;
      last_miss_mask[line] = outputs.miss_mask;
      if (!miss_count.exists(line))
        miss_count[line] = 0;
      miss_count[line]++;
    endfunction

    function bit [1:0] choose_grant(miss_entry_t entry);
      if (remote_tracked.exists(entry.line))
        return GRANT_ONCE;
      if (forced_grant.exists(entry.line))
        return forced_grant[entry.line];
      if (chance(grant_once_percent))
        return GRANT_ONCE;
      if (entry.miss_type == MISS_READ && chance(grant_s_percent))
        return GRANT_S;
      return GRANT_E;
    endfunction

    function bit fill_ready(int id, longint at_edge);
      miss_entry_t entry;
      entry = entries[id];
      if (!entry.valid || entry.next_edge > at_edge || held_lines.exists(entry.line))
        return 1'b0;
      if (presenting && presented.snoop_type != SNOOP_CONFIG && presented.set == entry.set && presented.way == entry.way &&
          !(snoop_at_last_beat && entry.beats_sent == 3))
        return 1'b0;
      foreach (outstanding[i])
        if (outstanding[i].snoop_type != SNOOP_CONFIG && outstanding[i].set == entry.set && outstanding[i].way == entry.way)
          return 1'b0;
      if (entry.beats_sent == 0) begin
        if (co_active && co_line == entry.line)
          return 1'b0;
        foreach (data_expects[i])
          if (data_expects[i].line == entry.line)
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function void drive(longint at_edge);
      int candidates[$];
      int pick;
      fill_event_t fill_event;

      miss_credit = 0;
      co_credit = 0;
      fill_valid = 0;
      if (!hold_miss_credits && miss_granted - miss_used < miss_target)
        miss_credit = 1;
      if (!hold_co_credits && co_granted - co_used < co_target)
        co_credit = 1;

      // snoops and configuration packets
      if (!presenting && random_snoop_percent > 0 && snoop_queue.size() < 2 && chance(random_snoop_percent))
        queue_random_snoop();
      if (!presenting && snoop_queue.size() > 0 && snoop_queue[0].present_edge <= at_edge + 1) begin
        snoop_t snoop;
        int index;
        snoop = snoop_queue[0];
        index = index_of(snoop.set, snoop.way);
        if (snoop.snoop_type == SNOOP_CONFIG || !directory[index].fill_pending ||
            (snoop_refetch && directory[index].tracked) ||
            (snoop_at_last_beat && entries[directory[index].entry].beats_sent == 3)) begin
          void'(snoop_queue.pop_front());
          if (snoop.snoop_type != SNOOP_CONFIG) begin
            snoop.target_valid = directory[index].valid;
            snoop.target_line = directory[index].line;
            snoop.target_given_up = 0;
          end
          presented = snoop;
          presenting = 1;
        end
      end
      // fill beats
      if (!hold_fills && fill_credits > 0) begin
        for (int id = 0; id < 16; id++)
          if (fill_ready(id, at_edge))
            candidates.push_back(id);
        if (candidates.size() > 0) begin
          pick = candidates[random_range(0, candidates.size() - 1)];
          if (entries[pick].beats_sent == 0) begin
            entries[pick].grant = choose_grant(entries[pick]);
            entries[pick].data = read_memory(entries[pick].line);
            if (entries[pick].grant == GRANT_ONCE)
              model.once_words[entries[pick].line] = entries[pick].miss_type == MISS_READ ? 16'h0 : entries[pick].mask;
          end
          trace($sformatf("fill beat %0d entry %0d line %h state %0d", entries[pick].beats_sent, pick,
                          line_base(entries[pick].line), entries[pick].grant));
          fill_valid = 1;
          fill_id = 4'(pick);
          fill_beat = 2'(entries[pick].beats_sent);
          fill_data = entries[pick].data[256 * entries[pick].beats_sent +: 256];
          fill_state = entries[pick].grant;
          fill_credits--;
          fill_event.at_edge = at_edge;
          fill_event.entry = pick;
          fill_event.beat = entries[pick].beats_sent;
          fill_event.line = entries[pick].line;
          fill_log.push_back(fill_event);
          if (fill_log.size() > 64)
            void'(fill_log.pop_front());
          entries[pick].beats_sent++;
          entries[pick].next_edge = at_edge + 1 + fill_spacing + random_range(0, fill_gap_max);
          if (entries[pick].beats_sent == 4) begin
            int index;
            index = index_of(entries[pick].set, entries[pick].way);
            directory[index].fill_pending = 0;
            directory[index].held = 1;
            directory[index].state = entries[pick].grant;
            directory[index].fill_done_edge = at_edge + 1;
            // The requester of a ONCE grant counts as tracking the line until an answer says
            // otherwise, so its snoops go on after the line is written back or dropped.
            if (entries[pick].grant == GRANT_ONCE)
              directory[index].tracked = 1;
            if (entries[pick].snooped_dropped)
              directory[index].held = 0;
            else if (entries[pick].snooped_shared)
              directory[index].state = GRANT_S;
            if (entries[pick].miss_type == MISS_REGAIN && (entries[pick].snooped_dropped || entries[pick].snooped_shared))
              regain_taken_in_fetch[entries[pick].line] = 1;
            entries[pick].valid = 0;
          end
        end
      end

      req_valid = presenting;
      if (presenting) begin
        req_type = presented.snoop_type;
        req_set = SET_BITS'(presented.set);
        req_way = WAY_BITS'(presented.way);
        req_mask = presented.mask;
        req_payload = presented.payload;
      end
    endfunction

    function void queue_random_snoop();
      int set, way, index;
      bit [1:0] snoop_type;
      bit [15:0] mask;
      set = random_range(0, SETS - 1);
      way = random_range(0, WAYS - 1);
      index = index_of(set, way);
      if (!directory[index].valid || directory[index].fill_pending)
        return;
      case (random_range(0, 9))
        0, 1, 2, 3: snoop_type = SNOOP_READ;
        4, 5, 6, 7: snoop_type = SNOOP_WRITE;
        default: snoop_type = SNOOP_EVICT;
      endcase
      if (chance(50))
        mask = 16'hf << (4 * random_range(0, 3));
      else
        mask = 16'h1 << random_range(0, 15);
      void'(queue_snoop(snoop_type, set, way, mask, CHECK_LOOSE, 1'b1, 0));
    endfunction

    function void final_check();
      foreach (data_expects[i])
        tb_error($sformatf("snoop data of line %h announced at edge %0d never arrived", line_base(data_expects[i].line),
                           data_expects[i].at_edge));
      if (co_active)
        tb_error($sformatf("castout of line %h stopped after %0d beats", line_base(co_line), co_beats));
    endfunction
  endclass

endpackage
