# Timing views for integration

# Clocks
set core_period 680
set register_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set crossing_bound $core_period

# Leave scan_en free, so that the views carry the arcs of the scan ports as well as the functional ones.

# Take the shared constraints without their port drive
# Every set_driving_cell line is skipped, because the view writer counts the clock port's driver into every arc,
# and the SoC times its own drivers against the view.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] common.sdc]
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
