# Liberty model of the routed block at one corner
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The chip applies its own uncertainty and derates, so the model carries the
# block's own delays alone.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name rast $::env(TIMING_MODEL)
