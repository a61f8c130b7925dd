# Power grid

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
read_db $build/2_floorplan.odb

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A partition may set its own M5 pitch. The bank halves it: its channels between SRAM
# columns hold a single pair of M5 straps outside the SRAMs' halos, so each cell rail
# there had one via stack to M5, and the channels' flops dropped 0.65% of the supply
# against a partition share of 0.5%.
set m5_pitch [expr { [info exists m5_strap_pitch] ? $m5_strap_pitch : $strap_pitch }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply rails on M4, reached by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stop on a supply pin that reaches no grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn.odb
