# Timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
open_tree_stage 9_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_route.spef
}
report_stage 9_eco_before

set block [ord::get_db_block]

# Markers and antenna violations that the route stage left (after bounded iterations)
set route_markers ""
set route_antennas ""
set summary [open $reports/9_route_summary.txt]
foreach line [split [read $summary] "\n"] {
  regexp {^router markers (\d+)$} $line -> route_markers
  regexp {^antenna violations (\d+)$} $line -> route_antennas
}
close $summary
if { $route_markers eq "" || $route_antennas eq "" } {
  error "eco: no marker or antenna count in $reports/9_route_summary.txt"
}
puts "eco: the routed database has $route_markers router markers and $route_antennas antenna violations"

# Keep the routed database as it is when it already meets timing at both corners and
# has no marker
if { [sta::worst_slack -scene slow -max] >= 0 && [sta::worst_slack -scene fast -min] >= 0
     && $route_markers == 0 && $route_antennas == 0 } {
  puts "eco: timing met on the routed wires, no change"
  write_stage 9_eco.odb
  file copy -force $build/9_route.spef $build/9_eco.spef
  report_stage 9_eco [list "cells added 0, resized 0, moved 0" "nets rerouted 0" \
    "router markers 0" "antenna violations 0"]
  exit
}

# A partition may pass the routed database on unchanged (ECO_SKIP, set in the flow's make
# file and part of this stage's key), so that a first pass reaches GDS and sign-off with
# the route's markers and timing while the ECO's own routing is not yet sound.
if { [info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne "" } {
  puts "eco: skipped by the flow's setting, the routed database goes on unchanged"
  write_stage 9_eco.odb
  file copy -force $build/9_route.spef $build/9_eco.spef
  report_stage 9_eco [list "eco skipped by the flow's setting" "cells added 0, resized 0, moved 0" \
    "nets rerouted 0" "router markers $route_markers" "antenna violations $route_antennas"]
  exit
}

# Record every instance's place and every net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Take out the filler and decap, so that new cells find room
remove_fillers
global_route -start_incremental

# Repair hold at FF and setup at SS on the extracted wires. The margins match the
# tree stage's, less what the routed wires have already taken.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
free_slvt
repair_timing -setup -setup_margin 3 -skip_buffer_removal
restrict_cells

# Legalize the new and resized cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Count what changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] location master
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] } {
    incr moved
  }
}
puts "eco: $added cells added, $resized resized, $moved moved"

# Unroute every net whose pins changed or moved, so that the router connects it again
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set entry [dict get $before [$inst getName]]
      if { [lindex $entry 0] ne [$inst getLocation] || [lindex $entry 1] ne [[$inst getMaster] getName] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Fill the rows again and route the changed nets. The filler placer ignores filler
# that is already placed, so the rows are filled anew rather than around the old cells.
set fill_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ECO_ $fill_cells
check_placement -verbose
connect_supplies
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# As in the route stage: markers at every iteration, and an optional bound
# (ECO_END_ITER) under which the database goes on with its markers
set route_args [list -output_drc $reports/9_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
set bounded [expr { [info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne "" }]
if { $bounded } {
  lappend route_args -droute_end_iter $::env(ECO_END_ITER)
  puts "eco: stop the router after iteration $::env(ECO_END_ITER)"
}
# A router stop on a pin without access point (DRT-1231) fails the stage. Catching it and
# running the router again in the same session was tried on the bank and the hub and left
# the router worse than before, and routing the neighbours' nets again did not prevent it
# (the partitions' route record, section "ECO router retries").
detailed_route {*}$route_args
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/9_eco_antennas.rpt
set antennas [ant::antenna_violation_count]
if { $markers > 0 || $antennas > 0 } {
  if { !$bounded } {
    write_db $build/9_eco-failed.odb
    error "eco: $markers router markers and $antennas antenna violations, database kept as 9_eco-failed.odb"
  }
  puts "eco: $markers router markers and $antennas antenna violations left after the bounded iterations"
}
check_stage 9_eco.odb
write_stage 9_eco.odb

# Report timing on extracted wires
extract_corners $build/9_eco.spef
report_stage 9_eco [list "cells added $added, resized $resized, moved $moved" "nets rerouted $rerouted" \
  "router markers $markers" "antenna violations $antennas"]
