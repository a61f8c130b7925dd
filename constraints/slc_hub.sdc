# slc_hub constraints, times in ps and loads in fF

# Mode, func when SIGNOFF_MODE is not set
set mode func
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr { $mode eq "shift" ? 10000.0 : 1000.0 }]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
if { $mode eq "func" } {
  # Hold scan_en low in functional mode, so that capture paths are timed at the full
  # rate. The flow uses this mode too. The shift paths keep the SI checks that have no
  # condition on SE, so they still get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} elseif { $mode eq "shift" } {
  # Hold scan_en high in shift mode, so that the chains are timed at the shift clock
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads at the ports
# Abstract views leave out the clock driver, because the timing model would add its
# delay to every arc, and the top derates the views itself.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if { ![info exists ::env(ABSTRACT_VIEW)] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# On-chip variation
if { ![info exists ::env(ABSTRACT_VIEW)] } {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # The SRAM has a typical view only, so it gets twice the derate of the cells
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}

# Port budgets
# Every port is registered inside the hub with 35% of the period, so 65% is outside,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr { 0.65 * $period }]

# Inputs from the west station's and the banks' flops take 65% of the period inside
# and leave 35% outside, in the functional mode. Several of them enable clock gates,
# which the tree clocks about 240 ps ahead of the registers, and each leaves a flop
# with no logic on the way, so 350 ps covers its clock-to-output and the top's wires.
set flop_budget [expr { $mode eq "shift" ? 0.65 * $period : 0.35 * $period }]

# Lookups, victims and responses with the west station
set west_inputs [get_ports {req_valid req_hdr[*] vic_valid vic_hdr[*] vic_data[*] vic_last rsp_taken}]
set_input_delay {*}$outside -max $flop_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# rsp_ready gives a response slot back in the cycle that the slot's last beat loads,
# so it reaches the dispatch decision and the slots' header registers. It leaves a
# flop of the west station, which stands at the hub's west edge, with no logic on the
# way, so it takes 85% of the period inside and 150 ps outside in the functional mode.
set ready_budget [expr { $mode eq "shift" ? 0.65 * $period : 0.15 * $period }]
set_input_delay {*}$outside -max $ready_budget [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set west_outputs [get_ports {req_ready vic_ready rsp_valid rsp_status[*] rsp_data[*] rsp_last}]
set_output_delay {*}$outside -max $budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Misses and writebacks to the memory queues
# The queues' ready outputs leave flops of the top (the queues' registered ready) with
# no logic on the way, and each enables a clock gate of the miss or writeback output,
# which the tree clocks about 180 ps ahead of the registers, so they take the flop
# budget: 35% outside.
set memory_inputs [get_ports {miss_ready wb_ready}]
set_input_delay {*}$outside -max $flop_budget $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set memory_outputs [get_ports {miss_valid miss_hdr[*] wb_valid wb_hdr[*] wb_data[*] wb_last}]
set_output_delay {*}$outside -max $budget $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Configuration and counter pulses with the ring node
set ring_inputs [get_ports {cfg_threshold[*] cfg_insert_pos[*] cfg_sample_n[*]}]
set_input_delay {*}$outside -max $budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set ring_outputs [get_ports {train_dropped train_done ready}]
set_output_delay {*}$outside -max $budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Commands, fill beats and eviction buffer credits to the banks
set bank_outputs [get_ports {bank_cmd_valid[*] bank_cmd_fill[*] bank_cmd_tag[*] bank_cmd_line[*]
  bank_cmd_dirty[*] bank_cmd_pos[*] bank_fill_valid[*] bank_fill_data[*] bank_evict_credit[*]}]
set_output_delay {*}$outside -max $budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Credits and returns from the banks
set bank_inputs [get_ports {bank_cmd_credit[*] bank_fill_credit[*] bank_ret_valid[*] bank_ret_kind[*]
  bank_ret_tag[*] bank_ret_data[*] bank_ret_last[*] bank_ret_dirty[*] bank_ret_error[*]
  bank_ret_corrected[*] bank_ret_line[*] bank_ret_clean_drop[*]}]
set_input_delay {*}$outside -max $flop_budget $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Reset from the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, timed in every mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
