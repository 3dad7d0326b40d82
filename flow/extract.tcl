source flow/kit.tcl
read_db $::env(EXTRACT_DB)

# The extraction rewrites the database's wires without the router's patches,
# so this session writes the parasitics alone and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
