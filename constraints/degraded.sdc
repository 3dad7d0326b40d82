# degraded rate: lclk follows lclk_d
set link_source lclk_d
source [file join [file dirname [info script]] functional.tcl]
