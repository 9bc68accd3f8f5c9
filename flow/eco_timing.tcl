# ECO timing of one mode at one corner

# Load the corner's libraries and the extracted database
set corner $::env(ECO_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# Read the mode's constraints with the tree built, then the parasitics again,
# because the SDC's loads are timed wrongly until they are
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/azolla_pcu_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Report slack, hold misses and slew and capacitance violations. Fanout is
# left to the project's fanout script, because the count crashes this
# session (SIGSEGV in CheckFanouts).
puts [format "ECO timing: %.1f %.1f %.1f %.1f %d %d %d" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
