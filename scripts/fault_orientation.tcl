read_db $::env(BUILD)/placed.odb
set inst [[ord::get_db_block] findInst u_hold_buffer.u_line_sram_0.u_macro]
$inst setOrient R0
write_db $::env(BUILD)/fault.odb
