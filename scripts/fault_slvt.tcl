# usage: FAULT_SOURCE=DATABASE FAULT_DB=DATABASE openroad scripts/fault_slvt.tcl
# A copy in which two cells in five are put on their SLVT twins, above the
# share of 32% that the clock check allows, for the sign-off's fault entry.
set platform $::env(PLATFORM_DIR)
read_db $::env(FAULT_SOURCE)
read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_*_SL_1x_*.lef]] 0]
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
  incr count
  if {$count % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "fault: $swapped of $count cells put on SLVT"
if {$swapped == 0} {
  error "no cell has an SLVT twin"
}
write_db $::env(FAULT_DB)
