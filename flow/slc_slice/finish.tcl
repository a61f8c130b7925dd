# Slice top final views

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/slc_slice/corners.tcl
open_tree_stage 7_eco.odb

# Check the filled rows and connect every supply pin
check_placement -verbose
connect_supplies

# Rename each net that carries a port's name without reaching that port, as in the
# partitions, so that a netlist written from the database has one driver on each port
source $::env(PROJECT_ROOT)/flow/common/port_names.tcl
rename_port_named_nets

# Write the database and the DEF for the GDS
check_stage final.odb
write_stage final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
puts "wrote $build/final.def"

# Write the KLayout technology with absolute LEF paths, the blocks' abstracts included,
# because KLayout resolves relative paths from the DEF's folder and drops the vias
# that it cannot find with only a warning
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lefs [concat $tech_lef $cell_lefs [lmap lef $::env(SLICE_BLOCK_LEFS) { file normalize $lef }]]
set lef_files [join [lmap lef $lefs { string cat <lef-files>$lef</lef-files> }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_files technology
set channel [open $build/klayout.lyt w]
puts -nonewline $channel $technology
close $channel
puts "wrote $build/klayout.lyt"

# Report timing on extracted wires
extract_corners $build/final.spef
report_stage final
