# clock family of a register, found from the cell that roots its clock net
proc scan_domain {inst} {
  global clock_domains
  set net [[$inst findITerm CLK] getNet]
  if {![info exists clock_domains($net)]} {
    set clock_domains($net) [clock_root $net]
  }
  return $clock_domains($net)
}

proc clock_root {net} {
  set roots {
    u_clocks.u_cclk_mux.u_cell core
    u_clocks.u_lclk_or.u_cell link
    u_clocks.u_switch_full_mux.u_cell link
    u_clocks.u_switch_degraded_mux.u_cell link
    u_clocks.u_pclk_mux.u_cell apb
  }
  set start [$net getName]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[dict exists $roots [$driver getName]]} {
      return [dict get $roots [$driver getName]]
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  error "no clock root found for net $start"
}

# Chains per family: enough for 1,000 flops each, then the spare ports go
# one at a time to the family whose chains are longest.
proc plan_chains {counts} {
  set chains {}
  dict for {domain count} $counts {
    dict set chains $domain [expr {max(1, int(ceil($count / 1000.0)))}]
  }
  set spare [expr {16 - [tcl::mathop::+ {*}[dict values $chains]]}]

  # Too many flops for 16 chains of 1,000: share the ports by flop count
  # instead, and leave the over-long chains to the floorplan check.
  if {$spare < 0} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {domain count} $counts {
      dict set chains $domain [expr {max(1, int(16.0 * $count / $total))}]
    }
    set spare [expr {16 - [tcl::mathop::+ {*}[dict values $chains]]}]
  }
  while {$spare > 0} {
    set most 0
    dict for {domain count} $counts {
      set length [expr {double($count) / [dict get $chains $domain]}]
      if {$length > $most} {
        set most $length
        set longest $domain
      }
    }
    dict incr chains $longest
    incr spare -1
  }
  return $chains
}

# A synchronizer's first stage, named by synthesis after its register, for
# example u_regs.u_status_request_sync.sync_stage1$_DFF_P_.
proc first_stage {inst} {
  return [regexp {\.sync_stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}
