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

# Route the nets of the changed cells' neighbours again as well. The new cells, and the
# filler placed anew beside them, can leave a neighbour's pin without an access point for
# its old wire, and the router then stops (DRT-1231, on the hub's first ECO: a scan
# flop's SE pin, 14 minutes into the first iteration). A neighbour is any cell within
# 2 um of a new, resized or moved cell, in its row or the rows beside it.
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 2 * $dbu }]
set bin [expr { 5 * $dbu }]
set bins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [string match FILL* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
    for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
      dict lappend bins "$bx $by" $inst
    }
  }
}
set row [expr { int(0.27 * $dbu) }]

# Nets with wires on the cells within 2 um of any of the given cells, in their row and
# the rows beside it, the given cells included
proc nets_near { insts } {
  global bins bin reach row
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y0 [expr { [$box yMin] - $row }]
    set y1 [expr { [$box yMax] + $row }]
    for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
        if { ![dict exists $bins "$bx $by"] } {
          continue
        }
        foreach other [dict get $bins "$bx $by"] {
          set obox [$other getBBox]
          if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1 } {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
              dict set found [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $found
}

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  lappend changed_insts $inst
}
set neighbour_nets [nets_near $changed_insts]
dict for {name net} $neighbour_nets {
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: [dict size $neighbour_nets] nets of neighbours to route again, $rerouted in all"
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
# The router can stop on a pin that it finds without access point although neither
# the pin's cell nor its neighbours changed (DRT-1231; on the hub, a scan flop's SE pin,
# twice at the same pin). The sign-off tool's closing help (section "asap7, at 20,000
# cells and more") reports the same stop cured by destroying the wires of those nets too.
# On that error the stage destroys the wires of every net on the named pin's cell and
# on the cells within 2 um of it, and runs the router again, at most four times; any
# other error, or a fifth stop, fails the stage. Each retry is logged and counted.
set retries 0
set retry_pins {}
# The error that reaches Tcl carries only its code, so the router's messages are also
# written to a file of their own, and the pin is read from there.
set route_log $reports/9_eco_route.log
while { [catch { tee -file $route_log [list detailed_route {*}$route_args] } message] } {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if { $message ne "DRT-1231"
       || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> stuck_inst stuck_pin] } {
    error "eco: router stopped: $message"
  }
  if { $retries >= 4 } {
    error "eco: router stopped on a pin without access point a fifth time: $message"
  }
  set inst [$block findInst $stuck_inst]
  if { $inst eq "NULL" } {
    error "eco: router stopped on a pin of $stuck_inst, which is not in the database: $message"
  }
  set freed [nets_near [list $inst]]
  dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  incr retries
  lappend retry_pins $stuck_inst/$stuck_pin
  puts "eco: retry $retries: $stuck_inst/$stuck_pin had no access point, [dict size $freed] nets near it destroyed, router run again"
}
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
  "router retries $retries[expr { $retries ? " ([join $retry_pins {, }])" : "" }]" \
  "router markers $markers" "antenna violations $antennas"]
