# Slice top global route and repair

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/slc_slice/corners.tcl
open_tree_stage 4_cts.odb
restrict_cells

# Route signals on M2 to M7 and the clocks on M4 to M7, under the M8 and M9 grid.
# The blocks fill M1 to M6, so only M7 crosses them, and it is given in full.
# The global router blocks its top routing layer over a block whose obstructions reach
# the layer just below it (it takes a lone layer over a block for unusable), so with M7
# as the top layer it gave M7 no capacity over the blocks, and the nets between the outer
# banks and the hub overflowed over the inner banks. M8 is therefore named as the
# router's top signal layer with all of its capacity taken away: no guide uses it, and
# M7 keeps its capacity over the blocks (2,593,629 against 959,544 in the router's
# resource table). Detailed routing stays on M2 to M7.
set_routing_layers -signal M2-M8 -clock $clock_layers
# M2 to M6 are open only outside the blocks (bands, channels and margins), so their
# adjustments leave the capacity over the blocks alone. With M2 to M4 at 0.25 and M5 and
# M6 at 0.0, the router filled M6 in the channels beside the hub to 80% of its tracks
# (more than half of their gcells full) and M2 in the band east of the hub to 66%, while
# M4 stood at 36 to 43%; the detailed router's first iteration on that route (partitions'
# views of an earlier build, 8 threads) left 16,574 markers, 13,800 of them in that band
# and in the channels, mostly shorts and spacing on M6 and end-of-line on M2. With the
# adjustments below, on this flow's tree-stage database, M6 in the channels came down to
# 42% of its tracks and the first iteration had 1,947 markers half way, against 7,286 at
# the same point before (runs/ Top closure, The band and the channels).
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M6 0.3
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Stop on overflow, with the congested edges counted by layer
proc route_or_stop { args } {
  global build reports
  set congestion $reports/5_congestion.rpt
  file delete $congestion
  if { ![catch { global_route -congestion_report_file $congestion {*}$args } message] } {
    return
  }
  set counts {}
  if { [file exists $congestion] } {
    set channel [open $congestion]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {on Layer (\S+)} $line - layer] } {
        dict incr counts $layer
      }
    }
    close $channel
  }
  write_db $build/5_groute-failed.odb
  puts "global route: overflow, congested edges by layer: $counts"
  error "global route: $message, database kept as 5_groute-failed.odb, markers in $congestion"
}

# Route by resistance, so that long nets climb to M7. Without it, nets of several
# hundred um ran on M3 along the channels and margins, and single wires took 320 to
# 490 ps at the first global route.
# No net is given the timing-critical preference in the congestion iterations
# (-critical_nets_percentage 0). With the router's own setting, the first route on the
# hub's final views ended with two long nets from bank 0 to the hub (crossing_buffer_96
# and 1217) each changing M7 column once over bank 1, on horizontal edges that have no
# capacity there, and 100 iterations left the same two; the M7 columns beside them had
# 3 free tracks over the whole bank (GCell grid of 5_groute-failed.odb). With no critical
# nets the same database routed with no overflow in 50 iterations.
pin_access
route_or_stop -congestion_iterations 50 -resistance_aware -critical_nets_percentage 0
estimate_parasitics -global_routing
report_stage 5_groute_initial [list "overflow 0"]

# Repair slew and capacitance on routed wires
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
route_or_stop -end_incremental -resistance_aware -critical_nets_percentage 0

# Repair setup, hold at FF, and setup again on routed wires
estimate_parasitics -global_routing
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100
restrict_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
restrict_cells
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
route_or_stop -end_incremental -resistance_aware -critical_nets_percentage 0
check_placement -verbose
connect_supplies

# No guide may use M8, and the guides must be there to be counted
set guides 0
set m8_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    incr guides
    if { [[$guide getLayer] getName] eq "M8" } {
      incr m8_guides
    }
  }
}
puts "global route: $guides guides, $m8_guides on M8"
if { $guides == 0 || $m8_guides > 0 } {
  error "global route: $guides guides, $m8_guides of them on M8"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -global_routing
report_stage 5_groute [list "overflow 0"]
check_stage 5_groute.odb

write_stage 5_groute.odb
