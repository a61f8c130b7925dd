# Shape check of the threshold-voltage ECO on the kit's masters
#
#   openroad -no_init -no_splash -exit tests/eco_swap_shapes.tcl
#
# Every pair of flavours of one cell must compare equal, and two different cells must not.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Take the procedure from the ECO script
set channel [open [file dirname [info script]]/../flow/common/eco.tcl]
set text [read $channel]
close $channel
if { ![regexp {\n  (proc master_shapes .*?\n  \})\n} $text -> procedure] } {
  puts "eco-swap-shapes: FAIL, no master_shapes procedure in flow/common/eco.tcl"
  exit 1
}
eval $procedure

# Compare every cell's flavours
set db [ord::get_db]
set same 0
set differ {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { ![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> base] } {
      continue
    }
    foreach flavour {L SL} {
      set other [$db findMaster ${base}$flavour]
      if { $other eq "NULL" } {
        continue
      }
      if { [master_shapes $master] eq [master_shapes $other] } {
        incr same
      } else {
        lappend differ ${base}$flavour
      }
    }
  }
}
puts "eco-swap-shapes: $same flavour pairs equal, [llength $differ] differ"

# Bad input: two different cells of one flavour
set bad [expr { [master_shapes [$db findMaster NAND2xp33_ASAP7_75t_R]] eq [master_shapes [$db findMaster NOR2xp33_ASAP7_75t_R]] }]
puts "eco-swap-shapes: NAND2xp33 against NOR2xp33 [expr { $bad ? "equal" : "differ, as they must" }]"

if { $same == 0 || [llength $differ] > 0 || $bad } {
  puts "eco-swap-shapes: FAIL"
  exit 1
}
puts "eco-swap-shapes: PASS"
