# Final views

source [file join [file dirname [info script]] extract.tcl]

# Extract the wires as sign-off does, and write the parasitics once for each corner of the flow
# ASAP7 has a single set of extraction rules, so the files differ only in name.
extract_wires $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}

# Time each of sign-off's modes at each corner on these parasitics, and report the worst slack one figure a line
# Each mode and corner gets a session of its own, as at sign-off.
set timing_script [file join [file dirname [file normalize [info script]]] mode_timing.tcl]
set ::env(TIMING_LAYOUT) $::env(RESULTS_DIR)/6_final
set figures {}
foreach mode_sdc $::env(MODE_SDC_FILES) {
  foreach corner $::env(CORNERS) {
    set name [file rootname [file tail $mode_sdc]]_$corner
    set ::env(TIMING_SDC) $mode_sdc
    set ::env(TIMING_CORNER) $corner
    set ::env(TIMING_WORST) $::env(OBJECTS_DIR)/6_final_$name.txt
    exec {*}$::env(OPENROAD_CMD) -no_splash $timing_script >& $::env(LOG_DIR)/6_report_$name.log
    set handle [open $::env(TIMING_WORST)]
    lappend figures {*}[split [string trim [read $handle]] \n]
    close $handle
  }
}
set handle [open $::env(REPORTS_DIR)/6_final_mode_slack.rpt w]
foreach figure $figures {
  puts $handle $figure
  puts "final_views: $figure"
}
close $handle
