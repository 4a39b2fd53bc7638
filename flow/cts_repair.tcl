# Timing repair behind the clock tree

set block [ord::get_db_block]

# Find the register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm SI] ne "NULL"} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return NULL }
    set net [$input getNet]
  }
  return NULL
}

# Hang each SRAM clock pin on the register tree, SRAM_CLOCK_LEVELS above the leaf that clocks most of its registers
# The pin gets a buffer of its own on the net that drives the leaf's buffer that many levels up, so the SRAM is
# clocked ahead of the registers that write it, which covers most of its 55 ps of hold. Its inputs have about 500 ps
# of setup slack to give, and its read data leaves 200 ps after the clock, well past the hold of the registers that
# take it. The buffer stands beside the driver of that net and drives the long way to the pin at the SRAM's top
# corner itself, since that wire on the shared net made the registers below it the latest of the tree.
set pin_file [open $::env(OBJECTS_DIR)/sram_clock_pins.txt]
set pins [split [string trim [read $pin_file]] \n]
close $pin_file
set index 0
foreach line $pins {
  lassign $line name pin_name
  set inst [$block findInst $name]
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set register [driving_register [$iterm getNet]]
    if {$register ne "NULL"} { dict incr votes [[[$register findITerm CLK] getNet] getName] }
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 751 "cts_repair: no register drives $name"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf_buffer NULL
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver NULL
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
    set parent [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  set driver NULL
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  puts "cts_repair: $name $pin_name on [$buffer getName], driven by [$parent getName] above [$leaf_buffer getName],\
    which clocks [dict get $votes $leaf] of its input registers"
  incr index
}
global_connect

# Give the trunk, the first CLOCK_TRUNK_LEVELS levels of the tree from the clock pin toward the middle of the die,
# a double-spaced rule
# MIN_CLK_ROUTING_LAYER keeps these nets and the other upper levels of the tree on M6 and M7.
create_ndr -name clock_trunk -spacing *2
set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $::env(CLOCK_TRUNK_LEVELS) && [llength $level_nets] > 0} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "cts_repair: trunk net [$net getName] at level $level"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL"} {
        lappend next_nets [$output getNet]
      }
    }
  }
  set level_nets $next_nets
}

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
