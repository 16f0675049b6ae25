module l1d_fill_buffer (
  input  logic         clk,
  input  logic         ready_rst_n,
  input  logic         capture_in_reset,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill beats from the l2
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  input  logic [1:0]   l2_fill_state,
  output logic         l2_fill_credit,

  // beat entering the buffer
  output logic         push_valid,
  output logic [3:0]   push_id,
  output logic [1:0]   push_beat,
  output logic [1:0]   push_state,

  // oldest beat not yet issued
  output logic         candidate_valid,
  output logic [1:0]   candidate_slot,
  output logic [3:0]   candidate_id,
  output logic [1:0]   candidate_beat,
  output logic         candidate_alone,
  input  logic         candidate_taken,
  input  logic         candidate_dropped,

  // issued beat leaves when its array write is granted
  input  logic         written,
  input  logic [1:0]   data_select,
  output logic [255:0] select_data
);

  // boundary capture
  logic         capture_valid;
  logic [3:0]   capture_id;
  logic [1:0]   capture_beat;
  logic [255:0] capture_data;
  logic [1:0]   capture_state;

  always_ff @(posedge clk) begin
    capture_valid <= l2_fill_valid;
    capture_id    <= l2_fill_id;
    capture_beat  <= l2_fill_beat;
    capture_data  <= l2_fill_data;
    capture_state <= l2_fill_state;
  end

  // queue pointers
  logic       push;
  logic [1:0] write_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] leave_pointer;
  logic [2:0] unissued;
  logic       leave;

  assign push  = capture_valid & ~capture_in_reset & rst_n;

  assign push_valid = push;
  assign push_id    = capture_id;
  assign push_beat  = capture_beat;
  assign push_state = capture_state;
  assign leave = written | candidate_dropped;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      write_pointer <= 2'd0;
      issue_pointer <= 2'd0;
      leave_pointer <= 2'd0;
      unissued      <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (candidate_taken | candidate_dropped) begin
        issue_pointer <= issue_pointer + 2'd1;
      end
      if (leave) begin
        leave_pointer <= leave_pointer + 2'd1;
      end
      unissued <= unissued + {2'd0, push} - {2'd0, candidate_taken | candidate_dropped};
    end
  end

  // beat storage, one gated slot a beat
  logic [3:0][255:0] slot_data;
  logic [3:0][3:0]   slot_id;
  logic [3:0][1:0]   slot_beat;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;
    logic [3:0]   id;
    logic [1:0]   beat;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= capture_data;
      id    <= capture_id;
      beat  <= capture_beat;
    end

    assign slot_data[slot]  = data;
    assign slot_id[slot]    = id;
    assign slot_beat[slot]  = beat;
  end

  // id and beat of the slot at the issue pointer, kept in flops; the choice between staying and moving on
  // is made last, because candidate_taken comes late
  logic [1:0] issue_following;
  logic [3:0] stay_id;
  logic [3:0] following_id;
  logic [1:0] stay_beat;
  logic [1:0] following_beat;

  assign issue_following = issue_pointer + 2'd1;

  always_comb begin
    stay_id        = slot_id[issue_pointer];
    stay_beat      = slot_beat[issue_pointer];
    following_id   = slot_id[issue_following];
    following_beat = slot_beat[issue_following];
    if (push & (write_pointer == issue_pointer)) begin
      stay_id   = capture_id;
      stay_beat = capture_beat;
    end
    if (push & (write_pointer == issue_following)) begin
      following_id   = capture_id;
      following_beat = capture_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_taken | candidate_dropped) begin
      candidate_id   <= following_id;
      candidate_beat <= following_beat;
    end else begin
      candidate_id   <= stay_id;
      candidate_beat <= stay_beat;
    end
  end

  assign candidate_valid = unissued != 3'd0;
  assign candidate_slot  = issue_pointer;
  assign candidate_alone = issue_pointer == leave_pointer;

  assign select_data = slot_data[data_select];

  // fill credits: four once out of reset, then one for every beat that leaves
  logic [2:0] credits_owed;
  logic       credit_enable;
  logic       credit_send;

  assign credit_send = credit_enable & (credits_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credits_owed   <= 3'd4;
      credit_enable  <= 1'b0;
      l2_fill_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_owed + {2'd0, leave} - {2'd0, credit_send};
      credit_enable  <= 1'b1;
      l2_fill_credit <= ready_rst_n & credit_send;
    end
  end

  // the l2 never sends a beat without a credit, so the buffer never holds more than four
  assert property (@(posedge clk) disable iff (!rst_n) !(push && (unissued == 3'd4) && !(candidate_taken | candidate_dropped)));

endmodule
