set platform $::env(PLATFORM_DIR)
set out $::env(MODEL_OUT)

read_db $::env(MODEL_DB)

# via resistances
# The kit's technology LEF gives the cuts no resistance, so the figures of
# setRC.tcl (there in kilohms) are set on the cut layers before extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/tru.spef
