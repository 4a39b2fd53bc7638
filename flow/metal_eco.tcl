# Metal-only ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set change_file $::env(ECO_CHANGE)
puts "metal_eco: base $::env(ECO_BASE), change $change_file"

# Stop on a change that the stage must not make
proc refuse {line message} {
  puts "FAIL metal_eco: [file tail $::change_file] line $line refused: $message"
  exit 1
}

# Lift dont_touch from a cell or net that the change edits, and note it to be set again once the edits are in
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
set released {}

proc is_spare {name} {
  return [regexp {^spare_[0-9]{2}_[a-z][a-z0-9]*_[0-9]+$} $name]
}

proc is_tie_net {net} {
  return [regexp {^spare_[0-9]{2}_(hi|lo)$} [$net getName]]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Find INSTANCE/PIN, split at the last slash
proc find_pin {line word} {
  set cut [string last / $word]
  if {$cut < 1} { refuse $line "'$word' is not INSTANCE/PIN" }
  set inst_name [string range $word 0 [expr {$cut - 1}]]
  set pin_name [string range $word [expr {$cut + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { refuse $line "no instance $inst_name in the base" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { refuse $line "[[$inst getMaster] getName] has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { refuse $line "$word is a supply pin" }
  return $iterm
}

# Note every cell as placed in the base
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "metal_eco: [dict size $cells] cells in the base"

# Read the change file
set commands {}
set handle [open $change_file]
set number 0
foreach text [split [read $handle] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $text {}]]
  if {[llength $words]} { lappend commands [list $number {*}$words] }
}
close $handle
if {![llength $commands]} { refuse $number "the change file holds no change" }

# Apply the declarations first, then the cuts and joins in the order written
# A spare input that joins a net leaves its tie net. Any other pin that is on a net must be cut first, so that no
# connection of the base is lost unwritten.
global_route -start_incremental
set used {}
set new_nets {}
set changed {}
set declarations [lsearch -all -inline -regexp $commands {^\d+ (use|net)( |$)}]
set edits [lsearch -all -inline -not -regexp $commands {^\d+ (use|net)( |$)}]
foreach command [concat $declarations $edits] {
  set words [lassign $command line keyword]
  switch -- $keyword {
    use {
      if {[llength $words] != 1} { refuse $line "use takes one instance" }
      set name [lindex $words 0]
      if {![is_spare $name]} { refuse $line "$name is not a spare instance (spare_NN_KIND_N)" }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { refuse $line "no spare $name in the base" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $net] || [is_tie_net $net]} continue
        refuse $line "$name is no longer spare: [[$iterm getMTerm] getName] is on [$net getName]"
      }
      dict set used $name $inst
    }
    net {
      if {[llength $words] != 1} { refuse $line "net takes one name" }
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} { refuse $line "net $name is in the base already" }
      set net [odb::dbNet_create $block $name]
      dict set new_nets $name $net
      dict set changed $name $net
    }
    cut {
      if {[llength $words] != 1} { refuse $line "cut takes one INSTANCE/PIN" }
      set iterm [find_pin $line [lindex $words 0]]
      set net [$iterm getNet]
      if {$net eq "NULL"} { refuse $line "[lindex $words 0] is on no net" }
      dict set changed [$net getName] $net
      release [$iterm getInst]
      release $net
      $iterm disconnect
      puts "metal_eco: cut [lindex $words 0] from [$net getName]"
    }
    join {
      if {[llength $words] != 2} { refuse $line "join takes INSTANCE/PIN and a net" }
      lassign $words pin_word net_name
      set iterm [find_pin $line $pin_word]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { refuse $line "no net $net_name: declare a new one with 'net'" }
      if {[is_supply $net]} { refuse $line "$net_name is a supply net" }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[is_spare $inst_name] && ![dict exists $used $inst_name]} {
        refuse $line "$inst_name is joined but not named by 'use'"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {![is_spare $inst_name] || ![is_tie_net $old]} {
          refuse $line "$pin_word is on [$old getName]: cut it first"
        }
        dict set changed [$old getName] $old
        release $inst
        release $old
        $iterm disconnect
      }
      release $inst
      release $net
      $iterm connect $net
      dict set changed $net_name $net
      puts "metal_eco: joined $pin_word to $net_name"
    }
    add - insert - create - remove - delete - move - place - swap - replace - size - resize - upsize - downsize {
      refuse $line "'$keyword' would add, remove, move or resize a cell, and a metal-only ECO changes wires alone"
    }
    default {
      refuse $line "unknown change '$keyword' (use, net, join or cut)"
    }
  }
}

foreach object $released {
  $object setDoNotTouch 1
}

# Check the cells against the base
if {[llength [$block getInsts]] != [dict size $cells]} {
  refuse $number "the cell count changed from [dict size $cells] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    refuse $number "cell $name differs from the base"
  }
}

# Check every changed net for one driver, and every used spare for inputs on nets
set driven {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 && ($loads > 0 || [dict exists $new_nets $name])} {
    refuse $number "net $name has $drivers drivers"
  }
  if {$loads == 0} { puts "metal_eco: note: net $name is left without loads" }
  if {$drivers == 1 && $loads > 0} { lappend driven $name }
}
dict for {name inst} $used {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      refuse $number "$name/[$mterm getName] is left open"
    }
  }
}
puts "metal_eco: [dict size $used] spares used, [dict size $changed] nets changed"

# Take the wires off the changed nets and route them again
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set handle [open $::env(RESULTS_DIR)/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

# Time the paths through the changed nets on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_metal_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_metal_eco.spef
}
set paths $::env(REPORTS_DIR)/6_metal_eco_paths.rpt
file delete $paths
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    foreach name $driven {
      report_checks -path_delay $side -scenes $corner -through [get_nets [list $name]] \
        -fields {slew capacitance fanout} >> $paths
    }
  }
}
puts "metal_eco: paths through the changed nets in $paths"
report_worst_slack -max
report_worst_slack -min
