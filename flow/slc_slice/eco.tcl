# Slice top repair on the routed wires

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/slc_slice/corners.tcl
open_tree_stage 6_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}
restrict_cells
report_stage 7_eco_before

set block [ord::get_db_block]

# Read the route's markers from its last marker report
set route_markers ""
set summary [open $reports/6_route_summary.txt]
foreach line [split [read $summary] "\n"] {
  regexp {^router markers (\d+)$} $line -> route_markers
}
close $summary
if { $route_markers eq "" } {
  error "eco: no marker count in $reports/6_route_summary.txt"
}
set free {}
if { $route_markers > 0 } {
  set channel [open $reports/6_route_drc.rpt]
  set marker_lines 0
  foreach line [split [read $channel] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    incr marker_lines
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net NULL
      foreach form [list $name [string map {"\\" ""} $name]] {
        if { $net eq "NULL" } {
          set net [$block findNet $form]
        }
      }
      if { $net eq "NULL" } {
        error "eco: marker net $name not found"
      }
      if { ![$net isSpecial] } {
        dict set free [$net getName] 1
      }
    }
  }
  close $channel
  if { $marker_lines != $route_markers } {
    error "eco: the marker report lists $marker_lines markers, the route summary $route_markers"
  }
}
puts "eco: $route_markers router markers on [dict size $free] signal nets"

# Keep the routed database as it is when it meets timing and the electrical limits at
# both corners and has no marker
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { [sta::worst_slack -scene slow -max] >= 0 && [sta::worst_slack -scene fast -min] >= 0
     && $electrical == 0 && $route_markers == 0 } {
  puts "eco: timing and electrical limits met on the routed wires, no change"
  write_stage 7_eco.odb
  file copy -force $build/6_route.spef $build/7_eco.spef
  report_stage 7_eco [list "cells added 0, resized 0, moved 0" "nets rerouted 0" \
    "router markers 0" "antenna violations 0"]
  exit
}
puts "eco: $electrical slew and capacitance violations"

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

# Take out the filler and decap, so that new cells find room. The global router takes
# the same layers and adjustments as the global route stage, M8 without capacity.
remove_fillers
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M6 0.3
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# Repair slew and capacitance, then hold at FF and setup at SS, on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
free_slvt
repair_timing -setup -setup_margin 2 -skip_buffer_removal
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
detailed_placement -max_displacement $legal_displacement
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

# Unroute every net whose pins changed or moved, and the marker nets
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
                      || [dict exists $free $name] }]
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
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows anew and route the changed nets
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
if { ![info exists ::env(ECO_END_ITER)] || $::env(ECO_END_ITER) eq "" } {
  error "eco: ECO_END_ITER is not set"
}
detailed_route -output_drc $reports/7_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO_END_ITER) -verbose 1
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/7_eco_antennas.rpt
set antennas [ant::antenna_violation_count]
if { $markers > 0 || $antennas > 0 } {
  puts "eco: $markers router markers and $antennas antenna violations left"
}
check_stage 7_eco.odb
write_stage 7_eco.odb

# Report timing on extracted wires
extract_corners $build/7_eco.spef
report_stage 7_eco [list "cells added $added, resized $resized, moved $moved" "nets rerouted $rerouted" \
  "router markers $markers" "antenna violations $antennas"]
