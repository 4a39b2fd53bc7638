# Clock tree setup

# Price clock wires as M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Release the accumulator write regions
# The write registers are placed by now. The tree's and repair's buffers join no region, and the detailed placer
# keeps them out of one, so the regions would push the leaf buffers of these registers to the channel ends.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  if {[string match u_acc_*_write [$region getName]]} {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "cts_setup: $released accumulator write regions released"
