# cclk and the two link clocks
create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name lclk_f -period 1000 [get_ports lclk_f]
create_clock -name lclk_d -period 2000 [get_ports lclk_d]

# lclk at the mux output, from the mode's source alone
create_generated_clock -name lclk -combinational -source [get_ports $link_source] \
  -master_clock $link_source [get_pins u_lclk_or/Y]

set period [dict create cclk 1000 lclk_f 1000 lclk_d 2000]
dict set period lclk [dict get $period $link_source]
set_propagated_clock [all_clocks]

# uncertainty
dict for {clock length} $period {
  set_clock_uncertainty -setup [expr {0.03 * $length}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers, loads and wires
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_nets *]

source /opt/signoff/sdc.tcl

# core port
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max 500 [get_ports core_in]
set_input_delay {*}$outside -min 0 [get_ports core_in]
set_output_delay {*}$outside -max 450 [get_ports core_out]
set_output_delay {*}$outside -min 0 [get_ports core_out]

# link port
set outside [at_mean_arrival lclk]
set budget [expr {0.4 * [dict get $period lclk]}]
set_input_delay {*}$outside -max $budget [get_ports link_in]
set_input_delay {*}$outside -min 0 [get_ports link_in]
set_output_delay {*}$outside -max $budget [get_ports link_out]
set_output_delay {*}$outside -min 0 [get_ports link_out]

# rate select, asynchronous
set_input_delay 0 -clock lclk_f [get_ports rate_sel]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
