# Slack of chosen ends for the correlation with sign-off

source [file join [file dirname [info script]] extract.tcl]
set corner $::env(CORRELATION_CORNER)
set layout $::env(CORRELATION_LAYOUT)

# Load one corner only, since the corners of one session can share clock latencies
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $layout.odb

# Take the library name off the driving cells
# The flow wrote the slow library's name into the SDC, and this session may hold only the fast one.
set handle [open $layout.sdc]
set constraints [read $handle]
close $handle
regsub -all -- {-library \S+ } $constraints {} constraints
set sdc $::env(OBJECTS_DIR)/correlation_$corner.sdc
set handle [open $sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Time the wires as the ECO extracts them
set spef $::env(OBJECTS_DIR)/correlation_$corner.spef
extract_wires $spef
read_spef $spef
puts "correlation_timing: $corner corner, worst setup [sta::worst_slack_cmd max], worst hold [sta::worst_slack_cmd min]"

# Write the setup and hold slack of each listed end, in the SDC's unit
set ends [open $::env(CORRELATION_ENDS)]
set table [open $::env(CORRELATION_OUTPUT) w]
set count 0
foreach name [split [string trim [read $ends]] \n] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "correlation_timing: no pin $name"
  }
  puts $table [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  incr count
}
close $ends
close $table
puts "correlation_timing: $count ends written to $::env(CORRELATION_OUTPUT)"
