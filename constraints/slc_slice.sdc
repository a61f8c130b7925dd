# Slice top constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times func with
# scan_en free, so that shift paths get hold repair as well.
set mode func
set scan_free 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
# The slice's own timing views leave it out, because the chip derates them itself.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Transition limit
# The blocks' timing views carry no slew limit on their pins, so the nets that join only
# block pins and ports had none. At the first global route with M7 open over the blocks,
# 1,871 pins stood above the cells' own 320 ps, up to 2.1 ns on nets of several hundred
# um. The whole design takes the cells' limit, so that those nets are buffered too.
set_max_transition 320 [current_design]

# Views with a typical corner only
# The SRAMs ship one view, so they take a 10% derate. They are present only where
# the hardened blocks are read flat.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only] > 0 && ![info exists ::env(ABSTRACT_VIEW)]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Scan enable
if {!$scan_free} {
  # Hold scan_en at 0 in func and at 1 in shift, so that each sign-off mode times its
  # own path into the scan flops
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # Time scan_en over ten cycles in the flow, as at the shift period. The flow leaves it
  # free only so that the scan data paths get hold repair, and sign-off holds it
  # constant in both modes, so no path from it is timed there.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # Bound scan_en to the ring_clk registers by the same ten cycles, in place of the
  # crossings' 1 ns below, because scan_en is no crossing and settles before any shift
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
  # The scan data ports keep the core period here, as in sign-off's func mode, which
  # times them at one cycle with their port budget.
}

# Hub status bit 15
# The hub drives rsp_status[15] low, as the interface defines it, so its timing view
# has no arc to the pin. Hold the pin at 0, so that the west station's register
# behind it is not left unconstrained.
set_case_analysis 0 [get_pins {u_hub/rsp_status[15]}]

# Drive and load
# The slice's own timing views leave out the clock drivers, because the timing model
# would add their delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc slice_ports {direction patterns} {
  return [get_ports -filter "direction == $direction" $patterns]
}

# Cluster ports, west edge
set cluster_budget [expr {$mode eq "shift" ? 0.4 * $clk_period : 450}]
set cluster_in [slice_ports input cl_*]
set cluster_out [slice_ports output cl_*]
set_input_delay {*}$core -max $cluster_budget $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max $cluster_budget $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# Memory ports, east edge
set memory_budget [expr {$mode eq "shift" ? 0.4 * $clk_period : 550}]
set memory_in [slice_ports input mem_*]
set memory_out [slice_ports output mem_*]
set_input_delay {*}$core -max $memory_budget $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max $memory_budget $memory_out
set_output_delay {*}$core -min 0 $memory_out

# Scan ports, north and south edges
# Scan data takes 40% of its clock's period in every mode. Bit 21 is the chain of the
# ring_clk registers, every other bit a chain on clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit <= 20} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[21]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[21]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[21]}]

# Register ring, in at the north edge and out at the south edge
set ring_in [slice_ports input {ring_in_* ring_out_*}]
set ring_out [slice_ports output {ring_in_* ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# Both resets are asynchronous at the pin. They assert at once through their two-stage
# synchronizers and release after two edges. Bound every path from them to 1 ns and
# skip its hold check, because the outside edge is not related to either clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between ring_clk and clk
# Every crossing is a handshake, whose request passes a synchronizer while its data is
# held steady. Bound each path to 1 ns without clock latency and skip the hold check,
# because the two clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
