# Sign-off of the compact derivative
# The derivative is the 1.47 GHz block of bislig_sce.toml on a smaller outline, whose entries and reasons this file
# repeats; only its limits, bumps and build folder differ.

include = ["signoff/bislig_sce_compact.limits.toml", "signoff/bumps_compact.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/compact/layout/results/asap7/bislig_sce/eco"

[files]
synth = "build/compact/synth/bislig_sce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Project models with a replacing write, since the kit's OR a write into the old word.
# The views carry no power tables, so each macro counts exactly the estimate of power.macro_mw.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { slow = "build/compact/views/fakeram_256x128.lib", typical = "build/compact/views/fakeram_256x128.lib", fast = "build/compact/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
lib = { slow = "build/compact/views/fakeram_256x64.lib", typical = "build/compact/views/fakeram_256x64.lib", fast = "build/compact/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib = { slow = "build/compact/views/fakeram7_64x256.lib", typical = "build/compact/views/fakeram7_64x256.lib", fast = "build/compact/views/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

# Power at the peak workload, at most 126.0 mW with the SRAM estimates, the 1.47 GHz grade's goal (132.1 mW in run C14)
[[goal]]
figure = "power_mw"
max = 126.0

[power]
mode = "func"
workload = "test=workload"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"

# Reset pins, each sampled by a two-stage synchroniser in both clock domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins; u_core_reset and u_reg_core_reset sample rst_n, and u_reg_reset samples reg_rst_n"

# Reset pins in the scan_shift mode, where scan_en is free and capture cycles sample them
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "with scan_en at 0 between shifts, the same four synchronisers sample both reset pins as in func"

# Register write data above bit 10
[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 10, so synthesis drops the holding bits; the port keeps the 32-bit width of the SoC's register bus"

# Register request, from reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle"]
reason = "the request toggle flips once per access and is held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*"]
reason = "held from the take until the acknowledge; the core loads them on the synchronised request toggle"

# Acknowledge and read data, from clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_toggle", "u_reg_port.core_ready"]
reason = "the acknowledge toggle flips once per access; core_ready is a level that changes only at a reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata*"]
reason = "held from the acknowledge toggle until the next access; reg_rdata loads on the synchronised toggle"

# Faults of the project's own checks
# Each build damages the copy's own files in place, by paths relative to the root, so the real build stays clean.
[[fault]]
name = "broken_chain"
build = "python3 tests/faults/make_fault.py broken-chain $layout/6_final.v $layout/6_final.v"
command = "make --no-print-directory GRADE=compact check-scan THREADS=2"
says = "chain 5 broken after"
needs = ["$layout/6_final.v"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/make_fault.py scan-enable $layout/6_final.v $layout/6_final.v"
command = "make --no-print-directory GRADE=compact check-scan THREADS=2"
says = "chain 5 shows no shift of the pattern"
needs = ["$layout/6_final.v"]

[[fault]]
name = "unreset_control_flop"
build = "python3 tests/faults/make_fault.py rtl-reset rtl/files.f build/compact/checks/faults/rtl && cp build/compact/checks/faults/rtl/drain.sv rtl/drain.sv"
command = "make --no-print-directory GRADE=compact check-xcheck-rtl THREADS=2"
says = "result_valid is x at"

[[fault]]
name = "unreset_netlist_flop"
build = "python3 tests/faults/make_fault.py netlist-reset $layout/6_final.v $layout/6_final.v"
command = "make --no-print-directory GRADE=compact check-xcheck-netlist THREADS=2"
says = "result_valid is x at"
needs = ["$layout/6_final.v"]

# The copy holds no sign-off run's parasitics, so the clock check reads the flow's own extraction of the same views.
[[fault]]
name = "clock_skew"
build = "cat tests/faults/clock_load.sdc >> constraints/func.sdc"
command = "make --no-print-directory GRADE=compact check-clock-corner CORNER=SS THREADS=2 FINAL_SPEF_SS=$layout/6_final_slow.spef"
says = "ps over 60 ps across"
needs = ["$layout/6_final.v", "$layout/6_final_slow.spef"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/make_fault.py slvt $layout/6_final.v $layout/6_final.v"
command = "make --no-print-directory GRADE=compact check-slvt"
says = "FAIL slvt share:"
needs = ["$layout/6_final.v"]

[[fault]]
name = "misplaced_floorplan"
build = "python3 tests/faults/make_fault.py edits tests/cases/floorplan_misplaced.txt build/compact/layout"
command = "make --no-print-directory GRADE=compact layout-check"
says = "check_floorplan: 2 checks failed"
needs = ["build/compact/layout/results/asap7/bislig_sce/base/3_place.def"]

[[fault]]
name = "flow_faults"
build = "python3 tests/faults/make_fault.py edits tests/cases/flow_faults.txt build/compact/layout"
command = "make --no-print-directory GRADE=compact layout-check-flow CHECK_VARIANT=eco"
says = "check_flow: 8 checks failed: unconstrained, sdc, macros, supply, unrouted, drc, overflow, setup"

[[fault]]
name = "spare_resized"
build = "python3 tests/faults/make_fault.py edits tests/cases/spare_integrity_fault.txt build/compact/layout"
command = "make --no-print-directory GRADE=compact layout-check-spares"
says = "check_spares: FAIL"
needs = ["$layout/6_final.def", "$layout/6_final.v"]

[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/faults/make_fault.py edits tests/cases/spare_reach_fault_compact.txt build/compact/layout"
command = "make --no-print-directory GRADE=compact check-spare-reach"
says = "FAIL spare reach:"
needs = ["$layout/6_final.def"]

# Faults of the tile protocol model, each switched on in the model's constants
# These run only at a release, because the clean model check alone takes about 150 s and needs rumur.
# The search runs on one thread, so that a fault that breaks several properties always reports the same one. On two
# threads tile_r3_core_reset reported "register access with no request" in one release run of run W.
[[fault]]
name = "tile_r3_fault"
build = "sed -i 's/^  R3_FAULT: false;/  R3_FAULT: true;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "request taken twice"
release = true

[[fault]]
name = "tile_reg_reset_clears"
build = "sed -i 's/^  REG_RESET_CLEARS: false;/  REG_RESET_CLEARS: true;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "request taken twice"
release = true

[[fault]]
name = "tile_r3_core_reset"
build = "sed -i -e 's/^  R3_FAULT: false;/  R3_FAULT: true;/' -e 's/^  PULSE_REG_RST_N: true;/  PULSE_REG_RST_N: false;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "handshake in step after every reset"
release = true

[[fault]]
name = "tile_r4_fault"
build = "sed -i 's/^  R4_FAULT: false;/  R4_FAULT: true;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "header where a data beat was expected"
release = true

[[fault]]
name = "tile_reset_return_data"
build = "sed -i 's/^  RESET_RETURN_DATA: false;/  RESET_RETURN_DATA: true;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "read returned the wrong data"
release = true

[[fault]]
name = "tile_start_with_header"
build = "sed -i 's/^  HEADER_KEEPS_READY: false;/  HEADER_KEEPS_READY: true;/' murphi/tile_protocol.m"
command = "make --no-print-directory GRADE=compact model MODEL_CONFIGS=tile MODEL_THREADS=1"
says = "data beat taken outside the load phase"
release = true
