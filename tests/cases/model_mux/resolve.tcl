source tests/cases/model_mux/libs.tcl
read_verilog tests/cases/model_mux/block.v
link_design mux_block
set link_source [dict get {full lclk_f degraded lclk_d} $::env(MODEL_MODE)]
set ::clock_tree_built 1
read_sdc tests/cases/model_mux/block.sdc
write_sdc -no_timestamp -digits 6 $::env(MODEL_OUT).sdc
