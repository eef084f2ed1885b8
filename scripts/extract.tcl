read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)/extracted.spef
write_verilog $::env(OUT)/final.v
