# Clock insertion delay and skew at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  stop "the variable $name is not set"
}

proc stop {message} {
  global corner result_file
  puts "FAIL clock tree $corner: $message"
  if {[info exists result_file] && $result_file ne ""} {
    file mkdir [file dirname $result_file]
    set handle [open $result_file w]
    puts $handle "corner=$corner verdict=FAIL"
    puts $handle "reason=$message"
    close $handle
  }
  exit 1
}

proc run {what script} {
  if {[catch {uplevel 1 $script} message]} { stop "$what failed: [lindex [split $message \n] 0]" }
}

# Summarise sinks of {late early pin} as max, min, mean, spread, latest pin, earliest pin and earliest early arrival
proc summary {sinks} {
  set late [lsort -real -index 0 $sinks]
  set lowest [lindex $late 0]
  set highest [lindex $late end]
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [lindex $sink 0]}] }
  set early [lindex [lsort -real -index 1 $sinks] 0]
  list [lindex $highest 0] [lindex $lowest 0] [expr {$total / [llength $sinks]}] \
    [expr {[lindex $highest 0] - [lindex $lowest 0]}] [lindex $highest 2] [lindex $lowest 2] [lindex $early 1]
}

set corner "?"
set result_file ""

proc main {} {
  global corner result_file
  set corner [setting CLOCK_CORNER]
  set result_file [setting CLOCK_RESULT]
  set netlist [setting CLOCK_NETLIST]
  set spef [setting CLOCK_SPEF]
  set sdc [setting CLOCK_SDC]
  set top [setting CLOCK_TOP bislig_sce]
  set clock_name [setting CLOCK_NAME clk]
  set latency_limit [setting CLOCK_LATENCY_LIMIT_PS]
  set skew_limit [setting CLOCK_SKEW_LIMIT_PS]
  if {$corner ni {SS TT FF}} { stop "corner $corner is none of SS, TT and FF" }
  foreach path [list $netlist $spef $sdc] {
    if {![file isfile $path]} { stop "no file $path" }
  }

  # Read the corner's cells in every threshold flavour, and the macros
  set lib_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach part [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                       OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                       SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      lappend libraries [file join $lib_dir asap7sc7p5t_$part]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    lappend libraries [file join $lib_dir $macro.lib]
  }
  puts "clock tree $corner: reading [llength $libraries] Liberty files"
  foreach library $libraries {
    if {![file isfile $library]} { stop "no Liberty file $library" }
    run "read_liberty $library" { read_liberty $library }
  }

  # Read the routed design
  puts "clock tree $corner: reading $netlist"
  run "read_verilog" { read_verilog $netlist }
  run "link_design $top" { link_design $top }
  set cell_count [llength [get_cells *]]
  if {$cell_count == 0} { stop "the netlist holds no cells" }
  puts "clock tree $corner: reading $spef"
  run "read_spef" { read_spef $spef }
  puts "clock tree $corner: reading $sdc"
  run "read_sdc" { read_sdc $sdc }
  if {[llength [get_clocks -quiet $clock_name]] == 0} { stop "the constraints create no clock $clock_name" }

  # Time the built tree without the SDC's OCV derates, which belong to the path checks and not to the tree's own delay
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # Fail on any clock net without parasitics
  set annotation_file [file rootname $result_file].annotation.txt
  file mkdir [file dirname $annotation_file]
  run "report_parasitic_annotation" {
    sta::redirect_file_begin $annotation_file
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
  }
  set handle [open $annotation_file]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "the parasitic annotation report has no count of unannotated drivers"
  }
  set clock_unannotated {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      if {[llength [get_ports -quiet $name]] && $name in $clock_ports} { lappend clock_unannotated $name }
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    if {[get_property $pin is_clock]} { lappend clock_unannotated $name }
  }
  puts "clock tree $corner: $cell_count cells, $unannotated drivers without parasitics,\
    [llength $clock_unannotated] of them on clocks"
  if {[llength $clock_unannotated] > 0} {
    stop "[llength $clock_unannotated] clock nets have no parasitics, such as [lindex $clock_unannotated 0]"
  }

  # Sort the clock sinks
  set flops {}
  set macros {}
  set gates {}
  set other_clock 0
  set unclocked {}
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[string match {DFF*} $reference] || [string match {SDF*} $reference]} {
      set kind flop
      set pin_name CLK
    } elseif {[string match {fakeram*} $reference]} {
      set kind macro
      set pin_name clk
    } elseif {[string match {ICG*} $reference]} {
      set kind gate
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {[llength $pin] == 0} { stop "$reference [get_full_name $cell] has no pin $pin_name" }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $clocks} {
      if {[llength $clocks] == 0 && $kind eq "flop"} { lappend unclocked [get_full_name $cell] }
      if {[llength $clocks] > 0 && $kind eq "flop"} { incr other_clock }
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "no arrival at [get_full_name $pin]"
    }
    lappend ${kind}s [list $late $early [get_full_name $pin]]
  }
  puts "clock tree $corner: [llength $flops] flip-flops on $clock_name, $other_clock on other clocks,\
    [llength $unclocked] on none, [llength $gates] clock gates, [llength $macros] SRAM clock pins"
  if {[llength $unclocked] > 0} { stop "[llength $unclocked] flip-flops have no clock, such as [lindex $unclocked 0]" }
  if {[llength $flops] == 0} { stop "no flip-flop is clocked by $clock_name" }

  # Report the flip-flops, then the clock gates and SRAM clock pins apart from them
  lassign [summary $flops] highest lowest mean skew latest_pin earliest_pin early_lowest
  puts [format "clock tree %s: flip-flops   max %6.1f ps  min %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $corner $highest $lowest $mean $skew]
  puts "clock tree $corner: latest $latest_pin, earliest $earliest_pin"
  puts [format "clock tree %s: earliest early arrival at a flip-flop %.1f ps" $corner $early_lowest]
  foreach {label sinks} [list "clock gates " $gates "SRAM clocks " $macros] {
    if {[llength $sinks] == 0} continue
    lassign [summary $sinks] sink_high sink_low sink_mean sink_skew
    puts [format "clock tree %s: %s max %6.1f ps  min %6.1f ps  mean %6.1f ps  spread %5.1f ps" \
      $corner $label $sink_high $sink_low $sink_mean $sink_skew]
  }

  # Judge
  set faults {}
  if {$highest > $latency_limit} {
    lappend faults [format "insertion delay %.1f ps over %s ps" $highest $latency_limit]
  }
  if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %s ps" $skew $skew_limit] }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  file mkdir [file dirname $result_file]
  set handle [open $result_file w]
  puts $handle [format "corner=%s verdict=%s flops=%d max_ps=%.1f min_ps=%.1f mean_ps=%.1f skew_ps=%.1f" \
    $corner $verdict [llength $flops] $highest $lowest $mean $skew]
  close $handle
  set figure [format "insertion delay %.1f ps, skew %.1f ps over %d flip-flops" $highest $skew [llength $flops]]
  if {[llength $faults]} {
    puts "FAIL clock tree $corner: [join $faults {, }]"
    exit 1
  }
  puts "PASS clock tree $corner: $figure"
  exit 0
}

if {[catch main message]} { stop "script error: [lindex [split $message \n] 0]" }
