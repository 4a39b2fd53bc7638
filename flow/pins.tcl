# Pin placement

namespace eval pins {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable taken {}

  # Ports whose names match the patterns, each port taken once
  proc named {patterns} {
    variable block
    variable taken
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          dict set taken $name 1
          break
        }
      }
    }
    return $names
  }

  # Lower and upper edge of the memory of a wrapper, in microns
  proc macro_span {wrapper} {
    variable block
    variable dbu
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
        set box [$inst getBBox]
        return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    utl::error FLW 711 "pins: no macro belongs to $wrapper"
  }
}

# Put every signal pin where the pin plan has it, when a grade must keep another layout's pins
# The pins are fixed, so the pin placer leaves them where they are.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
  set tech [ord::get_db_tech]
  set planned 0
  set handle [open $::env(PIN_PLAN)]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer_name x1 y1 x2 y2
    set bterm [$pins::block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 713 "pins: the plan names $name, which the design lacks" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { utl::error FLW 715 "pins: the plan puts $name on $layer_name, which the kit lacks" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set pins::taken $name 1
    incr planned
  }
  close $handle
  set left [pins::named {*}]
  if {[llength $left] > 0} { utl::error FLW 714 "pins: the plan places no [join $left {, }]" }
  puts "pins: $planned pins placed as [file tail $::env(PIN_PLAN)] has them"
  return
}

set die [$pins::block getDieArea]
set die_x0 [expr {[$die xMin] / double($pins::dbu)}]
set die_y0 [expr {[$die yMin] / double($pins::dbu)}]
set halo $::env(MACRO_HALO)

# Put the clock on the south edge at the south-west corner, beside the clock spine of the SoC
set clock_x [expr {$die_x0 + 4.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y0] -force_to_die_boundary
pins::named clk
puts [format "pins: clk on M5 at %.3f %.3f" $clock_x $die_y0]

# Put loader, register port, resets and scan on the west edge, below the coordinate list in the corner
set west_bottom [expr {$die_y0 + 4.0}]
set west_top [expr {[lindex [pins::macro_span u_coord] 0] - $halo}]
set west [pins::named {rst_n reg_clk reg_rst_n reg_* load_* scan_*}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $west_bottom $west_top]
puts [format "pins: %d on the west edge from y %.3f to %.3f" [llength $west] $west_bottom $west_top]

# Put the result stream on the east edge between the two rows of accumulator macros, beside the drain
set east_bottom [expr {[lindex [pins::macro_span u_acc_1_2] 1] + $halo}]
set east_top [expr {[lindex [pins::macro_span u_acc_3_2] 0] - $halo}]
set east [pins::named {result_*}]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $east_bottom $east_top]
puts [format "pins: %d on the east edge from y %.3f to %.3f" [llength $east] $east_bottom $east_top]

# Stop on a port that no rule places
set left [pins::named {*}]
if {[llength $left] > 0} {
  utl::error FLW 712 "pins: no edge given for [join $left {, }]"
}
