set platform $::env(PLATFORM_DIR)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set flat $::env(MODEL_FLAT)
set model $::env(MODEL_LIB)

# Tolerance in ps on each group's worst setup and hold slack, model against
# flat block. It stays under the 8 ps hold uncertainty, so that a model error
# can't turn a hold miss of the size seen at core_tlp_eop into a pass.
set tolerance 5.0

# Asynchronous inputs are bounded with set_max_delay -ignore_clock_latency from
# the pin to the first synchronizer stage, while the model's arcs count from its
# clock pins, so their figures can't be compared. The scan ports are static in
# function and are timed in shift mode, for which no model is written.
set not_compared {rst_core_n rst_link_n rst_apb_n rate_sel scan_en scan_in scan_out}

proc nominal {file} {
  set handle [open $file]
  set text [read $handle 20000]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> degrees]} {
    error "$file gives no nominal voltage and temperature"
  }
  return [list [expr {double($volts)}] [expr {double($degrees)}]]
}

# Any error ends the session with a failure, since sta -exit would return 0.
if {[catch {

  # the block's model and the parent's driver, at one corner
  set kit [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]] 0]
  lassign [nominal $model] model_volts model_degrees
  lassign [nominal [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*]] 0]] volts degrees
  if {$model_volts != $volts || $model_degrees != $degrees} {
    error "the model is characterized at $model_volts V and $model_degrees C, the corner at $volts V and $degrees C"
  }
  read_liberty $model
  read_liberty $kit
  if {[get_lib_cells -quiet */tru] eq ""} {
    error "$model holds no cell tru"
  }
  read_verilog tests/cases/model_parent.v
  link_design tru_parent

  # clock arrivals at the block's reference registers
  set reference [dict create]
  set handle [open $flat.reference]
  while {[gets $handle line] >= 0} {
    lassign $line clock early late common
    dict set reference $clock [list $early $late $common]
  }
  close $handle
  foreach clock {cclk lclk pclk} {
    if {![dict exists $reference $clock]} {
      error "$flat.reference gives no arrival of $clock"
    }
  }

  read_sdc tests/cases/model_parent.sdc

  source scripts/port_groups.tcl
  write_group_slacks $flat.parent
} message]} {
  puts "FAIL model $mode $corner: $message"
  exit 1
}

proc read_slacks {file} {
  set slacks [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line bus direction setup hold
    dict set slacks [list $bus $direction] [list $setup $hold]
  }
  close $handle
  return $slacks
}

if {[catch {
  set block [read_slacks $flat.slack]
  set parent [read_slacks $flat.parent]
} message]} {
  puts "FAIL model $mode $corner: $message"
  exit 1
}

# comparison by group
set failures 0
puts "model $model against the flat block, $mode mode, $corner, slack in ps"
puts [format "%-16s %-6s %9s %9s %8s %9s %9s %8s" group dir setup model diff hold model diff]
foreach key [lsort [dict keys $block]] {
  lassign $key bus direction
  set row $key
  set verdict ""
  foreach index {0 1} {
    set flat_slack [lindex [dict get $block $key] $index]
    set model_slack [expr {[dict exists $parent $key] ? [lindex [dict get $parent $key] $index] : "absent"}]
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      lappend row - - -
    } elseif {$flat_slack eq "-" || $model_slack eq "-" || $model_slack eq "absent"} {
      lappend row $flat_slack $model_slack ?
      lappend verdict [lindex {setup hold} $index]
    } else {
      set difference [expr {$model_slack - $flat_slack}]
      lappend row $flat_slack $model_slack [format %+.2f $difference]
      if {abs($difference) > $tolerance} {
        lappend verdict [lindex {setup hold} $index]
      }
    }
  }
  if {$bus in $not_compared} {
    set verdict "not compared"
  } elseif {$verdict ne ""} {
    set verdict "FAIL [join $verdict { and }]"
    incr failures
  }
  puts [format "%-16s %-6s %9s %9s %8s %9s %9s %8s  %s" {*}$row $verdict]
}
foreach key [dict keys $parent] {
  if {![dict exists $block $key]} {
    puts "FAIL model $mode $corner: group $key is on the model only"
    incr failures
  }
}

if {$failures} {
  puts "FAIL model $mode $corner: $failures groups differ by more than $tolerance ps"
  exit 1
}
puts "PASS model $mode $corner: every group within $tolerance ps"
exit 0
