# Parasitics of the routed block with the flow's extraction rules
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(LAYOUT_SPEF)
