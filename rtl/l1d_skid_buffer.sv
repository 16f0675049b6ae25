module l1d_skid_buffer
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // input register of the top, written at every edge where lsu_req_ready was high
  input  logic         in_valid,
  input  logic         in_fresh,
  input  lsu_request_t in_request,

  input  logic         abort_rollback,

  // oldest request, taken into S1 when take
  output logic         head_valid,
  output lsu_request_t head_request,
  output logic         head_killed,
  output logic         head_partial,
  input  logic         take,

  output logic         hold_valid,
  output logic         hold_valid_next,
  output logic         tx_store_waiting
);

  logic         input_pending_q;
  logic         input_killed_q;
  logic         abort_edge_q;
  logic         hold_valid_q;
  logic         hold_busy_q;
  logic         hold_killed_q;
  logic         hold_partial_q;
  logic         input_partial;
  lsu_request_t hold_request_q;

  logic input_present;
  logic input_killed;
  logic hold_load;

  // a request taken at the rollback edge is dropped as well
  assign input_present = in_fresh ? in_valid : input_pending_q;
  assign input_killed = in_fresh ? abort_edge_q : input_killed_q;

  assign head_valid = hold_valid_q || input_present;
  assign head_request = hold_valid_q ? hold_request_q : in_request;
  assign head_killed = hold_valid_q ? hold_killed_q : input_killed;
  assign head_partial = hold_valid_q ? hold_partial_q : input_partial;

  // a store with a partly enabled word reads the data array
  always_comb begin
    input_partial = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (|in_request.be[8*w +: 8] && !(&in_request.be[8*w +: 8])) input_partial = 1'b1;
    end
  end

  // the input register is overwritten at the next edge unless ready was lowered, so a request
  // that is not taken moves to the hold entry
  assign hold_load = input_present && (hold_valid_q ? take : !take);
  assign hold_valid_next = (hold_valid_q && !take) || hold_load;
  // a copy of hold_valid_q for the arbitration, so that the request select alone loads the first
  assign hold_valid = hold_busy_q;

  assign tx_store_waiting = (hold_valid_q && hold_request_q.tx && hold_request_q.store)
                            || (input_present && in_request.tx && in_request.store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_pending_q <= 1'b0;
      input_killed_q <= 1'b0;
      abort_edge_q <= 1'b0;
      hold_valid_q <= 1'b0;
      hold_busy_q <= 1'b0;
      hold_killed_q <= 1'b0;
    end else begin
      abort_edge_q <= abort_rollback;
      input_pending_q <= input_present && hold_valid_q && !take;
      input_killed_q <= input_killed || abort_rollback;
      hold_valid_q <= hold_valid_next;
      hold_busy_q <= hold_valid_next;
      if (hold_load) hold_killed_q <= input_killed || abort_rollback;
      else hold_killed_q <= hold_killed_q || abort_rollback;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) hold_partial_q <= input_partial;
  end

  l1d_gated_register #(.WIDTH($bits(lsu_request_t))) u_hold (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (hold_load),
    .d          (in_request),
    .q          (hold_request_q)
  );

  // ready is low while the hold entry is full, so the input register never loses a request
  always_ff @(posedge clk) begin
    if (rst_n && in_fresh && in_valid) assert (!input_pending_q);
  end

  // a request stays in the input register only behind a full hold entry, and the request that a stolen
  // cycle displaces moves into the hold entry, so while the hold entry is empty no waiting request has
  // met a stolen cycle
  always_ff @(posedge clk) begin
    if (rst_n) assert (!input_pending_q || hold_valid_q);
  end

endmodule
