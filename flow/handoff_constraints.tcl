# Port budgets of the hand-off constraints

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set result $::env(HANDOFF_RESULT)
file delete -force $result

proc refuse {message} {
  puts "handoff_constraints: FAIL $::mode $::corner: $message"
  exit 1
}

# Refuse to run where the sign-off installation can be seen
# The written constraints must stand alone, so this session is started with that directory hidden.
set hidden $::env(HANDOFF_HIDDEN)
if {[llength [glob -nocomplain -directory $hidden *]]} {
  refuse "$hidden is visible in this session"
}
puts "handoff_constraints: $hidden is empty in this session"

# Read the routed netlist with the libraries of one corner
set libraries $::env(LIB_FILES)
foreach lib $libraries {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $views/bislig_sce.v
link_design bislig_sce

# Read the constraints, then the parasitics, since a load set before them is timed wrongly
if {[catch {read_sdc $sdc} message]} {
  refuse "$sdc cannot be read: $message"
}
puts "handoff_constraints: read $sdc"
read_spef $views/bislig_sce_$corner.spef

# Read the paths to time (interface, direction, check, startpoint, endpoint) and sign-off's reference pins
set handle [open $::env(HANDOFF_PATHS)]
set paths {}
set signoff_pins {}
foreach line [split [string trim [read $handle]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set signoff_pins [lindex $fields 1] [lindex $fields 2]
  } elseif {[lindex $fields 0] eq "path"} {
    lappend paths [lrange $fields 1 5]
  }
}
close $handle

# Take the reference pins of the constraints by clock
set handle [open $sdc]
set handoff_pins {}
foreach {-> clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
  dict set handoff_pins $clock $pin
}
close $handle
if {![dict size $handoff_pins] || [lsort [dict keys $handoff_pins]] ne [lsort [dict keys $signoff_pins]]} {
  refuse "the reference pins differ by clock: here $handoff_pins, at sign-off $signoff_pins"
}

proc arrivals {pins} {
  set found {}
  dict for {clock name} $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      refuse "the netlist has no pin $name"
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      refuse "no rising arrival of $clock at $name"
    }
    dict set found $clock [list $early $late]
  }
  return $found
}

# Count the drivers that the hand-off SPEF leaves without full parasitics
with_output_to_variable text report_parasitic_annotation
if {![regexp {Found (\d+) unannotated.*Found (\d+) partially} $text -> none partial]} {
  refuse "cannot read report_parasitic_annotation"
}
puts "handoff_constraints: [expr {$none + $partial}] drivers without full parasitics"

# Time each path on the hand-off SPEF, which is sign-off's own extraction
set slacks {}
set clocks {}
foreach path $paths {
  lassign $path interface direction check start end
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set range {}
  if {[llength [get_ports -quiet $start]]} {
    lappend range -from [get_ports $start]
  } else {
    lappend range -through [get_pins $start]
  }
  if {[llength [get_ports -quiet $end]]} {
    lappend range -to [get_ports $end]
  } else {
    lappend range -to [get_pins $end]
  }
  set ends [find_timing_paths {*}$range -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    refuse "no $check path from $start to $end"
  }
  set found [lindex $ends 0]
  # A path from an input port to an output counts its budget from the input's clock, since set_max_delay fixes its
  # required time, and scan_en has a delay on each clock.
  set budget [expr {$direction eq "in" || [llength [get_ports -quiet $start]] ? "startpoint_clock" : "endpoint_clock"}]
  set clock [get_property $found $budget]
  lappend clocks [get_name $clock]
  lappend slacks [format %.2f [get_property $found slack]]
}

# Write one line a path: its fields, the clock of its budget, then its slack in ps
set handle [open $result w]
foreach path $paths clock $clocks slack $slacks {
  puts $handle [join [concat $path $clock $slack] \t]
}
set here [arrivals $handoff_pins]
set there [arrivals $signoff_pins]
dict for {clock pin} $handoff_pins {
  lassign [dict get $here $clock] early late
  lassign [dict get $there $clock] signoff_early signoff_late
  puts $handle [join [list reference $clock $pin [dict get $signoff_pins $clock] \
    $early $late $signoff_early $signoff_late] \t]
}
close $handle
puts "handoff_constraints: timed [llength $paths] paths of $mode at $corner, written to $result"
