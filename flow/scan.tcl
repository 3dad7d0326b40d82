source flow/kit.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/synth.v
link_design tru

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# The kit's scan_replace crashes here, so each flop is swapped by odb under its
# own name. SDFH has the same CLK, D and QN pins as DFFHQN, plus SI and SE.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} continue
  set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DH|^DL} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [lrange $left 0 9]"
}

# chain plan
# lclk_f, lclk_d and lclk are synchronous, so the rate switch's flops join the
# link family.
source flow/scan_chains.tcl
set counts [dict create core 0 link 0 apb 0]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr counts [scan_domain $inst]
  }
}
set chains [plan_chains $counts]

set plan [open $build/reports/scan_plan.txt w]
dict for {domain count} $counts {
  puts $plan [format "%-8s %8d flops" $domain $count]
}
puts $plan [format "%-6s %-16s %8s" chain families flops]
set port 0
foreach chain $chains {
  puts $plan [format "%-6d %-16s %8d" $port [chain_families $chain] [chain_length $chain]]
  incr port
}
close $plan
puts [exec cat $build/reports/scan_plan.txt]

write_db $build/scan.odb
