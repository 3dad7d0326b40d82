# clocks at the block's pins
set period [dict create cclk 1000 lclk_f 1000 lclk_d 2000 pclk 10000]
dict for {clock length} $period {
  create_clock -name $clock -period $length [get_ports $clock]
}
set link_clock [dict get {full lclk_f degraded lclk_d} $mode]

# The model carries the block's insertion delay on its clock pins, which counts
# only on a propagated clock.
set_propagated_clock [all_clocks]

# uncertainty
dict for {clock length} $period {
  set_clock_uncertainty -setup [expr {0.03 * $length}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# functional mode
set_case_analysis 0 [get_ports {test_mode tclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The model's arcs already hold the block's derates, so the instance itself
# gets none.
set_timing_derate -early 1.0 -cell_delay [get_cells u_tru]
set_timing_derate -late 1.0 -cell_delay [get_cells u_tru]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" core_*]
set_load 4 [get_ports -filter "direction == output" {link_* apb_* scan_out*}]

# port budgets
# The registers outside are clocked at the block's own register arrival (early
# and late), to which the chip balances its trees, so each budget is moved by it.
# On a generated clock the block credits its inputs with the spread of the
# clock's source latency (common), which the parent takes off the budget.
proc budget {clock reference inputs outputs input_delay output_delay} {
  lassign [dict get $::reference $reference] early late common
  set_input_delay -clock $clock -max [expr {$input_delay + $late - $common}] $inputs
  set_input_delay -clock $clock -min [expr {$early + $common}] $inputs
  set_output_delay -clock $clock -max [expr {$output_delay - $late}] $outputs
  set_output_delay -clock $clock -min [expr {-$early}] $outputs
}

budget cclk cclk [get_ports -filter "direction == input" core_*] \
  [get_ports -filter "direction == output" core_*] 500 450
set link_budget [expr {0.4 * [dict get $period $link_clock]}]
budget $link_clock lclk [get_ports -filter "direction == input" {link_* tap_*}] \
  [get_ports -filter "direction == output" link_*] $link_budget $link_budget
budget pclk pclk [get_ports -filter "direction == input" apb_*] \
  [get_ports -filter "direction == output" apb_*] 4000 4000

# asynchronous inputs, held to the fastest clock's period as in the block
set_input_delay 0 -clock cclk [get_ports rst_core_n]
set_input_delay 0 -clock $link_clock [get_ports rst_link_n]
set_input_delay 0 -clock lclk_f [get_ports rate_sel]
set_input_delay 0 -clock pclk [get_ports rst_apb_n]
set asynchronous [get_ports {rst_core_n rst_link_n rst_apb_n rate_sel}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
set_max_delay [expr {1000 + $link_budget}] -ignore_clock_latency \
  -from [get_ports link_up] -to [get_clocks cclk]

# rst_link_n clears the link beat markers asynchronously, as in the block
set_false_path -from [get_ports rst_link_n] -to [get_ports {link_tx_valid link_tx_sop* link_tx_eop* link_tx_abort}]

# scan ports, static in function
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay 0 -clock cclk $scan_inputs
set_output_delay 0 -clock cclk [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
