package l1d_commit_agent_pkg;
  import l1d_tb_pkg::*;
  import l1d_ref_model_pkg::*;

  typedef struct {
    bit        rst_n;
    bit        req_ready;
    bit        rsp_valid;
    bit        rsp_kind;
    bit [7:0]  rsp_reason;
    bit [51:0] rsp_addr;
  } commit_outputs_t;

  typedef struct {
    bit        done;
    bit        dropped;
    bit        kind;
    bit [7:0]  reason;
    longint    accept_edge;
    longint    answer_edge;
  } commit_result_t;

  typedef struct {
    bit [7:0]  reason;
    bit [51:0] addr;
    longint    at_edge;
  } notice_t;

  class l1d_commit_agent;
    l1d_ref_model model;

    bit [1:0] queue[$];
    longint queue_serial[$];
    longint queue_not_before[$];
    bit valid = 0;
    bit [1:0] op = 0;
    longint current_serial = 0;
    longint serial_counter = 0;

    longint outstanding_serial[$];
    bit [1:0] outstanding_op[$];
    commit_result_t results[longint];
    notice_t notices[$];
    longint reset_edge = -10;

    // nesting in the core's program order, counted at the transfers
    int nesting = 0;
    bit outermost[longint];
    longint last_notice_edge = -10;

    function new(l1d_ref_model model_handle);
      model = model_handle;
    endfunction

    function longint push(bit [1:0] command, longint not_before = 0);
      serial_counter++;
      queue.push_back(command);
      queue_serial.push_back(serial_counter);
      queue_not_before.push_back(not_before);
      results[serial_counter] = '{default: 0};
      return serial_counter;
    endfunction

    function bit idle();
      return queue.size() == 0 && !valid && outstanding_serial.size() == 0;
    endfunction

    function void block_reset(longint at_edge);
      foreach (outstanding_serial[i])
        results[outstanding_serial[i]].dropped = 1;
      foreach (queue_serial[i])
        results[queue_serial[i]].dropped = 1;
      if (valid)
        results[current_serial].dropped = 1;
      valid = 0;
      queue.delete();
      queue_serial.delete();
      queue_not_before.delete();
      outstanding_serial.delete();
      outstanding_op.delete();
      nesting = 0;
      reset_edge = at_edge;
    endfunction

    function bit outermost_commit_waits();
      foreach (outstanding_serial[i])
        if (outstanding_op[i] == OP_COMMIT && outermost[outstanding_serial[i]])
          return 1'b1;
      return 1'b0;
    endfunction

    function void step(commit_outputs_t outputs, longint at_edge);
      if (outputs.rsp_valid)
        trace($sformatf("cmt %s reason %0d addr %h", outputs.rsp_kind ? "NOTICE" : "ANSWER", outputs.rsp_reason,
                        outputs.rsp_addr));
      if (outputs.rsp_valid) begin
        if (at_edge <= reset_edge + 1 && outstanding_serial.size() == 0) begin
          // driven at the reset edge, dropped by the core
        end else if (outputs.rsp_kind == KIND_NOTICE) begin
          notice_t notice;
          notice.reason = outputs.rsp_reason;
          notice.addr = outputs.rsp_addr;
          notice.at_edge = at_edge;
          notices.push_back(notice);
          last_notice_edge = at_edge;
          if (outputs.rsp_reason == 8'd13 && outstanding_op.size() > 0 && outstanding_op[0] == OP_BEGIN &&
              model.depth == 16 && model.aborted_code == 0) begin
            longint serial;
            serial = outstanding_serial.pop_front();
            void'(outstanding_op.pop_front());
            results[serial].done = 1;
            results[serial].kind = KIND_NOTICE;
            results[serial].reason = outputs.rsp_reason;
            results[serial].answer_edge = at_edge;
          end
          model.cmt_response(outputs.rsp_kind, outputs.rsp_reason, outputs.rsp_addr);
        end else begin
          if (outstanding_serial.size() > 0) begin
            longint serial;
            serial = outstanding_serial.pop_front();
            void'(outstanding_op.pop_front());
            results[serial].done = 1;
            results[serial].kind = KIND_ANSWER;
            results[serial].reason = outputs.rsp_reason;
            results[serial].answer_edge = at_edge;
          end
          model.cmt_response(outputs.rsp_kind, outputs.rsp_reason, outputs.rsp_addr);
        end
      end

      if (valid && outputs.req_ready && outputs.rst_n) begin
        model.cmt_accept(op);
        trace($sformatf("cmt %s accepted", op_name(op)));
        outstanding_serial.push_back(current_serial);
        outstanding_op.push_back(op);
        results[current_serial].accept_edge = at_edge;
        case (op)
          OP_BEGIN: nesting++;
          OP_COMMIT: begin
            outermost[current_serial] = nesting == 1;
            if (nesting > 0)
              nesting--;
          end
          OP_ABORT: nesting = 0;
          default: ;
        endcase
        valid = 0;
      end

      // A command transferred at the edge of a NOTICE was sent before the core saw it, so the
      // notice ends the nesting after that command is counted.
      if (last_notice_edge == at_edge)
        nesting = 0;

      if (!valid && queue.size() > 0 && queue_not_before[0] <= at_edge + 1) begin
        op = queue.pop_front();
        current_serial = queue_serial.pop_front();
        void'(queue_not_before.pop_front());
        valid = 1;
      end
    endfunction

    function void watchdog(longint at_edge, int limit);
      if (outstanding_serial.size() > 0 && at_edge - results[outstanding_serial[0]].accept_edge > limit) begin
        tb_error($sformatf("%s accepted at edge %0d has no answer after %0d edges", op_name(outstanding_op[0]),
                           results[outstanding_serial[0]].accept_edge, limit));
        void'(outstanding_serial.pop_front());
        void'(outstanding_op.pop_front());
      end
    endfunction
  endclass

endpackage
