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

# Return {late early pin} for the rising edge of a clock at a pin, or nothing where that clock does not arrive
proc arrivals {pin clock_name} {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clock_name ni $clocks} { return {} }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { return {} }
  list $late $early [get_full_name $pin]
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

  # Walk clk from its source through buffers, inverters and clock gates to the leaves
  set pending {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    set source_name [get_full_name $source]
    if {[llength [get_ports -quiet $source_name]]} {
      set net [get_nets -quiet $source_name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $source_name]]
    }
    if {[llength $net] == 0} { stop "no net leaves $source_name, the source of $clock_name" }
    lappend pending $net
  }
  set visited [dict create]
  set leaves {}
  set gate_pins {}
  set repeaters 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[string match {ICG*} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend gate_pins $pin
      } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        incr repeaters
      } else {
        lappend leaves $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {[llength $output_net]} { lappend pending $output_net }
      }
    }
  }

  # Sort the leaves into flip-flop and SRAM clock pins, and time each one
  set flops {}
  set macros {}
  set unclassified {}
  set untimed {}
  set sink_names [dict create]
  foreach pin $leaves {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set port_name [get_property $pin lib_pin_name]
    if {([string match {DFF*} $reference] || [string match {SDF*} $reference]) && $port_name eq "CLK"} {
      set kind flops
    } elseif {[string match {fakeram*} $reference] && $port_name eq "clk"} {
      set kind macros
    } else {
      lappend unclassified "[get_full_name $pin] ($reference)"
      continue
    }
    dict set sink_names [get_full_name $pin] 1
    set arrival [arrivals $pin $clock_name]
    if {[llength $arrival] == 0} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend $kind $arrival
  }
  set gates {}
  foreach pin $gate_pins {
    set arrival [arrivals $pin $clock_name]
    if {[llength $arrival] == 0} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend gates $arrival
  }

  # Cross-check the walk against the register clock pins that the timer puts on clk
  set missed {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![dict exists $sink_names [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
  }

  # Count the flip-flops and SRAMs off clk
  # Spare flip-flops have their clocks tied low, and count apart
  set other_clock 0
  set unclocked {}
  set idle_spares 0
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[string match {DFF*} $reference] || [string match {SDF*} $reference]} {
      set port_name CLK
    } elseif {[string match {fakeram*} $reference]} {
      set port_name clk
    } else {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port_name"]
    if {[llength $pin] != 1} { stop "$reference [get_full_name $cell] has no pin $port_name" }
    if {[dict exists $sink_names [get_full_name $pin]]} continue

    # Skip spare flip-flops that no ECO has used yet, whose clock is tied low in their cluster
    set net [get_nets -quiet -of_objects $pin]
    if {[regexp {^spare_[0-9]{2}_[a-z][a-z0-9]*_[0-9]+$} [get_full_name $cell]] && [llength $net] == 1
        && [regexp {^spare_[0-9]{2}_lo$} [get_full_name $net]]} {
      incr idle_spares
      continue
    }
    if {[llength [get_property $pin clocks]]} {
      incr other_clock
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }

  # Stop on any sink that cannot be judged
  puts "clock tree $corner: sinks of $clock_name: [llength $flops] flip-flops, [llength $macros] SRAM clock pins,\
    [llength $unclassified] unclassified, [llength $untimed] without an arrival"
  puts "clock tree $corner: inside the tree [llength $gate_pins] clock gates and $repeaters buffers and inverters"
  puts "clock tree $corner: off $clock_name $other_clock flip-flops and SRAMs on other clocks, [llength $unclocked] on none,\
    $idle_spares unused spares with the clock tied low"
  if {[llength $unclassified] > 0} {
    stop "[llength $unclassified] leaves of $clock_name are neither flip-flop nor SRAM clock pins,\
      such as [lindex $unclassified 0]"
  }
  if {[llength $untimed] > 0} {
    stop "[llength $untimed] pins of the $clock_name tree have no arrival of $clock_name, such as [lindex $untimed 0]"
  }
  if {[llength $missed] > 0} {
    stop "the timer puts [llength $missed] register clock pins on $clock_name that the walk does not reach,\
      such as [lindex $missed 0]"
  }
  if {[llength $unclocked] > 0} {
    stop "[llength $unclocked] flip-flops or SRAMs have no clock, such as [lindex $unclocked 0]"
  }
  if {[llength $flops] == 0} { stop "no flip-flop is clocked by $clock_name" }

  # Report the flip-flops, the clock gates and the SRAM clock pins apart
  lassign [summary $flops] flop_high flop_low flop_mean flop_skew latest_pin earliest_pin early_lowest
  puts [format "clock tree %s: flip-flops   max %6.1f ps  min %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $corner $flop_high $flop_low $flop_mean $flop_skew]
  puts "clock tree $corner: latest $latest_pin, earliest $earliest_pin"
  puts [format "clock tree %s: earliest early arrival at a flip-flop %.1f ps" $corner $early_lowest]
  if {[llength $gates]} {
    lassign [summary $gates] gate_high gate_low gate_mean gate_spread
    puts [format "clock tree %s: clock gates  max %6.1f ps  min %6.1f ps  mean %6.1f ps  spread %5.1f ps" \
      $corner $gate_high $gate_low $gate_mean $gate_spread]
  }
  set macro_fields ""
  if {[llength $macros]} {
    lassign [summary $macros] macro_high macro_low macro_mean macro_spread
    puts [format "clock tree %s: SRAM clocks  max %6.1f ps  min %6.1f ps  mean %6.1f ps  spread %5.1f ps" \
      $corner $macro_high $macro_low $macro_mean $macro_spread]

    # List each SRAM clock pin against the mean flip-flop arrival
    foreach sink [lsort -real -index 0 $macros] {
      puts [format "clock tree %s: SRAM clock %6.1f ps, %+6.1f ps from the register mean, %s" \
        $corner [lindex $sink 0] [expr {[lindex $sink 0] - $flop_mean}] [lindex $sink 2]]
    }
    set offset_low [expr {$macro_low - $flop_mean}]
    set offset_high [expr {$macro_high - $flop_mean}]
    set offset_mean [expr {$macro_mean - $flop_mean}]
    puts [format "clock tree %s: SRAM offset from the register mean %.1f ps: min %+.1f ps, max %+.1f ps, mean %+.1f ps" \
      $corner $flop_mean $offset_low $offset_high $offset_mean]
    set macro_fields [format " sram_max_ps=%.1f sram_min_ps=%.1f sram_mean_ps=%.1f\
      sram_offset_min_ps=%.1f sram_offset_max_ps=%.1f sram_offset_mean_ps=%.1f" \
      $macro_high $macro_low $macro_mean $offset_low $offset_high $offset_mean]
  }

  # Judge every sink together
  set sinks [concat $flops $macros]
  lassign [summary $sinks] highest lowest mean skew latest_pin earliest_pin
  puts [format "clock tree %s: all sinks    max %6.1f ps  min %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
    $corner $highest $lowest $mean $skew]
  puts "clock tree $corner: latest sink $latest_pin, earliest sink $earliest_pin"
  set faults {}
  if {$highest > $latency_limit} {
    lappend faults [format "insertion delay %.1f ps over %s ps" $highest $latency_limit]
  }
  if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %s ps" $skew $skew_limit] }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  file mkdir [file dirname $result_file]
  set handle [open $result_file w]
  puts $handle [format "corner=%s verdict=%s sinks=%d flops=%d srams=%d max_ps=%.1f min_ps=%.1f mean_ps=%.1f\
    skew_ps=%.1f flop_max_ps=%.1f flop_min_ps=%.1f flop_mean_ps=%.1f flop_skew_ps=%.1f%s" \
    $corner $verdict [llength $sinks] [llength $flops] [llength $macros] $highest $lowest $mean $skew \
    $flop_high $flop_low $flop_mean $flop_skew $macro_fields]
  close $handle
  set population [format "%d sinks (%d flip-flops, %d SRAM clock pins)" [llength $sinks] [llength $flops] [llength $macros]]
  if {[llength $faults]} {
    puts "FAIL clock tree $corner: [join $faults {, }] across $population"
    exit 1
  }
  puts [format "PASS clock tree %s: insertion delay %.1f ps, skew %.1f ps across %s" $corner $highest $skew $population]
  exit 0
}

if {[catch main message]} { stop "script error: [lindex [split $message \n] 0]" }
