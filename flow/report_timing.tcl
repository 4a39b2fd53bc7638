# Timing of a saved stage at both corners

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc

# Take the parasitics that the stage has
set step [string index $stage 0]
if {$step >= 4} {
  set_propagated_clock [all_clocks]
}
if {$step >= 5 && $stage ne "5_1_grt"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${stage}_timing.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/${stage}_timing.spef
  }
  set source "extracted wires"
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}

# Report the worst paths
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $report
}

# Sum up slack, cells and area
set block [ord::get_db_block]
set cells 0
set area 0.0
set hold_cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]
      || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match HB* [$master getName]]} { incr hold_cells }
}
puts "report_timing: $stage on $source"
puts [format "report_timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts [format "report_timing: %d cells of %.1f um2, %d of them HB delay cells" $cells $area $hold_cells]
report_design_area

# Measure the clock trees without the OCV derates, as the specification counts insertion delay and skew
if {$step >= 4} {
  unset_timing_derate
  foreach corner $::env(CORNERS) {
    puts "report_timing: clock latency at the $corner corner"
    report_clock_latency -corner $corner
  }
}
puts "report_timing: $report"
