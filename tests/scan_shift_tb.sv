`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  weever_l1d dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lsu_req_valid  (1'b0),
    .lsu_req_ready  (),
    .lsu_req_store  (1'b0),
    .lsu_req_tx     (1'b0),
    .lsu_req_addr   ('0),
    .lsu_req_be     ('0),
    .lsu_req_wdata  ('0),
    .lsu_req_tag    ('0),
    .lsu_rsp_valid  (),
    .lsu_rsp_tag    (),
    .lsu_rsp_rdata  (),
    .lsu_rsp_status (),
    .cmt_req_valid  (1'b0),
    .cmt_req_ready  (),
    .cmt_req_op     ('0),
    .cmt_rsp_valid  (),
    .cmt_rsp_kind   (),
    .cmt_rsp_reason (),
    .cmt_rsp_addr   (),
    .l2_req_valid   (1'b0),
    .l2_req_ready   (),
    .l2_req_type    ('0),
    .l2_req_set     ('0),
    .l2_req_way     ('0),
    .l2_req_mask    ('0),
    .l2_req_payload ('0),
    .l2_rsp_valid   (),
    .l2_rsp_result  (),
    .l2_rsp_tracked (),
    .l2_rsp_data    (),
    .l2_miss_valid  (),
    .l2_miss_addr   (),
    .l2_miss_way    (),
    .l2_miss_type   (),
    .l2_miss_id     (),
    .l2_miss_mask   (),
    .l2_miss_credit (1'b0),
    .l2_reset_active(),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     ('0),
    .l2_fill_beat   ('0),
    .l2_fill_data   ('0),
    .l2_fill_state  ('0),
    .l2_fill_credit (),
    .l2_co_valid    (),
    .l2_co_beat     (),
    .l2_co_data     (),
    .l2_co_addr     (),
    .l2_co_kind     (),
    .l2_co_credit   (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // one pseudo-random sequence a chain, so that crossed chains differ
  function automatic logic [63:0] next_state(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  int longest;
  int cycles;
  int errors;
  int compared;
  int chain_errors [CHAINS];
  logic [63:0] state [CHAINS];
  logic pattern [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(chain + 1) * 64'h0000_0001_0000_0193);
      chain_errors[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;
    errors = 0;
    compared = 0;
    scan_en = 1'b1;
    scan_in = '0;

    // inputs change at the falling edge; every output is compared there once its chain is full
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            errors++;
            chain_errors[chain]++;
            if (chain_errors[chain] <= 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            end
          end
        end
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] != 0) begin
        $display("scan: chain %0d of %0d flops: %0d of %0d bits wrong", chain, LENGTH[chain],
                 chain_errors[chain], cycles - LENGTH[chain]);
      end
    end
    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d shifted bits wrong", errors, compared);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, %0d bits compared", CHAINS, cycles, compared);
    end
    $finish;
  end

endmodule
