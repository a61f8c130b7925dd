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

# List every master's area, every cell's master, centre and area, and every port's centre
set channel [open $out/start_cells.txt w]
set square [expr { double([$block getDbUnitsPerMicron]) * [$block getDbUnitsPerMicron] }]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $channel [format "master %s %.5f" [$master getName] [expr { [$master getWidth] * [$master getHeight] / $square }]]
  }
}
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $channel [format "cell %s %s %.3f %.3f %.5f" [string map {"\\" ""} [$inst getName]] [$master getName] \
    [expr { ([$box xMin] + [$box xMax]) / $half }] [expr { ([$box yMin] + [$box yMax]) / $half }] \
    [expr { [$master getWidth] * [$master getHeight] / $square }]]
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
