# The flow times the main mode. scan_en stays free there, so the shift paths
# get hold repair under the functional clocks, whose trees tclk shares.
source [file join [file dirname [info script]] full.sdc]

# port hold margin
# Flat timing at the parent reads hold at the block's inputs a few ps worse than
# the block alone, so the flow repairs input paths against a minimum delay 10 ps
# below the budget's.
foreach {clock pattern} {cclk core_* lclk {link_* tap_*} pclk apb_*} {
  set_input_delay {*}[at_mean_arrival $clock] -min -10 [get_ports -filter "direction == input" $pattern]
}
