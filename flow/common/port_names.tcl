# Nets that carry a port's name without reaching the port

# Rename every such net to a free name with the suffix _int, and return the count
proc rename_port_named_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if { $net eq "NULL" || [$bterm getNet] eq $net } {
      continue
    }
    set new ${name}_int
    set n 0
    while { [$block findNet $new] ne "NULL" } {
      incr n
      set new ${name}_int$n
    }
    $net rename $new
    incr renamed
  }
  puts "final: $renamed nets renamed that carried a port's name without reaching the port"
  return $renamed
}
