# Read-back of the hand-off views

set views $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set ::failures 0

proc refuse {message} {
  puts "handoff_check: FAIL $message"
  incr ::failures
}

# Read the abstract on the kit's technology
read_lef $::env(TECH_LEF)
read_lef $views/bislig_sce.lef
set master [[ord::get_db] findMaster bislig_sce]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [format %.3f [expr {[$master getWidth] / double($dbu)}]]
set height [format %.3f [expr {[$master getHeight] / double($dbu)}]]
lassign $::env(DIE_AREA) left bottom right top
if {$width != $right - $left || $height != $top - $bottom} {
  refuse "the abstract is $width x $height um, the die [expr {$right - $left}] x [expr {$top - $bottom}] um"
}

# Count the pins by use and layer
set signal_pins 0
set signal_layers {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers [$mterm getName] [lsort -unique $layers]
  } else {
    incr signal_pins
    foreach layer [lsort -unique $layers] {
      dict incr signal_layers $layer
    }
  }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "handoff_check: LEF $width x $height um, $signal_pins signal pins (by layer: $signal_layers)"
puts "handoff_check: LEF supply pins $supply_layers"
puts "handoff_check: LEF obstructions on $blocked"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    refuse "the abstract leaves $layer open"
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_layers $net] || [dict get $supply_layers $net] ne "M9"} {
    refuse "the abstract has no $net pin on M9 alone"
  }
}

# Read each timing view into a corner of its own
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/bislig_sce_$corner.lib
}

# Count the ports and the arcs of each view
foreach corner $corners {
  set cell [get_lib_cells bislig_sce_$corner/bislig_sce]
  set ports 0
  foreach pin [get_lib_pins bislig_sce_$corner/bislig_sce/*] {
    if {![$pin is_bus]} {
      incr ports
    }
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
      dict incr arcs [get_name [$arc_set from]]
    }
  }
  set clock_arcs {}
  foreach clock {clk reg_clk} {
    set count [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : 0}]
    lappend clock_arcs "$count from $clock"
    if {![llength [get_lib_pins -quiet bislig_sce_$corner/bislig_sce/$clock]] || !$count} {
      refuse "the $corner view has no $clock pin or no arc from it"
    }
  }
  puts "handoff_check: $corner Liberty, $ports ports, [llength [$cell timing_arc_sets]] arc sets, [join $clock_arcs {, }]"
  if {$ports != $signal_pins} {
    refuse "the $corner view has $ports ports against $signal_pins signal pins in the abstract"
  }
}

# Wire one copy of the block to the ports of a probe netlist
set probe $::env(OBJECTS_DIR)/bislig_sce_probe.v
set handle [open $probe w]
puts $handle "module bislig_sce_probe (clk, reg_clk, result_valid, reg_ack);"
puts $handle "  input clk;"
puts $handle "  input reg_clk;"
puts $handle "  output result_valid;"
puts $handle "  output reg_ack;"
puts $handle "  bislig_sce u_block (.clk(clk), .reg_clk(reg_clk), .result_valid(result_valid), .reg_ack(reg_ack));"
puts $handle "endmodule"
close $handle
read_verilog $probe
link_design bislig_sce_probe

# Read the grade's clock periods from its hand-off constraints
set handle [open $::env(HANDOFF_SDC)]
set constraints [read $handle]
close $handle
foreach name {core_period register_period} {
  if {![regexp -line "^set $name (\\S+)\$" $constraints -> period($name)] || ![string is double -strict $period($name)]} {
    puts "handoff_check: FAIL $::env(HANDOFF_SDC) sets no $name"
    exit 1
  }
}
puts "handoff_check: clk at $period(core_period) ps, reg_clk at $period(register_period) ps, from $::env(HANDOFF_SDC)"

# Time the clock-to-output arcs of two outputs at each corner
# The clocks are propagated, so the block's own insertion delay stays in the arcs as the view gives it.
create_clock -name clk -period $period(core_period) [get_ports clk]
create_clock -name reg_clk -period $period(register_period) [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [get_ports result_valid]
set_output_delay 0 -clock reg_clk [get_ports reg_ack]
set_load 5 [get_ports {result_valid reg_ack}]
set late {}
foreach corner $corners {
  set arcs {}
  foreach port {result_valid reg_ack} {
    foreach side {max min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set arcs $port $side $arrival
    }
  }
  dict set late $corner [dict get $arcs result_valid max]
  puts [format "handoff_check: %s clk to result_valid %.1f ps late, %.1f ps early; reg_clk to reg_ack %.1f ps late, %.1f ps early, into 5 fF" \
    $corner [dict get $arcs result_valid max] [dict get $arcs result_valid min] \
    [dict get $arcs reg_ack max] [dict get $arcs reg_ack min]]
}

# Refuse views whose corners are out of order
# A fast view that was written with the slow libraries also loaded takes the slow clock-to-output.
set order [lsort -real -decreasing [dict values $late]]
if {[dict values $late] ne $order || [llength [lsort -unique $order]] != [llength $order]} {
  refuse "the clock-to-output of result_valid does not fall from $corners: $late"
}

if {$::failures} {
  puts "handoff_check: $::failures check(s) failed"
  exit 1
}
puts "handoff_check: every view read back"
