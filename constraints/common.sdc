# Shared constraints for every mode

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% in place of 5%, because their views are typical only. Their setup and hold times grow by
# 10% too.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Load stream
set_input_delay {*}$core_outside -max 300 [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core_outside -max 300 [get_ports load_ready]
set_output_delay {*}$core_outside -min 0 [get_ports load_ready]

# Result stream
set_input_delay {*}$core_outside -max 300 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 300 [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_data[*] result_last}]

# Register port
set_input_delay {*}$register_outside -max 1600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, a fifth of the period of their clock
# scan_en changes only while the clocks run at the shift period, so its budget is a fifth of that period in every mode,
# against both clocks.
set shift_period 5000
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.2 * $core_period}]
set register_scan_delay [expr {0.2 * $register_period}]
set_input_delay {*}$core_outside -max [expr {0.2 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$register_outside -max [expr {0.2 * $shift_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max $register_scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_outside -max $register_scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[16]}]
# Bound every path from scan_en by the shift period, in place of the crossing bounds below, because scan_en reaches
# chain 16 on reg_clk as well as the chains on clk and changes only while both clocks run at the shift period.
set_max_delay $shift_period -from [get_ports scan_en]

# Clock crossings
# Bound every path from clk to reg_clk to one core period, because the clocks are asynchronous and the synchronisers
# and held data behind the crossing are designed for that delay.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop hold from clk to reg_clk, which has no meaning between asynchronous edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound every path from reg_clk to clk to one core period, for the same reason as the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold from reg_clk to clk, which has no meaning between asynchronous edges.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
# Bound both resets to one core period, because each is asynchronous at its pin and enters a synchroniser in both
# domains.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Drop hold from both resets, since they change at any time against either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
