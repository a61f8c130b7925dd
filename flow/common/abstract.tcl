# Abstract views for the top

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
set view $::env(ABSTRACT_VIEW)
set source $::env(ABSTRACT_SOURCE)
set out $build
if { [info exists ::env(ABSTRACT_DIR)] } {
  set out $::env(ABSTRACT_DIR)
  file mkdir $out
}

if { $view eq "lef" } {
  # Outline, pins and obstructions
  read_db $build/$source
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  # Each obstruction becomes the whole block outline. The writer's obstructions end where
  # the block's shapes end, which moved by 1.2 um between the view that the top is placed
  # with (global route) and the final one; the outline is the same in both, so the top is
  # placed and signed off with one view.
  set channel [open $out/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set die [[ord::get_db_block] getDieArea]
  set outline [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set inside 0
  set rects 0
  set result {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*END\s*$} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^\s*RECT\s} $line] } {
      incr rects
      set line $outline
    } elseif { $inside && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line] } {
      error "abstract: unexpected obstruction line in $out/$design.lef: $line"
    }
    lappend result $line
  }
  if { $rects == 0 } {
    error "abstract: no obstruction in $out/$design.lef"
  }
  set channel [open $out/$design.lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "wrote $out/$design.lef, $rects obstructions set to the outline"
} else {
  # Timing view of one corner. With several corners in one session the fast view gets
  # the slow clock-to-output, so each corner has a session of its own.
  read_libraries $view
  read_db $build/$source
  if { $source eq "final.odb" } {
    # Propagate the built tree, with the port budgets counted from it, on the
    # extracted wires
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
  } elseif { $source eq "8_groute.odb" } {
    # Propagate the built tree on estimated wires, the clock's on M5
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_constraints
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
  puts "wrote $out/${design}_$view.lib"

  # Write the median clock arrival at the registers, which the top balances its own
  # registers against
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
  set channel [open $out/${design}_$view.latency w]
  puts $channel [format "%.1f" $median]
  close $channel
  puts [format "register clock arrival %.1f to %.1f ps, median %.1f ps" [lindex $arrivals 0] \
    [lindex $arrivals end] $median]
}
