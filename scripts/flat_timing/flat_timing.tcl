# Flat timing session

# Stop with a line that run.py reads
proc fail { text } {
  puts "flat: FAIL $text"
  exit 2
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set top [setting FLAT_TOP]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set checks [setting FLAT_CHECKS]
foreach check $checks {
  if { $check ni {setup hold} } {
    fail "check $check is not setup or hold"
  }
}
set paths [setting FLAT_PATHS]
set output [setting FLAT_OUTPUT]
set allowed_unannotated [setting FLAT_MAX_UNANNOTATED]
sta::set_thread_count [setting FLAT_THREADS]
puts "flat: session $top $corner $mode $checks"

# Keep the kit's known Liberty notes out of the warning count. 1212 is a timing group on
# an output port, 1111 the extra non-unate XOR arc of the FF views, 1140 a library read
# a second time.
suppress_msg 1212 1111 1140

# Read the cell and SRAM views of the corner
foreach liberty [setting FLAT_LIBERTY] {
  if { ![file readable $liberty] } {
    fail "Liberty $liberty is missing"
  }
  if { [catch { read_liberty $liberty } message] } {
    fail "Liberty $liberty: $message"
  }
}

# Read every level's netlist and link the top flat
foreach netlist [setting FLAT_NETLISTS] {
  if { ![file readable $netlist] } {
    fail "netlist $netlist is missing"
  }
  if { [catch { read_verilog $netlist } message] } {
    fail "netlist $netlist: $message"
  }
}
if { [catch { link_design -no_black_boxes $top } message] } {
  fail "link of $top: $message"
}
if { [catch { current_design } design] || $design ne $top } {
  fail "link of $top made no design: $design"
}

# Check that each block instance is linked to its netlist
set blocks [expr { [info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : {} }]
foreach { instance module } $blocks {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 } {
    fail "block instance $instance is not in $top"
  }
  if { [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical] } {
    fail "block instance $instance is [get_property $cell ref_name], not a linked $module netlist"
  }
}

# Count leaf instances without a Liberty cell
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  incr leaves
  if { [get_property $cell liberty_cell] eq "" } {
    lappend unlinked [get_full_name $cell]
  }
}
puts "flat: leaf instances $leaves"
if { [llength $unlinked] > 0 } {
  fail "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}

# Read the parasitics, the top's first and each block copy under its instance
proc read_parasitics { } {
  global top
  foreach { instance spef } [setting FLAT_SPEFS] {
    if { ![file readable $spef] } {
      fail "SPEF $spef for [expr { $instance eq "-" ? $top : $instance }] is missing"
    }
    if { $instance eq "-" } {
      set failed [catch { read_spef $spef } message]
    } else {
      set failed [catch { read_spef -path $instance $spef } message]
    }
    if { $failed } {
      fail "SPEF $spef: $message"
    }
    puts "flat: read $spef [expr { $instance eq "-" ? "" : "at $instance" }]"
  }
}
read_parasitics

# Hold the clock gates' SE at 0 in shift, ahead of the SDC's scan_en value. OpenSTA
# passes no rising edge through an ICG whose SE is held at 1, which would leave every
# register behind a gate untimed and move the mean clock arrival of the port budgets.
# The gate's own value wins over the propagated one, with a warning (1521) on each.
if { $mode eq "shift" } {
  set gate_enables {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_pins [get_full_name $cell]/SE]
  }
  if { [llength $gate_enables] > 0 } {
    set_case_analysis 0 $gate_enables
  }
  suppress_msg 1521
  puts "flat: shift holds SE of [llength $gate_enables] clock gates at 0"
}

# Read the constraints of the mode with the clock tree built. The port budgets take
# their reference pin from the clock arrivals at this point, so the parasitics are read
# before.
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if { [catch { read_sdc [setting FLAT_SDC] } message] } {
  fail "constraints [setting FLAT_SDC]: $message"
}
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } {
  fail "constraints [setting FLAT_SDC] define no clock"
}
write_sdc $output.sdc

# Read every SPEF again, because the timer ignores a port load that the SDC set after
# the SPEF. The top's alone is not enough: read again, it drops the block halves of
# its nets.
read_parasitics

# Count unannotated nets
set listing $output.annotation.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set text [read $channel]
close $channel
if { ![regexp {Found (\d+) unannotated drivers} $text - listed] } {
  fail "no driver count in $listing"
}
if { ![regexp {Found (\d+) partially unannotated drivers} $text - partial] } {
  set partial 0
}

# Drop drivers whose output is left open, such as the tree's dummy loads and the spare
# cells. Only a driver with a net that has a load counts. A partly annotated driver is
# listed with its loads, indented once more.
set unannotated {}
set partly {}
set open 0
set section none
foreach line [split $text "\n"] {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section whole
    continue
  }
  if { [regexp {^Found \d+ partially} $line] } {
    set section partial
    continue
  }
  if { ![regexp {^ (\S+)\s*$} $line - name] } {
    continue
  }
  if { $section eq "partial" } {
    lappend partly $name
    continue
  }
  set net [get_nets -quiet $name]
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { [llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] \
      + [llength [get_ports -quiet -of_objects $net]] < 2 } {
    incr open
    continue
  }
  lappend unannotated $name
}
if { $open + [llength $unannotated] != $listed || [llength $partly] != $partial } {
  fail "read [expr { $open + [llength $unannotated] }] of $listed unannotated and [llength $partly] of\
    $partial partly annotated drivers in $listing"
}
set found [expr { [llength $unannotated] + [llength $partly] }]
puts "flat: unannotated drivers [llength $unannotated] with a load and $open left open,\
  partly annotated $partial, at most $allowed_unannotated with a load"
set unannotated [concat $unannotated $partly]
if { $found > $allowed_unannotated } {
  fail "$found unannotated drivers, first [lrange $unannotated 0 4], see $listing"
}

# Report each check of the corner, its total and its worst paths
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  if { ![string is double -strict $worst] || $worst > 1e29 } {
    fail "no constrained $check path"
  }
  puts [format "flat: result %s %s %s worst %.2f tns %.2f failing %d" $mode $corner $check \
    [expr { $worst * 1e12 }] [expr { $total * 1e12 }] $failing]
  set report ${output}_$check.rpt
  report_checks -path_delay $delay -group_path_count $paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_clock_skew -$check -digits 1 >> $report
  puts "flat: paths $report"
}
puts "flat: done"
