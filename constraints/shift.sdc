# shift clock
create_clock -name tclk -period 10000 [get_ports tclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# shift through every chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The link clocks idle in this mode, and reach only gates that are held off.
set_case_analysis 0 [get_ports {lclk_f lclk_d}]

# Note that test_mode also holds the test gate's enable at 1, and OpenSTA then
# passes no rising edge through that ICG. A session of OpenSTA alone leaves the
# lclk registers untimed in this mode.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" core_*]
set_load 4 [get_ports -filter "direction == output" {link_* apb_* scan_out*}]

source /opt/signoff/sdc.tcl

# every port on the shift clock
# Functional ports carry no test data, and get the scan ports' budget so that
# no endpoint is left untimed.
set outside [at_mean_arrival tclk]
set inputs [get_ports -filter "direction == input" {core_* link_* tap_* apb_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# asynchronous inputs
# The resets and rate_sel meet only synchronizer first stages, which take their
# scan inputs in this mode. They are put on tclk only so that OpenSTA times them,
# and their wires are held to the shift period.
set asynchronous [get_ports {rst_core_n rst_link_n rst_apb_n rate_sel}]
set_input_delay 0 -clock tclk $asynchronous
set_max_delay 10000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
