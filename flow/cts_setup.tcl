# Clock tree setup

# Price clock wires as M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk
# The tree builder would give the 25 SRAMs a tree of their own, clocked well before the flip-flops beside them.
# cts_repair.tcl hangs each pin on the register tree once the tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set pin_file [open $::env(OBJECTS_DIR)/sram_clock_pins.txt w]
set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  puts $pin_file "[$inst getName] [[$iterm getMTerm] getName]"
  $iterm disconnect
  incr count
}
close $pin_file
puts "cts_setup: $count SRAM clock pins taken off clk"
