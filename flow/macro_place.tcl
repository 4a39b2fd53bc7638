# Macro placement

namespace eval macro_place {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable x0 [expr {[$core xMin] / double($dbu)}]
  variable y0 [expr {[$core yMin] / double($dbu)}]
  variable x1 [expr {[$core xMax] / double($dbu)}]
  variable y1 [expr {[$core yMax] / double($dbu)}]
  variable halo $::env(MACRO_HALO)
  variable pin_grid 2.16
  variable gap $::env(MACRO_STACK_GAP)
  variable back_gap [expr {[info exists ::env(MACRO_BACK_GAP)] ? $::env(MACRO_BACK_GAP) : $gap}]

  # Find the memory of a wrapper
  proc find {wrapper} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 701 "macro_place: [llength $found] macros belong to $wrapper, expected one"
    }
    return [lindex $found 0]
  }

  proc width {inst} {
    variable dbu
    expr {[[$inst getMaster] getWidth] / double($dbu)}
  }

  proc height {inst} {
    variable dbu
    expr {[[$inst getMaster] getHeight] / double($dbu)}
  }

  # Place a macro with its lower-left corner on the site grid at or left of x, and on the pin grid below or above y,
  # and give it its keep-out
  # The SRAM pins are on M4 at 0.012 + 0.048 k from the macro's corner, so the corner must lie on the M4 pitch from
  # the die's origin or the router finds no access to them. With the 0.27 um rows that is every 2.16 um from the core.
  proc put {inst x y orient snap} {
    variable dbu
    variable x0
    variable y0
    variable halo
    variable pin_grid
    set x [expr {$x0 + floor(($x - $x0) / 0.054 + 1e-6) * 0.054}]
    set steps [expr {($y - $y0) / $pin_grid}]
    set steps [expr {$snap eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    set y [expr {$y0 + $steps * $pin_grid}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    puts [format "macro_place: %-24s %-16s %-2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      $orient $x $y]
  }

  # Stack up from the south core edge, first name lowest
  proc south {wrappers x orient} {
    variable y0
    variable gap
    set y $y0
    foreach wrapper $wrappers {
      set inst [find $wrapper]
      put $inst $x $y $orient ceil
      set y [expr {[lindex [outline $inst] 3] + $gap}]
    }
  }

  # Stack down from the north core edge, last name highest
  proc north {wrappers x orient} {
    variable y1
    variable gap
    set y $y1
    foreach wrapper [lreverse $wrappers] {
      set inst [find $wrapper]
      set y [expr {$y - [height $inst]}]
      put $inst $x $y $orient floor
      set y [expr {[lindex [outline $inst] 1] - $gap}]
    }
  }

  # Cell that drives a net, or NULL
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # Signal input of a cell with one input
  proc input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    utl::error FLW 704 "macro_place: [$inst getName] has no signal input"
  }

  # Outline of a macro in microns
  proc outline {inst} {
    variable dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
  }

  # Keep cells out of a gap
  proc block_gap {gap_x0 gap_y0 gap_x1 gap_y1} {
    variable block
    variable dbu
    if {$gap_x1 - $gap_x0 <= 0 || $gap_y1 - $gap_y0 <= 0} return
    odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
      [expr {round($gap_x1 * $dbu)}] [expr {round($gap_y1 * $dbu)}]
  }
}

# Every macro has its signal pins on its west edge in R0, so MY turns them east. The columns stand flush with the
# south and north core edges, which leaves a band of rows across the middle of the die from the probe to the drain.
set narrow [macro_place::width [macro_place::find u_coord]]
set wide [macro_place::width [macro_place::find u_weight_0]]
set channel $::env(MACRO_CHANNEL)
# A level may give the accumulator columns a channel of their own width (MACRO_CHANNEL_ACC)
set acc_channel $channel
if {[info exists ::env(MACRO_CHANNEL_ACC)] && $::env(MACRO_CHANNEL_ACC) ne ""} {
  set acc_channel $::env(MACRO_CHANNEL_ACC)
}

# West band: coordinate list in the north-west corner facing east, map banks facing west, probe and compactor between
set map_x [expr {$macro_place::x0 + $narrow + 2 * $macro_place::halo + $::env(MACRO_WEST_ROWS)}]
macro_place::north {u_coord} $macro_place::x0 MY
macro_place::south {u_map_0 u_map_1} $map_x R0
macro_place::north {u_map_2 u_map_3} $map_x R0

# Centre west: features and weights facing east toward the lanes, the first column back to back with the maps
set feature_x [expr {$map_x + $narrow + $macro_place::back_gap}]
macro_place::south {u_feature_0} $feature_x MY
macro_place::north {u_feature_1} $feature_x MY
set feature_x [expr {$feature_x + $narrow + $channel}]
macro_place::south {u_feature_2} $feature_x MY
macro_place::north {u_feature_3} $feature_x MY
set weight_x [expr {$feature_x + $narrow + $channel}]
macro_place::south {u_weight_0 u_weight_1} $weight_x MY
macro_place::north {u_weight_2 u_weight_3} $weight_x MY

# East band: accumulator banks 0 and 1 along the south edge and 2 and 3 along the north edge, facing west
set column 0
foreach {south north} {0 2 1 3} {
  for {set macro 0} {$macro < 3} {incr macro} {
    set x [expr {$macro_place::x1 - $narrow - (5 - $column) * ($narrow + $acc_channel)}]
    macro_place::south u_acc_${south}_${macro} $x R0
    macro_place::north u_acc_${north}_${macro} $x R0
    incr column
  }
}

# Keep each accumulator bank's write registers in the channel on its pin side
# Timing-driven placement otherwise pulls them east toward the accumulate adder, behind their own SRAM or past it,
# and each of their outputs then crosses an SRAM on M6, the only horizontal layer that the SRAMs leave free. Detailed
# placement keeps every other cell out of a region, so the inverters and buffers between the registers and the pins
# are put in it too.
foreach inst [$macro_place::block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^(u_acc_\d_\d)\.} [$inst getName] -> wrapper]} continue
  lassign [macro_place::outline $inst] left bottom right top
  set region [odb::dbRegion_create $macro_place::block ${wrapper}_write]
  $region setRegionType INCLUSIVE
  set region_x0 [expr {$left - $acc_channel + $macro_place::halo}]
  set region_x1 [expr {$left - $macro_place::halo}]
  odb::dbBox_create $region [expr {round($region_x0 * $macro_place::dbu)}] [expr {round($bottom * $macro_place::dbu)}] \
    [expr {round($region_x1 * $macro_place::dbu)}] [expr {round($top * $macro_place::dbu)}]
  set write_region($wrapper) $region
  set write_span($wrapper) [format "x %.2f to %.2f" $region_x0 $region_x1]
  set write_count($wrapper) 0
  set write_drivers($wrapper) 0

  # Follow each input pin back through inverters and buffers
  foreach iterm [$inst getITerms] {
    if {![regexp {^(wd_in|addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [macro_place::driver [$iterm getNet]]
    while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      $region addInst $driver
      incr write_drivers($wrapper)
      set driver [macro_place::driver [[macro_place::input $driver] getNet]]
    }
  }
}
foreach inst [$macro_place::block getInsts] {
  if {[regexp {^(u_acc_\d_\d)\.(wdata_q|addr_q|we_q|ce_q)} [$inst getName] -> wrapper]} {
    $write_region($wrapper) addInst $inst
    incr write_count($wrapper)
  }
}
foreach wrapper [lsort [array names write_region]] {
  if {$write_count($wrapper) == 0} {
    utl::error FLW 703 "macro_place: no write registers found for $wrapper"
  }
  puts [format "macro_place: %-16s %d write registers and %d inverters and buffers in %s" ${wrapper}_write \
    $write_count($wrapper) $write_drivers($wrapper) $write_span($wrapper)]
}

# Keep the first microns of the weight channel free of cells in global placement, where each weight SRAM brings out
# 530 pins on M4 into the lane region
# Without it the lanes pack the channel up to the keep-out, and the trial routes overflowed on M4 and M6 at the pin
# edge. The blockage is soft, since the fixed end caps and taps of the rows stand in it, and repairs may still place
# cells there.
foreach wrapper {u_weight_0 u_weight_1 u_weight_2 u_weight_3} {
  lassign [macro_place::outline [macro_place::find $wrapper]] left bottom right top
  set blockage [odb::dbBlockage_create $macro_place::block \
    [expr {round(($right + $macro_place::halo) * $macro_place::dbu)}] [expr {round($bottom * $macro_place::dbu)}] \
    [expr {round(($right + $macro_place::halo + $::env(MACRO_CHANNEL_WEIGHT_FREE)) * $macro_place::dbu)}] \
    [expr {round($top * $macro_place::dbu)}]]
  $blockage setSoft
}

# Check that the lanes keep a region of their own
set lane_x0 [expr {$weight_x + $wide}]
set lane_x1 [expr {$macro_place::x1 - 6 * ($narrow + $acc_channel)}]
puts [format "macro_place: lane region %.2f um wide from x %.2f to %.2f" [expr {$lane_x1 - $lane_x0}] $lane_x0 $lane_x1]
if {$lane_x1 - $lane_x0 < $::env(MACRO_CHANNEL_WEIGHT)} {
  utl::error FLW 702 "macro_place: the lane region is narrower than the weight channel"
}

# Block the gaps between stacked macros, between backs and along core edges, which are too thin for cells
# The pin grid widens each of them by up to 2.16 um.
set macros [lmap inst [$macro_place::block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set reach [expr {2 * $macro_place::halo + $macro_place::pin_grid + 1e-6}]
# An accumulator channel as narrow as that stays open for its write registers, though the site grid takes up to
# 0.05 um off it
if {$acc_channel < $reach} { set reach [expr {$acc_channel - 0.1}] }
foreach inst $macros {
  lassign [macro_place::outline $inst] left bottom right top
  if {$bottom - $macro_place::y0 < $reach} { macro_place::block_gap $left $macro_place::y0 $right $bottom }
  if {$macro_place::y1 - $top < $reach} { macro_place::block_gap $left $top $right $macro_place::y1 }
  if {$left - $macro_place::x0 < $reach} { macro_place::block_gap $macro_place::x0 $bottom $left $top }
  if {$macro_place::x1 - $right < $reach} { macro_place::block_gap $right $bottom $macro_place::x1 $top }
  foreach other $macros {
    lassign [macro_place::outline $other] other_left other_bottom other_right other_top
    if {$other_left < $right && $other_right > $left && $other_bottom >= $top && $other_bottom - $top <= $reach} {
      macro_place::block_gap [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom
    }
    if {$other_bottom < $top && $other_top > $bottom && $other_left >= $right && $other_left - $right <= $reach} {
      macro_place::block_gap $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}]
    }
  }
}
