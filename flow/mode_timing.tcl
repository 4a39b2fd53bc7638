# Slack of one mode at one corner

set corner $::env(TIMING_CORNER)
set layout $::env(TIMING_LAYOUT)
set sdc $::env(TIMING_SDC)
set mode [expr {$sdc eq "$layout.sdc" ? "layout" : [file rootname [file tail $sdc]]}]

# Load one corner only, as sign-off does
# With both corners in one session, the mode's port budgets would take one reference pin for both corners, where
# sign-off takes the pin nearest the mean arrival of each corner.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $layout.odb
read_spef ${layout}_$corner.spef

# Read a mode behind the built trees, so that its budgets count from the mean clock arrival of this layout
# The layout's own constraints, which the ECO and the final checks read, keep the reference pins that the clock tree
# stage chose. The flow wrote the slow library's name into their driving cells, and this session may hold only the
# fast one, so the name is taken off.
set ::clock_tree_built 1
if {$mode eq "layout"} {
  set handle [open $sdc]
  set constraints [read $handle]
  close $handle
  regsub -all -- {-library \S+ } $constraints {} constraints
  set sdc $::env(OBJECTS_DIR)/layout_$corner.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $constraints
  close $handle
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack in ps
# A side without any timed path would report an infinite slack, so it fails here.
set worst {}
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {abs($slack) > 1e6} {
    error "mode_timing: $mode at the $corner corner times no $check path"
  }
  lappend worst [format "%s_%s_%s_ps: %.2f" $mode $corner $check $slack]
}
puts "mode_timing: [join $worst {, }]"
if {[info exists ::env(TIMING_WORST)]} {
  set handle [open $::env(TIMING_WORST) w]
  puts $handle [join $worst \n]
  close $handle
}

# Write the setup and hold slack of each listed end, in the SDC's unit
if {[info exists ::env(TIMING_ENDS)]} {
  set ends [open $::env(TIMING_ENDS)]
  set table [open $::env(TIMING_TABLE) w]
  set count 0
  foreach name [split [string trim [read $ends]] \n] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "mode_timing: no pin $name"
    }
    puts $table [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] \t]
    incr count
  }
  close $ends
  close $table
  puts "mode_timing: $count ends written to $::env(TIMING_TABLE)"
}
