# Macro placement of the compact derivative

source $::env(MACRO_PLACEMENT_BASE_TCL)

# Keep the drain's control beside its result registers at the east edge
# The result registers and their clock gate stay free, since they follow the result pins.
lassign $::env(DRAIN_REGION) drain_x0 drain_y0 drain_x1 drain_y1
set drain_region [odb::dbRegion_create $macro_place::block drain_control]
$drain_region setRegionType INCLUSIVE
odb::dbBox_create $drain_region [expr {round($drain_x0 * $macro_place::dbu)}] \
  [expr {round($drain_y0 * $macro_place::dbu)}] [expr {round($drain_x1 * $macro_place::dbu)}] \
  [expr {round($drain_y1 * $macro_place::dbu)}]
set drain_count 0
foreach inst [$macro_place::block getInsts] {
  set name [$inst getName]
  if {![string match "u_drain.*" $name] || [string match "u_drain.result_data*" $name]
      || [string match "u_drain.u_data_gate.*" $name]} continue
  $drain_region addInst $inst
  incr drain_count
}
if {$drain_count == 0} {
  utl::error FLW 705 "macro_place: no control cells of the drain found"
}
puts [format "macro_place: drain_control %d cells in x %.2f to %.2f, y %.2f to %.2f" $drain_count $drain_x0 \
  $drain_x1 $drain_y0 $drain_y1]

# Keep the gap between the two weight stacks for routing
# Everything that the lanes exchange with the west crosses the weight column, on M6 over the SRAMs or on M2, M4 and
# M6 in this gap. With cells in its rows, run C6's global routes kept seven gcell edges over capacity at its east end.
# The free strip of the weight channel is carried across the gap's mouth too. The blockage is soft, since two spare
# clusters of the band stand in the gap, and repairs may still place cells there.
lassign [macro_place::outline [macro_place::find u_weight_1]] gap_x0 - gap_x1 gap_y0
lassign [macro_place::outline [macro_place::find u_weight_2]] - gap_y1 - -
set gap_x0 [expr {$gap_x0 - $macro_place::halo}]
set gap_x1 [expr {$gap_x1 + $macro_place::halo}]
set mouth [odb::dbBlockage_create $macro_place::block [expr {round($gap_x0 * $macro_place::dbu)}] \
  [expr {round($gap_y0 * $macro_place::dbu)}] \
  [expr {round(($gap_x1 + $::env(MACRO_CHANNEL_WEIGHT_FREE)) * $macro_place::dbu)}] \
  [expr {round($gap_y1 * $macro_place::dbu)}]]
$mouth setSoft
puts [format "macro_place: weight gap x %.2f to %.2f, y %.2f to %.2f kept for routing" $gap_x0 $gap_x1 $gap_y0 \
  $gap_y1]
