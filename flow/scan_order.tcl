# Scan chain order behind the clock tree

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS_CORE)

namespace eval scan_order {
  # Find the scan-in pin or scan output gate that a net reaches, through buffers, delay cells and inverter pairs
  # Repair may have moved a scan-in pin behind two inverters, so the pin must be reached through an even number.
  proc next_pin {net} {
    set start [$net getName]
    set queue [list [list $net 0]]
    set found {}
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net parity
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || \
            ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
          if {$parity} { utl::error FLW 764 "scan_order: [$inst getName] $pin is reached from $start inverted" }
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
          lappend queue [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
        }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 761 "scan_order: net $start reaches [llength $found] scan pins, not one"
    }
    return [lindex $found 0]
  }

  # Follow a chain from its scan input to its output gate
  proc trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      set iterm [next_pin $net]
      set inst [$iterm getInst]
      if {[string match scan_out_gate_* [$inst getName]]} break
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > 100000} { utl::error FLW 762 "scan_order: chain $chain does not end" }
    }
    return $flops
  }

  proc centre_x {inst} { [$inst getBBox] xCenter }
  proc centre_y {inst} { [$inst getBBox] yCenter }
  proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
}

# Trace the chains that placement stitched
set lengths {}
set core_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [scan_order::trace $chain]
  lappend lengths [llength $flops]
  lappend core_flops {*}$flops
}
set register_flops [scan_order::trace $chains]
puts "scan_order: [llength $core_flops] flip-flops on clk in $chains chains, [llength $register_flops] on reg_clk"

# Group flip-flops by the leaf net that clocks them, and place each group at its mean position
proc leaf_groups {flops} {
  set members {}
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      set x [expr {$x + [scan_order::centre_x $inst]}]
      set y [expr {$y + [scan_order::centre_y $inst]}]
    }
    set count [llength $insts]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $leaf $insts]
  }
  return $groups
}

# Order the groups of one chain
# A chain runs east along the lower half of its band and back west along the upper half, so that both ends lie near
# the scan ports on the west edge. Each leaf's flip-flops are taken together, in the direction of travel.
proc band_order {flops} {
  set groups [lsort -real -index 1 [leaf_groups $flops]]
  set half [expr {[llength $flops] / 2}]
  set lower {}
  set upper {}
  set count 0
  foreach group $groups {
    if {$count < $half} { lappend lower $group } else { lappend upper $group }
    incr count [llength [lindex $group 3]]
  }
  set order {}
  foreach group [lsort -real -index 0 $lower] {
    lappend order {*}[lsort -command scan_order::by_x [lindex $group 3]]
  }
  foreach group [lsort -real -decreasing -index 0 $upper] {
    lappend order {*}[lsort -decreasing -command scan_order::by_x [lindex $group 3]]
  }
  return $order
}

# Move a synchroniser's first stage off the end of a chain, since its output would reach a scan port unsynchronised
proc keep_end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 763 "scan_order: a chain holds only synchroniser first stages" }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# Deal whole leaves to the bands from south to north, each band taking its chain's length
# A leaf is split only where a band is full.
set sequence {}
foreach group [lsort -real -index 1 [leaf_groups $core_flops]] {
  lappend sequence {*}[lsort -command scan_order::by_x [lindex $group 3]]
}
set orders {}
set first 0
foreach length $lengths {
  set band [lrange $sequence $first [expr {$first + $length - 1}]]
  lappend orders [keep_end_clear [band_order $band]]
  incr first $length
}
lappend orders [keep_end_clear [band_order $register_flops]]

# Join the chains in the new order
# SI takes the net on the QN pin of the flip-flop before it. The first takes the net that reaches the old first one.
set heads {}
for {set chain 0} {$chain <= $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lappend heads [[scan_order::next_pin $port_net] getNet]
}
set hops_across 0
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Generated by flow/scan_order.tcl: chain, clock, length, scan ports, then one flip-flop a line"
for {set chain 0} {$chain <= $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [lindex $heads $chain]
  set gate [$block findInst scan_out_gate_$chain]
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_across }
    set previous_leaf $leaf
  }
  set end [$gate findITerm A]
  $end disconnect
  $end connect $previous
  set clock [expr {$chain < $chains ? "clk" : "reg_clk"}]
  puts $chain_file "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order { puts $chain_file [$inst getName] }
  puts [format "scan_order: chain %2d on %-7s %5d flip-flops, ends on %s" $chain $clock [llength $order] \
    [[lindex $order end] getName]]
}
close $chain_file
puts "scan_order: $hops_across hops between flip-flops on different leaves"

# Remove the buffers and inverters that the old order left without loads
# Spare buffers and inverters have no loads either, and their dont_touch keeps them.
set removed 1
set total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
  incr total $removed
}
puts "scan_order: $total buffers and inverters without loads removed"
