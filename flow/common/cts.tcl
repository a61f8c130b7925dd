# Clock tree and repair

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
source $root/flow/common/scan_chains.tcl
read_corner_libraries
read_db $build/6_place.odb
read_constraints
set_stage_rc
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan enable, which drives every scan flop straight from its port. The
# functional constraints hold it constant, so buffer_ports and repair_design have left
# it alone, but the shift mode switches it. Its case analysis is lifted for the repair.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] -buffer_name scan_en_input \
  -net_name scan_en_buffered
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_constraints

# Take the SRAM clock pins off the clock net. The tree builder would give them a macro
# tree of their own, balanced apart from the registers that feed them, and hold repair
# at the SRAM inputs would pay for it.
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "sram clock pins [llength $sram_pins] disconnected"

# Build the tree, clock gates included. LVT buffers keep the insertion delay, and with
# it the derated part of each path, short. The tree builder moves clock gates towards
# their registers, up to 90 um away from the logic that drives the enable, so the gates
# are held in place while it runs.
set clock_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
    $inst setPlacementStatus FIRM
  }
}
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable \
  -repair_clock_nets
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# Read the constraints again, so that the port budgets follow the tree
read_tree_constraints
estimate_parasitics -placement

# Clock arrival at SS of a pin
proc clock_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Instance that drives a net, or nothing for a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# Buffers of the ungated tree, with their clock arrival at SS
proc ungated_tree_buffers { } {
  set buffers {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend buffers [list $inst [clock_arrival [$inst getName]/Y]]
          lappend pending $output
        }
      }
    }
  }
  return $buffers
}

# Distance in um between two instances
proc distance { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Whether a cell is one of the tree builder's dummy loads, whose output is open
proc dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

# Median of a list of clock arrivals
proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Clock arrivals at SS of every register, and of the registers behind each ungated
# tree buffer, with the buffers in series that clock no clock gate
proc tree_arrivals { } {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      lappend all [clock_arrival [$inst getName]/CLK]
    }
  }
  set series {}
  foreach entry [ungated_tree_buffers] {
    set buffer [lindex $entry 0]
    set registers {}
    set gated 0
    set pending [list [[$buffer findITerm Y] getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [regexp {^BUF} $master] } {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend pending $output
          }
        } elseif { [regexp {^(SDF|DFF)} $master] } {
          lappend registers [clock_arrival [[$iterm getInst] getName]/CLK]
        } elseif { [dummy_load [$iterm getInst]] == 0 } {
          set gated 1
        }
      }
    }
    set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { $iterm getInst }]
    set next [lindex [lsearch -all -inline -not $loads $buffer] 0]
    if { !$gated && [llength $registers] > 0 && [llength $loads] == 2 \
        && [distance $buffer $next] < 10.0 } {
      set delay [expr { [clock_arrival [$buffer getName]/Y] - [clock_arrival [$buffer getName]/A] }]
      lappend series [list $buffer [median $registers] $delay]
    }
  }
  return [list [median $all] $series]
}

# Pull the ungated registers to the median register. The tree builder balances them
# against the gated trees with a chain of delay buffers, and left them 25 to 40 ps
# late at both corners. Buffers in series, next to the buffer they drive, that clock
# ungated registers alone are taken out one at a time, while the registers behind them
# are later than the median by more than half a buffer delay.
set removed 0
while { 1 } {
  lassign [tree_arrivals] target series
  set best {}
  foreach entry $series {
    lassign $entry buffer late delay
    if { $late - $target > 0.5 * $delay && ($best eq {} || $late > [lindex $best 1]) } {
      set best $entry
    }
  }
  if { $best eq {} } {
    break
  }
  set buffer [lindex $best 0]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  incr removed
}
puts "ungated tree: $removed buffers in series removed"

# Find the median clock arrival of the registers at SS
set arrivals {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend arrivals [clock_arrival [$inst getName]/CLK]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
puts [format "register clock arrival at SS %.1f to %.1f ps, median %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# Tree buffer whose output arrives closest to a time
proc tap_for { buffers time } {
  set best {}
  foreach entry $buffers {
    lassign $entry buffer arrival
    if { $best eq {} || abs($arrival - $time) < abs([lindex $best 1] - $time) } {
      set best $entry
    }
  }
  return [lindex $best 0]
}

# Feed an SRAM from the output of a tree buffer, through one buffer beside that tree
# buffer and one at the SRAM clock pin. The top 5 um of the core lie beyond the last
# M6 strap, and an SRAM clock buffer in the top row broke the drop limit on the bank,
# so the SRAM's own buffer keeps out of them.
proc hang_sram { pin tap k } {
  global tree_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
  set master [[ord::get_db] findMaster $tree_buffer]
  set feed [[$tap findITerm Y] getNet]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set y [expr { min($y, [$core yMax] - $margin) }]
  foreach name {trunk leaf} location [list [$tap getLocation] [list $x $y]] {
    set buffer [odb::dbInst_create $block $master clkbuf_sram_${name}_$k]
    set net [odb::dbNet_create $block clknet_sram_${name}_$k]
    $net setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $pin connect $feed
}

# Split a long SRAM branch by buffers between its trunk and leaf buffers, and place
# them evenly on the line between the two. A single wire of 265 um across the bank
# gave 376 ps of slew at the leaf buffer, against 320 ps in the libraries.
set sram_span 120.0
proc split_sram_branch { k count } {
  global tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tree_buffer]
  set leaf [$block findInst clkbuf_sram_leaf_$k]
  set feed [[$leaf findITerm A] getNet]
  [$leaf findITerm A] disconnect
  for { set i 1 } { $i <= $count } { incr i } {
    set buffer [odb::dbInst_create $block $master clkbuf_sram_span_${k}_$i]
    set net [odb::dbNet_create $block clknet_sram_span_${k}_$i]
    $net setSigType CLOCK
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  [$leaf findITerm A] connect $feed
  place_sram_spans $k
}

proc place_sram_spans { k } {
  set block [ord::get_db_block]
  set spans {}
  while { [set buffer [$block findInst clkbuf_sram_span_${k}_[expr { [llength $spans] + 1 }]]] != "NULL" } {
    lappend spans $buffer
  }
  lassign [[$block findInst clkbuf_sram_trunk_$k] getLocation] x0 y0
  lassign [[$block findInst clkbuf_sram_leaf_$k] getLocation] x1 y1
  set i 0
  foreach buffer $spans {
    incr i
    set fraction [expr { double($i) / ([llength $spans] + 1) }]
    $buffer setLocation [expr { int($x0 + $fraction * ($x1 - $x0)) }] [expr { int($y0 + $fraction * ($y1 - $y0)) }]
  }
}

# Choose each SRAM's tap again with the delay of its own branch as measured, until
# the SRAM is clocked within 10 ps of the median register
proc balance_srams { sram_pins buffers target } {
  set block [ord::get_db_block]
  for { set round 0 } { $round < 8 } { incr round } {
    estimate_parasitics -placement
    set moved 0
    set k -1
    foreach pin $sram_pins {
      incr k
      set sram [[$pin getInst] getName]
      set trunk [$block findInst clkbuf_sram_trunk_$k]
      set tap [net_driver [[$trunk findITerm A] getNet]]
      set arrival [clock_arrival $sram/clk]
      if { abs($arrival - $target) <= 10.0 } {
        continue
      }
      set branch [expr { $arrival - [clock_arrival [$tap getName]/Y] }]
      set better [tap_for $buffers [expr { $target - $branch }]]
      if { $better != $tap } {
        [$trunk findITerm A] disconnect
        [$trunk findITerm A] connect [[$better findITerm Y] getNet]
        $trunk setLocation {*}[$better getLocation]
        place_sram_spans $k
        incr moved
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  estimate_parasitics -placement
}

# Hang each SRAM on the register tree, by two buffers of its own: one beside a tree
# buffer and one at the SRAM clock pin. The long wire between them carries one load,
# so the SRAM clock keeps the registers' mix of wire and cell delay at both corners.
# Branches longer than $sram_span are split once the taps are chosen, and the taps
# are chosen again with the split branches.
set buffers [ungated_tree_buffers]
set k 0
foreach pin $sram_pins {
  hang_sram $pin [tap_for $buffers [expr { $target - 100.0 }]] $k
  incr k
}
balance_srams $sram_pins $buffers $target
set split 0
for { set k 0 } { $k < [llength $sram_pins] } { incr k } {
  set length [distance [$block findInst clkbuf_sram_trunk_$k] [$block findInst clkbuf_sram_leaf_$k]]
  set count [expr { int(ceil($length / $sram_span)) - 1 }]
  if { $count > 0 } {
    split_sram_branch $k $count
    incr split
  }
}
if { $split > 0 } {
  balance_srams $sram_pins $buffers $target
}
set k 0
foreach pin $sram_pins {
  set sram [[$pin getInst] getName]
  set trunk [$block findInst clkbuf_sram_trunk_$k]
  puts [format "sram %s clock from %s, %.0f um away, %.1f ps at SS against %.1f ps for the registers" \
    $sram [[net_driver [[$trunk findITerm A] getNet]] getName] \
    [distance $trunk [$block findInst clkbuf_sram_leaf_$k]] [clock_arrival $sram/clk] $target]
  incr k
}

# SI pin that a net reaches through buffers, the next link of a scan chain
proc scan_successor { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return $iterm
      }
      if { [regexp {^BUF} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Remove a buffer left without loads, and the buffers before it that fed only it
proc remove_dead_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { $driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Restitch each scan chain so that no link runs to a flop clocked later than the flop
# before it, which would need a hold buffer in shift. The flops are grouped by their
# clock leaf, so that most links share their whole clock path, and the leaves are
# sorted into bands of clock arrival at FF, latest first. Within a band the leaves keep
# the chain's order by location, so each band runs out from the scan pins and back.
set band 10.0
set block [ord::get_db_block]
set fast_arrivals {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend fast_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  }
}
set median_fast [median $fast_arrivals]
for { set k 0 } { $k < $scan_chains } { incr k } {
  set head [scan_successor [[$block findBTerm "scan_in\[$k\]"] getNet]]
  set head_net [$head getNet]
  set flops {}
  set si $head
  while { $si ne {} } {
    set flop [$si getInst]
    lappend flops $flop
    set si [scan_successor [[$flop findITerm QN] getNet]]
  }
  set tail [net_driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
  while { [net_driver [[$tail findITerm A] getNet]] ne {} \
      && [regexp {^BUF} [[[net_driver [[$tail findITerm A] getNet]] getMaster] getName]] } {
    set tail [net_driver [[$tail findITerm A] getNet]]
  }
  if { [[net_driver [[$tail findITerm A] getNet]] getName] ne [[lindex $flops end] getName] } {
    error "scan: chain $k does not end on scan_out\[$k\]"
  }

  # Key each flop by the band and first position of its leaf, then by its own position
  set leaves {}
  set keyed {}
  set i 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { ![dict exists $leaves $leaf] } {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
      dict set leaves $leaf [list [expr { -int(floor($arrival / $band)) }] $i]
    }
    lappend keyed [list $flop {*}[dict get $leaves $leaf] $i]
    incr i
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
    lindex $item 0
  }]
  if { [is_sync_first_stage [lindex $order end]] } {
    for { set j [expr { [llength $order] - 2 }] } { $j >= 0 } { incr j -1 } {
      if { ![is_sync_first_stage [lindex $order $j]] } {
        set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
        break
      }
    }
  }

  # Start the chain at the flop clocked nearest the median register at FF. The first
  # flop is a port register, and a first flop from the latest leaf was 53 ps late at
  # FF and short of hold from scan_in. Only the link after it needs hold delay.
  set first 0
  set first_gap {}
  for { set j 0 } { $j < [llength $order] - 1 } { incr j } {
    set arrival [get_property [get_pins [[lindex $order $j] getName]/CLK] arrival_min_rise]
    if { $first_gap eq {} || abs($arrival - $median_fast) < $first_gap } {
      set first $j
      set first_gap [expr { abs($arrival - $median_fast) }]
    }
  }
  set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]

  # Rewire the links
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    if { $net != $head_net } {
      remove_dead_buffers $net
    }
  }
  set old_tail_net [[$tail findITerm A] getNet]
  [$tail findITerm A] disconnect
  remove_dead_buffers $old_tail_net
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$tail findITerm A] connect $previous
  puts [format "scan chain %d restitched, %d flops on %d clock leaves" $k [llength $order] [dict size $leaves]]
}
estimate_parasitics -placement

report_stage 7_cts_tree

# Repair setup. SLVT is free for setup repair alone.
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100
restrict_cells

# Repair hold at FF with 8 ps to spare: 5 ps for the top, where a partition's hold
# reads worse than alone, and 3 ps for the routed wires. The platform's hold buffers
# (HB*xp67) stay barred: their delay at SS is three times that at FF, and on the input
# paths, whose hold and setup windows are both narrow, they broke setup.
repair_timing -hold -hold_margin 8 -max_buffer_percent 30

# Recover setup on the paths that the hold buffers lengthened, keeping the buffers
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
restrict_cells

# Repair slew and capacitance with a fifth to spare, since the routed wires come out
# longer than the estimate. The scan links, which now run between leaves, load the
# flops' outputs most.
repair_design -slew_margin 20 -cap_margin 20

# Registers on the paths from and to the ports, the reset and scan enable aside
proc port_registers { } {
  set cells {}
  foreach port [all_inputs] {
    if { [get_name $port] ni {clk rst_n scan_en} } {
      lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
  }
  foreach port [all_outputs] {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Mean of a list
proc mean { values } {
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# Delay the port registers that the tree clocks early. Each register on a port path
# must lie within 50 ps of the registers' mean arrival at every corner, and leaves
# behind the fill buffer's gates came out up to 64 ps early at SS. The early registers
# of a leaf get a clock buffer of their own, a round at a time, until every one lies
# within 25 ps of the mean at SS and at FF or is no longer early at either.
set port_list [lmap inst [port_registers] { $inst getName }]
set delayed 0
for { set round 0 } { $round < 4 } { incr round } {
  set late [mean [lmap name $port_list { get_property [get_pins $name/CLK] arrival_max_rise }]]
  set early [mean [lmap name $port_list { get_property [get_pins $name/CLK] arrival_min_rise }]]
  set leaves {}
  foreach name $port_list {
    set slow [expr { $late - [get_property [get_pins $name/CLK] arrival_max_rise] }]
    set fast [expr { $early - [get_property [get_pins $name/CLK] arrival_min_rise] }]
    if { max($slow, $fast) > 25.0 && min($slow, $fast) > 10.0 } {
      dict lappend leaves [[[[$block findInst $name] findITerm CLK] getNet] getName] $name/CLK
    }
  }
  puts [format "port registers: round %d, mean arrival %.1f ps at SS and %.1f ps at FF, %d leaves with early ones" \
    $round $late $early [dict size $leaves]]
  if { [dict size $leaves] == 0 } {
    break
  }
  foreach leaf [dict keys $leaves] {
    set pins [dict get $leaves $leaf]
    lassign [[$block findInst [file dirname [lindex $pins 0]]] getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $leaf] -load_pins [lmap pin $pins { get_pins $pin }] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
    incr delayed
  }
  estimate_parasitics -placement
}
puts [format "port registers %d, %d clock buffers added for the early ones" [llength $port_list] $delayed]

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage 7_cts
check_stage 7_cts.odb

write_stage 7_cts.odb
