# Slice top clock tree and repair

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/slc_slice/corners.tcl
read_corner_libraries
read_db $build/3_place.odb
read_constraints
set_stage_rc
restrict_cells

set block [ord::get_db_block]
set tree_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

# Take the blocks' clock pins off the clock net. With them on, the tree builder
# balanced the registers against the insertion delay in the blocks' timing views,
# with 262 delay buffers, and clocked the top's registers at 1.4 ns. The blocks are
# fed by repeaters of their own below.
set block_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend block_pins $pin
    $pin disconnect
  }
}

# Build the trees of both clocks, with the clock gates held in place as in the
# partitions
set clock_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
    $inst setPlacementStatus FIRM
  }
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable \
  -repair_clock_nets
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# Buffer every clock wire longer than 60 um. The top's registers lie thinly along the
# channels, and at the first global route the tree's longest wires, up to 350 um across
# the blocks on M7, took 110 to 340 ps and left 1 ns of slew at the counters' registers.
repair_clock_nets -max_wire_length 60

# Read the constraints again, so that the port budgets follow the tree
read_tree_constraints
estimate_parasitics -placement

# Clock arrival of a pin: the late one at SS, the early one at FF, both derated
proc pin_arrival { pin corner } {
  return [get_property [get_pins $pin] [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]]
}

# Registers and block clock pins below a net, through buffers, inverters and gates
proc tree_sinks { net } {
  set registers {}
  set blocks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        lappend blocks $iterm
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match ICG* $name] && $pin eq "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^(SDF|DFF|ASYNC_DFF)} $name] && $pin eq "CLK" } {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $blocks]
}

proc iterm_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Median register arrival of a list of register clock pins
proc register_median { registers corner } {
  return [median [lmap iterm $registers { pin_arrival [iterm_name $iterm] $corner }]]
}

# Registers below a net, and whether a clock gate lies on the way to any of them
proc subtree { net } {
  set registers {}
  set gated 0
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match ICG* $name] } {
        set gated 1
      } elseif { [regexp {^(SDF|DFF|ASYNC_DFF)} $name] } {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gated]
}

# Pull the ungated registers to the median register. The tree builder delays them to
# match the gated branches, and left them about 120 ps late at FF, which broke hold on
# every input port. Its delay buffers that clock ungated registers alone are taken out
# one at a time, latest first, while the registers behind them are later than the
# median by more than half the buffer's delay.
set clock_net [[$block findBTerm clk] getNet]
set registers [lindex [tree_sinks $clock_net] 0]
set removed 0
while { 1 } {
  set median_arrival [register_median $registers slow]
  set best {}
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    lassign [subtree [[$inst findITerm Y] getNet]] below gated
    if { $gated || [llength $below] == 0 } {
      continue
    }
    set late [register_median $below slow]
    set delay [expr { [pin_arrival [$inst getName]/Y slow] - [pin_arrival [$inst getName]/A slow] }]
    if { $late - $median_arrival > 0.5 * $delay && ($best eq {} || $late > [lindex $best 1]) } {
      set best [list $inst $late]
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
puts "ungated tree: $removed delay buffers removed"

# Put a delay buffer in front of a clock pin, beside its cell or at a block's pin
proc delay_in_front { iterm name } {
  global delay_buffer
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set location [lrange [$iterm getAvgXY] 1 2]
  } else {
    set location [$inst getLocation]
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

# Balance the tree's forks from the root down. The tree builder gives the ungated
# registers a tree of their own, an H-tree across the whole strip for some 90 registers,
# and clocked them about 125 ps after the 6,800 registers behind the clock gates, at
# both corners. The alignment below moves the median register alone, so 4,500 hold
# checks at FF failed by up to 133 ps and took 7,058 hold buffers. At each fork, every
# branch whose registers' median arrival at SS lies more than 8 ps before the latest
# branch's gets delay buffers in front of it.
proc load_registers { iterm } {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if { [regexp {^(SDF|DFF|ASYNC_DFF)} $name] } {
    return [list $iterm]
  }
  set output [$inst findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
  set net [$output getNet]
  if { $net == "NULL" } {
    return {}
  }
  return [lindex [tree_sinks $net] 0]
}

proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $name]
         || ([string match ICG* $name] && $pin eq "CLK")
         || ([regexp {^(SDF|DFF|ASYNC_DFF)} $name] && $pin eq "CLK") } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Branches of a net that lead to registers, each with its registers
proc register_branches { net } {
  set branches {}
  foreach iterm [tree_loads $net] {
    set below [load_registers $iterm]
    if { [llength $below] > 0 } {
      lappend branches [list $iterm $below]
    }
  }
  return $branches
}

# Net below a branch's cell, or nothing at a register
proc branch_output { iterm } {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if { [regexp {^(SDF|DFF|ASYNC_DFF)} $name] } {
    return {}
  }
  set net [[$inst findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]] getNet]
  return [expr { $net == "NULL" ? {} : $net }]
}

# Every fork of the tree, from the root down
proc tree_forks { root } {
  set forks {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branches [register_branches $net]
    if { [llength $branches] >= 2 } {
      lappend forks $net
    }
    foreach branch $branches {
      set output [branch_output [lindex $branch 0]]
      if { $output ne {} } {
        lappend pending $output
      }
    }
  }
  return $forks
}

# The latest median of a branch of at least 16 registers sets the arrival that every
# branch is brought to. Smaller branches later than that, such as a few registers at
# the end of long wires, delay no other branch.
set fork_cap 0.0
set forks [tree_forks $clock_net]
foreach net $forks {
  foreach branch [register_branches $net] {
    set below [lindex $branch 1]
    if { [llength $below] >= 16 } {
      set fork_cap [expr { max($fork_cap, [register_median $below slow]) }]
    }
  }
}
puts [format "fork balance: %d forks, branches brought to at most %.1f ps at SS" [llength $forks] $fork_cap]

set fork_buffers 0
foreach net $forks {
  set branches [register_branches $net]
  set latest [tcl::mathfunc::max {*}[lmap branch $branches { register_median [lindex $branch 1] slow }]]
  set goal [expr { min($latest, $fork_cap) }]
  foreach branch $branches {
    lassign $branch iterm below
    for { set round 0 } { $round < 20 } { incr round } {
      if { [register_median $below slow] >= $goal - 8.0 } {
        break
      }
      delay_in_front $iterm forkdelay_$fork_buffers
      incr fork_buffers
      estimate_parasitics -placement
    }
  }
}
puts "fork balance: $fork_buffers delay buffers"

# Each block's median register arrival inside it, from its timing views
set block_latency {}
foreach file $::env(SLICE_BLOCK_LATENCIES) {
  regexp {([a-z_]+)_(slow|fast)\.latency$} [file tail $file] - master corner
  set channel [open $file]
  dict set block_latency $master $corner [string trim [read $channel]]
  close $channel
}

# Root of the top's own tree, the one load of the clock port
set roots {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend roots $iterm
  }
}
if { [llength $roots] != 1 } {
  error "cts: the clock port drives [llength $roots] pins, not the tree's root alone"
}
set tree_root [lindex $roots 0]
puts "top tree from [iterm_name $tree_root], [llength $registers] registers"

# Run a chain of tree buffers from a net through points in um to a pin
proc repeater_chain { net points sink name } {
  global tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tree_buffer]
  set k 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set output [odb::dbNet_create $block ${name}_${k}_net]
    $output setSigType CLOCK
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr k
  }
  $sink connect $net
  return [[$block findInst ${name}_0] findITerm A]
}

# Feed each block's clock pin from a buffer at the port, along the west margin's rows
# and then along the channel or band in front of the pin, with a repeater every 90 um.
# The bank's pin faces a channel and the hub's pin the band west of it.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
set margin_x 3.0
set step 90.0
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkfeed_port]
set feed_net [odb::dbNet_create $block clkfeed_port_net]
$feed_net setSigType CLOCK
$port_buffer setLocation [ord::microns_to_dbu 1.0] [ord::microns_to_dbu $port_y]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $feed_net
set chain_heads {}
foreach iterm $block_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set pin_x [ord::dbu_to_microns $x]
  set pin_y [ord::dbu_to_microns $y]
  set box [[$iterm getInst] getBBox]
  if { $y <= [$box yMin] + 10 } {
    set end [list $pin_x [expr { $pin_y - 3.0 }]]
  } elseif { $y >= [$box yMax] - 10 } {
    set end [list $pin_x [expr { $pin_y + 3.0 }]]
  } else {
    set end [list [expr { $pin_x - 3.0 }] $pin_y]
  }
  lassign $end end_x end_y
  set path [list [list $margin_x $port_y] [list $margin_x $end_y] $end]
  set points {}
  set carry 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    for { set distance $carry } { $distance < $length } { set distance [expr { $distance + $step }] } {
      set fraction [expr { $distance / $length }]
      lappend points [list [expr { $x0 + $fraction * ($x1 - $x0) }] [expr { $y0 + $fraction * ($y1 - $y0) }]]
    }
    set carry [expr { $distance - $length }]
  }
  lappend points $end
  set name clkfeed_[[$iterm getInst] getName]
  dict set chain_heads $iterm [repeater_chain $feed_net $points $iterm $name]
  puts "[[$iterm getInst] getName] fed by [llength $points] repeaters"
}
estimate_parasitics -placement

# Arrival at each block's registers: its clock pin plus its own tree, with the derate
# that the top's constraints give the block's timing view
proc block_arrival { iterm corner } {
  global block_latency
  set master [[[$iterm getInst] getMaster] getName]
  set derate [dict get {slow 1.05 fast 0.95} $corner]
  return [expr { [pin_arrival [iterm_name $iterm] $corner] + $derate * [dict get $block_latency $master $corner] }]
}

# Align the registers of the top and of every block at SS. The latest of them sets the
# target, and the others get delay buffers in front of their branch, one at a time,
# until they are within 5 ps of it.
set top_arrival [register_median $registers slow]
set target $top_arrival
foreach iterm $block_pins {
  set target [expr { max($target, [block_arrival $iterm slow]) }]
}
puts [format "clock target at SS %.1f ps, top registers %.1f ps" $target $top_arrival]
set added 0
foreach branch [concat [list top] $block_pins] {
  for { set round 0 } { $round < 40 } { incr round } {
    if { $branch eq "top" } {
      set arrival [register_median $registers slow]
      set head $tree_root
    } else {
      set arrival [block_arrival $branch slow]
      set head [dict get $chain_heads $branch]
    }
    if { $arrival >= $target - 5.0 } {
      break
    }
    delay_in_front $head clkdelay_$added
    incr added
    estimate_parasitics -placement
  }
}
puts "clock alignment: $added delay buffers"
foreach corner {slow fast} {
  set arrivals [lsort -real [lmap iterm $registers { pin_arrival [iterm_name $iterm] $corner }]]
  set count [llength $arrivals]
  puts [format "top registers at %s: %.1f ps median, %.1f to %.1f ps, 2%% to 98%% %.1f to %.1f ps" $corner \
    [register_median $registers $corner] [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr { $count / 50 }]] [lindex $arrivals [expr { $count - 1 - $count / 50 }]]]
  foreach iterm $block_pins {
    puts [format "%s at %s: pin %.1f ps, registers %.1f ps" [[$iterm getInst] getName] $corner \
      [pin_arrival [iterm_name $iterm] $corner] [block_arrival $iterm $corner]]
  }
}
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree

# Repair setup. SLVT is free for setup repair alone.
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100
restrict_cells

# Repair hold at FF with 8 ps to spare for the routed wires
repair_timing -hold -hold_margin 8 -max_buffer_percent 30

# Recover setup on the paths that the hold buffers lengthened, keeping the buffers
free_slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
restrict_cells

# Repair slew and capacitance with a fifth to spare
repair_design -slew_margin 20 -cap_margin 20

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage 4_cts
check_stage 4_cts.odb

write_stage 4_cts.odb
