# Synthesis of bislig_sce

lassign $argv file_list lanes netlist threads constraints
set out_dir [file dirname $netlist]
set_thread_count $threads
puts "synth: LANES=$lanes, $threads threads, $constraints, writing $netlist"

# Read the slow corner, LVT first, then the SRAM views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty [lmap macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { file join $lib_dir $macro.lib }]

# Bar the platform's cells, and every flip-flop that has no scan twin or is not LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4_* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Read the RTL
set sources {}
set list_dir [file dirname $file_list]
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set word [string trim [regsub {(//|#).*} $line {}]]
  if {$word eq ""} continue
  if {[file pathtype $word] eq "relative" && ![file exists $word]} { set word [file join $list_dir $word] }
  lappend sources $word
}
close $list_file
read_rtl -top bislig_sce -parameter LANES=$lanes {*}$sources

# Name the resets
set_reset_inputs {rst_n reg_rst_n}

# Keep every register as written and in its own polarity, so that sign-off pairs each with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
# A grade's mode file sources the shared constraints from the folder above its own, which read_sdc must be let read
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file join [file dirname $constraints] ..]] $constraints

# Count the port budgets from the registers' clock edge, as the constraints do once the tree is built
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also one that is always open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Price leakage at five times the default, which keeps SLVT well under the limit of 28% of cells, so that timing
# repair in layout has room to swap cells to SLVT.
set_layout_estimate -figures {leak_price 0.2}

# Build, leaving out the rewrites that are hardest to prove, so that the equivalence check can answer
puts "synth: building"
synthesize -effort high -provable -stages $out_dir/stages
write_netlist $netlist
puts "synth: wrote $netlist"

# Report the tool's own figures
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -path_count 1000000 -format end > $out_dir/endpoints.txt

# Count cells by kind and threshold voltage
set count [dict create all 0 buffers 0 ties 0 inverters 0 registers 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set kind [expr {[string match fakeram* $master] ? "macros" : "cells"}]
  dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
  dict incr count all
  switch -glob $master {
    fakeram* { dict incr count macros; continue }
    BUF* - HB* { dict incr count buffers }
    TIE* { dict incr count ties }
    INV* { dict incr count inverters }
    DFF* { dict incr count registers }
    ICG* { dict incr count clock_gates }
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  dict incr count [dict get {L LVT R RVT SL SLVT} $flavour]
}
set cells [expr {[dict get $count all] - [dict get $count macros]}]
set logic [expr {$cells - [dict get $count buffers] - [dict get $count ties]}]
set summary [open $out_dir/summary.txt w]
puts $summary "LANES $lanes"
puts $summary "cells $cells (macros aside)"
puts $summary "logic_cells $logic (buffers and ties aside)"
foreach kind {buffers ties inverters registers clock_gates macros} { puts $summary "$kind [dict get $count $kind]" }
puts $summary [format "area %.1f um2 of cells and %.1f um2 of macros" [dict get $area cells] [dict get $area macros]]
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%s %d (%.1f%%)" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}

# Sort the endpoints into units by their first instance name, and give each unit's worst
set worst {}
set endpoint_file [open $out_dir/endpoints.txt]
foreach line [split [read $endpoint_file] "\n"] {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack start]} continue
  set unit [regsub {\[[0-9]+\]$} [lindex [split $endpoint .] 0] {}]
  if {![string match *.* $endpoint]} { set unit top }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $endpoint]
  }
}
close $endpoint_file
puts $summary "worst setup slack by unit (ps, ideal clocks, before repair)"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start endpoint
  puts $summary [format "  %-16s %9.1f  %s -> %s" $unit $slack $start $endpoint]
}
close $summary
puts "synth: [dict get $count all] cells, summary in $out_dir/summary.txt"
