# clock switch of the routed design as a netlist of its own, with its delays
set platform $::env(PLATFORM_DIR)
set out $::env(LCLK_OUT)

source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(LCLK_DB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LCLK_SPEF)
}

set block [ord::get_db_block]

# the lclk root and the two reset synchronizers that the testbench reads
set root [$block findInst u_clocks.u_lclk_or.u_cell]
set link_reset [$block findInst {u_clocks.u_link_reset_sync.q$_DFF_P_}]
set link_reset_core [$block findInst {u_clocks.u_link_reset_core_sync.q$_DFF_P_}]
foreach inst [list $root $link_reset $link_reset_core] {
  if {$inst eq "NULL"} {
    error "FAIL: the clock switch cells are not found by name"
  }
}

# Each synchronizer output is the inverse of the last flop's QN, since its D
# net carries the first stage's true value.
foreach inst [list $link_reset $link_reset_core] {
  set d [[[$inst findITerm D] getNet] getName]
  if {![string match *.sync_stage1 $d]} {
    error "FAIL: D of [$inst getName] is on $d, not on the first stage"
  }
}

# fan-in cone of those cells back to the ports
# Scan inputs are left out, since the chains run through the whole design. They
# are tied low, which is their value in function.
set cone [dict create]
set ports [dict create]
set queue [list $root $link_reset $link_reset_core]
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $cone [$inst getName]]} continue
  dict set cone [$inst getName] $inst
  if {[dict size $cone] > 500} {
    error "FAIL: the cone of the clock switch passes 500 cells"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      dict set ports [$bterm getName] 1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend queue [$driver getInst]
      }
    }
  }
}
set inputs {cclk lclk_f lclk_d pclk tclk test_mode scan_en rate_sel rst_core_n rst_link_n rst_apb_n}
foreach port [dict keys $ports] {
  if {$port ni $inputs} {
    error "FAIL: the cone reaches the port $port"
  }
}
puts "clock switch: [dict size $cone] cells, ports [lsort [dict keys $ports]]"

# netlist under the RTL module's name and ports, with short names
# The names map is kept for the delay file.
set names [dict create]
set count 0
dict for {name inst} $cone {
  dict set names $name cell$count
  incr count
}
set nets [dict create]
proc net_name {net} {
  global nets
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  if {![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] net[dict size $nets]
  }
  return [dict get $nets [$net getName]]
}

set handle [open $out/tru_clocks.v w]
puts $handle "// written by tests/lclk_mux/netlist.tcl from the routed database"
puts $handle "`timescale 1ns / 1ps"
puts $handle "module tru_clocks ([join [concat $inputs {clk_core clk_link clk_apb rst_core rst_link rst_apb link_reset_core}] {, }]);"
puts $handle "  input [join $inputs {, }];"
puts $handle "  output clk_core, clk_link, clk_apb, rst_core, rst_link, rst_apb, link_reset_core;"
set body {}
dict for {name inst} $cone {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin eq "SI" || ($net eq "NULL" && [$iterm isInputSignal])} {
      lappend pins ".$pin (1'b0)"
    } elseif {$net eq "NULL"} {
      lappend pins ".$pin ()"
    } else {
      lappend pins ".$pin ([net_name $net])"
    }
  }
  lappend body "  [[$inst getMaster] getName] [dict get $names $name] ([join $pins {, }]);"
}
foreach net [dict values $nets] {
  puts $handle "  wire $net;"
}

puts $handle [join $body \n]
puts $handle "  assign clk_link = [net_name [[$root findITerm Y] getNet]];"
puts $handle "  assign rst_link = ~[net_name [[$link_reset findITerm QN] getNet]];"
puts $handle "  assign link_reset_core = ~[net_name [[$link_reset_core findITerm QN] getNet]];"
puts $handle "  assign clk_core = 1'b0;"
puts $handle "  assign clk_apb = 1'b0;"
puts $handle "  assign rst_core = 1'b0;"
puts $handle "  assign rst_apb = 1'b0;"
puts $handle "endmodule"
close $handle

# delays of the routed database
foreach corner {SS FF} {
  write_sdf -corner $corner -divider / -digits 4 -no_timestamp $out/tru_[string tolower $corner].sdf
}
set handle [open $out/names.txt w]
dict for {name short} $names {
  puts $handle [list $name $short [[[dict get $cone $name] getMaster] getName]]
}
close $handle
