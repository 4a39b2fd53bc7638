# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS_CORE)

namespace eval scan_stitch {
  variable clock_of_net {}

  # Trace a clock net back through buffers, inverters and clock gates to its port
  proc clock_port {net} {
    variable clock_of_net
    set seen {}
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[dict exists $clock_of_net $name]} { return [dict get $clock_of_net $name] }
      lappend seen $name
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        set port [[lindex $bterms 0] getName]
        foreach visited $seen { dict set clock_of_net $visited $port }
        return $port
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [[$driver findITerm A] getNet]
        }
      }
      set net $next
    }
    return ""
  }
}

# Sort the scan flip-flops by clock
# Those behind a clock gate of clk count as clk, so that each chain has one clock and needs no lockup latch.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [scan_stitch::clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { utl::error FLW 741 "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor reg_clk" }
  }
}
puts "scan_stitch: [llength $core_flops] flip-flops on clk, [llength $register_flops] on reg_clk"

proc centre_x {inst} { [$inst getBBox] xCenter }
proc centre_y {inst} { [$inst getBBox] yCenter }
proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
proc by_y {a b} { expr {[centre_y $a] - [centre_y $b]} }

# Run east along the lower half of a band and back west along its upper half
proc loop_order {flops} {
  set flops [lsort -command by_y $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -command by_x [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -decreasing -command by_x [lrange $flops $half end]]
  concat $lower $upper
}

# Move a synchroniser's first stage off the end of a chain, since its output would reach a scan port unsynchronised
proc keep_end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 742 "scan_stitch: a chain holds only synchroniser first stages" }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# Cut the clk flip-flops into horizontal bands of equal count
# Each chain runs east along the lower half of its band and back west along the upper half, so that both of its ends
# lie near its scan ports on the west edge.
set core_flops [lsort -command by_y $core_flops]
set total [llength $core_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend orders [keep_end_clear [loop_order [lrange $core_flops $first $last]]]
}
lappend orders [keep_end_clear [loop_order $register_flops]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 743 "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Gate a chain's last QN with scan_en, so that the scan output is 0 in functional mode whatever the last register holds
proc gated_end {net chain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
  if {$master eq "NULL"} { utl::error FLW 744 "scan_stitch: no cell $::env(SCAN_OUT_GATE)" }
  set gate [odb::dbInst_create $block $master scan_out_gate_$chain]
  set output [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect $output
  return $output
}

# Drive a scan output from the chain's last QN, through the port buffer where synthesis left one on its tie cell
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

# Join the chains
# SI takes the QN of the flip-flop before it, so the shifted data inverts at every stage.
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, clock, length, scan ports, then one flip-flop a line"
for {set chain 0} {$chain <= $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" [gated_end $previous $chain]
  set clock [expr {$chain < $chains ? "clk" : "reg_clk"}]
  puts $chain_file "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order { puts $chain_file [$inst getName] }
  puts [format "scan_stitch: chain %2d on %-7s %5d flip-flops, ends on %s" $chain $clock [llength $order] \
    [[lindex $order end] getName]]
}
close $chain_file

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
