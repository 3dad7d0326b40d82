source flow/kit.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, straps and via stacks
# The rails run parallel to M8, so thin M7 straps take them up through stacked
# vias, and the M8 and M9 straps carry the current. A pitch of 10.8 um keeps
# the drop along the rails and the M7 straps within the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}

# The default via arrays break the spacing of V6 cuts and of the M8 to M9
# cuts, so those connections get wider cut pitches. A stack from a rail to an
# M7 strap as wide as the strap blocks about 15 M3 tracks at every rail, and
# the router then met the pins beside the stacks in shorts on M3. Two columns
# of cuts keep the stack to about four tracks; at some 25 uA a stack its drop
# rises by under 1 mV.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Their supply pins run across them on M4. M5 straps over each macro take them
# up to the M8 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}

# A stack from M5 to M8 as tall as the M8 strap leaves M6 pads taller than the
# 0.64 um that M6 allows, so each keeps four rows of cuts.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4

pdngen

# every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

write_db $build/pdn.odb
