# Simulation runs of the project's own checks, by Poppy

FLOW_HOME           ?= /opt/orfs/flow
POPPY               ?= poppy
SIM_THREADS         ?= $(THREADS)
SIM_OPTIONS         := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# The RTL instantiates the kit's clock gate, so its model and the primitives that it uses are read in place.
SIM_KIT_DIR         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_CELLS       := $(SIM_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_KIT_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_MACRO_MODELS    ?= sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

# Netlists run on the kit's cell models without their timing, from an unknown state
SIM_NETLIST_OPTIONS := $(SIM_OPTIONS) -nospecify

# Scan shift: $(call sim_scan,CELL_LIST,CHAIN_ARGUMENTS,LOG,BUILD_DIR)
# Shifting toggles about half the flip-flops every cycle. The four-state run of the placed netlist then slowed from
# 0.05 s to over 30 s a cycle, and to 15 GB, once the shifted data reached the datapath. The shift is therefore run
# in two states by Poppy's Verilator mode, with every flip-flop starting at a random value, which a shift allows.
SIM_VERILATE_OPTIONS := --binary --timing -j $(SIM_THREADS) -Wno-fatal --x-initial unique --x-assign unique
sim_scan = ( $(POPPY) verilate $(SIM_VERILATE_OPTIONS) --Mdir $(4) --top-module scan_tb -f $(1) \
  tests/scan/scan_tb.sv && $(4)/Vscan_tb +verilator+rand+reset+2 +verilator+seed+1 $$(cat $(2)) ) > $(3) 2>&1

# Known state after reset on RTL: $(call sim_xcheck_rtl,FILE_LIST,LOG)
sim_xcheck_rtl = $(POPPY) sim $(SIM_OPTIONS) --top xcheck_tb -f $(1) $(SIM_MACRO_MODELS) $(SIM_KIT_CELLS) \
  tests/xcheck/xcheck_tb.sv > $(2) 2>&1

# Known state after reset on a netlist: $(call sim_xcheck_netlist,CELL_LIST,LOG)
sim_xcheck_netlist = $(POPPY) sim $(SIM_NETLIST_OPTIONS) --top xcheck_tb -f $(1) tests/xcheck/xcheck_tb.sv > $(2) 2>&1
