source flow/kit.tcl
read_db $build/pdn.odb
read_sdc constraints/flow.sdc

# parasitics
# Clock wires are estimated on M5, which the tree will use, rather than at the
# platform's average of 51 ohm/um.
source flow/rc.tcl
source flow/layers.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

write_db $build/global.odb
