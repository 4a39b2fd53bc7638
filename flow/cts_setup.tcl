# Clock tree setup

# Price clock wires as M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Release the accumulator write regions and the units' regions
# The write registers and the units are placed by now. The tree's and repair's buffers join no region, and the
# detailed placer keeps them out of one, so the regions would push the leaf buffers of these registers to the
# channel ends, and those of the lanes to the edges of their region.
set block [ord::get_db_block]
set unit_regions {}
if {[info exists ::env(UNIT_REGIONS)]} {
  foreach {name patterns box} $::env(UNIT_REGIONS) { lappend unit_regions $name }
}
set released 0
foreach region [$block getRegions] {
  if {[string match u_acc_*_write [$region getName]] || [$region getName] in $unit_regions} {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "cts_setup: $released accumulator write and unit regions released"

# Swap the clock gates to the tree's threshold voltage, where a grade asks for it
# The RTL instantiates RVT gates. An LVT gate takes its enable later, which the stream ports' enables need at 0.645 ns.
if {[info exists ::env(CLOCK_GATE_VT)] && $::env(CLOCK_GATE_VT) ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+_ASAP7_75t_)R$} $master -> stem]} continue
    set target [[ord::get_db] findMaster $stem$::env(CLOCK_GATE_VT)]
    if {$target eq "NULL"} { utl::error FLW 771 "cts_setup: no master $stem$::env(CLOCK_GATE_VT)" }
    $inst swapMaster $target
    incr swapped
  }
  puts "cts_setup: $swapped clock gates swapped to the $::env(CLOCK_GATE_VT) flavour"
}
