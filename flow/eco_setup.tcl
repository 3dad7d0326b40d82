source flow/kit.tcl
read_db $::env(SETUP_DB)

set block [ord::get_db_block]
set report $::env(SETUP_REPORT)

# setup on the extracted wires of the stage before (the area stage)
# The ECO rounds repair on an estimate of the nets that they change, and the
# last full round of run f18 read +20.3 ps there and -9.4 ps on the extraction
# that followed; on that extraction, nine swaps took it to +5.6 ps with a
# margin of 5 ps. This stage swaps cells on the paths still under the margin
# from RVT to LVT alone. Such a swap keeps each cell's outline and pins, so no
# wire moves and the extraction of the database before it stays exact; the
# timing after each swap is read on that extraction.
# The parasitics come first, as in the sign-off, and are read again after the
# port loads.
read_spef -corner slow $::env(SETUP_SPEF)
read_spef -corner fast $::env(SETUP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/full.sdc
read_spef -corner slow $::env(SETUP_SPEF)
read_spef -corner fast $::env(SETUP_SPEF)

set margin 10.0
set hold_floor 15.0
set max_swaps 400

proc worst {kind} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set slack 1e9
  foreach path [find_timing_paths -path_delay $kind -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.1f $slack]
}

set handle [open $report.changes.txt w]
puts $handle "before: setup [worst max] ps, hold [worst min] ps"

# Each path under the margin gets its largest RVT cell delays swapped until
# about a fifth of them covers its shortfall; a cell is swapped only while
# every path through it keeps at least the hold floor at FF in the full mode.
set swapped 0
set refused [dict create]
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set chosen [dict create]
  foreach path $paths {
    set need [expr {$margin - [get_property $path slack]}]
    set cells {}
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        # Registers keep their threshold, since a faster clock-to-output would
        # shorten the shift-mode hold of the chain after them, which the
        # functional constraints read here do not time.
        if {[string match *_ASAP7_75t_R $master] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
          lappend cells [list [get_full_name $inst] [regsub {_R$} $master _L] [expr {$arrival - $last_arrival}]]
        }
      }
      set last_arrival $arrival
    }
    set gain 0.0
    foreach cell [lsort -real -decreasing -index 2 $cells] {
      if {$gain >= $need} break
      lassign $cell name lvt delay
      if {[dict exists $refused $name] || [llength [get_lib_cells -quiet */$lvt]] == 0} continue
      dict set chosen $name $lvt
      set gain [expr {$gain + 0.2 * $delay}]
    }
  }
  if {[dict size $chosen] == 0} break
  set made 0
  dict for {name lvt} $chosen {
    set inst [get_cells $name]
    set hold 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    if {$hold < $hold_floor} {
      dict set refused $name 1
      puts $handle "refused $name: hold $hold ps through it"
      continue
    }
    set old [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$lvt] 0]
    puts $handle "$name $old $lvt"
    incr made
    incr swapped
  }
  puts $handle "round $round: [llength $paths] paths under $margin ps, $made swaps, setup [worst max] ps, hold [worst min] ps"
  if {$made == 0 || $swapped > $max_swaps} break
}
puts $handle "after: setup [worst max] ps, hold [worst min] ps, $swapped swaps"
close $handle
puts [exec tail -n 3 $report.changes.txt]
if {$swapped > $max_swaps} {
  error "$swapped swaps, more than a last stage should make"
}

write_db $::env(SETUP_OUT)
