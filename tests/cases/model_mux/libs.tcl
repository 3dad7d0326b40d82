set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach family {INVBUF SIMPLE SEQ} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_RVT_${corner}_nldm_*]] 0]
}
