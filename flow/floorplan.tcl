source flow/kit.tcl
read_db $build/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by query
set line_macros {}
set way_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_hold_buffer\.u_line_sram_(\d)\.u_macro$} $name -> k]} {
    dict set line_macros $k $inst
  } elseif {[regexp {^u_tracker\.u_way_sram_(\d)\.u_macro$} $name -> k]} {
    dict set way_macros $k $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $line_macros] != 8 || [dict size $way_macros] != 2} {
  error "expected 8 line and 2 way macros, found [dict size $line_macros] and [dict size $way_macros]"
}

# die size
# The outline is fixed at the RTL freeze, so that the place a parent floorplan
# reserves does not move with synthesis. It was sized for the frozen netlist's
# cells, grown by a tenth through repair, the clock trees and hold buffers, and
# the macros to fill 53% of the core, 1.5 times as tall as wide, with the core
# four rows inside the die.
set width 150.120
set height 225.180
set row 0.270
set margin [expr {4 * $row}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# utilization that the outline gives
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth 1.10
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

set report [open $build/reports/floorplan.txt w]
puts $report "cell area after scan     [format %9.1f $cell_area] um2"
puts $report "growth to routing        [format %9.2f $growth]"
puts $report "macro area               [format %9.1f $macro_area] um2"
puts $report "die                      [format %.3f $width] x [format %.3f $height] um"
puts $report "core                     [format %.3f [expr {$width - 2 * $margin}]] x [format %.3f [expr {$height - 2 * $margin}]] um"
puts $report "core area                [format %9.1f $core_area] um2"
puts $report "core utilization planned [format %5.1f [expr {100 * ($cell_area * $growth + $macro_area) / $core_area}]]%"
puts $report "core utilization now     [format %5.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
close $report
puts [exec cat $build/reports/floorplan.txt]

# hold buffer columns
# Two columns of four east of the middle, because about two thirds of the logic
# runs on cclk. Row r holds macros 2r (west) and 2r+1 (east), which carry dwords
# 4r to 4r+3, in the order of the data pins. The west column is mirrored so that
# both columns face the 25 um channel that holds the write and read registers.
set macro [lindex [dict values $line_macros] 0]
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
set channel 25.0

# Macros in a column stand 4.1 um apart, just over two halos, so that no row
# fits between them to be left without a strap.
set gap 4.1
set spine [expr {0.6 * $width}]
set stack [expr {4 * $macro_height + 3 * $gap}]
set bottom [expr {($height - $stack) / 2}]
for {set r 0} {$r < 4} {incr r} {
  set y [expr {$bottom + $r * ($macro_height + $gap)}]
  place_macro -macro_name [[dict get $line_macros [expr {2 * $r}]] getName] -orientation MY \
    -location [list [expr {$spine - $channel / 2 - $macro_width}] $y]
  place_macro -macro_name [[dict get $line_macros [expr {2 * $r + 1}]] getName] -orientation R0 \
    -location [list [expr {$spine + $channel / 2}] $y]
}

# tracker ways
# North of the west region, mirrored about a 10 um channel for the key compare
# and way select. They stand 1 um below the core's edge because place_macro
# moves a macro onto the tracks, which can be upwards.
set way_channel 10.0
set west_middle [expr {($margin + $spine - $channel / 2 - $macro_width) / 2}]
set y [expr {$height - $margin - $macro_height - 1.0}]
place_macro -macro_name [[dict get $way_macros 0] getName] -orientation MY \
  -location [list [expr {$west_middle - $way_channel / 2 - $macro_width}] $y]
place_macro -macro_name [[dict get $way_macros 1] getName] -orientation R0 \
  -location [list [expr {$west_middle + $way_channel / 2}] $y]

# channel mouths
# Half-density blockages at both ends of the line channel and at the open end of
# the way channel, so that the placer leaves room for the wires that enter them.
# They stop 1 um inside the rows, because the detailed placer takes them as hard
# and would find the rows' end caps inside them.
proc mouth {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity 50
}
set mouth_depth 8.0
set inset 3.0
set left [expr {$spine - $channel / 2 + $inset}]
set right [expr {$spine + $channel / 2 - $inset}]
mouth $left $bottom $right [expr {$bottom + $mouth_depth}]
mouth $left [expr {$bottom + $stack - $mouth_depth}] $right [expr {$bottom + $stack}]
mouth [expr {$west_middle - $way_channel / 2 + $inset}] $y [expr {$west_middle + $way_channel / 2 - $inset}] [expr {$y + $mouth_depth}]

# rows around the macros
# Rows are cut 2 um around each macro, which is its halo.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

# pins
# Data pins go in dword order, each dword's start and end markers beside its 32
# bits, alternating between two layers so that the pitch is half of either's.
proc dword_pins {prefix first last} {
  set pins {}
  for {set d $first} {$d <= $last} {incr d} {
    for {set b 0} {$b < 32} {incr b} {
      lappend pins "${prefix}_data\[[expr {32 * $d + $b}]\]"
    }
    lappend pins "${prefix}_sop\[$d\]" "${prefix}_eop\[$d\]"
  }
  return $pins
}

proc bus {name width} {
  set pins {}
  for {set b 0} {$b < $width} {incr b} {
    lappend pins "$name\[$b\]"
  }
  return $pins
}

# Each pin is exactly one wire wide and centred on a track of its layer, so
# that the wire which meets it forms a rectangle. The upper layers allow
# rectangles only, and square pins of 0.1 um broke that rule at every pin.
set tracks [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]

proc place_edge {edge pins layers} {
  global width height margin tracks
  set count [llength $pins]
  set span [expr {($edge eq "south" ? $width : $height) - 2 * $margin}]
  set step [expr {$span / ($count + 1)}]
  set depth 0.192
  set i 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$i % 2}]]
    lassign [dict get $tracks $layer] offset pitch wire
    set along [expr {$margin + ($i + 1) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $along]; set size [list $depth $wire] }
      east { set location [list $width $along]; set size [list $depth $wire] }
      south { set location [list $along 0]; set size [list $wire $depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# core side, south to north
set west [concat [dword_pins core_tlp 0 7] cclk rst_core_n [dword_pins core_tlp 8 15]]
set west [concat $west core_tlp_valid core_tlp_ready core_np_avail]
set west [concat $west [bus core_cpl_data 128] core_cpl_valid core_cpl_ready]
place_edge west $west {M4 M6}

# link side, south to north, with the clock root between lclk_f and lclk_d
set east [concat [dword_pins link_tx 0 7] lclk_f rst_link_n lclk_d [dword_pins link_tx 8 15]]
set east [concat $east link_tx_valid link_tx_ready link_tx_abort link_p_avail link_np_avail link_cpl_avail link_up]
set east [concat $east tap_valid [bus tap_hdr 128]]
place_edge east $east {M4 M6}

# registers, rate select and test, west to east
set south [concat [bus scan_in 16] tclk test_mode scan_en]
set south [concat $south apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32]]
set south [concat $south [bus apb_pstrb 4] [bus apb_pprot 3] [bus apb_prdata 32] apb_pready apb_pslverr]
set south [concat $south pclk rst_apb_n rate_sel [bus scan_out 16]]
place_edge south $south {M5 M7}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

# ties next to their loads
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

write_db $build/floorplan.odb
