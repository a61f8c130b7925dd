# Route of the late change's patch: the changed nets (those without wires in 9_patch.odb)
# are routed, every other net keeps its signed-off wires

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
open_tree_stage 9_patch.odb

set block [ord::get_db_block]
set counts_file $reports/patch_place_counts.txt
if { ![file exists $counts_file] } {
  error "patch route: no $counts_file from the patch stage"
}
set channel [open $counts_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if { [llength $lines] != 8 } {
  error "patch route: $counts_file has [llength $lines] lines, not 8"
}

# The nets to route: those with pins and without wires
set open 0
set routed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr open
  } else {
    incr routed
  }
}
puts "patch route: $open nets without wires, $routed nets keep their wires"

# Global route of the nets without wires. The router's incremental mode, given the patch's
# 10,508 changed nets, ran for more than two hours without ending (it widens the set of
# nets routed again while any overflow is left). The full mode routes only the nets
# without wires and counts the wires of the others against the edges' capacity: on the
# routed bank with the wires of every third net taken off, it routed those 9,219 nets in
# 13 s, and the layers' resources were 2,623,213 against 3,097,847 with every wire off.
# Its congestion iterations are bounded; congested edges left beyond ECO_GR_OVERFLOW_LIMIT
# fail the stage in minutes, with the congestion report beside the database.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# The partition's global-route layer adjustments (flow/common/global_route.tcl)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.0
foreach name {ECO_GR_ITERATIONS ECO_GR_OVERFLOW_LIMIT} {
  if { ![info exists ::env($name)] || ![string is integer -strict $::env($name)] } {
    error "patch route: $name is not set to an integer"
  }
}
set congestion $reports/9_patch_congestion.rpt
file delete $congestion
pin_access

# Nets whose kept wires end, truncated, on a pin's shape across a gcell line from the pin's
# access points (flow/common/off_access.tcl): the route stopped on two such pins (DRT-1231)
# in its third iteration, so their wires are taken off and they are routed from scratch
source $root/flow/common/off_access.tcl
set grid [off_access_grid $block]
lassign [off_access_nets $block $grid] checked unjudged found
set channel [open $reports/9_patch_off_access_nets.txt w]
foreach net $found {
  puts $channel [$net getName]
  odb::dbWire_destroy [$net getWire]
}
close $channel
puts "patch route: $checked nets with wires checked, [llength $found] with a truncated end parted\
  from its pin's access points taken off, $unjudged macro pins not judged (gcell grid $grid)"
global_route -congestion_iterations $::env(ECO_GR_ITERATIONS) -congestion_report_file $congestion \
  -allow_congestion -verbose
set edges {}
set congested 0
if { [file exists $congestion] } {
  set channel [open $congestion]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {on Layer (\S+)} $line - layer] } {
      dict incr edges $layer
      incr congested
    }
  }
  close $channel
}
puts "patch route: $congested congested edges after the global route, by layer: $edges"
if { [off_access_grid $block] ne $grid } {
  error "patch route: the global route's gcell grid [off_access_grid $block] is not the one read before it ($grid)"
}
if { $congested > $::env(ECO_GR_OVERFLOW_LIMIT) } {
  write_db $build/9_patch_groute-failed.odb
  error "patch route: $congested congested edges, more than $::env(ECO_GR_OVERFLOW_LIMIT),\
    database kept as 9_patch_groute-failed.odb, edges in $congestion"
}

# Route in detail, to the iteration bound ECO_ROUTE_END_ITER. A stop on a pin without
# access point (DRT-1231) fails the stage. The route of the patch placed at 0.35 went from
# 26,676 markers to 1 in sixteen iterations, and then between 1 and 5 for twenty more, the
# last one an M2 spacing of a rewired net (eco_12789) to the edge of a data array; the
# markers left at the bound go on to the timing ECO (flow/common/eco.tcl), which routes
# their nets again from scratch and fails when any marker is left after its own route.
if { ![info exists ::env(ECO_ROUTE_END_ITER)] || ![string is integer -strict $::env(ECO_ROUTE_END_ITER)] } {
  error "patch route: ECO_ROUTE_END_ITER is not set to an integer"
}
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER)
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/9_patch_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "patch route: $markers router markers and $antennas antenna violations after iteration $::env(ECO_ROUTE_END_ITER)"
check_stage 9_route.odb
write_stage 9_route.odb

# Timing on the extracted wires, and the counts
extract_corners $build/9_route.spef
lappend lines "nets off access points rerouted [llength $found]" "global-route congested edges $congested" \
  "router markers $markers" "antenna violations $antennas"
report_stage 9_route $lines
set channel [open $reports/patch_counts.txt w]
puts $channel [join $lines "\n"]
close $channel
