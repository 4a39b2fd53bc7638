# Layout flow, functional clocks with scan_en free

# Clocks
set core_period 680
set register_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Leave scan_en free, so that repair also sees the shift paths, which the scan_shift mode times.

source [file join [file dirname [info script]] common.sdc]

# Scan output gates
# Each scan output is scan_en AND the chain's last register. scan_en is 0 in functional mode, where the gate holds the
# output at 0, and it settles at 1 before a shift starts, so no path from scan_en to a scan output is ever timed by a
# clock edge. Sign-off's modes hold scan_en by case analysis and need no such line.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
