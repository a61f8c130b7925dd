{
 "top": "slc_bank",
 "files": [
  "rtl/slc_pkg.sv",
  "rtl/slc_bank_secded_pkg.sv",
  "rtl/slc_bank.sv",
  "rtl/slc_bank_ages.sv",
  "rtl/slc_bank_cmd_queue.sv",
  "rtl/slc_bank_data_path.sv",
  "rtl/slc_bank_fill_buffer.sv",
  "rtl/slc_bank_return.sv",
  "rtl/slc_bank_scheduler.sv",
  "rtl/slc_bank_secded_correct.sv",
  "rtl/slc_bank_secded_encode.sv",
  "rtl/slc_bank_secded_status.sv",
  "rtl/slc_bank_tag_match.sv",
  "rtl/slc_bank_tag_write.sv",
  "rtl/slc_clock_gate.sv",
  "rtl/slc_sram_64x256.sv",
  "rtl/slc_sram_256x128.sv",
  "rtl/slc_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "slc_slice_tb",
  "files": [
   "rtl/slc_hub.sv",
   "rtl/slc_hub_arbiter.sv",
   "rtl/slc_hub_dispatch.sv",
   "rtl/slc_hub_evict.sv",
   "rtl/slc_hub_intake.sv",
   "rtl/slc_hub_response.sv",
   "rtl/slc_hub_reuse.sv",
   "rtl/slc_hub_tracker.sv",
   "rtl/slc_reset_sync.sv",
   "rtl/slc_slice.sv",
   "rtl/slc_slice_config.sv",
   "rtl/slc_slice_counters.sv",
   "rtl/slc_slice_miss_queue.sv",
   "rtl/slc_slice_ring_node.sv",
   "rtl/slc_slice_snapshot.sv",
   "rtl/slc_slice_wb_queue.sv",
   "rtl/slc_slice_west.sv",
   "rtl/slc_sram_256x32.sv",
   "rtl/slc_sync.sv",
   "tb/slc_tb_model.sv",
   "tb/slc_tb_ring.sv",
   "tb/slc_tb_memory.sv",
   "tb/slc_tb_protocol.sv",
   "tb/slc_slice_tb.sv"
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
  ],
  "instance": "dut.u_bank0"
 },
 "spec": "doc/partitions.rst",
 "model": "tb/slc_tb_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slc_bank/config.mk",
  "sdc": [
   "constraints/slc_bank.sdc"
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