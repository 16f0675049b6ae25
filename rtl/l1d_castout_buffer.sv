module l1d_castout_buffer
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

  // castout channel to the l2
  output logic                              l2_co_valid,
  output logic [1:0]                        l2_co_beat,
  output logic [255:0]                      l2_co_data,
  output logic [44:0]                       l2_co_addr,
  output logic [1:0]                        l2_co_kind,
  input  logic                              l2_co_credit,

  // snoop data jobs from the snoop checker
  input  logic                              job_push_valid,
  input  logic [SET_BITS-1:0]               job_push_set,
  input  logic [WAY_BITS-1:0]               job_push_way,
  output logic [2:0]                        job_count,

  // victim castouts, cleans and once writebacks of the miss entries
  input  logic [ENTRIES-1:0]                entry_job_request,
  input  logic [ENTRIES-1:0][1:0]           entry_job_kind,
  input  logic [ENTRIES-1:0][44:0]          entry_line,
  input  logic [ENTRIES-1:0][SET_BITS-1:0]  entry_set,
  input  logic [ENTRIES-1:0][WAY_BITS-1:0]  entry_way,
  output logic                              job_start_valid,
  output logic [3:0]                        job_start_id,
  output logic                              job_read_done_valid,
  output logic [3:0]                        job_read_done_id,
  output logic                              job_sent_valid,
  output logic [3:0]                        job_sent_id,

  // array reads
  output logic                              read_request_valid,
  output logic [1:0]                        read_request_kind,
  output logic [SET_BITS-1:0]               read_request_set,
  output logic [WAY_BITS-1:0]               read_request_way,
  output logic [1:0]                        read_request_beat,
  input  logic                              read_request_taken,
  input  logic                              castout_data_valid,
  input  logic [255:0]                      castout_data,
  input  logic                              tag_done,
  input  logic [TAG_BITS-1:0]               tag_read_tag,

  // line checks
  input  logic                              snoop_capture_valid,
  input  logic [SET_BITS-1:0]               snoop_capture_set,
  input  logic [WAY_BITS-1:0]               snoop_capture_way,
  input  logic                              probe_valid,
  input  logic [SET_BITS-1:0]               probe_set,
  input  logic [WAY_BITS-1:0]               probe_way,
  output logic                              given_up,
  input  logic [SET_BITS-1:0]               fill_probe_set,
  input  logic [WAY_BITS-1:0]               fill_probe_way,
  output logic                              read_pending,
  output logic [SETS-1:0]                   set_busy
);

  // a pushed job is registered before it enters the queue, off the snoop's decision path; job_count
  // covers both
  logic                push_valid;
  logic [SET_BITS-1:0] push_set;
  logic [WAY_BITS-1:0] push_way;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= job_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_set <= job_push_set;
    push_way <= job_push_way;
  end

  // queued jobs
  logic [3:0][SET_BITS-1:0] queue_set;
  logic [3:0][WAY_BITS-1:0] queue_way;
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic [2:0]               queue_count;
  logic                     queue_pop;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push_valid} - {2'd0, queue_pop};
    end
  end

  assign job_count = queue_count + {2'd0, push_valid};

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_set[queue_write]  <= push_set;
      queue_way[queue_write]  <= push_way;
    end
  end

  logic [3:0] queue_live;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_live[i] = ({1'b0, 2'(i - int'(queue_read))} < queue_count);
    end
  end

  // entry request, round robin from the entry started last
  logic [3:0] entry_last_id;
  logic       entry_pick_valid;
  logic [3:0] entry_pick_id;

  always_comb begin
    entry_pick_valid = |entry_job_request;
    entry_pick_id    = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_job_request[i]) begin
        entry_pick_id = 4'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_job_request[i] & (4'(i) > entry_last_id)) begin
        entry_pick_id = 4'(i);
      end
    end
  end

  // job under way
  logic                job_active;
  logic [1:0]          job_kind;
  logic [SET_BITS-1:0] job_set;
  logic [WAY_BITS-1:0] job_way;
  logic                job_from_entry;
  logic [3:0]          job_entry;
  logic [2:0]          job_issued;
  logic [2:0]          job_arrived;
  logic [2:0]          job_sent;
  logic                job_tag_known;
  logic [44:0]         job_line;
  logic                job_start;
  logic                send;
  logic                last_send;

  assign queue_pop       = ~job_active & rst_n & (queue_count != 3'd0);
  assign job_start       = ~job_active & rst_n & (job_count == 3'd0) & entry_pick_valid;
  assign job_start_valid = job_start;
  assign job_start_id    = entry_pick_id;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      entry_last_id <= 4'd15;
    end else if (job_start) begin
      entry_last_id <= entry_pick_id;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      job_active <= 1'b0;
    end else if (queue_pop | job_start) begin
      job_active <= 1'b1;
    end else if (last_send) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_kind       <= CO_SNOOP_DATA;
      job_set        <= queue_set[queue_read];
      job_way        <= queue_way[queue_read];
      job_from_entry <= 1'b0;
    end else if (job_start) begin
      job_kind       <= entry_job_kind[entry_pick_id];
      job_set        <= entry_set[entry_pick_id];
      job_way        <= entry_way[entry_pick_id];
      job_from_entry <= 1'b1;
      job_entry      <= entry_pick_id;
    end
  end

  // cleans and once writebacks know their line, the others read its tag
  logic start_known;

  assign start_known = job_start & (entry_job_kind[entry_pick_id] != CO_CASTOUT);

  always_ff @(posedge clk) begin
    if (~rst_n | queue_pop | job_start) begin
      job_issued    <= {2'd0, start_known};
      job_arrived   <= 3'd0;
      job_sent      <= 3'd0;
      job_tag_known <= start_known;
    end else begin
      if (read_request_taken) begin
        job_issued <= job_issued + 3'd1;
      end
      if (castout_data_valid) begin
        job_arrived <= job_arrived + 3'd1;
      end
      if (send) begin
        job_sent <= job_sent + 3'd1;
      end
      if (tag_done) begin
        job_tag_known <= 1'b1;
      end
    end
  end

  logic line_clk;

  l1d_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start_known | tag_done),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (start_known) begin
      job_line <= entry_line[entry_pick_id];
    end else begin
      job_line <= {tag_read_tag, job_set};
    end
  end

  // array reads: the tag first, then the four beats
  assign read_request_valid = job_active & (job_issued != 3'd5);
  assign read_request_kind  = (job_issued == 3'd0) ? ARRAY_TAG_READ : ARRAY_CASTOUT_READ;
  assign read_request_set   = job_set;
  assign read_request_way   = job_way;
  assign read_request_beat  = 2'(job_issued - 3'd1);

  assign job_read_done_valid = job_active & job_from_entry & castout_data_valid & (job_arrived == 3'd3);
  assign job_read_done_id    = job_entry;

  // line storage, one gated slot a beat
  logic [3:0][255:0] slot_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (castout_data_valid & (job_arrived == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= castout_data;
    end

    assign slot_data[slot] = data;
  end

  // castout credits
  logic       credit_pulse;
  logic [4:0] credits;

  always_ff @(posedge clk) begin
    credit_pulse <= l2_co_credit;
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credits <= 5'd0;
    end else begin
      credits <= credits + {4'd0, credit_pulse & ~capture_in_reset} - {4'd0, send};
    end
  end

  // beats leave in order, one a cycle
  // a beat of a snoop's set and way is held in the snoop's mask read cycle, so that none is on l2_co in
  // the decision cycle, and in the decision cycle, so that none goes out beside the answer. The first
  // compare takes the capture registers, because snoop_next carries the once check's entry pick.
  logic snoop_hold;

  assign snoop_hold = (snoop_capture_valid & (job_set == snoop_capture_set) & (job_way == snoop_capture_way))
                    | (probe_valid & (job_set == probe_set) & (job_way == probe_way));
  assign send       = job_active & job_tag_known & (job_sent < job_arrived) & (credits != 5'd0) & ~snoop_hold;
  assign last_send = send & (job_sent == 3'd3);

  assign job_sent_valid = last_send & job_from_entry;
  assign job_sent_id    = job_entry;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      l2_co_valid <= 1'b0;
    end else begin
      l2_co_valid <= ready_rst_n & send;
    end
  end

  logic output_clk;

  l1d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_co_beat <= job_sent[1:0];
    l2_co_data <= slot_data[job_sent[1:0]];
    l2_co_addr <= job_line;
    l2_co_kind <= job_kind;
  end

  // line checks against the job and the queue
  always_comb begin
    given_up     = job_active & (job_kind == CO_CASTOUT) & (job_set == probe_set) & (job_way == probe_way);
    read_pending = job_active & (job_arrived != 3'd4) & (job_set == fill_probe_set) & (job_way == fill_probe_way);
    set_busy     = '0;
    if (job_active) begin
      set_busy[job_set] = 1'b1;
    end
    if (push_valid) begin
      set_busy[push_set] = 1'b1;
      if ((push_set == fill_probe_set) & (push_way == fill_probe_way)) begin
        read_pending = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (queue_live[i]) begin
        if ((queue_set[i] == fill_probe_set) & (queue_way[i] == fill_probe_way)) begin
          read_pending = 1'b1;
        end
        set_busy[queue_set[i]] = 1'b1;
      end
    end
  end

  // the snoop checker only pushes a job that has room
  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && (queue_count == 3'd4)));

  // beats leave only after they were read
  assert property (@(posedge clk) disable iff (!rst_n) send |-> (job_sent < job_arrived));

endmodule
