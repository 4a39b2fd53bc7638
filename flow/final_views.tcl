# Final views

source [file join [file dirname [info script]] extract.tcl]

# Extract the wires as sign-off does, and write the parasitics once for each corner of the flow
# ASAP7 has a single set of extraction rules, so the files differ only in name.
extract_wires $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
