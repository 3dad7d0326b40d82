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

# A plan is a list of chains, each a list of {family first count} ranges of
# the family's flops in west-to-east order. Each family gets enough chains of
# 1,000 flops, and the spare ports go one at a time to the family whose chains
# are longest.
proc plan_chains {counts} {
  set chains {}
  dict for {domain count} $counts {
    dict set chains $domain [expr {max(1, int(ceil($count / 1000.0)))}]
  }
  set spare [expr {16 - [tcl::mathop::+ {*}[dict values $chains]]}]

  # When that needs more than 16 ports, each family fills chains of exactly
  # 1,000 from its far side, and the flops left nearest the spine, with the
  # pclk family's, share the last chain. Shift runs every family on tclk, so a
  # chain across families is timed like any other shift path.
  if {$spare < 0} {
    set plan {}
    set shared {}
    set left 0
    dict for {domain count} $counts {
      set full [expr {$count / 1000}]
      set rest [expr {$count - 1000 * $full}]
      set start [expr {$domain eq "link" ? $rest : 0}]
      for {set c 0} {$c < $full} {incr c} {
        lappend plan [list [list $domain [expr {$start + 1000 * $c}] 1000]]
      }
      if {$rest > 0} {
        lappend shared [list $domain [expr {$domain eq "link" ? 0 : 1000 * $full}] $rest]
        incr left $rest
      }
    }
    if {[llength $shared]} {
      lappend plan $shared
    }
    if {[llength $plan] <= 16 && $left <= 1000} {
      return $plan
    }

    # Too many flops even so: share the ports by flop count, and leave the
    # over-long chains to the floorplan check.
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

  # equal strips of each family
  set plan {}
  dict for {domain count} $counts {
    set number [dict get $chains $domain]
    for {set c 0} {$c < $number} {incr c} {
      set first [expr {$c * $count / $number}]
      lappend plan [list [list $domain $first [expr {($c + 1) * $count / $number - $first}]]]
    }
  }
  return $plan
}

proc chain_length {chain} {
  return [tcl::mathop::+ {*}[lmap range $chain { lindex $range 2 }]]
}

proc chain_families {chain} {
  return [join [lmap range $chain { lindex $range 0 }] +]
}

# A synchronizer's first stage, named by synthesis after its register, for
# example u_regs.u_status_request_sync.sync_stage1$_DFF_P_.
proc first_stage {inst} {
  return [regexp {\.sync_stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}
