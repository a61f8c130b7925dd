# Final views

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/corners.tcl
open_tree_stage 9_swaps.odb

# Check the filled rows and connect every supply pin
check_placement -verbose
connect_supplies

# Rename each net that carries a port's name without reaching that port. Where one
# signal drives several output ports, port buffering leaves the signal's net with one
# port's name while the port hangs on its own buffer's net, and a netlist written from
# the database then joins the two under the port's name: 91 of the hub's outputs came out
# with two drivers and a loop at sign-off.
source $::env(PROJECT_ROOT)/flow/common/port_names.tcl
rename_port_named_nets

# Write the database and the DEF for the GDS
check_stage final.odb
write_stage final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
puts "wrote $build/final.def"

# Write the KLayout technology for streaming the DEF, with the LEFs that the database
# was made with. KLayout resolves relative LEF paths from the DEF's folder and drops
# vias it cannot find with only a warning, so the paths are absolute.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_files [join [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] { string cat <lef-files>$lef</lef-files> }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_files technology
set channel [open $build/klayout.lyt w]
puts -nonewline $channel $technology
close $channel
puts "wrote $build/klayout.lyt"

# Report timing on extracted wires, and keep the SPEF for the timing views
extract_corners $build/final.spef
report_stage final
