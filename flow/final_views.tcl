# Final views

# Write the extracted parasitics once for each corner of the flow
# ASAP7 has a single set of extraction rules, so the files differ only in name.
foreach corner $::env(CORNERS) {
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
