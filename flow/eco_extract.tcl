# ECO extraction

# Extract as sign-off does, with the platform's via resistances, because
# extract_parasitics takes the router's patches out of the session's
# database and the ECO session must keep them. One Liberty file gives the
# units that setRC needs.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "ECO extraction: wrote $::env(ECO_SPEF)"
