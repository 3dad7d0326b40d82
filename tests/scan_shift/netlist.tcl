source flow/kit.tcl
read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# walks back from scan_out through QN and SI, and through any buffers and
# inverters that repair put on the chain, until it reaches a scan_in port
proc trace_chain {port} {
  global block
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops {}
  set inverters 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> start]} {
          error "FAIL chain $port: reaches input [$bterm getName]"
        }
        return [list $start [lreverse $flops] $inverters]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "FAIL chain $port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      if {[llength $flops] > 20000} {
        error "FAIL chain $port: no scan_in within 20000 flops"
      }
      lappend flops $inst
      set next [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {[string match *INV $kind]} { incr inverters }
      set next [[$inst findITerm A] getNet]
    } else {
      error "FAIL chain $port: [$inst getName] ($master) drives net [$net getName]"
    }
    if {$next eq "NULL"} {
      error "FAIL chain $port: an input of [$inst getName] is unconnected"
    }
    set net $next
  }
}

# broken chain for the fault run
# the SI pin in the middle of one chain is moved to the middle of the next
# chain, as a stitch that crossed chains would leave it
if {[info exists ::env(BREAK_CHAIN)]} {
  set broken $::env(BREAK_CHAIN)
  set other [expr {($broken + 1) % 16}]
  set victim [lindex [trace_chain $broken] 1]
  set victim [lindex $victim [expr {[llength $victim] / 2}]]
  set source [lindex [trace_chain $other] 1]
  set source [lindex $source [expr {[llength $source] / 2}]]
  set si [$victim findITerm SI]
  $si disconnect
  $si connect [[$source findITerm QN] getNet]
  puts "chain $broken broken: SI of [$victim getName] moved to QN of [$source getName]"
  # The broken database itself, for the sign-off's fault entry, which plants
  # it in place of the final database and runs the shift on it.
  if {[info exists ::env(BREAK_DB)]} {
    write_db $::env(BREAK_DB)
    exit
  }
}

# chain lengths and polarity
set chains [open $out/chains.txt w]
set owners [dict create]
for {set port 0} {$port < 16} {incr port} {
  lassign [trace_chain $port] start flops inverters
  puts $chains "$port $start [llength $flops] $inverters"
  foreach inst $flops {
    dict lappend owners [$inst getName] $port
  }
}
close $chains

# every scan flop on exactly one chain
set total 0
set missing 0
set shared 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr total
  if {![dict exists $owners [$inst getName]]} {
    incr missing
  } elseif {[llength [dict get $owners [$inst getName]]] > 1} {
    incr shared
  }
}
set summary [open $out/coverage.txt w]
puts $summary "$total $missing $shared"
close $summary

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
write_verilog -remove_cells $physical $out/netlist.v
