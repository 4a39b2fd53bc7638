# Layout flow, functional clocks with scan_en free

# Clocks
set core_period 680
set register_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set crossing_bound $core_period

# Leave scan_en free, so that repair also sees the shift paths and scan_en's own paths, which the scan_shift mode
# times.

source [file join [file dirname [info script]] common.sdc]
