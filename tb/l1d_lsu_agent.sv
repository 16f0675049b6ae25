package l1d_lsu_agent_pkg;
  import l1d_tb_pkg::*;
  import l1d_ref_model_pkg::*;
  import l1d_l2_model_pkg::*;

  typedef struct {
    bit         rst_n;
    bit         req_ready;
    bit         rsp_valid;
    bit [7:0]   rsp_tag;
    bit [255:0] rsp_rdata;
    bit [1:0]   rsp_status;
  } lsu_outputs_t;

  typedef struct {
    lsu_expect_t expect_record;
    bit          settled_line;
  } lsu_outstanding_t;

  typedef struct {
    bit         done;
    bit         dropped;
    bit [1:0]   status;
    bit [255:0] rdata;
    longint     accept_edge;
    longint     answer_edge;
  } lsu_result_t;

  class l1d_lsu_agent;
    l1d_ref_model model;
    l1d_l2_model l2;

    lsu_request_t queue[$];
    longint queue_serial[$];
    longint queue_not_before[$];
    bit valid = 0;
    lsu_request_t current;
    longint current_serial = 0;
    bit [7:0] current_tag = 0;

    lsu_outstanding_t outstanding[int];
    int next_tag = 0;
    longint serial_counter = 0;
    longint gap_until = 0;
    lsu_result_t results[longint];
    longint reset_edge = -10;

    // stores wait in the queue while set, and loads behind them go ahead
    bit hold_stores = 0;

    // statistics and the load-hit bound
    longint accepted = 0;
    longint answered = 0;
    longint slow_until[line_addr_t];
    int hits_checked = 0;
    int worst_hit = 0;
    longint window_start = -1;
    longint window_end = -1;
    longint window_accepted = 0;

    function new(l1d_ref_model model_handle, l1d_l2_model l2_handle);
      model = model_handle;
      l2 = l2_handle;
    endfunction

    function longint push(lsu_request_t request, longint not_before = 0);
      serial_counter++;
      queue.push_back(request);
      queue_serial.push_back(serial_counter);
      queue_not_before.push_back(not_before);
      results[serial_counter] = '{default: 0};
      return serial_counter;
    endfunction

    function int pending();
      return queue.size() + (valid ? 1 : 0) + outstanding.num();
    endfunction

    function bit idle();
      return queue.size() == 0 && !valid && outstanding.num() == 0;
    endfunction

    function bit has_transactional();
      if (valid && current.tx)
        return 1'b1;
      foreach (queue[i])
        if (queue[i].tx)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit offering_store();
      return valid && current.store;
    endfunction

    function bit has_transactional_load();
      if (has_transactional())
        return 1'b1;
      foreach (outstanding[tag])
        if (outstanding[tag].expect_record.request.tx && !outstanding[tag].expect_record.request.store)
          return 1'b1;
      return 1'b0;
    endfunction

    // requests not yet offered
    function void drop_queued();
      foreach (queue_serial[i])
        results[queue_serial[i]].dropped = 1;
      queue.delete();
      queue_serial.delete();
      queue_not_before.delete();
    endfunction

    // the core's reset logic drops every request in flight
    function void block_reset(longint at_edge);
      foreach (outstanding[tag])
        results[outstanding[tag].expect_record.serial].dropped = 1;
      outstanding.delete();
      reset_edge = at_edge;
      if (valid && current.tx) begin
        results[current_serial].dropped = 1;
        valid = 0;
      end
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].tx) begin
          results[queue_serial[i]].dropped = 1;
          queue.delete(i);
          queue_serial.delete(i);
          queue_not_before.delete(i);
        end
    endfunction

    function void step(lsu_outputs_t outputs, longint at_edge);
      if (outputs.rsp_valid)
        take_response(outputs, at_edge);

      if (valid && outputs.req_ready && outputs.rst_n) begin
        lsu_outstanding_t entry;
        entry.expect_record = model.lsu_accept(current, current_serial, at_edge);
        trace($sformatf("accepted %s%s %0d tag %0d at %h be %h", current.tx ? "tx " : "", current.store ? "store" : "load",
                        current_serial, current_tag, current.addr, current.be));
        entry.settled_line = l2.line_settled(line_of(current.addr), at_edge);
        outstanding[int'(current_tag)] = entry;
        results[current_serial].accept_edge = at_edge;
        accepted++;
        if (at_edge >= window_start && at_edge < window_end)
          window_accepted++;
        valid = 0;
        gap_until = at_edge + current.gap;
      end

      if (!valid && queue.size() > 0 && at_edge >= gap_until && outstanding.num() < 200) begin
        int pick;
        pick = 0;
        if (hold_stores) begin
          pick = -1;
          foreach (queue[i])
            if (!queue[i].store) begin
              pick = i;
              break;
            end
        end
        if (pick >= 0 && queue_not_before[pick] <= at_edge + 1) begin
          int tag;
          tag = next_tag;
          while (outstanding.exists(tag))
            tag = (tag + 1) % 256;
          next_tag = (tag + 1) % 256;
          current = queue[pick];
          current_serial = queue_serial[pick];
          queue.delete(pick);
          queue_serial.delete(pick);
          queue_not_before.delete(pick);
          current_tag = 8'(tag);
          valid = 1;
        end
      end
    endfunction

    function void take_response(lsu_outputs_t outputs, longint at_edge);
      lsu_outstanding_t entry;
      lsu_expect_t expect_record;
      int latency;
      line_addr_t line;

      if (!outstanding.exists(int'(outputs.rsp_tag))) begin
        if (at_edge > reset_edge + 1)
          tb_error($sformatf("response with tag %0d that no outstanding request has", outputs.rsp_tag));
        return;
      end
      entry = outstanding[int'(outputs.rsp_tag)];
      trace($sformatf("response %0d status %0d", entry.expect_record.serial, outputs.rsp_status));
      outstanding.delete(int'(outputs.rsp_tag));
      expect_record = entry.expect_record;
      answered++;
      results[expect_record.serial].done = 1;
      results[expect_record.serial].status = outputs.rsp_status;
      results[expect_record.serial].rdata = outputs.rsp_rdata;
      results[expect_record.serial].answer_edge = at_edge;
      model.lsu_response(expect_record, outputs.rsp_status, outputs.rsp_rdata, at_edge);

      latency = int'(at_edge - expect_record.accept_edge);
      line = line_of(expect_record.request.addr);
      if (!expect_record.request.store && outputs.rsp_status == STATUS_OK && entry.settled_line &&
          (!l2.last_miss_edge.exists(line) || l2.last_miss_edge[line] < expect_record.accept_edge) &&
          (!slow_until.exists(line) || slow_until[line] < expect_record.accept_edge) &&
          !l2.snooped_since(line, expect_record.accept_edge - 4)) begin
        hits_checked++;
        if (latency > worst_hit)
          worst_hit = latency;
        if (latency > LOAD_HIT_BOUND)
          tb_error($sformatf("load hit %0d at %h took %0d cycles, bound %0d", expect_record.serial,
                             expect_record.request.addr, latency, LOAD_HIT_BOUND));
      end
      if (latency > LOAD_HIT_BOUND || outputs.rsp_status != STATUS_OK)
        slow_until[line] = at_edge;
    endfunction

    function void watchdog(longint at_edge, int limit);
      foreach (outstanding[tag])
        if (at_edge - outstanding[tag].expect_record.accept_edge > limit) begin
          tb_error($sformatf("request %0d at %h accepted at edge %0d has no response after %0d edges",
                             outstanding[tag].expect_record.serial, outstanding[tag].expect_record.request.addr,
                             outstanding[tag].expect_record.accept_edge, limit));
          outstanding.delete(tag);
          break;
        end
    endfunction
  endclass

endpackage
