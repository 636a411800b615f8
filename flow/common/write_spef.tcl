# One corner's extraction from a routed database, in a session of its own.
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
