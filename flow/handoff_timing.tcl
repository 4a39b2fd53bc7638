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

# Refuse parasitics that leave a loaded net without its wiring
# The SPEF is sign-off's own extraction, written from its own export of the layout, so a renamed net would go
# unannotated here. Unloaded ports and outputs are left out of that extraction and need no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    puts "handoff: FAIL the design has no driver $name"
    exit 1
  }
  # An unconnected output pin gives the net NULL
  set net [get_nets -quiet -of_objects $driver]
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "handoff: $unloaded unloaded drivers without parasitics, [llength $loaded] loaded"
if {[llength $loaded]} {
  puts "handoff: FAIL $::env(HANDOFF_SPEF) gives no parasitics for [lrange $loaded 0 9]"
  exit 1
}

# Report the worst slack of the corner
puts "handoff: $::env(HANDOFF_CORNER) corner"
report_worst_slack -max
report_worst_slack -min

# Write the view
# The arcs count the clock from its port, so they hold the insertion delay of this corner's tree.
write_timing_model -library_name bislig_sce_$::env(HANDOFF_CORNER) -cell_name bislig_sce $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
