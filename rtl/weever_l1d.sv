module weever_l1d
  import l1d_pkg::*;
#(
  parameter int WAYS = 8,
  parameter int SCAN_CHAINS = 48,
  localparam int SET_BITS = $clog2(256 / WAYS),
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // load and store requests
  input  logic                   lsu_req_valid,
  output logic                   lsu_req_ready,
  input  logic                   lsu_req_store,
  input  logic                   lsu_req_tx,
  input  logic [51:0]            lsu_req_addr,
  input  logic [31:0]            lsu_req_be,
  input  logic [255:0]           lsu_req_wdata,
  input  logic [7:0]             lsu_req_tag,
  output logic                   lsu_rsp_valid,
  output logic [7:0]             lsu_rsp_tag,
  output logic [255:0]           lsu_rsp_rdata,
  output logic [1:0]             lsu_rsp_status,

  // transaction commands
  input  logic                   cmt_req_valid,
  output logic                   cmt_req_ready,
  input  logic [1:0]             cmt_req_op,
  output logic                   cmt_rsp_valid,
  output logic                   cmt_rsp_kind,
  output logic [7:0]             cmt_rsp_reason,
  output logic [51:0]            cmt_rsp_addr,

  // snoops and configuration
  input  logic                   l2_req_valid,
  output logic                   l2_req_ready,
  input  logic [1:0]             l2_req_type,
  input  logic [SET_BITS-1:0]    l2_req_set,
  input  logic [WAY_BITS-1:0]    l2_req_way,
  input  logic [15:0]            l2_req_mask,
  input  logic [31:0]            l2_req_payload,
  output logic                   l2_rsp_valid,
  output logic                   l2_rsp_result,
  output logic                   l2_rsp_tracked,
  output logic                   l2_rsp_data,

  // miss requests
  output logic                   l2_miss_valid,
  output logic [44:0]            l2_miss_addr,
  output logic [WAY_BITS-1:0]    l2_miss_way,
  output logic [1:0]             l2_miss_type,
  output logic [3:0]             l2_miss_id,
  output logic [15:0]            l2_miss_mask,
  input  logic                   l2_miss_credit,
  output logic                   l2_reset_active,

  // fills
  input  logic                   l2_fill_valid,
  input  logic [3:0]             l2_fill_id,
  input  logic [1:0]             l2_fill_beat,
  input  logic [255:0]           l2_fill_data,
  input  logic [1:0]             l2_fill_state,
  output logic                   l2_fill_credit,

  // castouts
  output logic                   l2_co_valid,
  output logic [1:0]             l2_co_beat,
  output logic [255:0]           l2_co_data,
  output logic [44:0]            l2_co_addr,
  output logic [1:0]             l2_co_kind,
  input  logic                   l2_co_credit,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
