set period [dict create cclk 1000 lclk_f 1000 lclk_d 2000]
dict for {clock length} $period {
  create_clock -name $clock -period $length [get_ports $clock]
}
set link_clock [dict get {full lclk_f degraded lclk_d} $mode]
set_propagated_clock [all_clocks]

# uncertainty
dict for {clock length} $period {
  set_clock_uncertainty -setup [expr {0.03 * $length}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# on-chip variation, none on the model
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

proc budget {clock reference inputs outputs input_delay output_delay} {
  lassign [dict get $::reference $reference] early late common
  set_input_delay -clock $clock -max [expr {$input_delay + $late - $common}] $inputs
  set_input_delay -clock $clock -min [expr {$early + $common}] $inputs
  set_output_delay -clock $clock -max [expr {$output_delay - $late}] $outputs
  set_output_delay -clock $clock -min [expr {-$early}] $outputs
}
budget cclk cclk [get_ports core_in] [get_ports core_out] 500 450
set link_budget [expr {0.4 * [dict get $period $link_clock]}]
budget $link_clock lclk [get_ports link_in] [get_ports link_out] $link_budget $link_budget

set_input_delay 0 -clock lclk_f [get_ports rate_sel]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
