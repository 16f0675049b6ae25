module l1d_port_checker
  import l1d_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic lsu_req_ready,
  input logic cmt_req_ready,
  input logic l2_req_valid,
  input logic l2_req_ready,
  input logic [1:0] l2_req_type,
  input logic [SET_BITS-1:0] l2_req_set,
  input logic [WAY_BITS-1:0] l2_req_way,
  input logic l2_reset_active,
  input logic lsu_rsp_valid,
  input logic [1:0] lsu_rsp_status,
  input logic cmt_rsp_valid,
  input logic cmt_rsp_kind,
  input logic l2_rsp_valid,
  input logic l2_rsp_result,
  input logic l2_miss_valid,
  input logic [1:0] l2_miss_type,
  input logic [44:0] l2_miss_addr,
  input logic [WAY_BITS-1:0] l2_miss_way,
  input logic l2_fill_credit,
  input logic l2_co_valid,
  input logic [1:0] l2_co_kind,
  input logic [44:0] l2_co_addr
);

  longint edge_number = 0;
  longint first_low = -100;
  longint last_low = -100;
  bit reset_seen = 0;
  bit in_low = 0;
  int unknown_reports = 0;

  // the way of each line, from the miss that fetched it, and the snoops whose decision cycle is coming
  int line_way[line_addr_t];
  longint decide_edges[$];
  int decide_sets[$];
  int decide_ways[$];

  function automatic void report_unknown(string name);
    if (unknown_reports < 8)
      tb_error($sformatf("%s is unknown after reset", name));
    unknown_reports++;
  endfunction

  always @(posedge clk) begin
    edge_number++;

    // readys and reset flag around a reset, by the edge that sampled rst_n low
    if (reset_seen && edge_number >= first_low + 1 && edge_number <= last_low + 2) begin
      if (lsu_req_ready !== 1'b0 || cmt_req_ready !== 1'b0 || l2_req_ready !== 1'b0)
        tb_error($sformatf("a ready is high %0d edges after rst_n was sampled low (lsu %b cmt %b l2 %b)",
                           edge_number - first_low, lsu_req_ready, cmt_req_ready, l2_req_ready));
      if (l2_reset_active !== 1'b1)
        tb_error("l2_reset_active is low while the block is in reset");
    end

    // nothing is sent from the edge after the reset edge until the logic has left reset
    if (reset_seen && edge_number >= first_low + 2 && edge_number <= last_low + 2) begin
      if (lsu_rsp_valid !== 1'b0 || cmt_rsp_valid !== 1'b0 || l2_rsp_valid !== 1'b0)
        tb_error("a response leaves the block during reset");
      if (l2_miss_valid !== 1'b0 || l2_co_valid !== 1'b0 || l2_fill_credit !== 1'b0)
        tb_error("a miss, castout beat or fill credit leaves the block during reset");
    end

    if (reset_seen && !in_low && edge_number == last_low + 24 && l2_reset_active !== 1'b0)
      tb_error("l2_reset_active is still high 24 edges after reset");

    // no unknown control output once the first reset is over
    if (reset_seen && !in_low && edge_number > last_low + 2) begin
      if ($isunknown(lsu_req_ready))
        report_unknown("lsu_req_ready");
      if ($isunknown(cmt_req_ready))
        report_unknown("cmt_req_ready");
      if ($isunknown(l2_req_ready))
        report_unknown("l2_req_ready");
      if ($isunknown(l2_reset_active))
        report_unknown("l2_reset_active");
      if ($isunknown(lsu_rsp_valid) || (lsu_rsp_valid === 1'b1 && $isunknown(lsu_rsp_status)))
        report_unknown("lsu_rsp_valid or status");
      if ($isunknown(cmt_rsp_valid) || (cmt_rsp_valid === 1'b1 && $isunknown(cmt_rsp_kind)))
        report_unknown("cmt_rsp_valid or kind");
      if ($isunknown(l2_rsp_valid) || (l2_rsp_valid === 1'b1 && $isunknown(l2_rsp_result)))
        report_unknown("l2_rsp_valid or result");
      if ($isunknown(l2_miss_valid) || (l2_miss_valid === 1'b1 && $isunknown(l2_miss_type)))
        report_unknown("l2_miss_valid or type");
      if ($isunknown(l2_fill_credit))
        report_unknown("l2_fill_credit");
      if ($isunknown(l2_co_valid) || (l2_co_valid === 1'b1 && $isunknown(l2_co_kind)))
        report_unknown("l2_co_valid or kind");
    end

    // no l2_co beat leaves in the decision cycle of a snoop to its set and way: a snoop transferred at
    // edge s decides in cycle s+1, whose outputs are sampled at edge s+2
    while (decide_edges.size() > 0 && decide_edges[0] < edge_number) begin
      void'(decide_edges.pop_front());
      void'(decide_sets.pop_front());
      void'(decide_ways.pop_front());
    end
    if (decide_edges.size() > 0 && decide_edges[0] == edge_number && l2_co_valid === 1'b1 &&
        line_way.exists(l2_co_addr) && set_of_line(l2_co_addr) == decide_sets[0] &&
        line_way[l2_co_addr] == decide_ways[0])
      tb_error($sformatf("castout beat of line %h (kind %0d) in the decision cycle of a snoop to set %0d way %0d",
                         line_base(l2_co_addr), l2_co_kind, decide_sets[0], decide_ways[0]));
    if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && l2_req_type !== SNOOP_CONFIG) begin
      decide_edges.push_back(edge_number + 2);
      decide_sets.push_back(int'(l2_req_set));
      decide_ways.push_back(int'(l2_req_way));
    end
    if (rst_n === 1'b1 && l2_miss_valid === 1'b1)
      line_way[l2_miss_addr] = int'(l2_miss_way);

    if (rst_n === 1'b0) begin
      line_way.delete();
      decide_edges.delete();
      decide_sets.delete();
      decide_ways.delete();
      if (!in_low)
        first_low = edge_number;
      last_low = edge_number;
      in_low = 1;
      reset_seen = 1;
    end else
      in_low = 0;
  end

endmodule
