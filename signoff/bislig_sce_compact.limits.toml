# Bislig-SCE sign-off limits, compact derivative
# The 1.47 GHz block on a smaller 3:2 outline at 70% starting utilization.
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

# SRAM power for IR, as the specification estimates it
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x256 = 2.5
fakeram_256x64 = 1.5

# Core clock, 1.47 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680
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

# Load and result streams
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

# Outline: 3:2 at 70% starting utilization by the specification's formula, with the core rounded up to an even
# number of rows as for the 1.47 GHz grade: 748 rows, a core of 302.94 x 201.96 um and a die of 309.42 x 206.28 um,
# 63,827 um2, against 70,685.6 um2 for the 1.47 GHz grade. A smaller outline also meets the goal.
[[goal]]
figure = "die_area_um2"
max = 63830
