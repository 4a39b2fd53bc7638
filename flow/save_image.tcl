# Picture of a DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins, blockages and wires without the supply mesh and the controls in IMAGE_HIDE
set hidden {}
foreach control [concat {Nets/Power Nets/Ground Layers/M8 Layers/M9} $::env(IMAGE_HIDE)] {
  lappend hidden -display_option [list $control false]
}
# Mark each cluster of the instances named IMAGE_MARK<number>_*, such as the spare cells, with a square on M3
# Cells are too small to show at this scale, and the viewer highlights nothing without its window, so the marks are
# routing obstructions of this scratch session around each cluster.
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set block [ord::get_db_block]
  set margin [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp "^($::env(IMAGE_MARK)\\d+)_" [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set boxes $cluster $edges
  }
  set layer [[ord::get_db_tech] findLayer M3]
  dict for {cluster edges} $boxes {
    lassign $edges x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]
  }
  lappend hidden -display_option {Blockages/Routing true}
  puts "save_image: [dict size $boxes] clusters of $::env(IMAGE_MARK)* marked"
}

save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
puts "save_image: $::env(IMAGE_FILE)"
