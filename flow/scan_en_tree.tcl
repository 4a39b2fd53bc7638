# Buffer tree of scan_en

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TREE_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Walk the tree from the port through every buffer and inverter
set cells {}
set area 0.0
set sinks [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
      lappend cells [$inst getName]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
      continue
    }
    set kind "[regsub {x[0-9].*$} [$master getName] {}]/[[$iterm getMTerm] getName]"
    dict incr sinks $kind
  }
}

# Report the cells, their area and the sinks by kind
puts "scan_en_tree: $stage, [llength $cells] buffers and inverters, [format %.2f $area] um2"
dict for {kind count} $sinks {
  puts "scan_en_tree: sinks $kind $count"
}
set masters [dict create]
foreach name $cells {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
dict for {master count} $masters {
  puts "scan_en_tree: cells $master $count"
}
