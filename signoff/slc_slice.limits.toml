# slc_slice: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# cluster ports, west edge
[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# memory ports, east edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register ring, north in and south out
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]

# every port in scan shift, at the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput and hit bound, from the workload run's FIGURE lines
[[goal]]
figure = "bench_intake_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_victim_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_response_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_writeback_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# a lookup offered every cycle, every one missing: the hub takes one lookup a cycle
[[goal]]
figure = "bench_lookup_ops_per_cycle"
min = 1.0

# a lookup offered every cycle, half of them hits: one lookup a cycle, a line every two
# cycles on cl_rsp_
[[goal]]
figure = "bench_mixed_lookup_ops_per_cycle"
min = 1.0

# outline, frozen with the RTL: the strip derived from the bank at 54% and the hub at 52%
# starting utilization, four channels of at most 12 um and a 4:1 aspect
[[goal]]
figure = "die_area_um2"
max = 175000
