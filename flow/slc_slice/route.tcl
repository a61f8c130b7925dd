# Slice top detailed route

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/slc_slice/corners.tcl
open_tree_stage 5_groute.odb

# Fill the rows with decap and filler of each threshold voltage before routing, as in
# the partitions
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
set_routing_layers -signal $signal_layers -clock $clock_layers
# Stop after the iteration that the flow's make file names (ROUTE_END_ITER, part of
# this stage's key), and write the markers at each, so that a run that stalls still ends
# with its database and the place of every marker.
if { ![info exists ::env(ROUTE_END_ITER)] || $::env(ROUTE_END_ITER) eq "" } {
  error "route: ROUTE_END_ITER is not set"
}
puts "route: stop after iteration $::env(ROUTE_END_ITER)"
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
set markers [drt::detailed_route_num_drvs]

# Check antennas on the routed wires
check_antennas -report_file $reports/6_route_antennas.rpt
set antennas [ant::antenna_violation_count]

# Go on to the final views with markers left, so that the layout reaches its GDS and
# sign-off, whose routing and drc checks then fail on them. The summary counts them.
if { $markers > 0 || $antennas > 0 } {
  puts "route: $markers router markers and $antennas antenna violations left"
}
check_stage 6_route.odb
write_stage 6_route.odb

# Report timing on extracted wires
extract_corners $build/6_route.spef
report_stage 6_route [list "router markers $markers" "antenna violations $antennas"]
