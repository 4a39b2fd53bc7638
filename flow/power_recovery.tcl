# Threshold-voltage recovery

# Worst setup slack over a cell's pins, at every corner
proc power_recovery_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst hold slack over a cell's pins, at every corner
# A flip-flop of a higher threshold voltage needs its data longer after the clock edge, so its swap takes hold
# slack from the paths that end on it.
proc power_recovery_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Whether a cell drives a clock net, so that its delay moves the clock's arrival
proc power_recovery_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on the paths from the input ports and to the output ports
# The port budgets count from the clock pin nearest the mean arrival. This session holds both corners, so it takes one
# such pin for both, where sign-off takes one at each corner: in a trial the output paths of the drain read 13 ps worse
# at sign-off than here. These cells keep their flavour unless the ECO counts the budgets from each corner's own pin
# (ECO_PORT_CORNERS). scan_en reaches every flip-flop, and the shift period bounds its paths, so it is left out.
proc power_recovery_port_cells {} {
  set left_out {scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend left_out [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $left_out} { lappend inputs $port }
  }
  set cells [dict create]
  foreach cell [concat [get_fanout -only_cells -from $inputs] [get_fanin -only_cells -to [all_outputs]]] {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set cells $name 1 }
  }
  return $cells
}

# Take changes back along every path that ends under the margin
# A change also alters the load and slew that a cell gives its neighbours, which the check on its own pins misses.
# The logic on such a path takes its change back first, and its flip-flops only where no other change is left on it,
# since a flip-flop's clock pin draws more than the logic that follows it.
proc power_recovery_take_back {margin original_name start_slack} {
  upvar $original_name original
  for {set round 0} {$round < 40} {incr round} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 \
                        -endpoint_path_count 1] {
      set logic {}
      set registers {}
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set key [get_full_name $cell]
        if {![dict exists $original $key] || $key in $logic || $key in $registers} continue
        if {[string match SDF* [get_property $cell ref_name]]} {
          lappend registers $key
        } else {
          lappend logic $key
        }
      }
      set chosen [expr {[llength $logic] > 0 ? $logic : $registers}]
      foreach key $chosen {
        replace_cell {*}[dict get $original $key]
        dict unset original $key
        incr restored
      }
    }
    puts "power_recovery: round $round took back $restored changes"
    if {$restored == 0} break
  }

  # Take every change back if the worst slack fell more than 1 ps below where it started, or below the margin
  # The take-back along the paths leaves a few tenths of a picosecond of side effects on neighbouring paths.
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst < min($start_slack, $margin) - 1.0} {
    puts [format "power_recovery: worst slack %.2f against %.2f before, every change taken back" $worst $start_slack]
    dict for {key change} $original {
      replace_cell {*}$change
    }
    set original [dict create]
  }
}

# Take swaps back along and beside every path that ends under the hold margin
# A swapped cell loads its driver less, so a path that shares the driver and not the cell gets faster. The swapped
# loads of each net along such a path take their flavour back, and so does the flip-flop that the path ends on.
proc power_recovery_hold {hold_margin original_name} {
  upvar $original_name original
  for {set round 0} {$round < 20} {incr round} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
                        -endpoint_path_count 1] {
      set path_pins [[$path_end path] pins]
      set end_cell [get_cells -quiet -of_objects [lindex $path_pins end]]
      if {$end_cell ne ""} {
        set key [get_full_name $end_cell]
        if {[dict exists $original $key]} {
          replace_cell {*}[dict get $original $key]
          dict unset original $key
          incr restored
        }
      }
      set on_path [dict create]
      foreach pin $path_pins {
        dict set on_path [get_full_name $pin] 1
      }
      foreach pin $path_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
          if {[dict exists $on_path [get_full_name $load]]} continue
          set cell [get_cells -quiet -of_objects $load]
          if {$cell eq ""} continue
          set key [get_full_name $cell]
          if {[dict exists $original $key]} {
            replace_cell {*}[dict get $original $key]
            dict unset original $key
            incr restored
          }
        }
      }
    }
    puts "power_recovery: round $round took back $restored swaps beside hold paths"
    if {$restored == 0} break
  }
}

# Swap cells one flavour up, SLVT to LVT and then LVT to RVT, wherever every path through the cell keeps the margin
# The flavours of a cell share their LEF geometry, so no cell moves and no wire changes. The clock tree, its gates,
# the spares and the cells under dont_touch keep their flavour. The flip-flops go first, then the logic, each from
# the most slack down, and a swap that leaves a path through the cell under the margin is taken back.
proc power_recovery {margin hold_margin} {
  set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_target [expr {min($start_hold, $hold_margin)}]
  # A flip-flop keeps its flavour unless its paths keep 1 ps more, since the ECO's session read the worst hold ends
  # of run R up to 0.81 ps better than sign-off, and the swap is judged in that session
  set register_hold_target [expr {$hold_target + 1.0}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set original [dict create]
  if {[info exists ::env(ECO_PORT_CORNERS)] && $::env(ECO_PORT_CORNERS) ne ""} {
    set port_cells [dict create]
    puts "power_recovery: the port budgets count from each corner's own register, so the cells on port paths are judged"
  } else {
    set port_cells [power_recovery_port_cells]
    puts "power_recovery: [dict size $port_cells] cells on port paths keep their flavour"
  }
  foreach {from to} {SL L L R} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem]} continue
      if {[regexp {^(clk|spare_)} $name] || [regexp {^(ICG|TAP|FILL|DECAP|TIE)} $master]} continue
      if {[$inst isDoNotTouch] || [$db findMaster $stem$to] eq "NULL" || [power_recovery_on_clock $inst]} continue
      if {[dict exists $port_cells [string map {\\ {}} $name]]} continue
      lappend candidates [list $name [power_recovery_slack $name] $master $stem$to]
    }
    set swapped 0
    set registers {}
    set logic {}
    foreach candidate $candidates {
      if {[string match SDF* [lindex $candidate 2]]} {
        lappend registers $candidate
      } else {
        lappend logic $candidate
      }
    }
    foreach candidate [concat [lsort -real -decreasing -index 1 $registers] [lsort -real -decreasing -index 1 $logic]] {
      lassign $candidate name slack master target
      if {$slack < $margin} continue
      replace_cell $name $target
      if {[power_recovery_slack $name] < $margin || ([string match SDF* $master] &&
                                                     [power_recovery_hold_slack $name] < $register_hold_target)} {
        replace_cell $name $master
      } else {
        set key [string map {\\ {}} $name]
        if {![dict exists $original $key]} { dict set original $key [list $name $master] }
        incr swapped
      }
    }
    puts "power_recovery: $swapped of [llength $candidates] cells from $from to $to"
  }

  power_recovery_take_back $margin original $start_slack
  power_recovery_hold $hold_target original
  puts "power_recovery: [dict size $original] cells keep a higher threshold voltage"
}

# Size flip-flops down to SDFHx1 wherever every path through them keeps the margin
# Setup repair behind the clock tree sizes flip-flops up on paths that met as well, and a flip-flop of size 2 draws
# about 0.9 uW more than one of size 1 at the peak workload. The smaller cell is narrower and keeps its origin, so it
# stays legal, and its pins differ, so this runs before the nets are routed in detail.
proc register_size_recovery {margin hold_margin} {
  set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_target [expr {min($start_hold, $hold_margin)}]
  set register_hold_target [expr {$hold_target + 1.0}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[info exists ::env(ECO_PORT_CORNERS)] && $::env(ECO_PORT_CORNERS) ne ""} {
    set port_cells [dict create]
  } else {
    set port_cells [power_recovery_port_cells]
  }

  # List the larger flip-flops off the ports' paths, most slack first
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^SDFHx[234](_ASAP7_75t_(R|L|SL))$} $master -> suffix]} continue
    if {[regexp {^spare_} $name] || [$inst isDoNotTouch] || [$db findMaster SDFHx1$suffix] eq "NULL"} continue
    if {[dict exists $port_cells [string map {\\ {}} $name]]} continue
    lappend candidates [list $name [power_recovery_slack $name] $master SDFHx1$suffix]
  }

  # Size each down, and keep it where its paths keep the margins
  set original [dict create]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slack master target
    if {$slack < $margin} continue
    replace_cell $name $target
    if {[power_recovery_slack $name] < $margin || [power_recovery_hold_slack $name] < $register_hold_target} {
      replace_cell $name $master
    } else {
      dict set original [string map {\\ {}} $name] [list $name $master]
    }
  }
  puts "register_size_recovery: [dict size $original] of [llength $candidates] flip-flops sized down"

  power_recovery_take_back $margin original $start_slack
  power_recovery_hold $hold_target original
  puts "register_size_recovery: [dict size $original] flip-flops keep size 1"
}
