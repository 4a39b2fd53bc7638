# Checks of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extract.tcl]
set stage $::env(CHECKS_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Write one report line of the form "name: count" and the items below it
proc write_items {handle name items} {
  puts $handle "$name: [llength $items]"
  foreach item [lrange $items 0 199] {
    puts $handle "  $item"
  }
  puts "route_checks: $name [llength $items]"
}

set handle [open $reports/${stage}_checks.rpt w]

# Check the constraints for unconstrained endpoints, missing port delays and unclocked registers
check_setup -verbose > $reports/${stage}_check_setup.rpt

# Find the supply pins that no net reaches
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
write_items $handle unconnected_supply_pins $loose

# Check that every shape of each supply net is joined to its grid
set broken {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt} message]} {
    lappend broken "$net: [lindex [split $message \n] 0]"
  }
}
write_items $handle supply_nets_not_joined $broken

# Find the signal nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
write_items $handle unrouted_nets $unrouted

# Trace the wires of every net for opens
if {[info exists ::env(WIRING_CHECK)] && $::env(WIRING_CHECK) ne ""} {
  set opens [eval $::env(WIRING_CHECK)]
  puts $handle "wiring_faults: $opens"
  puts "route_checks: wiring_faults $opens"
}

# Check the rules on the design as it stands, filler cells included
drt::check_drc -output_file $reports/${stage}_drc_check.rpt
set markers 0
set drc_file [open $reports/${stage}_drc_check.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $drc_file
puts $handle "drc_markers: $markers"
puts "route_checks: drc_markers $markers"
puts $handle "antenna_violations: [check_antennas -report_file $reports/${stage}_antennas.rpt]"

# Time the wires at both corners on sign-off's extraction
# The final views share the SPEF of each corner that their final report wrote. The routed design before them has
# none yet, so it is extracted here in the same way.
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  set spef_files [lmap corner $::env(CORNERS) { string cat $::env(RESULTS_DIR)/6_final_$corner.spef }]
} else {
  extract_wires $::env(OBJECTS_DIR)/${stage}_checks.spef
  set spef_files [lrepeat [llength $::env(CORNERS)] $::env(OBJECTS_DIR)/${stage}_checks.spef]
}
foreach corner $::env(CORNERS) spef $spef_files {
  read_spef -corner $corner $spef
}
set slack_file $reports/${stage}_slack.rpt
file delete $slack_file
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
      -format end >> $slack_file
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $slack_file
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $slack_file
puts $handle [format "setup_wns_ps: %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $handle [format "setup_tns_ps: %.2f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $handle [format "hold_wns_ps: %.2f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $handle [format "hold_tns_ps: %.2f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Measure the clock trees without the OCV derates, as the specification counts insertion delay and skew
unset_timing_derate
foreach corner $::env(CORNERS) {
  puts "route_checks: clock latency at the $corner corner"
  report_clock_latency -corner $corner
}
close $handle
puts "route_checks: $reports/${stage}_checks.rpt"
