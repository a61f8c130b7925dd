# Timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl

# The stage's source and result: the route and the ECO, or for a second round of repair
# (ECO_SOURCE and ECO_TARGET) the ECO and the touch-up
set source 9_route
set target 9_eco
if { [info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne "" } {
  set source $::env(ECO_SOURCE)
  set target $::env(ECO_TARGET)
}
open_tree_stage $source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/${source}.spef
}
report_stage ${target}_before

set block [ord::get_db_block]

# Markers and antenna violations that the route stage left (after bounded iterations)
set route_markers ""
set route_antennas ""
set summary [open $reports/${source}_summary.txt]
foreach line [split [read $summary] "\n"] {
  regexp {^router markers (\d+)$} $line -> route_markers
  regexp {^antenna violations (\d+)$} $line -> route_antennas
}
close $summary
if { $route_markers eq "" || $route_antennas eq "" } {
  error "eco: no marker or antenna count in $reports/${source}_summary.txt"
}
puts "eco: the routed database has $route_markers router markers and $route_antennas antenna violations"

# Keep the routed database as it is when it already meets timing at both corners and
# has no marker
if { [sta::worst_slack -scene slow -max] >= 0 && [sta::worst_slack -scene fast -min] >= 0
     && $route_markers == 0 && $route_antennas == 0 } {
  puts "eco: timing met on the routed wires, no change"
  write_stage ${target}.odb
  file copy -force $build/${source}.spef $build/${target}.spef
  report_stage ${target} [list "cells added 0, resized 0, moved 0" "nets rerouted 0" \
    "router markers 0" "antenna violations 0"]
  exit
}

# A partition may pass the routed database on unchanged (ECO_SKIP, set in the flow's make
# file and part of this stage's key), so that a first pass reaches GDS and sign-off with
# the route's markers and timing while the ECO's own routing is not yet sound.
if { [info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne "" } {
  puts "eco: skipped by the flow's setting, the routed database goes on unchanged"
  write_stage ${target}.odb
  file copy -force $build/${source}.spef $build/${target}.spef
  report_stage ${target} [list "eco skipped by the flow's setting" "cells added 0, resized 0, moved 0" \
    "nets rerouted 0" "router markers $route_markers" "antenna violations $route_antennas"]
  exit
}

# Nets that are routed again from scratch besides those whose pins change: every signal
# net named by a marker that the route left (its last marker report), and those of a
# partition's own list (ECO_FREE, a Tcl file in the stage's key), which sets eco_free_nets
# (net names), eco_free_pins (INSTANCE/PIN, the net on that pin), eco_free_masters_pins
# (master pattern and pin name: the nets on every such pin) and eco_free_rules (net name
# patterns whose non-default rule is taken off as well)
# A name may come with the database's escapes before brackets or without them
proc name_forms { name } {
  set plain [string map {"\\" ""} $name]
  return [list $name $plain [string map {"[" "\\[" "]" "\\]"} $plain]]
}
proc find_net_named { block name } {
  foreach form [name_forms $name] {
    set net [$block findNet $form]
    if { $net ne "NULL" } {
      return $net
    }
  }
  return NULL
}
set free {}
set drc_file $reports/${source}_drc.rpt
if { $route_markers > 0 } {
  if { ![file exists $drc_file] } {
    error "eco: $route_markers router markers but no marker report $drc_file"
  }
  set channel [open $drc_file]
  set marker_lines 0
  foreach line [split [read $channel] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    incr marker_lines
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [find_net_named $block [string range $source 4 end]]
      if { $net eq "NULL" } {
        error "eco: marker net [string range $source 4 end] of $drc_file not found"
      }
      if { ![$net isSpecial] } {
        dict set free [$net getName] marker
      }
    }
  }
  close $channel
  if { $marker_lines != $route_markers } {
    error "eco: $drc_file lists $marker_lines markers, the route summary $route_markers"
  }
}
set eco_free_nets {}
set eco_free_pins {}
set eco_free_rules {}
set eco_free_masters_pins {}
if { [info exists ::env(ECO_FREE)] && $::env(ECO_FREE) ne "" } {
  source $::env(ECO_FREE)
}
foreach name $eco_free_nets {
  set net [find_net_named $block $name]
  if { $net eq "NULL" } {
    error "eco: net $name of ECO_FREE not found"
  }
  dict set free [$net getName] list
}
foreach name $eco_free_pins {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst NULL
  foreach form [name_forms $inst_name] {
    set inst [$block findInst $form]
    if { $inst ne "NULL" } {
      break
    }
  }
  set iterm NULL
  if { $inst ne "NULL" } {
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: pin $name of ECO_FREE not found or not connected"
  }
  dict set free [[$iterm getNet] getName] pin
}
# eco_free_masters_pins: pairs of a master name pattern and a pin name, every net on
# such a pin
foreach { master_pattern pin_name } $eco_free_masters_pins {
  set matched 0
  foreach inst [$block getInsts] {
    if { ![string match $master_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      dict set free [[$iterm getNet] getName] pin
      incr matched
    }
  }
  if { $matched == 0 } {
    error "eco: no connected pin $pin_name on a master $master_pattern"
  }
  puts "eco: $matched pins $pin_name on $master_pattern, their nets routed again"
}
set rules_off 0
foreach pattern $eco_free_rules {
  set matched 0
  foreach net [$block getNets] {
    if { [string match $pattern [$net getName]] } {
      incr matched
      if { [$net getNonDefaultRule] ne "NULL" } {
        $net setNonDefaultRule NULL
        incr rules_off
      }
      dict set free [$net getName] rule
    }
  }
  if { $matched == 0 } {
    error "eco: net pattern $pattern of ECO_FREE matches no net"
  }
}
puts "eco: [dict size $free] nets to route from scratch (markers and the partition's list), $rules_off non-default rules taken off"

# Threshold-voltage ECO (ECO_VT_ONLY, set in the flow's make file). The full ECO below adds
# and resizes cells and fills the rows anew, and on the hub its router then stopped on
# pins without access point (DRT-1231) that it had not touched. Here setup is repaired by
# swapping cells between the LVT, RVT and SLVT flavours, which share one footprint, pins
# and place, and hold by swapping cells on the failing paths back to RVT; no cell is
# added, moved or resized, the filler stays, and only the listed nets are routed again.
if { [info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY) ne "" } {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  # The global router's callback on a swap crashes unless the router has been set up, so
  # its incremental mode is opened and closed at once. repair_timing -sequence vt_swap
  # took the detailed wires off the swapped cells' nets (99 on the hub), and the swaps
  # below use replace_cell alone, as the flavour swap stage does.
  global_route -start_incremental
  global_route -end_incremental
  proc vt_base { master } {
    if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour] } {
      return {}
    }
    return [list $base $flavour]
  }

  # Setup at SS: a cell on a path under the margin goes one flavour faster, one at a time,
  # kept only where the path's endpoint gains and hold at FF stays met or no worse. Masters
  # that the flow leaves out (fractional drive, scan flops, gates) are not taken.
  # Sign-off read the hub's output rsp_status[12] 4.4 ps below this stage's figure, so the
  # margin is 6 ps
  set setup_margin 6.0
  set setup_swaps 0
  for { set round 0 } { $round < 30 } { incr round } {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100 \
      -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    set moves {}
    foreach path_end $paths {
      set endpoint [$path_end pin]
      foreach pin [[$path_end path] pins] {
        lappend moves [list [get_full_name [$pin instance]] $endpoint]
      }
    }
    set swapped 0
    foreach move [lsort -unique $moves] {
      lassign $move inst_name endpoint
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      set master [[$inst getMaster] getName]
      lassign [vt_base $master] base flavour
      if { $base eq "" || $flavour eq "SL" || [regexp {^(SDF|DFF|ICG)} $master] || [regexp {x1p|xp} $master] } {
        continue
      }
      set to [expr { $flavour eq "R" ? "L" : "SL" }]
      set slack_before [get_property $endpoint slack_max]
      if { $slack_before >= $setup_margin } {
        continue
      }
      set hold_before [sta::worst_slack -scene fast -min]
      replace_cell $inst_name ${base}$to
      if { [get_property $endpoint slack_max] <= $slack_before
           || [sta::worst_slack -scene fast -min] < min(0.0, $hold_before) } {
        replace_cell $inst_name $master
      } else {
        incr swapped
        incr setup_swaps
      }
    }
    if { $swapped == 0 } {
      break
    }
  }
  puts [format "eco: %d cells one flavour faster for setup, worst setup %.1f ps at SS" $setup_swaps \
    [sta::worst_slack -scene slow -max]]

  # Hold at FF and at SS: cells of the LVT or SLVT flavour on a failing path go back to
  # RVT, one at a time, kept only where setup at SS stays met or no worse than before.
  # Sign-off also checks hold at SS, where an input timed from a reference register's
  # clock missed by 4.4 ps (rst_n on the hub).
  set hold_swaps 0
  for { set round 0 } { $round < 20 } { incr round } {
    set paths [concat \
      [find_timing_paths -path_delay min -scenes fast -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -scenes slow -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1]]
    if { [llength $paths] == 0 } {
      break
    }
    # Names first: a swap updates the timing graph, and the paths found before it no
    # longer hold
    set candidates {}
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        lappend candidates [get_full_name [$pin instance]]
      }
    }
    set swapped 0
    foreach inst_name [lsort -unique $candidates] {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      set master [[$inst getMaster] getName]
      lassign [vt_base $master] base flavour
      if { $base eq "" || $flavour eq "R" || [regexp {^(SDF|DFF|ICG)} $master] } {
        continue
      }
      set setup_before [sta::worst_slack -scene slow -max]
      replace_cell $inst_name ${base}R
      if { [sta::worst_slack -scene slow -max] < min(0.0, $setup_before) } {
        replace_cell $inst_name $master
      } else {
        incr swapped
        incr hold_swaps
      }
    }
    if { $swapped == 0 } {
      break
    }
  }
  puts "eco: $hold_swaps cells back to RVT for hold"

  # Every change must be a flavour swap in place, between masters of the same outline,
  # pins and obstructions, so that every wire stays as routed
  proc master_shapes { master } {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shapes [list [$mterm getName] [expr { $layer eq "NULL" ? "via" : [$layer getName] }] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The flavours differ only in their implant layers, which no wire touches
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] ni {ROUTING CUT} } {
        continue
      }
      lappend shapes [list obs [expr { $layer eq "NULL" ? "via" : [$layer getName] }] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
  }
  set db [ord::get_db]
  set same_shapes {}
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] } {
      error "eco: the threshold-voltage ECO added $name"
    }
    lassign [dict get $masters_before $name] location master orient
    if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      error "eco: the threshold-voltage ECO moved $name"
    }
    set now [[$inst getMaster] getName]
    if { $now ne $master } {
      if { [lindex [vt_base $now] 0] eq "" || [lindex [vt_base $now] 0] ne [lindex [vt_base $master] 0] } {
        error "eco: the threshold-voltage ECO changed $name from $master to $now"
      }
      if { ![dict exists $same_shapes $master/$now] } {
        dict set same_shapes $master/$now [expr { [master_shapes [$db findMaster $master]] eq [master_shapes [$db findMaster $now]] }]
      }
      if { ![dict get $same_shapes $master/$now] } {
        error "eco: $master and $now of $name differ in outline, pins or obstructions"
      }
      incr swaps
    }
  }
  if { [dict size $masters_before] != [llength [$block getInsts]] } {
    error "eco: the threshold-voltage ECO removed cells"
  }
  puts "eco: $swaps cells swapped to another flavour, none added, moved or resized"

  # Route the listed nets again
  set rerouted 0
  foreach name [dict keys $free] {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  set bounded [expr { [info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne "" }]
  # With no net to route the router is not run: its first iteration routes every net of
  # the block again (the hub's ECO began at 39,087 markers with 1,977 nets to route), and
  # the swapped masters have the same shapes, so the source's clean wiring stands
  if { $rerouted == 0 && $route_markers == 0 } {
    set markers 0
    close [open $reports/${target}_drc.rpt w]
    puts "eco: no net to route and no marker in the source, the router is not run"
  } else {
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set route_args [list -output_drc $reports/${target}_drc.rpt -drc_report_iter_step 1 -verbose 1]
    if { $bounded } {
      lappend route_args -droute_end_iter $::env(ECO_END_ITER)
    }
    detailed_route {*}$route_args
    set markers [drt::detailed_route_num_drvs]
  }
  check_antennas -report_file $reports/${target}_antennas.rpt
  set antennas [ant::antenna_violation_count]
  if { $markers > 0 || $antennas > 0 } {
    if { !$bounded } {
      write_db $build/${target}-failed.odb
      error "eco: $markers router markers and $antennas antenna violations, database kept as ${target}-failed.odb"
    }
    puts "eco: $markers router markers and $antennas antenna violations left after the bounded iterations"
  }
  check_stage ${target}.odb
  write_stage ${target}.odb
  extract_corners $build/${target}.spef
  report_stage ${target} [list "cells added 0, resized 0, moved 0, flavour swaps $swaps" "nets rerouted $rerouted" \
    "router markers $markers" "antenna violations $antennas"]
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
# A second round also repairs slew, which the full reroute of the first can break
if { [info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne "" } {
  repair_design -slew_margin 10 -cap_margin 10
}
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

# With ECO_OFF_ACCESS set, nets whose kept wires end on a pin across a gcell line from
# every access point of the pin (flow/common/off_access.tcl), the ends that stopped the
# incremental routes of the bank and the hub (DRT-1231), are also routed from scratch. The
# late change's route takes the same nets off before its own route.
set off_access_count 0
if { [info exists ::env(ECO_OFF_ACCESS)] && $::env(ECO_OFF_ACCESS) ne "" } {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  pin_access
  source $root/flow/common/off_access.tcl
  set grid [off_access_grid $block]
  lassign [off_access_nets $block $grid] checked unjudged found
  set channel [open $reports/${target}_off_access_nets.txt w]
  foreach net $found {
    puts $channel [$net getName]
    dict set free [$net getName] off_access
  }
  close $channel
  set off_access_count [llength $found]
  puts "eco: $checked nets with wires checked, $off_access_count with a truncated end parted\
    from its pin's access points routed from scratch, $unjudged macro pins not judged (gcell grid $grid)"
}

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
  if { !$changed && [dict exists $free $name] } {
    set changed 1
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

# A partition with ECO_REROUTE_ALL routes every signal and clock net again in detail, on
# the guides of the global route. The bank's incremental route stopped on a flop's D pin
# without access point (DRT-1231) after its scan nets had been freed for the same stop on
# an SE pin, so the detailed router here starts from no wires at all.
if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) ne "" } {
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: every net's wires taken off, $rerouted nets to route again"
}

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
set route_args [list -output_drc $reports/${target}_drc.rpt -drc_report_iter_step 1 -verbose 1]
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
check_antennas -report_file $reports/${target}_antennas.rpt
set antennas [ant::antenna_violation_count]
if { $markers > 0 || $antennas > 0 } {
  if { !$bounded } {
    write_db $build/${target}-failed.odb
    error "eco: $markers router markers and $antennas antenna violations, database kept as ${target}-failed.odb"
  }
  puts "eco: $markers router markers and $antennas antenna violations left after the bounded iterations"
}
check_stage ${target}.odb
write_stage ${target}.odb

# Report timing on extracted wires
extract_corners $build/${target}.spef
report_stage ${target} [list "cells added $added, resized $resized, moved $moved" "nets rerouted $rerouted" \
  "nets off access points rerouted $off_access_count" "router markers $markers" "antenna violations $antennas"]
