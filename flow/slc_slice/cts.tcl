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
# Bring the port registers within 25 ps of their mean at SS. The ungated registers
# hang on an H-tree of the whole strip, so the ones at its far ends came 50 to 190 ps
# after the mean, against the specification's 50 ps for registers on port paths. A late
# register is moved to the nearest ungated clock net that arrives early enough, with
# delay buffers in front of it; an early one gets delay buffers alone.
proc port_registers { } {
  set_case_analysis 0 [get_ports scan_en]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks clk] -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] && [regexp {^(SDF|DFF|ASYNC)} [get_property [$pin instance] ref_name]] } {
      dict set pins [[sta::sta_to_db_inst [$pin instance]] findITerm CLK] 1
    }
  }
  unset_case_analysis [get_ports scan_en]

  # Every register in the fan-in of an output counts, timed or not
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if { [regexp {/CLK$} [get_full_name $pin]] && [regexp {^(SDF|DFF|ASYNC)} [get_property [$pin instance] ref_name]]
         && "clk" in [lmap clock [get_property $pin clocks] { get_property $clock name }] } {
      dict set pins [sta::sta_to_db_pin $pin] 1
    }
  }
  return [dict keys $pins]
}

proc mean_arrival { iterms corner } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [pin_arrival [iterm_name $iterm] $corner] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Ungated clock nets of the tree, with their driver's output arrival at SS
proc ungated_clock_nets { clock_net } {
  set nets {}
  set pending [list $clock_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc distance_to_net { net x y } {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok ix iy
    if { $ok } {
      set best [expr { min($best, abs($ix - $x) + abs($iy - $y)) }]
    }
  }
  return $best
}

set port_pins [port_registers]
set port_mean [mean_arrival $port_pins slow]
puts [format "port registers: %d, mean %.1f ps at SS before alignment" [llength $port_pins] $port_mean]
set moved 0
set port_delays 0
# Each round decides from the arrivals at its start and estimates the wires once at its
# end, so that a register moved to a net and the registers already on it are set right
# in the next round
foreach round {0 1 2 3 4 5} {
  # Legalize the last round's buffers first, because at 86% utilization the placer
  # moves some of them several um from the register and delays it again
  detailed_placement -max_displacement $legal_displacement
  estimate_parasitics -placement
  set port_mean [mean_arrival $port_pins slow]

  # Ungated nets early enough to take a late register, with their driver's arrival
  set early_nets {}
  foreach net [ungated_clock_nets $clock_net] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set source [pin_arrival [iterm_name $driver] slow]
    if { $source <= $port_mean - 20.0 } {
      lappend early_nets [list $net $source]
    }
  }
  set arrivals [lmap iterm $port_pins { pin_arrival [iterm_name $iterm] slow }]
  set changes 0
  foreach iterm $port_pins arrival $arrivals {
    set pin [iterm_name $iterm]
    set inst [$iterm getInst]
    if { $arrival > $port_mean + 25.0 } {
      # Take out this step's own delay buffer in front of a late register first,
      # about 20 ps
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver != "NULL" && [string match portdelay_* [[$driver getInst] getName]] } {
        set buffer [$driver getInst]
        set output [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
        if { [llength [$output getITerms]] == 1 } {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        }
        incr changes
        continue
      }

      # Move the register to an early net within 40 um, the latest such first, with
      # delay buffers in front of it for the rest, at about 20 ps each
      lassign [$inst getLocation] x y
      set best {}
      foreach entry $early_nets {
        lassign $entry net source
        if { [distance_to_net $net $x $y] > [ord::microns_to_dbu 40] } {
          continue
        }
        if { $best eq {} || $source > [lindex $best 1] } {
          set best [list $net $source]
        }
      }
      if { $best eq {} } {
        puts "port registers: no earlier net within 40 um for $pin"
        continue
      }
      lassign $best net source
      $iterm disconnect
      $iterm connect $net
      incr moved
      incr changes
      set count [expr { int(($port_mean - $source) / 20.0) - 2 }]
    } elseif { $arrival < $port_mean - 25.0 } {
      # Delay buffers in front of an early register
      set count [expr { max(1, int(($port_mean - 10.0 - $arrival) / 20.0)) }]
      incr changes
    } else {
      continue
    }
    for { set k 0 } { $k < $count } { incr k } {
      delay_in_front $iterm portdelay_$port_delays
      incr port_delays
    }
  }
  puts "port registers: round $round, mean [format %.1f $port_mean] ps, $changes registers changed"
  if { $changes == 0 } {
    break
  }
}
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
foreach corner {slow fast} {
  set values [lsort -real [lmap iterm $port_pins { pin_arrival [iterm_name $iterm] $corner }]]
  puts [format "port registers at %s: mean %.1f ps, %.1f to %.1f ps" $corner [mean_arrival $port_pins $corner] \
    [lindex $values 0] [lindex $values end]]
}
puts "port registers: $moved moved to earlier nets, $port_delays delay buffers"
set port_mean [mean_arrival $port_pins slow]
foreach iterm $port_pins {
  set arrival [pin_arrival [iterm_name $iterm] slow]
  if { abs($arrival - $port_mean) > 40.0 } {
    puts [format "port registers: %s at %.1f ps, mean %.1f ps" [iterm_name $iterm] $arrival $port_mean]
  }
}

# Stitch the core clock's scan chain again, by leaf clock net. The placement stage
# stitched it as a serpentine over bands of the strip, so that neighbours in the chain
# hung on different leaves of the tree, and hold repair at global route put 4,746 of its
# 7,577 buffers on the links from one flop's QN to the next one's SI, nearly all in the
# band beside the hub. Flops that share a leaf net now follow one another, and the
# leaves follow a serpentine over bands 20 um tall by their centres.
proc restitch_core_chain { clock_net bit } {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 20]

  # Chain flops by leaf net
  set leaves {}
  set count 0
  foreach iterm [lindex [tree_sinks $clock_net] 0] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend leaves [[$iterm getNet] getName] $inst
      incr count
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  set ring_flops 0
  foreach iterm [lindex [tree_sinks [[$block findBTerm ring_clk] getNet]] 0] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr ring_flops
    }
  }
  if { $count + $ring_flops != $scan_flops } {
    error "scan: $count flops on clk and $ring_flops on ring_clk, but $scan_flops scan flops"
  }

  # Head net after scan_in's port buffers, and the pin that takes the chain's end
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set head {}
  for { set depth 0 } { $depth < 8 && $head eq {} } { incr depth } {
    set next {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set name [[$iterm getInst] getName]
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
        set head $net
      } elseif { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $head eq {} } {
      if { $next eq {} } {
        error "scan: no chain head behind scan_in\[$bit\]"
      }
      set net $next
    }
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tail_pin $port
  set net [$port getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      error "scan: scan_out\[$bit\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if { [string match SDFH* [$master getName]] } {
      break
    }
    if { ![regexp {^BUF} [$master getName]] } {
      error "scan: scan_out\[$bit\] is driven by [$master getName]"
    }
    set tail_pin [[$driver getInst] findITerm A]
    set net [$tail_pin getNet]
  }

  # Order the leaves by their centres, and the flops of a leaf by place
  proc serpentine { items band } {
    set keyed [lmap item $items {
      lassign $item object x y
      set row [expr { $y / $band }]
      list $object $row [expr { $row % 2 ? -$x : $x }]
    }]
    return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $item 0 }]
  }
  set centres {}
  dict for {leaf insts} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr { $x + $ix }]
      set y [expr { $y + $iy }]
    }
    lappend centres [list $leaf [expr { $x / [llength $insts] }] [expr { int($y / [llength $insts]) }]]
  }
  set chain {}
  foreach leaf [serpentine $centres $band] {
    set items [lmap inst [dict get $leaves $leaf] { concat [list $inst] [$inst getLocation] }]
    lappend chain {*}[serpentine $items [ord::microns_to_dbu 1.08]]
  }

  # No chain ends on a synchronizer's first stage
  set last [expr { [llength $chain] - 1 }]
  if { [string match *stage1* [[lindex $chain $last] getName]] } {
    for { set j [expr { $last - 1 }] } { $j >= 0 } { incr j -1 } {
      if { ![string match *stage1* [[lindex $chain $j] getName]] } {
        set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
        break
      }
    }
  }

  # Wire the chain, and take out buffers left without a load
  set previous $head
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  set removed 0
  for { set round 0 } { $round < 8 } { incr round } {
    set dead {}
    foreach inst [$block getInsts] {
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
        lappend dead $inst
      }
    }
    if { [llength $dead] == 0 } {
      break
    }
    foreach inst $dead {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $output != "NULL" && [llength [$output getITerms]] == 0 } {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  puts "scan chain $bit: [llength $chain] flops on [dict size $leaves] leaf nets, $removed unloaded buffers removed"
}
restitch_core_chain $clock_net 20
estimate_parasitics -placement

detailed_placement -max_displacement $legal_displacement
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
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage 4_cts
check_stage 4_cts.odb

write_stage 4_cts.odb
