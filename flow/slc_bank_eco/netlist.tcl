# Final netlist of the patched bank

set build $::env(BUILD_DIR)
read_db $build/final.odb
write_verilog $build/final.v.tmp
file rename -force $build/final.v.tmp $build/final.v
puts "netlist: wrote $build/final.v"
