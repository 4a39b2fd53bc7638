# Timing repair behind the clock tree

set block [ord::get_db_block]

# Order the scan chains by leaf
source $::env(SCAN_ORDER_TCL)

# Connect the supply pins of the scan output gates, which were added after the grid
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
repair_timing_helper {*}$::env(CTS_HOLD_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
