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
# M5 straps 0.216 um wide (the width table's step above 0.12): with 0.12 um straps the
# channel rows next to the hub read up to 18.9 mV on VSS once the stacks below were
# narrowed (the top's route record, "Supply grid")
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh on M8 and M9 over the whole die
# Straps are 1.6 um wide with a pair every 8 um, so that every 16 um bump pad lies
# over two M9 straps of its own rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary

# Vias
# M8 runs parallel to M6, so the mesh reaches the rails through the M5 straps. The cut
# pitch keeps the stacked V5 to V8 arrays at the deck's spacing, which the default
# arrays break. At most 4 rows: a full array under a 1.6 um M8 strap leaves an M6 pad
# 1.536 um tall, over the deck's 640 nm (M6.W.2, 306 findings at the first sign-off).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Hardened blocks
# Each block's supply pins are its M6 straps. Over each block a grid of its own carries
# M7 straps (0.544 um, a pair every 8 um) and M8 straps in the die's pattern, so that
# M6, M7, M8 and M9 form one mesh: every via array joins two crossing straps and stays
# within the deck's widths. The first grid joined the M6 straps to M9 by stacks alone,
# whose M7 pads were 1.54 um wide against the deck's 640 nm (M7.W.2, 906 findings at the
# first sign-off), and read 29.9 mV of drop at the banks; this one read 16.7 mV on VDD
# and 17.0 mV on VSS in a copy of sign-off's drop analysis on the same layout, and none
# of those width findings in the deck on three windows of a grid-only layout (the top's
# route record, "Supply grid"). M6 to M7 takes a cut pitch of 78 nm (V6 spacing).
# A macro grid's strap offset counts from the block's lower edge to the first strap's
# centre, and its first strap is VSS, whose centres lie at 3.08 um plus a multiple of
# 8 um in the die's pattern above. The grids have no halo: with the blocks' 1 um halo the
# top grid's M5 straps stopped one rail short of each block's edge, and the channel rows'
# outer rails were fed from the channels' ends alone (61.2 mV on VSS at the first
# sign-off). The blocks keep their 1 um placement halo.
# The hub's grid keeps the top's rails and straps 0.9 um off its west and east edges, where
# its M4 and M6 pins end: the top's nearest M5 strap stood 0.156 um from the east edge and
# its M6 straps began there, and the routes to those pins stepped into the hub's
# obstruction (the top's route record, "The band and the channels"). The end caps 1 um
# from the hub keep their rails, and no other cell stands within 3 um.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set halo {0 0 0 0}
  if { [[$inst getMaster] getName] eq "slc_hub" } {
    set halo {0.9 0 0.9 0}
  }
  set y0 [expr { [[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron]) }]
  set offset [expr { fmod(fmod(3.08 - $y0, 8.0) + 8.0, 8.0) }]
  define_pdn_grid -macro -name grid_$name -instances $name -grid_over_boundary \
    -halo $halo -voltage_domains CORE
  add_pdn_stripe -grid grid_$name -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0
  add_pdn_stripe -grid grid_$name -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $offset
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid grid_$name -layers {M7 M8} -cut_pitch 0.114
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
  puts [format "grid over %s from y %.3f um, M8 offset %.3f um" $name $y0 $offset]
}

pdngen

# Check both rails
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "grid $net checked"
}
