read_db $::env(DATABASE)

source scripts/cut_resistance.tcl

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
