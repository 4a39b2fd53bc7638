# Macro placement of the 1.47 GHz grade, with the units kept where the data flow has them

source $::env(MACRO_PLACEMENT_BASE_TCL)

# Keep each unit in its region
# Placement keeps every other cell out of a region, so a unit's logic joins its registers: a cell without a unit
# name joins the region that holds most of the cells on its nets, in a few rounds from the registers outward.
set unit_member [dict create]
set unit_boxes [dict create]
foreach {name patterns box} $::env(UNIT_REGIONS) {
  dict set unit_boxes $name $box
  foreach inst [$macro_place::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set unit_member [$inst getName] $name
        break
      }
    }
  }
}
for {set round 0} {$round < 6} {incr round} {
  set joined {}
  foreach inst [$macro_place::block getInsts] {
    set inst_name [$inst getName]
    if {[string first . $inst_name] >= 0 || [dict exists $unit_member $inst_name]} continue
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set votes [dict create]
    set others 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $inst_name} continue
        if {[dict exists $unit_member $other_name]} {
          dict incr votes [dict get $unit_member $other_name]
        } elseif {[string first . $other_name] >= 0} {
          incr others
        }
      }
    }
    set best ""
    set best_count 0
    dict for {name count} $votes {
      if {$count > $best_count} { set best $name; set best_count $count }
    }
    if {$best ne "" && $best_count > $others} { lappend joined $inst_name $best }
  }
  foreach {inst_name name} $joined { dict set unit_member $inst_name $name }
  puts "macro_place: round $round, [expr {[llength $joined] / 2}] cells joined a unit's region"
  if {[llength $joined] == 0} break
}
dict for {name box} $unit_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $macro_place::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $macro_place::dbu)}] [expr {round($y0 * $macro_place::dbu)}] \
    [expr {round($x1 * $macro_place::dbu)}] [expr {round($y1 * $macro_place::dbu)}]
  set unit_region($name) $region
  set unit_count($name) 0
}
dict for {inst_name name} $unit_member {
  $unit_region($name) addInst [$macro_place::block findInst $inst_name]
  incr unit_count($name)
}
dict for {name box} $unit_boxes {
  if {$unit_count($name) == 0} {
    utl::error FLW 706 "macro_place: no cells found for the region $name"
  }
  puts [format "macro_place: %-16s %d cells in x %.2f to %.2f, y %.2f to %.2f" $name $unit_count($name) {*}[lrange $box 0 0] \
    [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
