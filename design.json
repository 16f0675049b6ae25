{
 "top": "weever_l1d",
 "files": [
  "rtl/l1d_pkg.sv",
  "rtl/l1d_castout_buffer.sv",
  "rtl/l1d_clock_gate.sv",
  "rtl/l1d_config.sv",
  "rtl/l1d_data_array.sv",
  "rtl/l1d_fill_buffer.sv",
  "rtl/l1d_gated_register.sv",
  "rtl/l1d_load_align.sv",
  "rtl/l1d_lookup_pipe.sv",
  "rtl/l1d_mask_array.sv",
  "rtl/l1d_miss_engine.sv",
  "rtl/l1d_miss_entries.sv",
  "rtl/l1d_replay_queue.sv",
  "rtl/l1d_skid_buffer.sv",
  "rtl/l1d_snoop_checker.sv",
  "rtl/l1d_sram_data.sv",
  "rtl/l1d_sram_mask.sv",
  "rtl/l1d_sram_tag.sv",
  "rtl/l1d_state_array.sv",
  "rtl/l1d_store_buffer.sv",
  "rtl/l1d_store_merge.sv",
  "rtl/l1d_tag_array.sv",
  "rtl/l1d_tx_tracker.sv",
  "rtl/weever_l1d.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "weever_l1d_tb",
  "files": [
   "tb/models/fakeram7_128x64.sv",
   "tb/models/fakeram_32x46.sv",
   "tb/models/fakeregfile_128x64.sv",
   "tb/models/ICGx1_ASAP7_75t_L.sv",
   "tb/l1d_tb_pkg.sv",
   "tb/l1d_ref_model.sv",
   "tb/l1d_l2_model.sv",
   "tb/l1d_lsu_agent.sv",
   "tb/l1d_commit_agent.sv",
   "tb/l1d_port_checker.sv",
   "tb/weever_l1d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=clean",
   "+test=offsets",
   "+test=stolen",
   "+test=aborts",
   "+test=crossing",
   "+test=review",
   "+test=misses +seed=3",
   "+test=random +seed=4",
   "+test=reset +seed=5 +reset_cycles=1",
   "+test=reset +seed=6 +reset_cycles=3",
   "+test=cases"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/l1d_ref_model.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeram_32x46",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Transactional Memory Architecture and Implementation for IBM System z (MICRO 2012)"
  ]
 }
}