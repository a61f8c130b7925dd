{
 "top": "slc_slice",
 "files": [
  "build/eco/rtl/slc_pkg.sv",
  "build/eco/rtl/slc_bank_secded_pkg.sv",
  "build/eco/rtl/slc_bank.sv",
  "build/eco/rtl/slc_bank_ages.sv",
  "build/eco/rtl/slc_bank_cmd_queue.sv",
  "build/eco/rtl/slc_bank_data_path.sv",
  "build/eco/rtl/slc_bank_fill_buffer.sv",
  "build/eco/rtl/slc_bank_return.sv",
  "build/eco/rtl/slc_bank_scheduler.sv",
  "build/eco/rtl/slc_bank_secded_correct.sv",
  "build/eco/rtl/slc_bank_secded_encode.sv",
  "build/eco/rtl/slc_bank_secded_status.sv",
  "build/eco/rtl/slc_bank_tag_match.sv",
  "build/eco/rtl/slc_bank_tag_write.sv",
  "build/eco/rtl/slc_clock_gate.sv",
  "build/eco/rtl/slc_hub.sv",
  "build/eco/rtl/slc_hub_arbiter.sv",
  "build/eco/rtl/slc_hub_dispatch.sv",
  "build/eco/rtl/slc_hub_evict.sv",
  "build/eco/rtl/slc_hub_intake.sv",
  "build/eco/rtl/slc_hub_response.sv",
  "build/eco/rtl/slc_hub_reuse.sv",
  "build/eco/rtl/slc_hub_tracker.sv",
  "build/eco/rtl/slc_reset_sync.sv",
  "build/eco/rtl/slc_slice.sv",
  "build/eco/rtl/slc_slice_config.sv",
  "build/eco/rtl/slc_slice_counters.sv",
  "build/eco/rtl/slc_slice_miss_queue.sv",
  "build/eco/rtl/slc_slice_ring_node.sv",
  "build/eco/rtl/slc_slice_snapshot.sv",
  "build/eco/rtl/slc_slice_wb_queue.sv",
  "build/eco/rtl/slc_slice_west.sv",
  "build/eco/rtl/slc_sram_256x128.sv",
  "build/eco/rtl/slc_sram_256x32.sv",
  "build/eco/rtl/slc_sram_256x64.sv",
  "build/eco/rtl/slc_sram_64x256.sv",
  "build/eco/rtl/slc_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "slc_slice_tb",
  "files": [
   "build/eco/tb/slc_tb_model.sv",
   "build/eco/tb/slc_tb_ring.sv",
   "build/eco/tb/slc_tb_memory.sv",
   "build/eco/tb/slc_tb_protocol.sv",
   "build/eco/tb/slc_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=order",
   "+test=line_order",
   "+test=stall",
   "+test=admission",
   "+test=reset",
   "+test=ecc",
   "+test=crowd",
   "+test=rates"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/tb/slc_tb_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "slc_hub",
  "slc_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slc_slice/config.mk",
  "sdc": [
   "constraints/slc_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
