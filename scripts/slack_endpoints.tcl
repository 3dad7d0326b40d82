source flow/corner.tcl
read_db $build/final.odb
set corner [lindex $corners 0]

set spef $build/handoff/tru_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# as the sign-off times a mode
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once a constraint has asked for a clock arrival, the timer keeps each net's
# reduced model, so the parasitics are read again.
read_spef $spef

# slack of every endpoint
set handle [open $::env(SLACKS) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [get_full_name [$end pin]]
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $handle [format "%s %s %s %s %.4f" $side [$end check_role] $clock $pin [expr {[$end slack] * 1e12}]]
  }
}
close $handle
