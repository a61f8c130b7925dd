# Functional ECO on the signed-off bank

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
open_tree_stage frozen/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/frozen/final.spef
}
report_stage 9_patch_before

set db [ord::get_db]
set block [ord::get_db_block]
set plan $build/patch/plan.tcl
if { ![file exists $plan] } {
  error "patch: no plan $plan"
}
source $plan
foreach list {eco_renames eco_cells eco_connections eco_moves eco_removed} {
  if { ![info exists $list] } {
    error "patch: $plan sets no $list"
  }
}

# The database escapes brackets in instance names, the plan does not
proc escaped { name } {
  return [string map {"[" "\\[" "]" "\\]"} $name]
}
proc find_inst { name } {
  set block [ord::get_db_block]
  foreach form [list $name [escaped $name]] {
    set inst [$block findInst $form]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "patch: no instance $name"
}
proc find_iterm { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "patch: no pin $inst_name/$pin"
  }
  return $iterm
}

# Record every instance's place and master, and every net's pins, by the instance's id,
# which a rename keeps
set before {}
set places {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set places [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# A cell of the start is named by its id, which a rename keeps; any other cell by its name
proc net_pins { net } {
  global places
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $places [$inst getId]] } {
      lappend pins [$inst getId]/[[$iterm getMTerm] getName]
    } else {
      lappend pins new:[$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Resolve every reference to a net of the database before anything changes
set nets {}
proc reference_key { reference } {
  return [join $reference |]
}
proc resolve { reference } {
  global nets block
  set key [reference_key $reference]
  if { [dict exists $nets $key] } {
    return [dict get $nets $key]
  }
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $first]
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        error "patch: no port $first on a net"
      }
      set net [$bterm getNet]
    }
    drv {
      set net [[find_iterm $first $second] getNet]
      if { $net eq "NULL" } {
        error "patch: $first/$second is on no net"
      }
    }
    default {
      error "patch: reference $reference not understood"
    }
  }
  dict set nets $key $net
  return $net
}
foreach connection $eco_connections {
  set reference [lindex $connection 2]
  if { [lindex $reference 0] ne "new" } {
    resolve $reference
  }
}
foreach move $eco_moves {
  set reference [lindex $move 3]
  if { [lindex $reference 0] ne "new" } {
    resolve $reference
  }
}
foreach connection $eco_connections {
  set reference [lindex $connection 2]
  if { [lindex $reference 0] eq "new" && [$block findNet [lindex $reference 1]] ne "NULL" } {
    error "patch: new net [lindex $reference 1] already stands in the database"
  }
}

# Rename the registers whose names the new synthesis changed, and the spare flop that
# takes a new register
foreach rename $eco_renames {
  lassign $rename old new
  set inst [find_inst $old]
  if { [$block findInst [escaped $new]] ne "NULL" } {
    error "patch: $new already stands in the database"
  }
  $inst rename [escaped $new]
  puts "patch: $old renamed $new"
}

# Free the cells that the patch takes: every signal pin off its net, dont_touch off.
# A spare flop keeps its clock.
set counts [dict create reuse 0 spare 0 new 0 register 0]
foreach entry $eco_cells {
  lassign $entry how name master x y source
  dict incr counts $how
  if { $how eq "new" } {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if { $inst eq "NULL" } {
      error "patch: cannot add $name ($master)"
    }
    $inst setLocation [expr { round($x * [$block getDbUnitsPerMicron]) }] \
      [expr { round($y * [$block getDbUnitsPerMicron]) }]
    $inst setPlacementStatus PLACED
    continue
  }
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { $how eq "register" && [$mterm getName] eq "CLK" } {
      continue
    }
    $iterm disconnect
  }
}
puts "patch: [dict get $counts reuse] freed gates reused, [dict get $counts spare] spares, [dict get $counts new] new cells,\
  [dict get $counts register] spare flops for new registers"

# Wire the patch
foreach connection $eco_connections {
  lassign $connection name pin reference
  set iterm [find_iterm $name $pin]
  if { [$iterm getNet] ne "NULL" } {
    error "patch: $name/$pin is still on [[$iterm getNet] getName]"
  }
  $iterm connect [resolve $reference]
}

# Move the endpoints' pins onto their new sources
foreach move $eco_moves {
  lassign $move kind name pin reference
  set net [resolve $reference]
  if { $kind eq "port" } {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [find_iterm $name $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "patch: [llength $eco_connections] pins of the patch wired, [llength $eco_moves] pins moved"

# Take out the gates that nothing reads any more
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach other [[$iterm getNet] getITerms] {
        if { $other ne $iterm && [$other isInputSignal] && [lsearch -exact $eco_removed \
            [string map {"\\" ""} [[$other getInst] getName]]] < 0 } {
          error "patch: $name is to go, but [[$other getInst] getName] still reads it"
        }
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        error "patch: $name is to go, but it drives a port"
      }
    }
  }
}
# The database gives a destroyed instance's id to the next instance that it makes, so a
# removed gate's id leaves the record of places: else a buffer of the repair that took the
# id would count as a cell of the start, locked in the legalization and left off the site
# grid (DPL-0006 at the placement check), and a net of it could look unchanged.
foreach name $eco_removed {
  set inst [find_inst $name]
  dict unset places [$inst getId]
  odb::dbInst_destroy $inst
  incr removed
}

# A net with loads and no driver fails the stage; the nets left empty are dropped.
set empty {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if { [llength $iterms] == 0 && [llength $bterms] == 0 } {
    lappend empty $net
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm $iterms {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm $bterms {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $loads > 0 && $drivers != 1 } {
    error "patch: net [$net getName] has $drivers drivers for $loads loads"
  }
}
puts "patch: $removed gates removed, [llength $empty] nets left empty"
foreach net $empty {
  odb::dbNet_destroy $net
}
connect_supplies

# Legalize the new cells with every other cell held in place
remove_fillers
# The fill is gone, and its ids go to the next instances that the database makes (the
# repair's buffers): only the cells of the start that stand now stay in the record
set live {}
foreach inst [$block getInsts] {
  dict set live [$inst getId] 1
}
foreach id [dict keys $places] {
  if { ![dict exists $live $id] } {
    dict unset places $id
  }
}
proc legalize_new { {free {}} } {
  global places
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $places [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"
         && ![dict exists $free [$inst getId]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
# Place the new cells by the global placer, every cell of the start fixed, so that wire
# length and density are weighed together: the plan's places (each gate at its pins'
# centre, spread by cell area over 5 um bins) gave 727,447 um of global-route wire and an
# overflow of 57,363 with every net routed again, these 597,891 um and 4,481 (two
# congestion iterations; the signed-off bank 405,081 um and 0)
proc place_new { } {
  global places
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $places [$inst getId]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if { ![info exists ::env(ECO_PLACE_ARGS)] || $::env(ECO_PLACE_ARGS) eq "" } {
    error "patch: ECO_PLACE_ARGS, the global placer's settings for the new cells, is not set"
  }
  puts "patch: new cells placed with global_placement $::env(ECO_PLACE_ARGS)"
  global_placement {*}$::env(ECO_PLACE_ARGS)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new
legalize_new

# Repair slew, setup and hold of the patch on estimated wires. Only new cells, and nets that
# the patch made or changed, may be touched: every other cell and net is held by dont_touch
# for the repair and set back after.
set held_nets {}
set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    dict set open_nets $name 1
  }
}
# A held cell with a pin on a net that the patch made or changed stays free of dont_touch,
# so that the repair can buffer that net in front of it; a resize stays, and only a resized
# cell may move in the second legalization.
set held_cells {}
set open_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $places [$inst getId]] || [$inst isDoNotTouch] } {
    continue
  }
  set on_open 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $open_nets [$net getName]] } {
      set on_open 1
      break
    }
  }
  if { $on_open } {
    lappend open_cells [list $inst [[$inst getMaster] getName]]
  } else {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "patch: [llength $open_cells] held cells on changed nets left free for buffering"
# The repair's resizes of held cells stay. A cell that grew and no longer fits between its
# neighbours is the only held cell that the second legalization may move. Setting the
# resizes back cost most of the repair's gain: on the patch of the answer behind the
# decoders, setup at SS on estimated wires went from -8.8 ps to -109.4 ps with all 226 set
# back, and to -148.5 ps with only the 61 that changed width set back.
# A clock gate or clock buffer keeps its master, since the clock tree is kept.
proc resized_open_cells { } {
  global open_cells db
  set free {}
  set restored 0
  foreach entry $open_cells {
    lassign $entry inst master
    if { [[$inst getMaster] getName] ne $master } {
      if { [regexp {^ICG} $master] || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]] } {
        $inst swapMaster [$db findMaster $master]
        incr restored
        continue
      }
      dict set free [$inst getId] 1
    }
  }
  puts "patch: [dict size $free] held cells resized by the repair, free to move if they no longer fit;\
    $restored clock cells set back"
  return $free
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
free_slvt
# A pin swap or a clone on a cell of the start moves a pin of a held net, which stops the
# repair (ODB-0372, a dont_touch net): the repair sizes, swaps flavours and buffers only.
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
restrict_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set resized_free [resized_open_cells]
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new $resized_free
puts "patch: repaired on estimated wires with [llength $held_cells] cells and [llength $held_nets] nets held"

# Count what changed, as the frozen check of sign-off counts cells: fill, decap and taps
# aside
proc is_logic { master } {
  return [expr { ![regexp {^(FILLER|DECAP|TAPCELL)} $master] && ![[[ord::get_db] findMaster $master] isBlock] }]
}
set added 0
set moved 0
set moved_unresized 0
set resized 0
set gone 0
set start_cells 0
dict for {name entry} $before {
  lassign $entry location master
  if { ![is_logic $master] } {
    continue
  }
  incr start_cells
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr gone
    continue
  }
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
  if { [$inst getLocation] ne $location } {
    incr moved
    if { [[$inst getMaster] getName] eq $master } {
      incr moved_unresized
    }
    puts "patch: [$inst getName] moved"
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [is_logic [[$inst getMaster] getName]] } {
    incr added
  }
}
# A renamed register counts as removed and added under its new name
set renamed [llength $eco_renames]
set unmoved [expr { 100.0 * ($start_cells - $moved - $gone) / $start_cells }]
puts [format "patch: %d cells added, %d moved, %d resized, %d removed (%d of them renamed), unmoved %.2f%% of %d" \
  $added $moved $resized $gone $renamed $unmoved $start_cells]
if { $moved_unresized > 0 } {
  error "patch: legalization moved $moved_unresized cells that were held and not resized"
}

# Fill the rows again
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

# Route again every net whose pins changed or moved, and the listed ones
set free {}
if { [info exists ::env(ECO_FREE)] } {
  foreach entry $::env(ECO_FREE) {
    # MASTER:PIN, a glob of masters and a pin name: the nets on every such pin
    if { [regexp {^([^/:]+):([^/:]+)$} $entry -> pattern pin] } {
      set found 0
      foreach inst [$block getInsts] {
        if { ![string match $pattern [[$inst getMaster] getName]] } {
          continue
        }
        set iterm [$inst findITerm $pin]
        if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
          dict set free [[$iterm getNet] getName] 1
          incr found
        }
      }
      if { $found == 0 } {
        error "patch: no net on pin $pin of a $pattern cell, listed to route again"
      }
      puts "patch: $found pins $pin of $pattern cells, their nets routed again"
      continue
    }
    if { [string first / $entry] > 0 } {
      set slash [string last / $entry]
      set net [[find_iterm [string range $entry 0 [expr { $slash - 1 }]] [string range $entry [expr { $slash + 1 }] end]] getNet]
    } else {
      set net [$block findNet $entry]
    }
    if { $net eq "NULL" } {
      error "patch: net of $entry, listed to route again, not found"
    }
    dict set free [$net getName] 1
  }
}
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
      if { ![dict exists $places [$inst getId]] } {
        set changed 1
        break
      }
      set entry [dict get $places [$inst getId]]
      # A swap of threshold voltage keeps the cell's pin shapes, so its wires stay
      if { [lindex $entry 0] ne [$inst getLocation]
           || [regsub {_(R|L|SL)$} [lindex $entry 1] {}] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 } {
      incr rerouted
    }
  }
}
puts "patch: $rerouted nets to route again"

# The placed patch, its changed nets without wires, and the counts that the route stage
# reports with its own
check_stage 9_patch.odb
write_stage 9_patch.odb
set lines [list \
  "cells added $added ($renamed of them renamed registers)" \
  "cells moved $moved" \
  "cells resized $resized" \
  "cells removed $gone ($removed gates swept, $renamed registers renamed)" \
  "gates reused [dict get $counts reuse]" \
  "spares used [expr { [dict get $counts spare] + [dict get $counts register] }]" \
  [format "unmoved %.2f%% of %d cells" $unmoved $start_cells] \
  "nets rerouted $rerouted"]
report_stage 9_patch $lines
set channel [open $reports/patch_place_counts.txt w]
puts $channel [join $lines "\n"]
close $channel
