# slc_bank_eco: the bank with the late change, on the patched copy in build/eco
include = ["signoff/slc_bank.limits.toml", "signoff/slc_bank.coverage.toml", "signoff/slc_bank_eco.layout.toml"]
design = "designs/slc_bank_eco.json"

# Written by the physical ECO on the signed-off bank
[files]
synth = "build/slc_bank_eco/1_synth.v"
odb = "build/slc_bank_eco/final.odb"
gds = "build/slc_bank_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank.sdc"]

# Port budgets: every port is registered inside with 35% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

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
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tb/models/fakeram7_64x256.v"]

# Macros of the rest of the slice, simulated by the top-level bench
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
