set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [info script]]

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/tru.lef
set kit_corner [string toupper $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${kit_corner}_nldm_2*.lib*] {
  read_liberty $lib
}
# There is no shift-mode model, so shift mode reads the full-mode one.
set model_mode [expr {$mode eq "shift" ? "full" : $mode}]
read_liberty $views/tru_${model_mode}_${corner}.lib

read_verilog $here/tru_parent.v
link_design tru_parent

# floorplan
initialize_floorplan -die_area {0 0 233.28 501.12} -core_area {10.8 10.8 222.48 490.32} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# block placement
# Block origins sit on a 1.728 um by 8.64 um grid, so that every block pin
# stays on a kit track of its layer and the block rows line up with the
# parent rows.
place_macro -macro_name u_port0 -location {43.2 17.28} -orientation R0
place_macro -macro_name u_port1 -location {43.2 259.2} -orientation R0

# An offset in database units moves port 1 off its grid, to see the pin check fail.
if {[info exists ::env(OFFSET_DBU)]} {
  set inst [[ord::get_db_block] findInst u_port1]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $::env(OFFSET_DBU)}] [expr {[lindex $location 1] + $::env(OFFSET_DBU)}]
  $inst setPlacementStatus LOCKED
}

# supply
# Nothing but the Pad layer lies above the block's M9 supply pins, and M9 is
# blocked around them, so the parent straps on Pad and drops V9 onto the pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Pad -width 2.0 -spacing 3.0 -pitch 21.6 -offset 5.0
define_pdn_grid -name block -macro -cells tru -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { incr vias }
    }
  }
  puts "$net vias onto the block pins: $vias"
}

# pin and flop placement
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
global_placement -skip_io -density 0.6
detailed_placement
check_placement -verbose

# parasitics
source $platform/setRC.tcl
estimate_parasitics -placement

read_sdc $here/parent.sdc
report_units

# the parent's own logic
# As any top would, the parent repairs its own nets and paths: its input pins
# drive its flops over up to 490 um of unbuffered wire. The blocks are hard
# macros, so the repair reaches only the parent's wires and cells.
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# pin tracks
set off_track 0
foreach inst {u_port0 u_port1} {
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[$grid getNumGridPatternsY] > 0 && $layer in {M4 M6}} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[lsearch -exact [$grid getGridY] $centre] < 0} { incr off_track }
    } elseif {$layer in {M5 M7}} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[lsearch -exact [$grid getGridX] $centre] < 0} { incr off_track }
    }
  }
}
puts "block pins off their parent track: $off_track"

# checks
check_setup

proc port_summary {label pins} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%-34s %-4s no path" $label $delay]
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-34s %-4s slack %8.1f ps  %s -> %s" $label $delay \
      [sta::format_time [$path slack] 3] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# timing at the block ports
puts "timing at the block ports, $mode mode, $corner"
foreach inst {u_port0 u_port1} {
  port_summary "$inst core inputs" [get_pins $inst/core_tlp_* -filter "direction == input"]
  port_summary "$inst core_cpl_ready" [get_pins $inst/core_cpl_ready]
  port_summary "$inst core outputs" [get_pins -filter "direction == output" $inst/core_*]
  port_summary "$inst link inputs" [get_pins -filter "direction == input" "$inst/link_* $inst/tap_*"]
  port_summary "$inst link outputs" [get_pins -filter "direction == output" $inst/link_*]
  port_summary "$inst apb inputs" [get_pins -filter "direction == input" $inst/apb_*]
  port_summary "$inst apb outputs" [get_pins -filter "direction == output" $inst/apb_*]
  port_summary "$inst scan" [get_pins "$inst/scan_*"]
  port_summary "$inst rate_sel and resets" [get_pins "$inst/rate_sel $inst/rst_*"]
}

report_checks -through [get_pins u_port1/core_tlp_valid] -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -through [get_pins u_port1/core_tlp_ready] -path_delay min_max -format full_clock_expanded -digits 1
report_checks -through [get_pins u_port0/core_tlp_data*] -path_delay min_max -format full_clock_expanded -digits 1
report_checks -through [get_pins u_port1/apb_prdata*] -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min_max -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

if {$off_track > 0} {
  puts "FAIL: $off_track block pins off their parent track"
  exit 1
}
