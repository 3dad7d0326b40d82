source flow/kit.tcl
read_db $build/eco_marker.odb

set block [ord::get_db_block]
set report $build/reports/finish

# fill
# Fillers only, because decaps placed after routing can break spacing to wires.
# Each threshold voltage has its own, since the implant layers differ.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# the final database and its views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

set handle [open $report.summary.txt w]
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    incr fillers
  } else {
    incr cells
  }
}
puts $handle "instances without fill, decap and taps $cells"
puts $handle "fill, decap and taps $fillers"
close $handle
