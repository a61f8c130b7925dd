# Slice abstract and timing views

set root $::env(PROJECT_ROOT)
set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_DIR)
set view $::env(ABSTRACT_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

if {$view eq "lef"} {
  # Write the outline, pins and obstructions
  read_db $source/final.odb
  write_abstract_lef -bloat_occupied_layers $out/slc_slice.lef.tmp

  # Collect the M9 straps of each supply, where the bumps land
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps($net) [format "        RECT  %s %s %s %s ;" \
            [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
            [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
        }
      }
    }
    if {[llength $straps($net)] == 0} {
      error "abstract: $net has no M9 strap"
    }
  }

  # Set every obstruction to the whole outline, as for the partitions, so that nothing
  # of the chip is routed over the slice. The writer gives each supply pin only the
  # straps' ends at the die edge, so the full M9 straps are added to it.
  set die [$block getDieArea]
  set outline [format "     RECT  %s %s %s %s ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set channel [open $out/slc_slice.lef.tmp]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set rects 0
  set layers {}
  set result {}
  foreach line $lines {
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line -> net]} {
      lappend result "    PORT" "      LAYER M9 ;" {*}$straps($net) "    END"
      set added($net) 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
      incr rects
      set line $outline
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      lappend layers $layer
    } elseif {$inside} {
      error "abstract: unexpected obstruction line: $line"
    }
    lappend result $line
  }
  if {$rects == 0} {
    error "abstract: no obstruction in the written LEF"
  }
  if {![info exists added(VDD)] || ![info exists added(VSS)]} {
    error "abstract: the written LEF has no VDD or VSS pin"
  }
  set channel [open $out/slc_slice.lef.tmp w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  file rename -force $out/slc_slice.lef.tmp $out/slc_slice.lef
  puts "wrote $out/slc_slice.lef, $rects obstructions set to the outline on [join $layers {, }]"
  puts "supply pins: VDD [llength $straps(VDD)] and VSS [llength $straps(VSS)] M9 straps"
  exit
}

# Read the cells and the partitions' views of one corner
# With several corners in one session the fast view gets the slow clock-to-output, so
# each corner has a session of its own.
set process [dict get {slow SS typical TT fast FF} $view]
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue
  }
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}
read_db $source/final.odb
read_spef $source/final.spef

# Read the functional mode's constraints on the built tree. Under ABSTRACT_VIEW the SDC
# leaves out the clock drivers and the derates, as the partitions' SDCs do.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/slc_slice.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name slc_slice_$view -cell_name slc_slice $out/slc_slice_$view.lib.tmp
file rename -force $out/slc_slice_$view.lib.tmp $out/slc_slice_$view.lib
puts "wrote $out/slc_slice_$view.lib"

# Report the clock arrival at the top's registers and at the blocks' clock pins
set block [ord::get_db_block]
set lines [list "slc_slice clock arrival at $process, mode func, propagated on $source/final.spef, without derates"]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "abstract: no register on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  lappend lines [format "%s registers %d, min %.1f ps, median %.1f ps, mean %.1f ps, max %.1f ps" $clock $count \
    [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] $mean [lindex $arrivals end]]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
foreach name [lsort $blocks] {
  lappend lines [format "clk at %s/clk %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
set channel [open $out/slc_slice_${view}_clocks.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
