# Pin placement by edge

set pin_length 0.2

# Expand port names into the bit names of the database, in bit order
proc port_bits { patterns } {
  set block [ord::get_db_block]
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name] } {
        lappend matched $name
      }
    }
    if { [llength $matched] == 0 } {
      error "pins: no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $matched]
  }
  return $bits
}

# Interleave lists bit by bit, so that matching bits of two buses stand side by side
proc interleave { args } {
  set result {}
  set longest [tcl::mathfunc::max {*}[lmap list $args { llength $list }]]
  for { set i 0 } { $i < $longest } { incr i } {
    foreach list $args {
      if { $i < [llength $list] } {
        lappend result [lindex $list $i]
      }
    }
  }
  return $result
}

# Place pins in order at a fixed pitch along one edge of the die, centred on $center
# (um along the edge), alternating over the layers. Each layer then carries a pin
# every [llength $layers] steps, which must not be closer than two of its tracks.
# An empty name leaves its slot free.
proc place_edge_pins { pins edge layers pitch center } {
  global pin_length
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr { [$die xMin] / double($dbu) }]
  set y0 [expr { [$die yMin] / double($dbu) }]
  set x1 [expr { [$die xMax] / double($dbu) }]
  set y1 [expr { [$die yMax] / double($dbu) }]
  set edge_length [expr { $edge in {north south} ? $x1 - $x0 : $y1 - $y0 }]

  set count [llength $pins]
  set span [expr { $count * $pitch }]
  set start [expr { $center - $span / 2.0 }]
  if { $start < 1.0 || $start + $span > $edge_length - 1.0 } {
    error "pins: $count pins at $pitch um need $span um, more than the $edge edge ($edge_length um) holds"
  }
  foreach layer $layers {
    set track [expr { [[$tech findLayer $layer] getPitch] / double($dbu) }]
    if { $pitch * [llength $layers] < 2 * $track - 1e-6 } {
      error "pins: pitch $pitch um is too fine for $layer"
    }
  }

  set i -1
  set placed 0
  foreach pin $pins {
    incr i
    if { $pin eq "" } {
      continue
    }
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    set width [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]
    set along [expr { $start + ($i + 0.5) * $pitch }]
    switch $edge {
      south { set location [list [expr { $x0 + $along }] $y0]; set size [list $width $pin_length] }
      north { set location [list [expr { $x0 + $along }] $y1]; set size [list $width $pin_length] }
      west { set location [list $x0 [expr { $y0 + $along }]]; set size [list $pin_length $width] }
      east { set location [list $x1 [expr { $y0 + $along }]]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
  puts [format "pins %-5s %4d pins on %s, %.1f um of %.1f um from %.1f" \
    $edge $placed [join $layers " and "] $span $edge_length $start]
  return $placed
}

# Bank ports that face the hub, and their widths
set bank_hub_ports {cmd_valid 1 cmd_fill 1 cmd_tag 5 cmd_line 36 cmd_dirty 1 cmd_pos 3 fill_valid 1
  fill_data 256 evict_credit 1 cmd_credit 1 fill_credit 1 ret_valid 1 ret_kind 2 ret_tag 5 ret_data 256 ret_last 1
  ret_dirty 1 ret_error 1 ret_corrected 1 ret_line 36 ret_clean_drop 1}

# Order of the bank's pins along its hub edge, which the hub repeats for each bank.
# Fill and return data bits stand side by side in four quarters, with the control
# signals and the pins to the top in the middle, and one pair of scan pins in the
# middle of each quarter, where its chain starts and ends.
proc bank_pin_order { } {
  global bank_hub_ports
  set bits {}
  foreach {port width} $bank_hub_ports {
    set names {}
    for { set i 0 } { $i < $width } { incr i } {
      lappend names [expr { $width == 1 ? $port : "$port\[$i\]" }]
    }
    dict set bits $port $names
  }
  set data [interleave [dict get $bits fill_data] [dict get $bits ret_data]]
  set control {}
  foreach {port width} $bank_hub_ports {
    if { $port ni {fill_data ret_data} } {
      lappend control {*}[dict get $bits $port]
    }
  }
  set middle [concat {clk rst_n scan_en err_inject[0] err_inject[1]} $control {ecc_corrected ecc_uncorrected}]
  set quarter [expr { [llength $data] / 4 }]
  set eighth [expr { $quarter / 2 }]
  set order {}
  for { set k 0 } { $k < 4 } { incr k } {
    set part [lrange $data [expr { $k * $quarter }] [expr { ($k + 1) * $quarter - 1 }]]
    lappend order {*}[lrange $part 0 $eighth-1] "scan_in\[$k\]" "scan_out\[$k\]" {*}[lrange $part $eighth end]
    if { $k == 1 } {
      lappend order {*}$middle
    }
  }
  return $order
}
