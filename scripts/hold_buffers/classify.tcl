# Hold buffers by path

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl

# Check the inputs
foreach variable {HOLD_DB HOLD_SPEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "hold_buffers: $variable is not set"
  }
}
set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
if { ![file isfile $database] } {
  error "hold_buffers: no database $database"
}
if { ![file isfile $spef] } {
  error "hold_buffers: no SPEF $spef"
}
puts "hold_buffers: $design from $database and $spef"

# Open the database at FF, read-only
read_libraries fast
read_db $database
set block [ord::get_db_block]

# Find the hold buffers as the flow's cell count does
set holds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [string match hold* $name]
       && ![string match clkbuf* $name] && ![string match clkload* $name] } {
    dict set holds $name 1
  }
}
set flow_count [dict get [count_cells] hold]
if { [dict size $holds] == 0 } {
  error "hold_buffers: no hold buffers in $database"
}
if { [dict size $holds] != $flow_count } {
  error "hold_buffers: [dict size $holds] hold buffers found, the flow's count gives $flow_count"
}
puts "hold_buffers: [dict size $holds] hold buffers"

# Annotate the routed wires and propagate the tree
read_spef $spef
read_tree_constraints

# Stop on any driver with loads that the SPEF leaves without parasitics. Spare cells
# and the tree builder's dummy loads drive no net, so they are listed and skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set missing 0
foreach line [split $listing "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string match Found* $line] } {
    continue
  }
  set pin [lindex [get_pins -quiet $line] 0]
  if { $pin eq "" } {
    set pin [lindex [get_ports -quiet $line] 0]
  }
  if { $pin eq "" } {
    error "hold_buffers: unparsed line in the annotation report: $line"
  }
  set net [$pin net]
  if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    if { $missing < 5 } {
      puts "hold_buffers: [get_full_name $pin] drives [get_full_name $net] without parasitics"
    }
    incr missing
  }
}
if { $missing > 0 } {
  error "hold_buffers: $missing drivers with loads are without parasitics in $spef"
}

# Name a path's end: the kind of cell or port and its pin
proc pin_kind { pin } {
  if { [$pin is_top_level_port] } {
    return [list port [regsub {\[\d+\]$} [get_full_name $pin] {}]]
  }
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  set cell [$master getName]
  set port [regsub {\[\d+\]$} [$pin port_name] {}]
  if { [$master isBlock] } {
    return [list sram $port]
  }
  if { [regexp {^(DFF|SDF)} $cell] } {
    return [list register $port]
  }
  if { [regexp {^ICG} $cell] } {
    return [list clock_gate $port]
  }
  return [list $cell $port]
}

# Class of a path from the kinds of its start and end. The port groups follow the SDC.
set classes {
  "hub inputs to registers"
  "top inputs to registers"
  "registers to SRAM write data"
  "registers to SRAM address and controls"
  "registers to registers"
  "SRAM outputs to registers"
  "scan links"
  "scan inputs"
  "inputs to SRAM inputs"
  "clock gate enables"
  "outputs"
}
proc path_class { start end } {
  lassign $start start_kind start_port
  lassign $end end_kind end_port
  set hub_input [expr { $start_kind eq "port" && [regexp {^(cmd|fill)_} $start_port] }]
  set top_input [expr { $start_kind eq "port" && $start_port in {rst_n err_inject} }]
  if { $end_kind eq "register" && $end_port eq "SI" } {
    if { $start_kind eq "register" } { return "scan links" }
    if { $start_kind eq "port" && $start_port eq "scan_in" } { return "scan inputs" }
  } elseif { $end_kind eq "register" && $end_port eq "D" } {
    if { $hub_input } { return "hub inputs to registers" }
    if { $top_input } { return "top inputs to registers" }
    if { $start_kind eq "register" } { return "registers to registers" }
    if { $start_kind eq "sram" } { return "SRAM outputs to registers" }
  } elseif { $end_kind eq "sram" } {
    if { $start_kind eq "register" && $end_port eq "wd_in" } { return "registers to SRAM write data" }
    if { $start_kind eq "register" && $end_port in {addr_in we_in ce_in w_mask_in} } {
      return "registers to SRAM address and controls"
    }
    if { $hub_input || $top_input } { return "inputs to SRAM inputs" }
  } elseif { $end_kind eq "clock_gate" } {
    return "clock gate enables"
  } elseif { $end_kind eq "port" } {
    return "outputs"
  }
  return {}
}

# Clock arrival at the pin that launches a path, early as the hold check takes it. An
# input's min delay is 0 from the reference register, so its arrival is that register's
# clock arrival. The capture side is the late arrival, so the skew includes the derates
# and not the reconvergence credit.
proc launch_clock { start_point } {
  set pin [get_property $start_point pin]
  if { [$pin is_top_level_port] } {
    return [get_property $start_point arrival]
  }
  set inst [$pin instance]
  set clock [$inst find_pin CLK]
  if { $clock eq "NULL" } {
    set clock [$inst find_pin clk]
  }
  if { $clock eq "NULL" } {
    error "hold_buffers: no clock pin on [get_full_name $inst], which launches a path"
  }
  return [get_property $clock arrival_min_rise]
}

proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return {}
  }
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $values $middle]
  }
  return [expr { ([lindex $values $middle] + [lindex $values [expr { $middle - 1 }]]) / 2.0 }]
}

# Driver of a buffer's chain, back through hold buffers, and the buffer's position from it
proc chain_driver { name } {
  global holds
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set length 1
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      if { [llength [$net getBTerms]] == 0 } {
        error "hold_buffers: the chain of $name has no driver"
      }
      return [list [[lindex [$net getBTerms] 0] getName] $length]
    }
    set inst [$driver getInst]
    if { ![dict exists $holds [$inst getName]] } {
      return [list [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName] $length]
    }
    incr length
  }
}

# Follow the worst hold path through each buffer
puts "hold_buffers: tracing the worst hold path through each buffer at FF"
set out_dir $build
set listing [open $out_dir/hold_buffers.txt w]
puts $listing [join {buffer class driver position startpoint endpoint slack_ps chain_ps without_ps launch_ps capture_ps skew_ps hold_ps} "\t"]
set records {}
set unknown 0
set done 0
foreach name [lsort [dict keys $holds]] {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  if { $path_end eq "" } {
    error "hold_buffers: no constrained path through $name"
  }
  if { [$path_end check_role] ne "hold" } {
    error "hold_buffers: the worst path through $name ends on a [$path_end check_role] check"
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set class [path_class [pin_kind $start] [pin_kind $end]]
  if { $class eq "" } {
    puts "hold_buffers: $name on [get_full_name $start] ([pin_kind $start]) to [get_full_name $end] ([pin_kind $end]) has no class"
    incr unknown
    continue
  }

  # Add up the delays of the hold buffers on the path
  set points [get_property $path_end points]
  set chain 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![$pin is_top_level_port] && [$pin is_driver]
         && [dict exists $holds [get_full_name [$pin instance]]] } {
      set chain [expr { $chain + $arrival - $previous }]
    }
    set previous $arrival
  }

  # Read the clock pin's arrival last. The query drops the search of the -through
  # filter, and the path end then points at freed paths (a crash in Path::minMax).
  set slack [get_property $path_end slack]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set hold_time [sta::time_sta_ui [$path_end margin]]
  set launch [launch_clock [lindex $points 0]]
  # Estimate the slack without the chain, where the data would arrive earlier by its delay
  lassign [chain_driver $name] driver length
  set record [list $name $class $driver $length [get_full_name $start] [get_full_name $end] $slack $chain \
    [expr { $slack - $chain }] $launch $capture [expr { $capture - $launch }] $hold_time]
  lappend records $record
  puts $listing [format "%s\t%s\t%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" {*}$record]
  incr done
  if { $done % 1000 == 0 } {
    puts "hold_buffers: $done of [dict size $holds] traced"
  }
}
close $listing
if { $unknown > 0 } {
  error "hold_buffers: $unknown hold buffers on paths of no class"
}

# Keep each endpoint's worst path among the buffers of a class
set summary [open $out_dir/classes.txt w]
set header [format "%-40s %7s %9s %8s %8s %8s %8s %8s" class buffers endpoints slack chain without skew hold]
puts $summary $header
puts "hold_buffers: medians in ps over each class's endpoints (slack now, chain delay, slack without the chain, skew, hold time)"
puts "hold_buffers: $header"
set all_endpoints {}
foreach class $classes {
  set buffers 0
  set worst {}
  foreach record $records {
    if { [lindex $record 1] ne $class } {
      continue
    }
    incr buffers
    set endpoint [lindex $record 5]
    dict set all_endpoints $endpoint 1
    if { ![dict exists $worst $endpoint] || [lindex $record 6] < [lindex [dict get $worst $endpoint] 6] } {
      dict set worst $endpoint $record
    }
  }
  set columns {}
  foreach index {6 7 8 11 12} {
    set value [median [lmap record [dict values $worst] { lindex $record $index }]]
    lappend columns [expr { $value eq "" ? "-" : [format %.1f $value] }]
  }
  set line [format "%-40s %7d %9d %8s %8s %8s %8s %8s" $class $buffers [dict size $worst] {*}$columns]
  puts $summary $line
  puts "hold_buffers: $line"
}
set line [format "%-40s %7d %9d" total [llength $records] [dict size $all_endpoints]]
puts $summary $line
puts "hold_buffers: $line"

# List each SRAM's clock against the registers'
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    lappend registers [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set register_median [median $registers]
set lines [list [format "registers: clock at FF %.1f to %.1f ps, median %.1f ps" \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_median]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set sram [string map {\\ {}} [$inst getName]]
  set count 0
  foreach record $records {
    if { [string first $sram/ [lindex $record 5]] == 0 } {
      incr count
    }
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  lappend lines [format "sram %s: clock at FF %.1f ps, %+.1f ps from the median register, %d hold buffers on its inputs" \
    $sram $arrival [expr { $arrival - $register_median }] $count]
}
foreach line $lines {
  puts $summary $line
  puts "hold_buffers: $line"
}
close $summary
puts "hold_buffers: wrote $out_dir/hold_buffers.txt and $out_dir/classes.txt"
