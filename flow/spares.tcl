# Spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_global.odb 2_floorplan.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set kinds {}
set tie_masters {}
set clusters {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
  switch -- [lindex $line 0] {
    cell { lappend kinds [lrange $line 1 4] }
    tie { dict set tie_masters [lindex $line 1] [lindex $line 2] }
    cluster { lappend clusters [lrange $line 1 3] }
  }
}
close $plan
if {[llength $kinds] == 0 || [llength $clusters] == 0 || [dict size $tie_masters] != 2} {
  utl::error FLW 781 "spares: $::env(SPARE_PLAN) holds no complete plan"
}
foreach master [concat [lmap kind $kinds {lindex $kind 1}] [dict values $tie_masters]] {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 782 "spares: no cell $master" }
}

# Collect the row spans, and the sites that fixed cells and hard blockages hold in each
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken {}
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach span $spans {
    lassign $span y
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
  }
}

# Find the site nearest to a point where a cell of the given width fits in a span
proc nearest_fit {span width x} {
  global taken
  lassign $span y x0 x1 orient site
  set gaps {}
  set start $x0
  set held [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach interval $held {
    lassign $interval a b
    if {$b <= $x0 || $a >= $x1} continue
    if {$a > $start} { lappend gaps [list $start $a] }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} { lappend gaps [list $start $x1] }
  set best {}
  foreach gap $gaps {
    lassign $gap a b
    set first [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
    set last [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
    if {$last < $first} continue
    set want [expr {$x0 + round(($x - $width / 2.0 - $x0) / double($site)) * $site}]
    set place [expr {min(max($want, $first), $last)}]
    set miss [expr {abs($place + $width / 2.0 - $x)}]
    if {$best eq {} || $miss < [lindex $best 1]} { set best [list $place $miss] }
  }
  return $best
}

# Name, create and place every cluster
# Each cell takes the free site nearest to the cluster point, so a cluster grows outward from it in the rows.
set reach [expr {round(12.0 * $dbu)}]
set created {}
set farthest 0.0
foreach cluster $clusters {
  lassign $cluster index x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set near [lmap span $spans {
    lassign $span span_y span_x0 span_x1
    expr {abs($span_y + $row_height / 2 - $y) <= $reach && $span_x1 > $x - $reach && $span_x0 < $x + $reach
          ? $span : [continue]}
  }]
  set members [list [list tiehi [dict get $tie_masters tiehi] -] [list tielo [dict get $tie_masters tielo] -]]
  foreach kind $kinds {
    lassign $kind name master count tie
    for {set n 0} {$n < $count} {incr n} { lappend members [list ${name}_$n $master $tie] }
  }
  set members [lsort -decreasing -integer -index 3 [lmap member $members {
    concat $member [[$db findMaster [lindex $member 1]] getWidth]
  }]]

  foreach member $members {
    lassign $member name master tie width
    set cell [$db findMaster $master]
    set best {}
    foreach span $near {
      set fit [nearest_fit $span $width $x]
      if {$fit eq {}} continue
      set place [lindex $fit 0]
      set distance [expr {hypot($place + $width / 2.0 - $x, [lindex $span 0] + $row_height / 2.0 - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $place $span] }
    }
    if {$best eq {}} { utl::error FLW 783 "spares: no room for spare_${index}_$name within 12 um of $x_um $y_um" }
    lassign $best distance place span
    set inst [odb::dbInst_create $block $cell spare_${index}_$name]
    $inst setOrient [lindex $span 3]
    $inst setLocation $place [lindex $span 0]
    $inst setPlacementStatus FIRM
    take [lindex $span 0] $place [expr {$place + $width}]
    lappend created [list $inst $index $tie]
    set farthest [expr {max($farthest, $distance / $dbu)}]
  }
}
puts [format "spares: %d cells in %d clusters, the farthest %.2f um from its cluster point" [llength $created] \
  [llength $clusters] $farthest]

# Tie every input to the cluster's own tie cells, and leave the outputs open
# The flip-flops' clocks go low too, so they load no clock tree, and SE and SI low keep them out of the scan chains.
foreach item $created {
  lassign $item inst index tie
  if {$tie ne "-"} continue
  set level [expr {[string match *tiehi [$inst getName]] ? "hi" : "lo"}]
  set net [odb::dbNet_create $block spare_${index}_$level]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
}
foreach item $created {
  lassign $item inst index tie
  if {$tie eq "-"} continue
  set level [expr {$tie ? "hi" : "lo"}]
  set net [$block findNet spare_${index}_$level]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
}

# Keep the spares out of every later repair, resizing and buffer removal
# The flip-flops take dont_touch here too. Their clocks are on the tie-low net, not on clk, so the tree builder never
# meets them and does not stop on them (ODB-0370), as it did where a dont_touch spare flip-flop was left in its way.
foreach item $created {
  [lindex $item 0] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Put a spare that stands in an accumulator write region into the region, since detailed placement keeps every other
# cell out of it
set joined 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach item $created {
      set inst [lindex $item 0]
      set bbox [$inst getBBox]
      if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin] && [$bbox yMin] < [$box yMax] \
          && [$bbox yMax] > [$box yMin]} {
        $region addInst $inst
        incr joined
      }
    }
  }
}
puts "spares: $joined spares joined the accumulator write regions they stand in"

# Join the supplies
global_connect

# List the spares as placed, for the check of the final layout
set listing [open $::env(RESULTS_DIR)/3_3_spares.txt w]
puts $listing "# Spare cells as placed by flow/spares.tcl: name, cell, x, y (database units), orientation"
foreach item $created {
  set inst [lindex $item 0]
  lassign [$inst getLocation] x y
  puts $listing "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $listing

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
