include = ["signoff/bislig_sce.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

# The base is the layout's own final views, with spares; give another with -D base=FOLDER.
[vars]
base = "build/layout/results/asap7/bislig_sce/eco"
layout = "build/layout/results/asap7/bislig_sce/metal_eco"

# The reference is the trial's patched RTL, synthesized by make synth-eco.
[files]
synth = "build/eco/trial/synth/bislig_sce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# A metal-only ECO keeps every cell, fill cell, pin and the outline of its base.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
# The changed nets route on M1 to M7, so only the supply layers above them can be held.
layers = ["V7", "M8", "V8", "M9"]
reason = "the trial wires spare cells of the base with metal and vias alone"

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
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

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
