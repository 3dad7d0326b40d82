set platform $::env(PLATFORM_DIR)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)

source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# resolved constraints, which the model session rewrites
# One corner is loaded, as in the sign-off, since the reference register of
# the port budgets is the one nearest the mean clock arrival at that corner.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 6 $::env(MODEL_SDC)
