# core, link and APB clocks
create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name lclk_f -period 1000 [get_ports lclk_f]
create_clock -name lclk_d -period 2000 [get_ports lclk_d]
create_clock -name pclk -period 10000 [get_ports pclk]

# lclk at the mux output
# Defined on the OR3 output from the selected input alone, which stops the other
# inputs' clocks at that pin. Case analysis on the gate enables would pass no
# rising edge through the ICG in OpenSTA, so the selection is made here instead.
create_generated_clock -name lclk -combinational -source [get_ports $link_source] \
  -master_clock $link_source [get_pins u_clocks.u_lclk_or.u_cell/Y]

# OpenSTA gives a generated clock its period only once timing is updated, so
# lclk's is taken from its source.
set period [dict create cclk 1000 lclk_f 1000 lclk_d 2000 pclk 10000]
dict set period lclk [dict get $period $link_source]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
dict for {clock length} $period {
  set_clock_uncertainty -setup [expr {0.03 * $length}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# test muxes on the functional clocks
set_case_analysis 0 [get_ports test_mode]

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

# core stream and completions
set outside [at_mean_arrival cclk]
set inputs [get_ports -filter "direction == input" core_*]
set outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# flit layer, credits and tap
set outside [at_mean_arrival lclk]
set budget [expr {0.4 * [dict get $period lclk]}]
set inputs [get_ports -filter "direction == input" {link_* tap_*}]
set outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# APB
set outside [at_mean_arrival pclk]
set inputs [get_ports -filter "direction == input" apb_*]
set outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# asynchronous inputs
# The resets and rate_sel meet only synchronizer first stages. OpenSTA times a
# port only from an input delay, so each gets one on a clock it reaches, and the
# maximum delay then holds its wires to the fastest clock's period. A
# synchronizer has no hold to meet.
set_input_delay 0 -clock cclk [get_ports rst_core_n]
set_input_delay 0 -clock lclk [get_ports rst_link_n]
set_input_delay 0 -clock lclk_f [get_ports rate_sel]
set_input_delay 0 -clock pclk [get_ports rst_apb_n]
set asynchronous [get_ports {rst_core_n rst_link_n rst_apb_n rate_sel}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# rst_link_n also holds the link beat markers low, asynchronously. The flit
# layer takes the same reset, and at its release the synchronized reset holds
# the markers low for two more lclk cycles, so no edge of rst_link_n launches a
# value that the flit layer samples on lclk.
set_false_path -from [get_ports rst_link_n] -to [get_ports {link_tx_valid link_tx_sop* link_tx_eop* link_tx_abort}]

# scan ports
# Outside shift mode scan_en, scan_in and scan_out are static. They are put on
# cclk only so that OpenSTA times them, their wires are held to the shift
# clock's period, and their hold is checked in shift mode. The hold of scan_in
# stays checked here as well, because the flow times this mode alone and must
# repair the shift mode's hold at the first flop of each chain, which sees the
# same tree and the same zero input delay.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay 0 -clock cclk $scan_inputs
set_output_delay 0 -clock cclk [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# tclk idles outside shift mode, and reaches only gates that are held off.
set_case_analysis 0 [get_ports tclk]

# crossings between asynchronous clocks
proc bound_crossing {period launch capture} {
  foreach from $launch {
    foreach to $capture {
      set bound [expr {min([dict get $period $from], [dict get $period $to])}]
      set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Gray line counts, the ring clear handshake and the tap FIFO cross between core
# and link through synchronizers. Each path is held to one period of the faster clock.
bound_crossing $period cclk lclk
bound_crossing $period lclk cclk

# link_up is launched outside the block at the end of its lclk input budget,
# and only the wire from the port to the cclk synchronizer lies inside. Its
# bound therefore counts one cclk period from the port.
set_max_delay [expr {[dict get $period cclk] + $budget}] -ignore_clock_latency \
  -from [get_ports link_up] -to [get_clocks cclk]

# Register copies cross from the APB clock to both others, and counters and
# status come back from cclk alone, all by handshake. Each path is held to one
# period of the faster clock.
bound_crossing $period pclk {cclk lclk}
bound_crossing $period cclk pclk
