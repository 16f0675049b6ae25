`timescale 1ns/1ps

module x_reset_tb;

  localparam real PERIOD_NS = 0.952;

  int reset_cycles = 4;
  int run_cycles = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic       lsu_req_ready;
  logic       lsu_rsp_valid;
  logic [1:0] lsu_rsp_status;
  logic       cmt_req_ready;
  logic       cmt_rsp_valid;
  logic       cmt_rsp_kind;
  logic       l2_req_ready;
  logic       l2_rsp_valid;
  logic       l2_rsp_result;
  logic       l2_rsp_tracked;
  logic       l2_rsp_data;
  logic       l2_miss_valid;
  logic       l2_reset_active;
  logic       l2_fill_credit;
  logic       l2_co_valid;

  weever_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lsu_req_valid  (1'b0),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_store  (1'b0),
    .lsu_req_tx     (1'b0),
    .lsu_req_addr   ('0),
    .lsu_req_be     ('0),
    .lsu_req_wdata  ('0),
    .lsu_req_tag    ('0),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_tag    (),
    .lsu_rsp_rdata  (),
    .lsu_rsp_status (lsu_rsp_status),
    .cmt_req_valid  (1'b0),
    .cmt_req_ready  (cmt_req_ready),
    .cmt_req_op     ('0),
    .cmt_rsp_valid  (cmt_rsp_valid),
    .cmt_rsp_kind   (cmt_rsp_kind),
    .cmt_rsp_reason (),
    .cmt_rsp_addr   (),
    .l2_req_valid   (1'b0),
    .l2_req_ready   (l2_req_ready),
    .l2_req_type    ('0),
    .l2_req_set     ('0),
    .l2_req_way     ('0),
    .l2_req_mask    ('0),
    .l2_req_payload ('0),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_result  (l2_rsp_result),
    .l2_rsp_tracked (l2_rsp_tracked),
    .l2_rsp_data    (l2_rsp_data),
    .l2_miss_valid  (l2_miss_valid),
    .l2_miss_addr   (),
    .l2_miss_way    (),
    .l2_miss_type   (),
    .l2_miss_id     (),
    .l2_miss_mask   (),
    .l2_miss_credit (1'b0),
    .l2_reset_active(l2_reset_active),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     ('0),
    .l2_fill_beat   ('0),
    .l2_fill_data   ('0),
    .l2_fill_state  ('0),
    .l2_fill_credit (l2_fill_credit),
    .l2_co_valid    (l2_co_valid),
    .l2_co_beat     (),
    .l2_co_data     (),
    .l2_co_addr     (),
    .l2_co_kind     (),
    .l2_co_credit   (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // control outputs by name, in the order of the port list
  localparam int CONTROLS = 16;
  logic [CONTROLS-1:0] controls;
  assign controls = {lsu_req_ready, lsu_rsp_valid, lsu_rsp_status, cmt_req_ready, cmt_rsp_valid, cmt_rsp_kind,
                     l2_req_ready, l2_rsp_valid, l2_rsp_result, l2_rsp_tracked, l2_rsp_data, l2_miss_valid,
                     l2_reset_active, l2_fill_credit, l2_co_valid};
  string names [CONTROLS] = '{"lsu_req_ready", "lsu_rsp_valid", "lsu_rsp_status[1]", "lsu_rsp_status[0]",
                              "cmt_req_ready", "cmt_rsp_valid", "cmt_rsp_kind", "l2_req_ready", "l2_rsp_valid",
                              "l2_rsp_result", "l2_rsp_tracked", "l2_rsp_data", "l2_miss_valid",
                              "l2_reset_active", "l2_fill_credit", "l2_co_valid"};

  int unknown [CONTROLS];
  int first_cycle [CONTROLS];
  int failures;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    failures = 0;
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first_cycle[i] = -1;
    end

    // reset from an unknown state, released at a falling edge
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // every output is sampled halfway between edges, once a cycle
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS - 1 - i])) begin
          if (unknown[i] == 0) begin
            first_cycle[i] = cycle;
          end
          unknown[i]++;
          failures++;
        end
      end
    end

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("x-check: %s unknown in %0d of %0d cycles after reset, first in cycle %0d", names[i], unknown[i],
                 run_cycles, first_cycle[i]);
      end
    end
    if (failures != 0) begin
      $error("X-CHECK FAIL: control outputs unknown after a reset of %0d cycles", reset_cycles);
    end else begin
      $display("X-CHECK PASS: %0d control output bits known in each of %0d cycles after a reset of %0d cycles",
               CONTROLS, run_cycles, reset_cycles);
    end
    $finish;
  end

endmodule
