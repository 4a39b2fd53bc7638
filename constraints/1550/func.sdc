# Functional mode of the 1.55 GHz grade

# Clocks
set core_period 645
set register_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set crossing_bound $core_period

# Hold scan_en low, because no shift takes place in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. common.sdc]
