# Scan shift mode of the 1.55 GHz grade

# Clocks
set core_period 5000
set register_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Bound the crossings and resets by the functional core period
set crossing_bound 645

# scan_en is left free, so that this mode times the shift paths, the capture paths at the shift clock, and scan_en's
# own rise and fall at the SE pins of every scan flip-flop and clock gate.

source [file join [file dirname [info script]] .. common.sdc]
