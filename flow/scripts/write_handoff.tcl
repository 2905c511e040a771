# Hand-off parasitics of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the platform's rules.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef
puts "Hand-off: $::env(DESIGN_NAME).spef in $::env(HANDOFF_DIR)"
