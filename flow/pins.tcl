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
