source tests/cases/model_mux/libs.tcl
read_verilog tests/cases/model_mux/block.v
link_design mux_block
set link_source lclk_f

# The model writer leaves out the derates, so this session has none either,
# and its arrivals are the ones that the writer sees.
rename set_timing_derate {}
proc set_timing_derate {args} {}
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc tests/cases/model_mux/block.sdc

# latest and earliest arrival at the model's second load index
set_load 0.72 [get_ports core_out]
foreach side {max min} {
  foreach edge {rise fall} {
    puts "arrival $side $edge, no input transition"
    report_checks -${edge}_to [get_ports core_out] -path_delay $side -format end
  }
}
report_checks -to [get_ports core_out] -path_delay min -format full_clock_expanded -fields {cap}
set_load 0 [get_ports core_out]

write_timing_model -library_name mux_block_lib -cell_name mux_block $::env(MODEL_LIB)
set handle [open $::env(MODEL_LIB)]
set text [read $handle]
close $handle
regexp {pin\("core_out"\) \{.*?\n    \}\n} $text arcs
puts "model arcs of core_out"
puts $arcs

# earliest arcs, read at the first transition point and at 0.72 fF
if {$::env(MODEL_FIX) ne "none"} {
  source flow/model.tcl
  add_output_arcs $::env(MODEL_LIB)
  set_input_transition 5 [get_ports cclk]
  set_load 0.72 [get_ports core_out]
  foreach edge {rise fall} {
    puts "arrival min $edge, 5 ps at cclk"
    report_checks -${edge}_to [get_ports core_out] -path_delay min -format end
  }
  set handle [open $::env(MODEL_LIB)]
  set text [read $handle]
  close $handle
  regexp {pin\("core_out"\) \{.*?\n    \}\n} $text arcs
  puts "model arcs of core_out with the earliest arcs"
  puts $arcs
}
