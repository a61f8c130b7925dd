# Hand-off netlist and constraints of one level

set design $::env(DESIGN)
set root $::env(PROJECT_ROOT)
set source $::env(HANDOFF_SOURCE)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)

if {$view eq "netlist"} {
  read_db $source/final.odb

  # Leave out the cells without a signal pin (taps, fill and decap)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out.tmp
  file rename -force $out.tmp $out
  puts "wrote $out without supplies and without [llength $physical] physical-only masters"
  exit
}

# Read the slow corner, the SRAMs and, for the top, the partitions' views
source $root/flow/$design/settings.tcl
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$issue
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}
read_db $source/final.odb
read_spef $source/final.spef

# Read the mode's constraints on the built tree and write them resolved
# The port budgets then refer to the register nearest the mean clock arrival at SS,
# as sign-off reads them after the parasitics.
set ::env(SIGNOFF_MODE) $view
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out.written

# Put the origin above the written constraints
set channel [open $out.written]
set body [read $channel]
close $channel
set channel [open $out.tmp w]
puts $channel "# $design constraints of mode $view, resolved from constraints/$design.sdc on $source"
puts $channel "# Times in ps, loads in fF. Port delays refer to the register clock pin nearest the"
puts $channel "# mean clock arrival at SS."
puts -nonewline $channel $body
close $channel
file delete $out.written
file rename -force $out.tmp $out
puts "wrote $out"
