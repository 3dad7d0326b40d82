set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
set build $::env(MODEL_BUILD)
source $platform/liberty_suppressions.tcl
source flow/model.tcl

# constraints
set handle [open $::env(MODEL_OUT).sdc]
set text [read $handle]
close $handle
if {$::env(MODEL_FIX) eq "none"} {
  set derates [dict create late [dict create * 1.0] early [dict create * 1.0] net [dict create late 1.0 early 1.0]]
  set text [join [lmap line [split $text \n] {expr {[string match set_driving_cell* $line] ? [continue] : $line}}] \n]
} else {
  lassign [model_constraints $text] text derates
}
set handle [open $::env(MODEL_OUT).model.sdc w]
puts $handle $text
close $handle

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach family {INVBUF SIMPLE SEQ} {
  read_derated_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_RVT_${corner}_nldm_*]] 0] $derates
}
read_verilog tests/cases/model_mux/block.v
link_design mux_block
read_sdc $::env(MODEL_OUT).model.sdc
write_timing_model -library_name mux_block_lib -cell_name mux_block $::env(MODEL_LIB)
if {$::env(MODEL_FIX) ne "none"} {
  add_constraint_tables $::env(MODEL_LIB)
  add_output_arcs $::env(MODEL_LIB)
}
