# Netlist and cell places of the signed-off bank

set build $::env(BUILD_DIR)
set start $build/frozen/final.odb
set out $build/patch
file mkdir $out
read_db $start
set block [ord::get_db_block]
set half [expr { 2.0 * [$block getDbUnitsPerMicron] }]

# Write the netlist that the plan compares
write_verilog $out/start.v
puts "start: wrote $out/start.v"

# List every cell's master, centre, status and dont_touch flag, and every port's centre
set channel [open $out/start_cells.txt w]
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel [format "cell %s %s %.3f %.3f %s %d" [string map {"\\" ""} [$inst getName]] [[$inst getMaster] getName] \
    [expr { ([$box xMin] + [$box xMax]) / $half }] [expr { ([$box yMin] + [$box yMax]) / $half }] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
  incr count
}
set ports 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $channel [format "port %s %.3f %.3f" [string map {"\\" ""} [$bterm getName]] \
    [expr { ([$box xMin] + [$box xMax]) / $half }] [expr { ([$box yMin] + [$box yMax]) / $half }]]
  incr ports
}
close $channel
puts "start: $count cells and $ports ports listed in $out/start_cells.txt"
