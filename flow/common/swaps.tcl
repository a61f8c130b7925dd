# Hold repair by threshold-voltage swaps on the routed database
#
# A partition with SWAPS set has its hold misses at FF (under a 2 ps margin) repaired
# without new cells or wires: the clock buffer that drives a failing endpoint's
# register, or one of the two above it, is swapped to a faster flavour (LVT to SLVT,
# RVT to LVT), and the one that drives the launching register to a slower one (SLVT to
# LVT, LVT to RVT). Then setup misses at SS under a 3 ps margin, with the directions
# reversed. The three flavours of a cell share its footprint, pins and place,
# so the wires stay as they are. A swap is kept only where the total (or else the
# worst) hold shortfall at FF shrinks and setup at SS stays met (or no worse than
# before, if it was not met). Any other change, or a net without its wire, fails the
# stage.

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
# The ECO's database, or the touch-up's for a partition that has one
set source 9_eco
if { [info exists ::env(SWAPS_SOURCE)] && $::env(SWAPS_SOURCE) ne "" } {
  set source $::env(SWAPS_SOURCE)
}
open_tree_stage $source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/$source.spef
}
set block [ord::get_db_block]

proc flavour_of { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour] } {
    return {}
  }
  return [list $base $flavour]
}
# Clock buffer driving a register's clock pin, or nothing
proc clock_driver { inst_name } {
  # The timer's names may come without the database's escapes before brackets
  set plain [string map {"\\" ""} $inst_name]
  set inst NULL
  foreach form [list $inst_name $plain [string map {"[" "\\[" "]" "\\]"} $plain]] {
    set inst [[ord::get_db_block] findInst $form]
    if { $inst ne "NULL" } {
      break
    }
  }
  if { $inst eq "NULL" } {
    return {}
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    return {}
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
        return [$driver getName]
      }
    }
  }
  return {}
}
# The clock buffer that drives a clock buffer's input, or nothing at a gate or the root
proc clock_parent { driver } {
  set inst [[ord::get_db_block] findInst $driver]
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return {}
  }
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}
# Total shortfall under the hold margin at FF, and the worst hold slack
set hold_margin 2.0
proc hold_state { } {
  global hold_margin
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr { $total + [$path_end slack] - $hold_margin }]
  }
  return [list $total [sta::worst_slack -scene fast -min]]
}
proc better { after before } {
  lassign $after tns_after worst_after
  lassign $before tns_before worst_before
  return [expr { $tns_after > $tns_before + 1e-6 || ($tns_after >= $tns_before - 1e-6 && $worst_after > $worst_before + 1e-6) }]
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set hold_before [sta::worst_slack -scene fast -min]
set setup_before [sta::worst_slack -scene slow -max]
puts [format "swaps: before, hold %.1f ps at FF, setup %.1f ps at SS" $hold_before $setup_before]

set swaps 0
if { [info exists ::env(SWAPS)] && $::env(SWAPS) ne "" } {
  # The global router's callback on a swap crashes unless the router has been set up:
  # its incremental mode is opened and closed at once. Setup repair by
  # repair_timing -sequence vt_swap here took the detailed wires off 35 nets (50 with the
  # incremental mode left open), so setup is left to the ECO stage; the check below fails
  # the stage on any net without its wire.
  global_route -start_incremental
  global_route -end_incremental
  set tried {}
  for { set round 0 } { $round < 10 } { incr round } {
    set paths [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 200 \
      -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    # Names first: a swap updates the timing graph, and the paths found before it no
    # longer hold
    set moves {}
    foreach path_end $paths {
      # The register's clock buffer and the two above it, nearest first
      set end_inst [get_full_name [[$path_end pin] instance]]
      set start_pin [lindex [[$path_end path] pins] 0]
      set driver [clock_driver $end_inst]
      for { set level 0 } { $level < 3 && $driver ne {} } { incr level } {
        lappend moves [list $driver faster]
        set driver [clock_parent $driver]
      }
      if { ![$start_pin is_top_level_port] } {
        set driver [clock_driver [get_full_name [$start_pin instance]]]
        for { set level 0 } { $level < 3 && $driver ne {} } { incr level } {
          lappend moves [list $driver slower]
          set driver [clock_parent $driver]
        }
      }
    }
    set changed 0
    foreach move $moves {
      lassign $move driver direction
      if { $driver eq {} } {
        puts "swaps: no clock buffer found for a $direction move"
        continue
      }
      if { [dict exists $tried $driver] } {
        continue
      }
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      lassign [flavour_of $master] base flavour
      if { $base eq "" } {
        continue
      }
      set next [dict get {faster {R L L SL SL {}} slower {SL L L R R {}}} $direction]
      set to [dict get $next $flavour]
      if { $to eq "" } {
        continue
      }
      dict set tried $driver 1
      set state_before [hold_state]
      set setup_now [sta::worst_slack -scene slow -max]
      replace_cell $driver ${base}$to
      if { [better [hold_state] $state_before]
           && [sta::worst_slack -scene slow -max] >= min(0.0, $setup_now) } {
        incr swaps
        incr changed
        puts "swaps: $driver $master to ${base}$to ($direction clock)"
      } else {
        puts [format "swaps: %s to %s not kept (hold tns %.1f to %.1f ps, setup %.1f to %.1f ps)" $driver ${base}$to \
          [lindex $state_before 0] [lindex [hold_state] 0] $setup_now [sta::worst_slack -scene slow -max]]
        replace_cell $driver $master
      }
    }
    if { $changed == 0 } {
      break
    }
  }
}

# Setup at SS under a 3 ps margin, by the same swaps the other way round: the clock
# buffer of a failing endpoint's register (or clock gate) to a slower flavour, that of the
# launching register to a faster one, kept where the setup shortfall shrinks and hold at
# FF stays met (or no worse than before)
set setup_margin 3.0
proc setup_state { } {
  global setup_margin
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr { $total + [$path_end slack] - $setup_margin }]
  }
  return [list $total [sta::worst_slack -scene slow -max]]
}
set setup_swaps 0
if { [info exists ::env(SWAPS)] && $::env(SWAPS) ne "" } {
  set tried {}
  for { set round 0 } { $round < 10 } { incr round } {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 50 \
      -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    set moves {}
    foreach path_end $paths {
      set end_inst [get_full_name [[$path_end pin] instance]]
      set start_pin [lindex [[$path_end path] pins] 0]
      set driver [clock_driver $end_inst]
      for { set level 0 } { $level < 3 && $driver ne {} } { incr level } {
        lappend moves [list $driver slower]
        set driver [clock_parent $driver]
      }
      if { ![$start_pin is_top_level_port] } {
        set driver [clock_driver [get_full_name [$start_pin instance]]]
        for { set level 0 } { $level < 3 && $driver ne {} } { incr level } {
          lappend moves [list $driver faster]
          set driver [clock_parent $driver]
        }
      }
    }
    set changed 0
    foreach move $moves {
      lassign $move driver direction
      if { $driver eq {} || [dict exists $tried $driver] } {
        continue
      }
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      lassign [flavour_of $master] base flavour
      if { $base eq "" } {
        continue
      }
      set to [dict get [dict get {faster {R L L SL SL {}} slower {SL L L R R {}}} $direction] $flavour]
      if { $to eq "" } {
        continue
      }
      dict set tried $driver 1
      set state_before [setup_state]
      set hold_now [sta::worst_slack -scene fast -min]
      replace_cell $driver ${base}$to
      if { [better [setup_state] $state_before]
           && [sta::worst_slack -scene fast -min] >= min(0.0, $hold_now) } {
        incr setup_swaps
        incr changed
        puts "swaps: $driver $master to ${base}$to ($direction clock, setup)"
      } else {
        puts [format "swaps: %s to %s not kept (setup shortfall %.1f to %.1f ps, hold %.1f to %.1f ps)" $driver \
          ${base}$to [lindex $state_before 0] [lindex [setup_state] 0] $hold_now [sta::worst_slack -scene fast -min]]
        replace_cell $driver $master
      }
    }
    if { $changed == 0 } {
      break
    }
  }
}
puts "swaps: $setup_swaps clock buffers swapped to another flavour for setup"

# No net may lose its wire
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
       && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "swaps: $unrouted nets have no wire"
}

# Every change must be a flavour swap in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    error "swaps: $name was added"
  }
  lassign [dict get $masters_before $name] location master
  set now [[$inst getMaster] getName]
  if { $location ne [$inst getLocation] } {
    error "swaps: $name moved"
  }
  if { $now ne $master && [lindex [flavour_of $now] 0] ne [lindex [flavour_of $master] 0] } {
    error "swaps: $name changed from $master to $now"
  }
}
if { [dict size $masters_before] != [llength [$block getInsts]] } {
  error "swaps: cells were removed"
}
puts "swaps: $swaps clock buffers swapped to another flavour for hold"
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1] {
  puts [format "swaps: left %.1f ps at %s" [$path_end slack] [get_full_name [$path_end pin]]]
}

write_stage 9_swaps.odb
report_stage 9_swaps [list "clock buffer flavour swaps for hold $swaps, for setup $setup_swaps"]
