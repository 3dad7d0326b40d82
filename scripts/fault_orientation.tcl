read_db $::env(BUILD)/placed.odb
set inst [[ord::get_db_block] findInst u_hold_buffer.u_line_sram_0.u_macro]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus $status
write_db $::env(BUILD)/fault.odb
