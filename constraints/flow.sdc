# The flow times the main mode. scan_en stays free there, so the shift paths
# get hold repair under the functional clocks, whose trees tclk shares.
source [file join [file dirname [info script]] full.sdc]
