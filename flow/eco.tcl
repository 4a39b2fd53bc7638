# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] extract.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Note each cell as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Time the extracted wires
extract_wires $::env(OBJECTS_DIR)/6_eco_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_input.spef
}
# Read the layout's constraints behind the routed trees and their extracted wires
# The routed design's own constraints keep the reference pins of the port budgets that the clock tree stage chose.
# Read again here, the budgets count from the pins nearest the mean arrival on these wires, as sign-off picks them.
set ::clock_tree_built 1
set port_corners {}
if {[info exists ::env(ECO_PORT_CORNERS)]} {
  set port_corners $::env(ECO_PORT_CORNERS)
}
if {[llength $port_corners]} {
  # Count setup budgets from the first corner's register and hold budgets from the second's
  # With both corners in the session, at_mean_arrival takes one register for both, where sign-off takes the one
  # nearest the mean at each corner. Each -max delay gets the register nearest the mean of the first corner and each
  # -min delay the one nearest the mean of the second, among those no farther from the other corner's mean than
  # at_mean_arrival's own choice. The delays are split while the constraints are read, because a delay with a
  # reference pin can't be replaced afterwards.
  if {[llength $port_corners] != 2 || [lindex $port_corners 0] ni $::env(CORNERS) ||
      [lindex $port_corners 1] ni $::env(CORNERS) || [lindex $port_corners 0] eq [lindex $port_corners 1]} {
    error "eco: ECO_PORT_CORNERS names a setup corner and a hold corner of CORNERS ($::env(CORNERS)), not $port_corners"
  }
  set port_pins {}

  proc eco_port_pins {clock} {
    global port_corners port_pins
    if {[dict exists $port_pins $clock]} {
      return [dict get $port_pins $clock]
    }
    set found [::clock_arrival::sinks $clock]
    set gaps {}
    dict for {corner pins} $found {
      set mean [::clock_arrival::mean $pins]
      dict for {pin time} $pins {
        dict set gaps [get_full_name $pin] $corner [expr {$time - $mean}]
      }
    }
    set bound [tcl::mathfunc::min {*}[lmap {name offsets} $gaps {
      tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]
    }]]
    set chosen {}
    foreach corner $port_corners other [lreverse $port_corners] side {setup hold} {
      set ranked {}
      dict for {name offsets} $gaps {
        if {abs([dict get $offsets $other]) <= $bound} {
          lappend ranked [list [expr {abs([dict get $offsets $corner])}] $name]
        }
      }
      set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
      dict set chosen $side [lindex [get_pins $name] 0]
      puts [format "eco: %s %s budgets count from %s, %+.2f ps from the mean at %s and %+.2f ps at %s" $clock $side \
              $name [dict get $gaps $name $corner] $corner [dict get $gaps $name $other] $other]
    }
    dict set port_pins $clock $chosen
    return $chosen
  }

  proc eco_port_delay {command words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      return [$command {*}$words]
    }
    set clock [get_name [get_clocks [lindex $words [lsearch -exact $words -clock]+1]]]
    set pins [eco_port_pins $clock]
    set sides [lmap flag {-max -min} { if {$flag in $words} { set flag } else continue }]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach flag $sides {
      set side [expr {$flag eq "-max" ? "setup" : "hold"}]
      set split [lsearch -all -inline -not -regexp [lreplace $words $at+1 $at+1 [dict get $pins $side]] {^-m(ax|in)$}]
      $command {*}[linsert $split 0 $flag]
    }
  }

  rename set_input_delay eco_set_input_delay
  rename set_output_delay eco_set_output_delay
  proc set_input_delay {args} { eco_port_delay eco_set_input_delay $args }
  proc set_output_delay {args} { eco_port_delay eco_set_output_delay $args }
}
source $::env(LAYOUT_SDC)
if {[llength $port_corners]} {
  rename set_input_delay {}
  rename set_output_delay {}
  rename eco_set_input_delay set_input_delay
  rename eco_set_output_delay set_output_delay
}
set_propagated_clock [all_clocks]

puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Take out the fillers, so that new and larger cells find room
remove_fillers

# Buffer each input port that reaches a cell other than a buffer or an inverter
# Repairs may take a port's buffer out where it does not pay for timing, which left reg_rst_n of the compact
# derivative on its two synchronisers alone, and sign-off wants a buffer on every port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
      lappend port_buffers [$bterm getName]
      break
    }
  }
}
puts "eco: [llength $port_buffers] input ports buffered: [join $port_buffers {, }]"

# Repair setup, then hold, on the extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose

# Legalize the new and resized cells only
# Every cell that the repair left as it was is locked meanwhile, so that its wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on fresh extraction
extract_wires $::env(OBJECTS_DIR)/6_eco_output.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_output.spef
}
puts "eco: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Recover power where the grade asks for it, on the same extraction
# The swaps change no geometry, so the database is written again with the new flavours and the same wires.
if {[info exists ::env(POWER_RECOVERY_MARGIN)] && $::env(POWER_RECOVERY_MARGIN) ne ""} {
  source [file join [file dirname [info script]] power_recovery.tcl]
  power_recovery $::env(POWER_RECOVERY_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
  puts "eco: after the power recovery"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
