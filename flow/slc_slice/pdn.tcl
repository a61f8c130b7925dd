# Slice top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh on M8 and M9 over the whole die
# Straps are 1.6 um wide with a pair every 8 um, so that every 16 um bump pad lies
# over two M9 straps of its own rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary

# Vias
# M8 runs parallel to M6, so the mesh reaches the rails through the M5 straps. The cut
# pitch keeps the stacked V5 to V8 arrays at the deck's spacing, which the default
# arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Hardened blocks
# Each block's supply pins are its M6 straps, joined to the M9 straps above them. The
# macro grid has no halo: with the blocks' 1 um halo here, the top grid's M5 straps in
# the channels stopped one rail short of each block's edge, and the channel rows' outer
# rails were fed from the channels' ends alone (61.2 mV on VSS at the first sign-off;
# 28.0 mV with no halo, in a copy of sign-off's drop analysis on the same layout, the
# top's route record, section "Supply grid"). The blocks keep their placement halo.
define_pdn_grid -macro -name blocks -cells {slc_bank slc_hub} -grid_over_boundary \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid blocks -layers {M6 M9} -cut_pitch 0.114

pdngen

# Check both rails
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "grid $net checked"
}
