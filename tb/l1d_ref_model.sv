package l1d_ref_model_pkg;
  import l1d_tb_pkg::*;

  localparam int EPOCH_OPEN = 1;
  localparam int EPOCH_COMMITTED = 2;
  localparam int EPOCH_ABORTED = 3;
  localparam int EPOCH_RESET = 4;

  localparam int CHECK_LOOSE = 0;
  localparam int CHECK_STRICT = 1;

  // an accepted request and what it must return
  typedef struct {
    lsu_request_t request;
    longint       serial;
    longint       accept_edge;
    int           epoch;
    bit           must_abort;
    bit [255:0]   rdata;
  } lsu_expect_t;

  typedef struct {
    longint     at_edge;
    line_addr_t line;
    bit [15:0]  read_words;
    bit [15:0]  write_words;
  } track_update_t;

  typedef struct {
    int         id;
    bit [1:0]   snoop_type;
    int         set;
    int         way;
    bit [15:0]  mask;
    bit [31:0]  payload;
    int         check;
    bit         retry;
    int         expect_result;
    int         expect_tracked;
    int         expect_data;
    bit         target_valid;
    line_addr_t target_line;
    bit         target_given_up;
    longint     present_edge;
    longint     accept_edge;
    longint     answer_edge;
    bit         result;
    bit         tracked;
    bit         data;
    bit         answered;
  } snoop_t;

  typedef struct {
    bit [7:0]  code;
    bit [51:0] addr;
    bit [51:0] other_addr;
  } notice_expect_t;

  typedef struct {
    longint     deadline;
    string      message;
  } resolution_t;

  typedef struct {
    line_addr_t line;
    bit [127:0] bytes;
    line_t      old_data;
  } plain_wait_t;

  typedef struct {
    longint     at_edge;
    line_addr_t line;
    bit         read_conflict;
    bit         write_conflict;
    bit         evict;
    longint     serial;
  } abort_candidate_t;

  class l1d_ref_model;
    // memory as the core sees it, and the committed copy of lines with transactional stores
    line_t image[line_addr_t];
    line_t undo[line_addr_t];
    bit [127:0] tx_bytes[line_addr_t];
    bit [127:0] plain_bytes[line_addr_t];
    plain_wait_t plain_waits[longint];

    // transaction state after the last answer or notice
    int depth = 0;
    bit [7:0] aborted_code = 0;
    int epoch = 0;
    int epoch_counter = 0;
    int epoch_state[int];
    int epoch_dropped[int];
    bit [7:0] notice_expected = 0;
    longint notice_deadline = 0;
    bit [1:0] command_queue[$];
    int commits_accepted = 0;
    int notices = 0;

    // tracking of the open transaction
    bit [15:0] settled_read[line_addr_t];
    bit [15:0] settled_write[line_addr_t];
    track_update_t recent[$];
    track_update_t pending[longint];
    track_update_t waiting[longint];
    bit [15:0] written_before[longint];

    // snoop checking
    int reject_limit = 4;
    bit [15:0] modes = 0;
    int reject_count = 0;
    bit count_known = 1;
    abort_candidate_t candidates[$];
    resolution_t resolutions[$];
    string commit_required[$];
    notice_expect_t notice_expects[$];
    line_addr_t rolled_back[$];

    // lines regained by the command under way, in the order sent
    line_addr_t regain_order[$];

    // words of the last ONCE grant of a line that a store may write without a miss of its own:
    // those of an OWN or REGAIN miss, none for a READ
    bit [15:0] once_words[line_addr_t];

    // deliberate wrong expectation, to show that the bench fails
    longint flip_serial = -1;

    function line_t read_line(line_addr_t line);
      if (image.exists(line))
        return image[line];
      return initial_line(line);
    endfunction

    function line_t committed_line(line_addr_t line);
      if (undo.exists(line))
        return undo[line];
      return read_line(line);
    endfunction

    function bit in_transaction();
      return depth > 0 && aborted_code == 0;
    endfunction

    function bit committing();
      foreach (command_queue[i])
        if (command_queue[i] == OP_COMMIT || command_queue[i] == OP_ABORT)
          return 1'b1;
      return 1'b0;
    endfunction

    // requests

    function lsu_expect_t lsu_accept(lsu_request_t request, longint serial, longint at_edge);
      lsu_expect_t expect_record;
      line_addr_t line;
      line_t data;
      track_update_t update;

      line = line_of(request.addr);
      data = read_line(line);
      expect_record.request = request;
      expect_record.serial = serial;
      expect_record.accept_edge = at_edge;
      expect_record.epoch = request.tx ? epoch : 0;
      expect_record.must_abort = request.tx && !in_transaction();
      expect_record.rdata = '0;
      if (request.tx && depth == 0 && aborted_code == 0)
        tb_error($sformatf("bench: transactional request %0d outside a transaction", serial));

      if (!request.store) begin
        expect_record.rdata = rotate_block(block_of(data, request.addr), request.addr[4:0]);
        if (serial == flip_serial)
          expect_record.rdata[0] = ~expect_record.rdata[0];
      end

      if (request.store && !expect_record.must_abort) begin
        if (request.tx) begin
          if (!undo.exists(line)) begin
            undo[line] = data;
            tx_bytes[line] = '0;
          end
          for (int i = 0; i < 32; i++)
            if (request.be[i])
              tx_bytes[line][32 * request.addr[6:5] + i] = 1'b1;
        end else if (undo.exists(line)) begin
          // a plain store to a written line aborts the transaction (code 10) and outlives the rollback
          abort_candidate_t candidate;
          undo[line] = merge_store(undo[line], request.addr, request.be, request.wdata);
          if (!plain_bytes.exists(line))
            plain_bytes[line] = '0;
          for (int i = 0; i < 32; i++)
            if (request.be[i])
              plain_bytes[line][32 * request.addr[6:5] + i] = 1'b1;
          candidate.at_edge = at_edge;
          candidate.line = line;
          candidate.read_conflict = 1'b0;
          candidate.write_conflict = 1'b1;
          candidate.evict = 1'b0;
          candidate.serial = serial;
          candidates.push_back(candidate);
        end
        if (!request.tx) begin
          plain_wait_t plain_wait;
          plain_wait.line = line;
          plain_wait.bytes = '0;
          for (int i = 0; i < 32; i++)
            plain_wait.bytes[32 * request.addr[6:5] + i] = request.be[i];
          plain_wait.old_data = data;
          plain_waits[serial] = plain_wait;
        end
        image[line] = merge_store(data, request.addr, request.be, request.wdata);
      end

      update.at_edge = at_edge;
      update.line = line;
      update.read_words = request.store ? 16'h0 : load_words(request.addr);
      update.write_words = request.store ? store_words(request.addr, request.be) : 16'h0;
      waiting[serial] = update;
      begin
        bit [15:0] read_words, write_words, read_any, write_any;
        tracking_at(line, at_edge, read_words, write_words, read_any, write_any);
        written_before[serial] = write_words;
      end

      if (request.tx && !expect_record.must_abort) begin
        update.at_edge = at_edge;
        update.line = line;
        update.read_words = request.store ? 16'h0 : load_words(request.addr);
        update.write_words = request.store ? store_words(request.addr, request.be) : 16'h0;
        pending[serial] = update;
      end
      return expect_record;
    endfunction

    function void lsu_response(lsu_expect_t expect_record, bit [1:0] status, bit [255:0] rdata, longint at_edge);
      string what;
      track_update_t update;
      what = $sformatf("%s %s %0d at %h (accepted edge %0d)", expect_record.request.tx ? "transactional" : "plain",
                       expect_record.request.store ? "store" : "load", expect_record.serial,
                       expect_record.request.addr, expect_record.accept_edge);

      plain_waits.delete(expect_record.serial);

      // a dropped request may have allocated a miss entry whose request still leaves
      if (status != STATUS_TX_ABORTED) begin
        waiting.delete(expect_record.serial);
        written_before.delete(expect_record.serial);
      end
      if (pending.exists(expect_record.serial)) begin
        update = pending[expect_record.serial];
        pending.delete(expect_record.serial);
        if (status == STATUS_OK && expect_record.epoch == epoch && epoch_state[epoch] == EPOCH_OPEN) begin
          update.at_edge = at_edge;
          recent.push_back(update);
        end
      end

      if (status > STATUS_TX_ABORTED) begin
        tb_error($sformatf("%s answered with status %0d", what, status));
        return;
      end

      if (status == STATUS_TX_ABORTED) begin
        if (!expect_record.request.tx) begin
          tb_error($sformatf("%s answered TX_ABORTED", what));
          return;
        end
        if (rdata != 0)
          tb_error($sformatf("%s answered TX_ABORTED with data %h", what, rdata));
        if (!expect_record.must_abort) begin
          if (epoch_state[expect_record.epoch] == EPOCH_COMMITTED)
            tb_error($sformatf("%s answered TX_ABORTED but its transaction committed", what));
          else if (epoch_state[expect_record.epoch] == EPOCH_OPEN)
            epoch_dropped[expect_record.epoch]++;
        end
        return;
      end

      if (expect_record.must_abort) begin
        tb_error($sformatf("%s answered OK in the ABORTED state, TX_ABORTED expected", what));
        return;
      end
      if (rdata != expect_record.rdata)
        tb_error($sformatf("%s returned %h, expected %h", what, rdata, expect_record.rdata));
      if (expect_record.request.store && once_words.exists(line_of(expect_record.request.addr)) &&
          (store_words(expect_record.request.addr, expect_record.request.be) &
           ~once_words[line_of(expect_record.request.addr)]) != 0)
        tb_error($sformatf("%s was served from a ONCE grant that covers only words %h", what,
                           once_words[line_of(expect_record.request.addr)]));
    endfunction

    // tracking as the snoop checker must see it at a decision edge

    function void settle(longint at_edge);
      while (recent.size() > 0 && recent[0].at_edge < at_edge - 16) begin
        track_update_t update;
        update = recent.pop_front();
        if (!settled_read.exists(update.line)) begin
          settled_read[update.line] = 0;
          settled_write[update.line] = 0;
        end
        settled_read[update.line] |= update.read_words;
        settled_write[update.line] |= update.write_words;
      end
    endfunction

    function void tracking_at(line_addr_t line, longint at_edge, output bit [15:0] read_words,
                              output bit [15:0] write_words, output bit [15:0] read_any,
                              output bit [15:0] write_any);
      read_words = settled_read.exists(line) ? settled_read[line] : 16'h0;
      write_words = settled_write.exists(line) ? settled_write[line] : 16'h0;
      read_any = read_words;
      write_any = write_words;
      foreach (recent[i])
        if (recent[i].line == line) begin
          if (recent[i].at_edge <= at_edge) begin
            read_words |= recent[i].read_words;
            write_words |= recent[i].write_words;
          end
          read_any |= recent[i].read_words;
          write_any |= recent[i].write_words;
        end
      foreach (pending[serial])
        if (pending[serial].line == line) begin
          read_any |= pending[serial].read_words;
          write_any |= pending[serial].write_words;
        end
    endfunction

    function bit line_tracked(line_addr_t line);
      bit [15:0] read_words, write_words, read_any, write_any;
      if (!in_transaction())
        return 1'b0;
      tracking_at(line, now_edge, read_words, write_words, read_any, write_any);
      return (read_any | write_any) != 0;
    endfunction

    // tracking of requests that have been answered, without those still in flight
    function bit line_tracked_answered(line_addr_t line);
      bit [15:0] read_words, write_words, read_any, write_any;
      if (!in_transaction())
        return 1'b0;
      tracking_at(line, now_edge, read_words, write_words, read_any, write_any);
      return (read_words | write_words) != 0;
    endfunction

    function bit [15:0] write_set(line_addr_t line);
      bit [15:0] read_words, write_words, read_any, write_any;
      tracking_at(line, now_edge, read_words, write_words, read_any, write_any);
      return write_any;
    endfunction

    function void clear_tracking();
      settled_read.delete();
      settled_write.delete();
      recent.delete();
      pending.delete();
      candidates.delete();
    endfunction

    function bit conflicts(bit [1:0] snoop_type, bit [15:0] mask, bit [15:0] read_words, bit [15:0] write_words);
      case (snoop_type)
        SNOOP_READ: return (mask & write_words) != 0;
        SNOOP_WRITE: return (mask & (read_words | write_words)) != 0;
        SNOOP_EVICT: return (read_words | write_words) != 0;
        default: return 1'b0;
      endcase
    endfunction

    // transactions

    function void start_epoch();
      epoch_counter++;
      epoch = epoch_counter;
      epoch_state[epoch] = EPOCH_OPEN;
      epoch_dropped[epoch] = 0;
      reject_count = 0;
      count_known = 1'b1;
      undo.delete();
      tx_bytes.delete();
      plain_bytes.delete();
      clear_tracking();
    endfunction

    function void end_resolutions();
      resolutions.delete();
    endfunction

    // SR-5: the REGAIN misses of one commit name strictly ascending lines. The sequence starts
    // again when a command is answered, at a rollback and at reset. Nothing else in the commit
    // restarts it: a new round looks only above the lines already secured, and a secured line
    // is not lost again without an abort. A line that a snoop took during its own REGAIN's fetch,
    // before it was secured, is regained again next.
    function void regain_sent(line_addr_t line, string what, bit lost_in_fetch = 0);
      if (lost_in_fetch && regain_order.size() > 0 && regain_order[$] == line)
        trace($sformatf("%s: the line was taken during its REGAIN's fetch", what));
      else if (line inside {regain_order})
        tb_error($sformatf("%s: the line is regained twice in one commit, so a snoop took it after it was secured",
                           what));
      else if (regain_order.size() > 0 && regain_order[$] > line)
        tb_error($sformatf("%s: REGAIN after line %h, not in ascending order", what, line_base(regain_order[$])));
      regain_order.push_back(line);
    endfunction

    function void rollback();
      regain_order.delete();
      foreach (commit_required[i])
        tb_error({commit_required[i], ", and the transaction then aborted"});
      commit_required.delete();
      foreach (undo[line]) begin
        image[line] = undo[line];
        rolled_back.push_back(line);
      end
      undo.delete();
      tx_bytes.delete();
      plain_bytes.delete();
      if (epoch != 0 && epoch_state[epoch] == EPOCH_OPEN)
        epoch_state[epoch] = EPOCH_ABORTED;
      depth = 0;
      reject_count = 0;
      clear_tracking();
      end_resolutions();
    endfunction

    function void commit();
      if (epoch_dropped[epoch] != 0)
        tb_error($sformatf("transaction %0d committed after %0d of its requests were answered TX_ABORTED",
                           epoch, epoch_dropped[epoch]));
      epoch_state[epoch] = EPOCH_COMMITTED;
      commit_required.delete();
      undo.delete();
      tx_bytes.delete();
      plain_bytes.delete();
      depth = 0;
      clear_tracking();
      end_resolutions();
    endfunction

    function bit block_code(bit [7:0] code);
      return code inside {8'd7, 8'd8, 8'd9, 8'd10, 8'd13, 8'd14, 8'd15, 8'd16};
    endfunction

    function void expect_notice(bit [7:0] code, bit [51:0] addr);
      expect_notice_either(code, addr, addr);
    endfunction

    // for an abort that requests of two lines can meet first
    function void expect_notice_either(bit [7:0] code, bit [51:0] addr, bit [51:0] other_addr);
      notice_expect_t expect_entry;
      expect_entry.code = code;
      expect_entry.addr = addr;
      expect_entry.other_addr = other_addr;
      notice_expects.push_back(expect_entry);
    endfunction

    function void check_abort_address(bit [7:0] code, bit [51:0] addr);
      bit found;
      if (notice_expects.size() > 0) begin
        if (notice_expects[0].code != code || !(addr inside {notice_expects[0].addr, notice_expects[0].other_addr}))
          tb_error($sformatf("abort notice %0d at %h, expected %0d at %h%s", code, addr,
                             notice_expects[0].code, notice_expects[0].addr,
                             notice_expects[0].other_addr == notice_expects[0].addr ? ""
                               : $sformatf(" or %h", notice_expects[0].other_addr)));
        void'(notice_expects.pop_front());
        return;
      end
      case (code)
        8'd9, 8'd10, 8'd16: begin
          found = 0;
          foreach (candidates[i])
            if (line_base(candidates[i].line) == addr &&
                ((code == 16 && candidates[i].evict) || (code == 10 && candidates[i].write_conflict) ||
                 (code == 9 && candidates[i].read_conflict)))
              found = 1;
          if (!found)
            tb_error($sformatf("abort notice %0d at %h matches no conflicting snoop", code, addr));
        end
        8'd7, 8'd8: begin
          // a commit whose REGAIN finds no free miss entry, while it holds one itself, aborts with code 8
          // on the line to regain, which the transaction has written
          if (!(code == 8 && committing() && addr[6:0] == 0 && settled_write.exists(addr[51:7]) &&
                settled_write[addr[51:7]] != 0))
            tb_error($sformatf("unexpected overflow abort %0d at %h", code, addr));
        end
        8'd13: begin
          if (addr != 0)
            tb_error($sformatf("nesting abort with address %h", addr));
        end
        default: tb_error($sformatf("unexpected abort notice %0d at %h", code, addr));
      endcase
    endfunction

    function void infer_abort(bit [7:0] code, bit [1:0] op);
      if (!block_code(code) || code == 13) begin
        tb_error($sformatf("%s answered with reason %0d", op_name(op), code));
        return;
      end
      rollback();
      aborted_code = code;
      notice_expected = code;
      notice_deadline = now_edge + 400;
    endfunction

    function void cmt_accept(bit [1:0] op);
      if (op == OP_COMMIT)
        commits_accepted++;
      command_queue.push_back(op);
    endfunction

    function void cmt_response(bit kind, bit [7:0] reason, bit [51:0] addr);
      bit [1:0] op;
      if (kind == KIND_NOTICE) begin
        notices++;
        handle_notice(reason, addr);
        return;
      end

      if (command_queue.size() == 0) begin
        tb_error($sformatf("ANSWER %0d with no command outstanding", reason));
        return;
      end
      op = command_queue.pop_front();
      regain_order.delete();
      if (addr != 0)
        tb_error($sformatf("ANSWER to %s carries address %h", op_name(op), addr));

      if (aborted_code != 0) begin
        if (op == OP_ACK) begin
          if (reason != 0)
            tb_error($sformatf("ACK answered with reason %0d", reason));
          if (notice_expected != 0)
            tb_error("bench: ACK sent before the notice");
          aborted_code = 0;
        end else if (reason != aborted_code)
          tb_error($sformatf("%s in the ABORTED state answered %0d, expected the abort code %0d",
                             op_name(op), reason, aborted_code));
        return;
      end

      case (op)
        OP_BEGIN: begin
          if (depth == 16)
            tb_error($sformatf("BEGIN at depth 16 answered %0d, expected NOTICE 13 only", reason));
          else if (reason != 0)
            infer_abort(reason, op);
          else begin
            depth++;
            if (depth == 1)
              start_epoch();
          end
        end
        OP_COMMIT: begin
          if (reason != 0)
            infer_abort(reason, op);
          else if (depth > 1)
            depth--;
          else if (depth == 1)
            commit();
        end
        OP_ABORT: begin
          if (reason != 0)
            infer_abort(reason, op);
          else if (depth > 0)
            rollback();
        end
        default: begin
          if (reason != 0)
            tb_error($sformatf("ACK outside the ABORTED state answered %0d", reason));
        end
      endcase
    endfunction

    function void handle_notice(bit [7:0] reason, bit [51:0] addr);
      if (!block_code(reason)) begin
        tb_error($sformatf("NOTICE with reason %0d", reason));
        return;
      end

      if (notice_expected != 0) begin
        if (reason != notice_expected)
          tb_error($sformatf("NOTICE %0d after an answer that gave abort code %0d", reason, notice_expected));
        notice_expected = 0;
        check_abort_address(reason, addr);
        return;
      end

      if (aborted_code != 0) begin
        tb_error($sformatf("second NOTICE %0d in the ABORTED state", reason));
        return;
      end

      if (reason == 13) begin
        if (command_queue.size() == 0 || command_queue[0] != OP_BEGIN || depth != 16)
          tb_error("NOTICE 13 without a BEGIN at depth 16");
        else begin
          void'(command_queue.pop_front());
          regain_order.delete();
        end
      end else if (depth == 0)
        tb_error($sformatf("NOTICE %0d with no transaction open", reason));

      check_abort_address(reason, addr);
      rollback();
      aborted_code = reason;
    endfunction

    // snoops and configuration packets

    function void require_resolution(longint deadline, string message);
      resolution_t entry;
      entry.deadline = deadline;
      entry.message = message;
      resolutions.push_back(entry);
    endfunction

    function void snoop_answer(ref snoop_t snoop);
      bit [15:0] read_words, write_words, read_any, write_any;
      bit conflict_now, conflict_maybe, open, tracked_now;
      bit [7:0] code;
      int expect_result, expect_tracked, expect_data;
      string what;

      what = $sformatf("%s snoop %0d to set %0d way %0d mask %h (line %h)", snoop_name(snoop.snoop_type),
                       snoop.id, snoop.set, snoop.way, snoop.mask, snoop.target_valid ? line_base(snoop.target_line) : 52'h0);

      if (snoop.snoop_type == SNOOP_CONFIG) begin
        if (snoop.result != RESULT_ACCEPT || snoop.tracked || snoop.data)
          tb_error($sformatf("CONFIG packet %h answered result %0d tracked %0d data %0d", snoop.payload,
                             snoop.result, snoop.tracked, snoop.data));
        case (snoop.payload[31:24])
          8'd0: reject_limit = int'(snoop.payload[7:0]);
          8'd1: modes = {15'd0, snoop.payload[0]};
          default: ;
        endcase
        return;
      end

      open = in_transaction();
      if (snoop.target_valid && !snoop.target_given_up)
        tracking_at(snoop.target_line, snoop.answer_edge - 1, read_words, write_words, read_any, write_any);
      else begin
        read_words = 0;
        write_words = 0;
        read_any = 0;
        write_any = 0;
      end
      conflict_now = open && conflicts(snoop.snoop_type, snoop.mask, read_words, write_words);
      conflict_maybe = open && conflicts(snoop.snoop_type, snoop.mask, read_any, write_any);
      tracked_now = (read_words | write_words) != 0;
      if (snoop.snoop_type == SNOOP_EVICT)
        code = 16;
      else if ((snoop.mask & write_words) != 0)
        code = 10;
      else
        code = 9;

      if (conflict_maybe && snoop.result == RESULT_ACCEPT) begin
        abort_candidate_t candidate;
        candidate.at_edge = snoop.answer_edge;
        candidate.line = snoop.target_line;
        candidate.evict = snoop.snoop_type == SNOOP_EVICT;
        candidate.write_conflict = snoop.snoop_type != SNOOP_EVICT && (snoop.mask & write_any) != 0;
        candidate.read_conflict = snoop.snoop_type == SNOOP_WRITE && (snoop.mask & read_any) != 0;
        candidate.serial = -1;
        candidates.push_back(candidate);
      end

      // data never leaves a line with transactional writes, unless the commit cleared them first
      if (snoop.data && write_words != 0 && open) begin
        if (committing())
          commit_required.push_back($sformatf("%s took data from a line with transactional writes", what));
        else
          tb_error($sformatf("%s took data from a line with transactional writes", what));
      end
      if (snoop.result == RESULT_REJECT && snoop.data)
        tb_error($sformatf("%s rejected with data", what));

      if (snoop.check == CHECK_STRICT && !(snoop.result == RESULT_REJECT && !conflict_now)) begin
        expect_data = -1;
        if (!conflict_now) begin
          expect_result = RESULT_ACCEPT;
          expect_tracked = open && tracked_now;
          if (write_words != 0)
            expect_data = 0;
        end else if (!count_known) begin
          expect_result = -1;
          expect_tracked = -1;
        end else if (reject_count < reject_limit) begin
          expect_result = RESULT_REJECT;
          expect_tracked = 1;
          expect_data = 0;
        end else begin
          expect_result = RESULT_ACCEPT;
          expect_tracked = 0;
          if (write_words != 0)
            expect_data = 0;
          if (snoop.result == RESULT_ACCEPT)
            expect_notice(code, line_base(snoop.target_line));
        end
        if (!snoop.target_valid || snoop.target_given_up) begin
          expect_result = RESULT_ACCEPT;
          expect_tracked = 0;
          expect_data = snoop.target_given_up ? -1 : 0;
        end
        if (snoop.expect_result >= 0)
          expect_result = snoop.expect_result;
        if (snoop.expect_tracked >= 0)
          expect_tracked = snoop.expect_tracked;
        if (snoop.expect_data >= 0)
          expect_data = snoop.expect_data;
        if (expect_result >= 0 && int'(snoop.result) != expect_result)
          tb_error($sformatf("%s answered %s, expected %s", what, snoop.result ? "REJECT" : "ACCEPT",
                             expect_result ? "REJECT" : "ACCEPT"));
        if (expect_tracked >= 0 && int'(snoop.tracked) != expect_tracked)
          tb_error($sformatf("%s answered tracked %0d, expected %0d", what, snoop.tracked, expect_tracked));
        if (expect_data >= 0 && int'(snoop.data) != expect_data)
          tb_error($sformatf("%s answered data %0d, expected %0d", what, snoop.data, expect_data));
      end else begin
        // the answer must be explainable by some order of the accesses in flight
        if (snoop.result == RESULT_REJECT) begin
          if (!open && !committing())
            tb_error($sformatf("%s rejected with no transaction open", what));
          else if (!conflict_maybe && !(committing() && write_any != 0))
            tb_error($sformatf("%s rejected without a conflict", what));
          if (!snoop.tracked)
            tb_error($sformatf("%s rejected with tracked 0", what));
          if (conflict_now)
            reject_count++;
          else
            count_known = 1'b0;
        end else begin
          if (conflict_now)
            require_resolution(snoop.answer_edge + 400, $sformatf("%s conflicted and was accepted, no abort followed", what));
          else if (conflict_maybe)
            count_known = 1'b0;
          if (snoop.tracked && !(open && (read_any | write_any) != 0) && !committing())
            tb_error($sformatf("%s answered tracked 1 for a line that is not tracked", what));
          if (!snoop.tracked && open && tracked_now && !conflict_now)
            require_resolution(snoop.answer_edge + 400, $sformatf("%s answered tracked 0 for a tracked line", what));
        end
      end

      if (snoop.result == RESULT_REJECT && snoop.check == CHECK_STRICT && conflict_now)
        reject_count++;
    endfunction

    // castout data must never carry uncommitted bytes
    function void check_castout(bit [1:0] kind, line_addr_t line, line_t data);
      if (!undo.exists(line) || !in_transaction() || committing())
        return;
      // a byte of a plain store still waiting behind the transaction may hold its older value, and so may
      // a byte of an earlier plain store that has not been answered, which holds its value from before it
      for (int i = 0; i < 128; i++)
        if (tx_bytes[line][i] && !(plain_bytes.exists(line) && plain_bytes[line][i])
            && data[8*i +: 8] != undo[line][8*i +: 8]) begin
          bit unanswered;
          unanswered = 1'b0;
          foreach (plain_waits[serial])
            if (plain_waits[serial].line == line && plain_waits[serial].bytes[i]
                && plain_waits[serial].old_data[8*i +: 8] == data[8*i +: 8])
              unanswered = 1'b1;
          if (!unanswered) begin
            tb_error($sformatf("castout kind %0d of line %h carries uncommitted byte %0d", kind, line_base(line), i));
            return;
          end
        end
    endfunction

    // another core writes bytes of a line that this L1 gave up
    function void remote_write(line_addr_t line, bit [127:0] byte_mask, line_t data);
      line_t current;
      current = read_line(line);
      for (int i = 0; i < 128; i++)
        if (byte_mask[i]) begin
          current[8*i +: 8] = data[8*i +: 8];
          if (undo.exists(line))
            undo[line][8*i +: 8] = data[8*i +: 8];
        end
      image[line] = current;
    endfunction

    // The words of a request still waiting, as a miss mask must give them. A load or a store to a
    // written line that lost ownership sends OWN with the line's written words added: at least those
    // written before the request was accepted, and none outside the write set with the transaction's
    // stores in flight.
    function bit request_words(line_addr_t line, bit [15:0] mask, bit own, bit [15:0] written);
      foreach (waiting[serial])
        if (waiting[serial].line == line) begin
          bit [15:0] words, earlier;
          words = waiting[serial].read_words | waiting[serial].write_words;
          earlier = written_before.exists(serial) ? written_before[serial] : 16'h0;
          if (!own && waiting[serial].write_words == 0 && words == mask)
            return 1'b1;
          if (own && waiting[serial].write_words != 0 && words == mask)
            return 1'b1;
          if (own && written != 0 && ((words | earlier) & ~mask) == 0 && (mask & ~(words | written)) == 0)
            return 1'b1;
        end
      return 1'b0;
    endfunction

    function void block_reset(ref line_t l2_memory[line_addr_t]);
      waiting.delete();
      plain_waits.delete();
      written_before.delete();
      once_words.delete();
      image.delete();
      foreach (l2_memory[line])
        image[line] = l2_memory[line];
      undo.delete();
      tx_bytes.delete();
      plain_bytes.delete();
      if (epoch != 0 && epoch_state[epoch] == EPOCH_OPEN)
        epoch_state[epoch] = EPOCH_RESET;
      depth = 0;
      aborted_code = 0;
      notice_expected = 0;
      command_queue.delete();
      regain_order.delete();
      clear_tracking();
      end_resolutions();
      notice_expects.delete();
      commit_required.delete();
      reject_limit = 4;
      modes = 0;
      reject_count = 0;
      count_known = 1'b1;
    endfunction

    function void tick(longint at_edge);
      settle(at_edge);
      // A plain store that waits for a miss meets its written line in S3 and aborts long after its
      // acceptance, so its candidate is kept while the store waits.
      for (int i = candidates.size() - 1; i >= 0; i--)
        if (candidates[i].at_edge < at_edge - 400 && !waiting.exists(candidates[i].serial))
          candidates.delete(i);
      foreach (resolutions[i])
        if (resolutions[i].deadline < at_edge) begin
          tb_error(resolutions[i].message);
          resolutions.delete(i);
          break;
        end
      if (notice_expected != 0 && at_edge > notice_deadline) begin
        tb_error($sformatf("no NOTICE after an answer with abort code %0d", notice_expected));
        notice_expected = 0;
      end
    endfunction

    function void final_check();
      if (notice_expected != 0)
        tb_error($sformatf("NOTICE %0d never arrived", notice_expected));
      foreach (resolutions[i])
        tb_error(resolutions[i].message);
      foreach (notice_expects[i])
        tb_error($sformatf("expected NOTICE %0d at %h never arrived", notice_expects[i].code, notice_expects[i].addr));
      if (command_queue.size() != 0)
        tb_error($sformatf("%0d commands never answered", command_queue.size()));
    endfunction
  endclass

endpackage
