# Slice top placement

set build $::env(SLICE_BUILD)
set flow [file dirname [info script]]
source $flow/settings.tcl

# Read the floorplan
source $flow/setup.tcl
slice_read_slow_libraries
source $flow/pins.tcl
source $flow/scan.tcl
read_db $build/2_floorplan.odb
slice_design_settings
read_sdc $::env(SLICE_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Close the east margin's rows beside the banks
# Repair buffered the data buses between the hub and the outer banks there, the only
# rows beside the inner banks (548 repeaters), and each repeater brought a via stack from
# M7 down beside a bank's edge: a third of the route's markers after its second
# iteration stood there. With the rows closed, the repeaters go to the channels.
# The rows' end caps stay outside the blockage, which spans the rows between them.
set block [ord::get_db_block]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "slc_bank"} {
    continue
  }
  set box [$bank getBBox]
  set left {}
  set right {}
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set cap [$inst getBBox]
    if {[$cap xMin] < [$box xMax] || [$cap yMin] < [$box yMin] || [$cap yMax] > [$box yMax]} {
      continue
    }
    if {[string match *_Left_* [$inst getName]]} {
      lappend left [$cap xMax]
    } elseif {[string match *_Right_* [$inst getName]]} {
      lappend right [$cap xMin]
    } else {
      error "place: tap cell [$inst getName] inside the east margin beside [$bank getName]"
    }
  }
  if {[llength $left] == 0 || [llength $right] == 0} {
    error "place: no end caps in the east margin beside [$bank getName]"
  }
  odb::dbBlockage_create $block [tcl::mathfunc::max {*}$left] [$box yMin] [tcl::mathfunc::min {*}$right] [$box yMax]
}

# Keep cells off a band beside the hub's west and east edges, where its pins on M4 and M6
# end. On the top routed with the partitions' global-route views, 104 of the 111 markers
# read from the router's report after its fifteenth iteration (135 in its count) stood at
# the hub's east edge (x 168.3 to 169.5 um, y 370 to 450 um), most of them shorts with the
# hub's obstruction: the writeback queue fills the band's east
# side to 60 to 68% of its area (4,783 of its cells there), against 3 to 19% in the
# middle of the west side, so the wires to the hub's east pins reach them in rows that
# the queue's own cells and wires crowd. The band widens the blocks' halo there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slc_hub"} {
    continue
  }
  set box [$inst getBBox]
  set keepout [ord::microns_to_dbu $hub_pin_keepout]
  set halo [ord::microns_to_dbu $block_halo]
  # The rows' end caps at the halo stay outside the band, which starts beside them
  set west_end [expr {[$box xMin] - $halo}]
  set east_end [expr {[$box xMax] + $halo}]
  foreach cap [$block getInsts] {
    if {![string match TAPCELL* [[$cap getMaster] getName]]} {
      continue
    }
    set cbox [$cap getBBox]
    if {[$cbox yMax] <= [$box yMin] || [$cbox yMin] >= [$box yMax]} {
      continue
    }
    if {[$cbox xMax] <= [$box xMin] - $halo && [$cbox xMax] > [$box xMin] - $halo - $keepout} {
      set west_end [tcl::mathfunc::min $west_end [$cbox xMin]]
    }
    if {[$cbox xMin] >= [$box xMax] + $halo && [$cbox xMin] < [$box xMax] + $halo + $keepout} {
      set east_end [tcl::mathfunc::max $east_end [$cbox xMax]]
    }
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $keepout}] [$box yMin] $west_end [$box yMax]
  odb::dbBlockage_create $block $east_end [$box yMin] [expr {[$box xMax] + $halo + $keepout}] [$box yMax]
  puts [format "place: cells kept off %.3f um beside the hub's west and east edges, end caps outside" \
    [expr {$hub_pin_keepout}]]
}

# Keep SLVT for timing repair
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Drop synthesis buffers, so that repair buffers the placed nets
remove_buffers

# Place the cells, then the pins near them, then the cells again
# The placer runs without its timing mode, because that mode's rebuffering stopped with
# RSZ-2008 on this design once the bank's abstract was read. Repair after placement
# buffers the nets instead.
global_placement -skip_io -density $place_density
slice_pin_constraints
place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_along -min_distance 2 -min_distance_in_tracks
global_placement -density $place_density

# Stitch the chains by location
slice_scan_stitch

# One tie cell for each tied pin and port, placed beside it. Synthesis leaves one tie
# cell for each constant, behind buffers that the placement removes, so a single TIELO
# drove 14 output ports along the strip's edges at 1.57 ns, and a TIEHI the reset
# synchronizers at both ends of the band at 524 ps; port buffering and repair leave a
# tie cell's net alone.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L

# Buffer the long nets between the hub and the outer banks in the channels
# These nets cross an inner bank, about 190 um on M7. Each far load now hangs on a buffer
# placed in the channel in front of the driver's pin, which drives the crossing alone,
# so that repair has no reason to put repeaters over the inner bank, where the only
# rows are those of the closed east margin.
set crossing_buffers 0
set crossing [ord::microns_to_dbu 120]
set side [ord::microns_to_dbu 5]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x y
  set far {}
  foreach load $loads {
    set load_y [lindex [$load getAvgXY] 2]
    if {abs($load_y - $y) > $crossing} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set direction [expr {[lindex [[lindex $far 0] getAvgXY] 2] > $y ? 1 : -1}]
  set name crossing_buffer_$crossing_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $buffer setLocation $x [expr {$y + $direction * $side}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $far {
    $load disconnect
    $load connect $output
  }
  incr crossing_buffers
}
puts "crossing buffers $crossing_buffers"

# Buffer the ports and repair slew, capacitance and long wires
# The margins leave room for extraction, because the nets between the blocks run
# about 200 um over a bank with no buffer on the way.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement $legal_displacement

# Repair setup, with SLVT allowed
estimate_parasitics -placement
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

# Connect the supplies of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "slack setup %.1f ps, hold %.1f ps, tns %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_design_area

# Count the top's own cells by threshold voltage
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed cells %d, area %.1f um2, slvt %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# Stop on an unconstrained endpoint, a block outside the die or a supply pin without a net
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build/check_setup.txt
set report [open $build/check_setup.txt]
set findings [read $report]
close $report
puts $findings
if {[regexp {Warning} $findings]} {
  error "place: check_setup found unconstrained or unclocked paths"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "place: block [$inst getName] lies outside the die"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has an unconnected supply pin"
    }
  }
}

write_db $build/3_place.odb
