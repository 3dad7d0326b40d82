# full rate: lclk follows lclk_f
set link_source lclk_f
source [file join [file dirname [info script]] functional.tcl]
