# slc_slice_eco: the slice after the late change. The top's own database is the signed-off
# top's (the bank keeps its outline and pins); its GDS is streamed again with the changed
# bank, whose views come from the ECO on the signed-off bank (flow/bank_eco.mk)
include = ["signoff/slc_slice.limits.toml", "signoff/slc_slice.coverage.toml", "signoff/slc_slice.power.toml"]
design = "designs/slc_slice_eco.json"

[files]
synth = "build/slc_slice/1_synth.v"
odb = "build/slc_slice/final.odb"
gds = "build/slc_slice_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice.sdc"]

# Ring handshake returns, at the ring's budget
[[timing.port]]
name = "ring_out_ready"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_ready"
output_ns = [0.0, 4.0]

# Scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tb/models/fakeram7_64x256.v"]

[[macro]]
name = "slc_hub"
lef = "build/slc_hub/slc_hub.lef"
gds = "build/slc_hub/final.gds"
lib = { slow = "build/slc_hub/slc_hub_slow.lib", typical = "build/slc_hub/slc_hub_typical.lib", fast = "build/slc_hub/slc_hub_fast.lib" }

[[macro]]
name = "slc_bank"
lef = "build/slc_bank_eco/slc_bank.lef"
gds = "build/slc_bank_eco/final.gds"
# The changed bank's own sign-off (make signoff-slc_bank_eco)
report = "build/signoff/slc_bank_eco/report.json"
lib = { slow = "build/slc_bank_eco/slc_bank_slow.lib", typical = "build/slc_bank_eco/slc_bank_typical.lib", fast = "build/slc_bank_eco/slc_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# Crossings between the core clock and the ring clock, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core clock's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through the ring clock's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.state[0]", "u_config.ack", "u_config.cfg_loaded", "u_snapshot.request", "u_snapshot.ack"]
reason = "request and acknowledge levels of the configuration and counter snapshot handshakes, and the loaded flag, each from one register into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.threshold", "u_config.insert_pos", "u_config.sample_n", "u_config.err_inject"]
to = ["u_config.cfg_threshold", "u_config.cfg_insert_pos", "u_config.cfg_sample_n", "u_config.cfg_err_inject"]
reason = "configuration held in the ring clock's registers while the request is up, taken by the core clock only on the first cycle of the synchronised request (u_config.u_request_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.index_q"]
to = ["u_snapshot.snapshot"]
reason = "counter index loaded by the ring clock before it raises the request and held until the next one; the core clock reads the counter it selects only on the first cycle of the synchronised request (u_snapshot.u_request_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_snapshot.value_q"]
reason = "snapshot written by the core clock once for each request, before its acknowledge rises, and held after it; the ring clock takes it only once the synchronised acknowledge (u_snapshot.u_ack_sync) is up"

[[crossing]]
scheme = "static"
from = ["u_hub.wb_hdr[55]"]
to = ["u_wb_queue.g_line[*].poison_q"]
reason = "the hub drives writeback header bit 55 constant (op bit 3, which is 0 for MEM_WRITE and MEM_WRITE_POISON), so its timing view has no arc for it"

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["mem_miss_hdr[52]", "mem_miss_hdr[53]", "mem_miss_hdr[54]", "mem_miss_hdr[55]"]
reason = "op of every miss header is MEM_READ (4)"

[[allow]]
what = "constant_output"
names = ["mem_wb_hdr[42]", "mem_wb_hdr[43]", "mem_wb_hdr[44]", "mem_wb_hdr[45]", "mem_wb_hdr[46]", "mem_wb_hdr[47]", "mem_wb_hdr[48]", "mem_wb_hdr[49]", "mem_wb_hdr[50]", "mem_wb_hdr[51]", "mem_wb_hdr[54]", "mem_wb_hdr[55]"]
reason = "a writeback header carries id 0, and its op is MEM_WRITE (5) or MEM_WRITE_POISON (6), whose bit 3 is 0 and bit 2 is 1"
