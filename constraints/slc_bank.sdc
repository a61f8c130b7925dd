# slc_bank constraints, times in ps and loads in fF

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
  # The SRAMs have a typical view only, so they get twice the derate of the cells
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
}

# Port budgets
# Every port is registered inside the bank with 35% of the period, so 65% is outside,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr { 0.65 * $period }]

# Commands, fill beats and eviction buffer credits from the hub
set hub_inputs [get_ports {cmd_valid cmd_fill cmd_tag[*] cmd_line[*] cmd_dirty cmd_pos[*] fill_valid fill_data[*]
  evict_credit}]
set_input_delay {*}$outside -max $budget $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# Credits and returns to the hub
set hub_outputs [get_ports {cmd_credit fill_credit ret_valid ret_kind[*] ret_tag[*] ret_data[*] ret_last \
  ret_dirty ret_error ret_corrected ret_line[*] ret_clean_drop}]
set_output_delay {*}$outside -max $budget $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# Reset, error injection and ECC events with the top
set top_inputs [get_ports {rst_n err_inject[*]}]
set_input_delay {*}$outside -max $budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {ecc_corrected ecc_uncorrected}]
set_output_delay {*}$outside -max $budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan ports, timed in every mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
