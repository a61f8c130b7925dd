# Hand-off view check

# Load one LEF in openroad or one Liberty file in sta, find the cell and count its pins
# bit by bit. The make rule compares the counts of a level's views.
set design $::env(DESIGN)
set file $::env(HANDOFF_CHECK_FILE)

if {[string match *.lef $file]} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $file
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "check: $file has no macro $design"
  }
  if {![$master isBlock] || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    error "check: $design in $file is no block with an outline"
  }
  set pins [llength [$master getMTerms]]
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
      if {[llength [$mterm getMPins]] == 0} {
        error "check: supply pin [$mterm getName] of $file has no shape"
      }
    }
  }
  if {$supplies != 2} {
    error "check: $file has $supplies supply pins, expected VDD and VSS"
  }
  puts [format "check: %s loads, %s %.3f x %.3f um, pins %d" $file $design \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pins]
} else {
  read_liberty $file
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    error "check: $file has no cell $design"
  }
  # A bus is listed by its name and by each bit, so count a name only without its bits
  set names [lmap pin [get_lib_pins */$design/*] { get_full_name $pin }]
  set pins 0
  foreach name $names {
    if {[string first {[} $name] >= 0 || [lsearch -glob $names "$name\\\[*"] < 0} {
      incr pins
    }
  }
  set arcs [llength [[lindex $cells 0] timing_arc_sets]]
  if {$arcs == 0} {
    error "check: $design in $file has no timing arc"
  }
  puts [format "check: %s loads, %s arcs %d, pins %d" $file $design $arcs $pins]
}
