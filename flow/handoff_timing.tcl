# Timing view of one corner

# Read the libraries of one corner only
# With two corners loaded, the view of the fast one takes the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb

# Constrain the routed block behind its trees
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Report the worst slack of the corner
puts "handoff: $::env(HANDOFF_CORNER) corner"
report_worst_slack -max
report_worst_slack -min

# Write the view
# The arcs count the clock from its port, so they hold the insertion delay of this corner's tree.
write_timing_model -library_name bislig_sce_$::env(HANDOFF_CORNER) -cell_name bislig_sce $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
