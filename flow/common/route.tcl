# Detailed route

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
open_tree_stage 8_groute.odb

# Fill every row before routing: decap where it fits and single-site filler in the
# gaps left, of each threshold voltage, since the filler must match its neighbours'
# implant. Decap has M1 shapes inside, which the router must see, because decap placed
# after routing breaks spacing to the wires already there.
set fill_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
check_placement -verbose
connect_supplies

# Route on the global route's guides
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# The marker list is written at every iteration, so that a run that is stopped still
# leaves the place of each marker. A partition may bound the router's iterations
# (ROUTE_END_ITER, set for each partition in the flow's make file and part of this
# stage's key); without a bound the router runs to its own end.
set route_args [list -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if { [info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" } {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
  puts "route: stop after iteration $::env(ROUTE_END_ITER)"
}
detailed_route {*}$route_args
set markers [drt::detailed_route_num_drvs]

# Check antennas on the routed wires
check_antennas -report_file $reports/9_route_antennas.rpt
set antennas [ant::antenna_violation_count]

# Markers or antenna violations fail the stage, unless the iterations were bounded: the
# database then goes on with its markers, which the ECO stage routes again, and the
# summary counts them.
if { $markers > 0 || $antennas > 0 } {
  if { ![info exists ::env(ROUTE_END_ITER)] || $::env(ROUTE_END_ITER) eq "" } {
    write_db $build/9_route-failed.odb
    error "route: $markers router markers and $antennas antenna violations, database kept as 9_route-failed.odb"
  }
  puts "route: $markers router markers and $antennas antenna violations left after the bounded iterations"
}
check_stage 9_route.odb
write_stage 9_route.odb

# Report timing on extracted wires
extract_corners $build/9_route.spef
report_stage 9_route [list "router markers $markers" "antenna violations $antennas"]
