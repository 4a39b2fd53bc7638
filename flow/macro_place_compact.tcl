# Macro placement of the compact derivative

source $::env(MACRO_COLUMNS_TCL)

# Keep each weight SRAM's write and read registers in the channel on its pin side
# In runs C1 to C11 global placement put almost all of the write registers, and up to two thirds of the read
# registers, west of the weight column, beside the loader, so that about 1,000 wires to each SRAM's pins crossed the
# column on M6, the only horizontal layer over the SRAMs, and the last global routes overflowed at its edges. The
# inverters and buffers between the registers and the pins go with them. The region leaves the channel's free strip
# at the pins.
foreach wrapper {u_weight_0 u_weight_1 u_weight_2 u_weight_3} {
  set macro [macro_place::find $wrapper]
  lassign [macro_place::outline $macro] left bottom right top
  set region_x0 [expr {$right + $macro_place::halo + $::env(MACRO_CHANNEL_WEIGHT_FREE)}]
  set region_x1 [expr {$right + $macro_place::halo + $::env(MACRO_CHANNEL_WEIGHT)}]
  set region [odb::dbRegion_create $macro_place::block ${wrapper}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($region_x0 * $macro_place::dbu)}] [expr {round($bottom * $macro_place::dbu)}] \
    [expr {round($region_x1 * $macro_place::dbu)}] [expr {round($top * $macro_place::dbu)}]
  set members 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(wd_in|addr_in|we_in|ce_in)} $pin]} {
      set driver [macro_place::driver [$iterm getNet]]
      while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        $region addInst $driver
        incr members
        set driver [macro_place::driver [[macro_place::input $driver] getNet]]
      }
    } elseif {[regexp {^rd_out} $pin]} {
      set loads [list [$iterm getNet]]
      while {[llength $loads]} {
        set net [lindex $loads 0]
        set loads [lrange $loads 1 end]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            $region addInst $inst
            incr members
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads [$output getNet] }
            }
          }
        }
      }
    }
  }
  foreach inst [$macro_place::block getInsts] {
    if {[regexp "^${wrapper}\\.(wdata_q|addr_q|we_q|ce_q|rdata)" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "macro_place: %-16s %d registers, inverters and buffers in x %.2f to %.2f" ${wrapper}_ports $members \
    $region_x0 $region_x1]
}

# Keep the gap between the two weight stacks and its two mouths for routing
# Everything that the lanes exchange with the west crosses the weight column, on M6 over the SRAMs or on M2, M4 and
# M6 in this gap. With cells in it and at its ends, the global routes of runs C6 to C9 kept one to seven gcell edges
# a track over capacity at its two mouths. The blockage is soft, since the fixed taps of the gap's rows stand in it,
# and takes the weight channel's free width on each side.
lassign [macro_place::outline [macro_place::find u_weight_1]] gap_x0 - gap_x1 gap_y0
lassign [macro_place::outline [macro_place::find u_weight_2]] - gap_y1 - -
set gap_x0 [expr {$gap_x0 - $macro_place::halo - $::env(MACRO_CHANNEL_WEIGHT_FREE)}]
set gap_x1 [expr {$gap_x1 + $macro_place::halo + $::env(MACRO_CHANNEL_WEIGHT_FREE)}]
set gap [odb::dbBlockage_create $macro_place::block [expr {round($gap_x0 * $macro_place::dbu)}] \
  [expr {round($gap_y0 * $macro_place::dbu)}] [expr {round($gap_x1 * $macro_place::dbu)}] \
  [expr {round($gap_y1 * $macro_place::dbu)}]]
$gap setSoft
puts [format "macro_place: weight gap x %.2f to %.2f, y %.2f to %.2f kept for routing" $gap_x0 $gap_x1 $gap_y0 \
  $gap_y1]
