yosys -import

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
file mkdir $build/lib $build/rtl $build/reports

# liberty, slow corner, unpacked for abc
set libs {}
foreach vt $::env(VT_LIST) {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set packed [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    set plain $build/lib/[file tail [regsub {\.gz$} $packed {}]]
    exec gzip -dcf $packed > $plain
    lappend libs $plain
  }
}
set macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib
set seq_lib [lsearch -inline $libs "*SEQ_[lindex $::env(VT_LIST) 0]_*"]

foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_liberty -lib -overwrite -setattr liberty_cell $macro_lib

# header lanes
# A value on make's command line edits a copy of the package, never the source.
set files $::env(DESIGN_FILES)
if {$::env(HDR_LANES) ne ""} {
  set source [lsearch -inline $files *tru_pkg.sv]
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regsub {(parameter\s+int\s+HDR_LANES\s*=\s*)\d+} $text "\\1$::env(HDR_LANES)" text]} {
    error "HDR_LANES not found in $source"
  }
  set copy $build/rtl/tru_pkg.sv
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  set files [lreplace $files [lsearch $files $source] [lsearch $files $source] $copy]
}

read_slang --keep-hierarchy --ignore-assertions --top tru \
  --blackboxed-module fakeregfile_128x64 {*}$files
setattr -unset init
hierarchy -check -top tru

# arrays as plain registers
# Arrays are mapped to one register per word before synthesis. Otherwise the
# memory passes widen them into rows (cur_line[1][0] is then word 8) and fold
# read registers into the array, and the proof against the RTL pairs registers
# by those names.
yosys proc
memory_collect
memory_map
opt_clean

# flops kept apart
# Flops with the same next state are not merged (the ID bits of the read data,
# a Gray count's top bit and the binary one, fill_used[0] and fill_free[0]).
# The proof against the RTL fails every register that reads a merged flop
# together with a state machine kept binary, as fill_go does in the tracker.
setattr -set keep 1 {t:$*dff*}

# generic synthesis, hierarchy kept for the counts by unit
# State machines keep their RTL encoding. The one-hot recode names a state bit
# after the output that it equals (u_contain.flush_held and others), which
# leaves those registers without a partner in the proof against the RTL.
synth -top tru -noabc -nofsm
opt -purge

# register names
# Flops are named after the register bit that they hold, so that equivalence
# and scan stitching can find them (for example the synchronizers' sync_stage1).
splitnets
yosys rename -wire {t:$_*DFF*_}

# synchronous resets as kit gates
# Each synchronous reset or set is mapped to a kit gate at the flop's D pin,
# which abc takes as a boundary. Folded into the next state logic, a reset can
# meet the flop's own output, and a four-state simulation of the netlist then
# leaves the flop unknown under reset.
techmap -map flow/sync_reset_map.v
select -assert-none {t:$_SDFF*}

# DFFHQx4 has no scan twin, and no scan flop has an asynchronous set or reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# cells
# The stock adder map (FAx1, HAxp5) is left out, so abc maps the arithmetic for delay.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# counts by unit
tee -q -o $build/reports/synth_stat_hierarchy.txt stat {*}$lib_args -liberty $macro_lib -top tru
set units [lmap path [tee -q -s result.string select -list {tru/t:tru_*}] { file tail $path }]
flatten
opt_clean -purge
select -assert-none {t:$*}

set report [open $build/reports/synth_units.txt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set rest {tru/c:*}
foreach unit [concat $units top] {
  if {$unit eq "top"} {
    set pattern $rest
  } else {
    set pattern [list "tru/c:\$flatten\\$unit.*" "tru/c:$unit.*" %u]
    lappend rest {*}$pattern %d
  }
  set stat [tee -q -s result.string stat {*}$lib_args -liberty $macro_lib {*}$pattern]
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $stat -> cells
  regexp {Chip area for module '\\tru':\s+([\d.]+)} $stat -> area
  puts $report [format "%-16s %8d %12.1f" $unit $cells $area]
}
set stat [tee -q -s result.string -o $build/reports/synth_stat.txt stat {*}$lib_args -liberty $macro_lib]
regexp -line {^\s*(\d+)\s+\S+\s+cells$} $stat -> cells
regexp {Chip area for module '\\tru':\s+([\d.]+)} $stat -> area
puts $report [format "%-16s %8d %12.1f" total $cells $area]
close $report

tee -q -o $build/reports/synth_check.txt check -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
