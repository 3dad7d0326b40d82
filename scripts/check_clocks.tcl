set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tru/cts.odb"}]
set platform $::env(PLATFORM_DIR)

# The modes differ only in lclk's source, and each is timed in a session of its
# own, because an SDC with referenced input delays can't be taken back. This
# script starts those sessions itself and judges what they print.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)

  # slow corner alone
  # With a second corner loaded, a generated clock's latency mixes the two.
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $database

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # parasitics
  # A routed database is measured on its extraction, since the estimate from
  # global routes reads the clock wires' capacitance about a fifth high.
  source flow/rc.tcl
  set method placement
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} {
      set method global_routing
      break
    }
  }
  if {[info exists ::env(CHECK_SPEF)]} {
    set method extraction
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -$method
  }
  puts "measure parasitics $method"
  sta::worst_slack_cmd max

  # Each pin's arrival is taken midway between its early and late arrival, as
  # the port budgets are, so that the derates do not enter the figures.
  proc arrivals {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend times $clock [expr {[$path arrival] - $start}]
      }
      $paths finish
    }
    return [dict map {clock values} $times {
      expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
  }

  # register clock pins by clock
  # Clock gates and the register files are no leaves of the register tree.
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend macros [$master getName] }
    }
  }
  set domains {}
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
      if {[sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    if {$active eq ""} continue
    set times [arrivals $pin $active]
    if {![dict size $times]} {
      incr unclocked
    }
    dict for {clock time} $times {
      dict lappend domains $clock $time
    }
  }
  dict for {clock times} $domains {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "measure domain %s %d %.1f %.1f %.1f" $clock [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts "measure unclocked $unclocked"

  # register file clock pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {wclk rclk} {
      set pin [sta::find_pin [$inst getName]/$name]
      set times [arrivals $pin rise]
      if {![dict size $times]} {
        puts "measure pin [$inst getName]/$name none 0"
      }
      dict for {clock time} $times {
        puts [format "measure pin %s %s %.1f" [$inst getName]/$name $clock $time]
      }
    }
  }
  exit 0
}

set passed 0
set failed 0
set open 0

# A miss listed in signoff/pending as clock_NAME is reported as open, and a
# listed item that passes fails, so that its row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(clock_\w+)\s} "$line " -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc judge {name ok detail} {
  global passed failed open pending
  set listed [expr {"clock_$name" in $pending}]
  if {$ok && !$listed} {
    set verdict PASS
    incr passed
  } elseif {!$ok && $listed} {
    set verdict OPEN
    incr open
  } else {
    set verdict FAIL
    incr failed
    if {$ok} { set detail "$detail, but listed as pending" }
  }
  puts [format "%-4s %-38s %s" $verdict $name $detail]
}

# one session a mode
set openroad [auto_execok openroad]
set domains {}
set pins {}
foreach mode {full degraded} {
  set ::env(CHECK_MODE) $mode
  set started [clock seconds]
  set status [catch {exec -ignorestderr timeout 600 {*}$openroad -threads 4 -no_init -exit [info script] 2>@1} output]
  unset ::env(CHECK_MODE)
  set seconds [expr {[clock seconds] - $started}]
  set lines [lsearch -all -inline -regexp [split $output \n] {^measure }]
  foreach line $lines {
    puts "$mode: $line"
    if {[regexp {^measure domain (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock count mean low high]} {
      dict set domains $mode $clock [dict create count $count mean $mean min $low max $high]
    } elseif {[regexp {^measure pin (\S+) (\S+) (\S+)$} $line -> pin clock time]} {
      dict set pins $mode $pin $clock $time
    } elseif {[regexp {^measure parasitics (\S+)$} $line -> method]} {
      dict set domains $mode parasitics $method
    } elseif {[regexp {^measure unclocked (\d+)$} $line -> count]} {
      dict set domains $mode unclocked $count
    }
  }
  if {$status} {
    puts [join [lrange [split $output \n] end-15 end] \n]
  }
  set ok [expr {!$status && [dict exists $domains $mode parasitics] && [dict exists $domains $mode unclocked]}]
  set detail "[expr {$status ? "stopped" : "ran"}] in $seconds s, [llength $lines] figures"
  if {$ok} {
    append detail ", [dict get $domains $mode unclocked] registers on no clock"
  }
  judge session_$mode $ok $detail
}
foreach mode {full degraded} {
  if {[dict exists $domains $mode parasitics]} {
    puts "$mode: parasitics estimated by estimate_parasitics -[dict get $domains $mode parasitics]"
  }
}

proc domain {mode clock field} {
  global domains
  if {![dict exists $domains $mode $clock $field]} { return "" }
  return [dict get $domains $mode $clock $field]
}

# insertion delay
# The mean over the registers is held to the target, because the core's port
# FIFO and the flit layer are balanced to the typical register arrival, which
# the port budgets also use. The spread about it is held by the skew limit.
foreach {name mode clock} {cclk full cclk lclk_full full lclk lclk_degraded degraded lclk} {
  set mean [domain $mode $clock mean]
  if {$mean eq ""} {
    judge insertion_$name 0 "no registers on $clock in the $mode mode"
    continue
  }
  judge insertion_$name [expr {$mean <= 350}] [format "mean %.1f ps (at most 350), min %.1f, max %.1f over %d registers" \
    $mean [domain $mode $clock min] [domain $mode $clock max] [domain $mode $clock count]]
}
set full [domain full lclk mean]
set degraded [domain degraded lclk mean]
if {$full eq "" || $degraded eq ""} {
  judge lclk_mode_match 0 "lclk not measured in both modes"
} else {
  judge lclk_mode_match [expr {abs($full - $degraded) <= 25}] \
    [format "means differ by %.1f ps (at most 25), full %.1f, degraded %.1f" [expr {abs($full - $degraded)}] $full $degraded]
}

# skew per domain
# The spread of the register arrivals, which report_clock_skew can overstate
# by far, since it reads the worst pairs of timed paths with derates applied.
foreach {name mode clock} {cclk full cclk lclk_full full lclk lclk_degraded degraded lclk pclk full pclk} {
  set low [domain $mode $clock min]
  if {$low eq ""} {
    judge skew_$name 0 "no registers on $clock in the $mode mode"
    continue
  }
  set spread [expr {[domain $mode $clock max] - $low}]
  judge skew_$name [expr {$spread <= 80}] [format "%.1f ps (at most 80), %d registers from %.1f to %.1f ps" \
    $spread [domain $mode $clock count] $low [domain $mode $clock max]]
}

# register file clock pins
# A pin may come early by any amount, since the macros' hold is repaired, but
# one later than the registers' mean takes its lateness from the read path.
foreach mode {full degraded} {
  if {![dict exists $pins $mode]} continue
  dict for {pin clocks} [dict get $pins $mode] {
    lassign [split $pin /] inst pin_name
    set parts [lmap part [lrange [split $inst .] 0 end-1] { regsub {^u_} $part {} }]
    dict for {clock time} $clocks {
      if {$clock ne "lclk" && $mode ne "full"} continue
      set name [join [list {*}$parts $pin_name] _]
      if {$clock eq "lclk"} {
        append name _$mode
      }
      set mean [domain $mode $clock mean]
      if {$clock eq "none" || $mean eq ""} {
        judge $name 0 "$pin reaches no register clock in the $mode mode"
        continue
      }
      judge $name [expr {$time - $mean <= 10}] \
        [format "%.1f ps, %+.1f against the %s mean of %.1f (at most +10)" $time [expr {$time - $mean}] $clock $mean]
    }
  }
}
# threshold voltage shares
# Well taps are no logic, so they stay out of the count.
read_db $database
set shares [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr shares $vt
  }
}
set other [expr {$cells - [tcl::mathop::+ {*}[dict values $shares]]}]
set percent [dict map {vt count} $shares { expr {100.0 * $count / max($cells, 1)} }]
judge slvt_share [expr {$cells > 0 && [dict get $percent SL] <= 32}] \
  [format "%.1f%% of %d cells (at most 32), LVT %.1f%%, RVT %.1f%%%s" [dict get $percent SL] $cells \
    [dict get $percent L] [dict get $percent R] [expr {$other ? ", $other of no family" : ""}]]

puts "clock check: $open open"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
