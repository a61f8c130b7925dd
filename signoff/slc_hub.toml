# slc_hub: the implementation's part of the hub's sign-off
include = ["signoff/slc_hub.limits.toml", "signoff/slc_hub.coverage.toml"]
design = "designs/slc_hub.json"

[files]
synth = "build/slc_hub/1_synth.v"
odb = "build/slc_hub/final.odb"
gds = "build/slc_hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_hub.sdc"]

# Port budgets: every port is registered inside with 35% of the period, but the
# inputs from the flops of the west station, the banks and the memory queues have 65%
# inside, and rsp_ready, which leaves a west station flop at the hub's west edge and
# gives a response slot back in the same cycle, 85% (the hub's constraints). The floor
# under "*" is rsp_ready's; the entries below raise every other input's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "vic_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "rsp_taken"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "miss_ready"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "wb_ready"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x32"

# Macros of the rest of the slice, simulated by the top-level bench
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# Header fields that the specification fixes or leaves unread (Interface, Headers and
# Response status)
[[allow]]
what = "constant_output"
names = ["miss_hdr[52]", "miss_hdr[53]", "miss_hdr[54]", "miss_hdr[55]"]
reason = "op of every miss header is MEM_READ (4)"

[[allow]]
what = "constant_output"
names = ["wb_hdr[42]", "wb_hdr[43]", "wb_hdr[44]", "wb_hdr[45]", "wb_hdr[46]", "wb_hdr[47]", "wb_hdr[48]", "wb_hdr[49]", "wb_hdr[50]", "wb_hdr[51]", "wb_hdr[55]"]
reason = "a writeback header carries id 0, and its op is MEM_WRITE (5) or MEM_WRITE_POISON (6), whose bit 3 is 0"

[[allow]]
what = "constant_output"
names = ["rsp_status[15]"]
reason = "status bit 15 is 0"

[[allow]]
what = "unread_input"
names = ["req_hdr[52]", "req_hdr[53]", "req_hdr[54]", "req_hdr[55]"]
reason = "every op on the request port is taken as a lookup"

[[allow]]
what = "unread_input"
names = ["vic_hdr[42]", "vic_hdr[43]", "vic_hdr[44]", "vic_hdr[45]", "vic_hdr[46]", "vic_hdr[47]", "vic_hdr[48]", "vic_hdr[49]", "vic_hdr[50]", "vic_hdr[51]"]
reason = "a victim gets no answer, so its id is not used"
