set platform $::env(PLATFORM_DIR)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set build $::env(MODEL_BUILD)

source $platform/liberty_suppressions.tcl
source flow/model.tcl

# constraints for the model writer
set input [open $::env(MODEL_SDC)]
lassign [model_constraints [read $input]] text derates
close $input
set constraints [file rootname $::env(MODEL_LIB)].sdc
set output [open $constraints w]
puts $output $text
close $output

# one corner per session, late and early
# With a second corner loaded, a generated clock's latency mixes the two.
foreach vt {RVT LVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_derated_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0] $derates
  }
}
read_derated_liberty $platform/lib/NLDM/fakeregfile_128x64.lib $derates
read_db $::env(MODEL_DB)
read_derated_parasitics $::env(MODEL_SPEF) $derates

read_sdc $constraints
write_timing_model -library_name tru_${mode}_[string tolower $corner] -cell_name tru $::env(MODEL_LIB)
add_constraint_tables $::env(MODEL_LIB)
add_output_arcs $::env(MODEL_LIB)
