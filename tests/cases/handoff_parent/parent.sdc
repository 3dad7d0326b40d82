set link_clock [expr {$mode eq "degraded" ? "lclk_d" : "lclk_f"}]
set link_period [expr {$mode eq "degraded" ? 2000 : 1000}]
set insertion 350

# shift mode
if {$mode eq "shift"} {
  create_clock -name tclk -period 10000 [get_ports tclk]
  set_clock_latency $insertion [get_clocks tclk]
  set_clock_uncertainty -setup 300 [get_clocks tclk]
  set_clock_uncertainty -hold 8 [get_clocks tclk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 0 [get_ports {cclk lclk_f lclk_d flit_clk pclk}]

  set_input_delay 4000 -clock tclk [get_ports -filter "direction == input" {*core_* *link_* *tap_* *apb_* scan_in*}]
  set_output_delay 4000 -clock tclk [get_ports -filter "direction == output" {core_* link_* apb_* scan_out* port1_q*}]
} else {

# clocks
  create_clock -name cclk -period 1000 [get_ports cclk]
  if {$mode eq "degraded"} {
    create_clock -name lclk_f -period 1000 [get_ports lclk_f]
    create_clock -name lclk_d -period 2000 [get_ports {lclk_d flit_clk}]
  } else {
    create_clock -name lclk_f -period 1000 [get_ports {lclk_f flit_clk}]
    create_clock -name lclk_d -period 2000 [get_ports lclk_d]
  }
  create_clock -name pclk -period 10000 [get_ports pclk]

# The port FIFO and the flit layer are balanced to the block's insertion, so
# every clock stays ideal at that latency. On an ideal clock the tool takes
# the block's own tree out of the model's arcs, which puts the block's
# registers at the same latency as the parent flops.
  set_clock_latency $insertion [all_clocks]

  foreach clock {cclk lclk_f lclk_d pclk} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
  set_clock_groups -asynchronous -group cclk -group {lclk_f lclk_d} -group pclk
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports tclk]

# core interface
  set core_in [get_ports {*core_tlp_valid *core_tlp_data* *core_tlp_sop* *core_tlp_eop* *core_cpl_ready}]
  set core_out [get_ports {core_tlp_ready core_np_avail core_cpl_valid core_cpl_data*}]
  set_input_delay -max 500 -clock cclk $core_in
  set_input_delay -min 0 -clock cclk $core_in
  set_output_delay -max 450 -clock cclk $core_out
  set_output_delay -min 0 -clock cclk $core_out
  set_load 10 $core_out

# link interface
  set link_in [get_ports {*link_tx_ready *link_p_avail *link_np_avail *link_cpl_avail *link_up *tap_valid *tap_hdr*}]
  set link_out [get_ports {link_tx_valid link_tx_data* link_tx_sop* link_tx_eop* link_tx_abort}]
  set link_budget [expr {0.4 * $link_period}]
  set_input_delay -max $link_budget -clock $link_clock $link_in
  set_input_delay -min 0 -clock $link_clock $link_in
  set_output_delay -max $link_budget -clock $link_clock $link_out
  set_output_delay -min 0 -clock $link_clock $link_out
  set_load 4 $link_out

# apb interface
  set apb_in [get_ports {*apb_psel *apb_penable *apb_pwrite *apb_paddr* *apb_pwdata* *apb_pstrb* *apb_pprot*}]
  set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_input_delay -max 4000 -clock pclk $apb_in
  set_input_delay -min 0 -clock pclk $apb_in
  set_output_delay -max 4000 -clock pclk $apb_out
  set_output_delay -min 0 -clock pclk $apb_out
  set_load 4 $apb_out
}

# all modes
set_load 4 [get_ports {scan_out* port1_q*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {*core_* *link_* *tap_* *apb_* scan_* rate_sel rst_* test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The timing models hold the block's derates already (Integration notes,
# Timing models), so the block instances are not derated again: derated twice,
# the link outputs of the straight-through copy read 35 ps short at SS.
set_timing_derate -early 1.0 -cell_delay [get_cells {u_port0 u_port1}]
set_timing_derate -late 1.0 -cell_delay [get_cells {u_port0 u_port1}]

# asynchronous and static inputs
# The integration notes give these no budget, so they are cut here and the
# model's own checks on them are listed apart.
set_false_path -from [get_ports {rate_sel rst_core_n rst_link_n rst_apb_n}]
