read_db $::env(NETLIST_DB)

# cells without signal pins have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lsort -unique [lmap mterm [$master getMTerms] { $mterm getSigType }]]
    if {[llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
