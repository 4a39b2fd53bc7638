# Bislig-SCE sign-off limits, 1.55 GHz speed grade
# The same block as the 1.47 GHz grade, signed off at a 0.645 ns core clock.
# Every other limit is the 1.47 GHz grade's.

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 78,000 cells, as for the 1.47 GHz grade
cells = 156000

[limits]
# 3% at 1.25 times peak-workload power is 2.4% at the workload's own power, since static drop scales with current.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR: the specification's estimates at 1.47 GHz, scaled by 1.55 / 1.47 and rounded up
[power.macro_mw]
fakeram_256x128 = 2.64
fakeram7_64x256 = 2.64
fakeram_256x64 = 1.59

# Core clock, 1.55 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.020]

# Register port clock, 250 MHz
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Scan shift, 200 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Load and result streams: the SoC's budget of 300 ps outside the block does not change with the grade
[[timing.port]]
name = ["load_*", "result_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports, a fifth of the period of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Compute cycles of the peak workload against one pair every ceil(16/lanes) cycles
[[goal]]
figure = "pair_rate_ratio"
value = "bench_cycles / (bench_pairs * bench_pair_cycles)"
max = 1.05

# The 1.47 GHz grade's outline, so that either grade fits the same place in the SoC: 325.62 x 217.08 um
[[goal]]
figure = "die_area_um2"
min = 70680
max = 70690
