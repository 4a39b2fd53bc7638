# Scan shift mode

# Clocks
set core_period 5000
set register_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Hold scan_en high, because this mode times the chains while they shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
