set platform $::env(PLATFORM_DIR)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)

# one corner per session
# With a second corner loaded, a generated clock's latency mixes the two.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# The parent sets the drivers of the block's inputs itself, so the mode's
# driving cells are left out and the model's input arcs follow the parent's slews.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

write_timing_model -library_name tru_${mode}_[string tolower $corner] -cell_name tru $::env(MODEL_LIB)
