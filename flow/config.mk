# Layout settings of bislig_sce

# Design
export DESIGN_NAME     = bislig_sce
export DESIGN_NICKNAME = bislig_sce
export PLATFORM        = asap7
FLOW_DIR              := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(FLOW_DIR)/..)
export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES       = 8

# Libraries
# LVT comes first, so it gives the flip-flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
MACRO_NAMES            = fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LIBS             = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan outline, written by flow/size_outline.py from the synthesized netlist
OUTLINE_MK            ?= $(FLOW_DIR)/outline.mk
include $(OUTLINE_MK)
export TARGET_UTILIZATION = 63
export OUTLINE_ASPECT     = 1.5

# Routing layers
# M8 and M9 carry only the supply mesh. Clock nets above the leaves, the trunk among them, route on M6 and M7,
# whose wires have 12 ohm/um against 19 to 20 on M4 and M5.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# Scan
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CORE              = 16
export SCAN_SYNC_FIRST_STAGE         = *first_stage*
export SCAN_OUT_GATE                 = AND2x2_ASAP7_75t_L
export SCAN_CHAIN_FILE               = $(RESULTS_DIR)/scan_chains.txt

# Macros
# A channel on the pin side holds the wrapper registers beside the SRAM and about five hold cells on each input:
#   256x128  267 SDFHx1 (0.365 um2) + 5 x 138 inputs x BUFx2 (0.073 um2) = 148 um2 along 84.0 um
#   256x64   139 SDFHx1 + 5 x 74 inputs x BUFx2                          =  78 um2 along 42.0 um
#   64x256   521 SDFHx1 + 5 x 264 inputs x BUFx2                         = 286 um2 along 46.8 um
# That is 1.8, 1.9 and 6.1 um of full rows. Cells may fill a third of a channel, and the rest is left to the pins'
# escape on M4 and the router, so 5.4 um plus the halo. Two spare clusters of 4.0 um2 in each channel of 84 um add
# 0.1 um of full rows to it. The weight channel opens into the lane region and may fill to 60%, 10.2 um plus the
# halo. Its first 4.32 um, two fifths of it, are kept free in global placement for the pins.
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/macro_place_units.tcl
export MACRO_PLACEMENT_BASE_TCL = $(FLOW_DIR)/macro_place.tcl
# Units held in regions during global placement (name, instance patterns, box x0 y0 x1 y1 in um)
# Cells without a unit name join the region that holds most cells on their nets, and the regions are released before
# the clock tree, so that its leaf buffers may stand among the registers. Placed freely, in run R, lanes 1, 3 and 4
# spread west of the weight column and the drain's control into the west band, about 270 um from the result port.
# - lanes: the centre, from the weight channel's east edge (133.58 + 11.88 um) to the accumulator channel.
# - register_port: the register port, the configuration registers and the reset synchronizers, beside their pins.
# - drain_control: at the east edge beside the result registers, since result_ready reaches the drain's data gate
#   within the cycle; a trial without this region placed it west and missed that enable by 66 ps.
export UNIT_REGIONS             = lanes {g_lane*} {145.46 2.16 183.00 214.92} \
                                   register_port {u_reg_port.* u_csr.* u_core_reset.* u_reg_reset.* \
                                   u_reg_core_reset.*} {3.24 96.00 30.00 130.00} \
                                   drain_control {u_drain.active* u_drain.voxels_left* u_drain.reads_left* \
                                   u_drain.wait_count* u_drain.acc_addr* u_drain.read_voxel* u_drain.acc_ce*} \
                                   {270.00 88.00 320.00 128.00}
# Pins
# The units' regions move the placement, which the pin placer would follow. The grade keeps run R's pins, which
# flow/pin_plan.txt (make pin-plan, from run R's final DEF) fixes on their layers and rectangles before it runs.
export PIN_PLAN              = $(FLOW_DIR)/pin_plan.txt
export MACRO_HALO            = 1.08
export MACRO_ROWS_HALO_X     = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y     = $(MACRO_HALO)
export MACRO_CHANNEL         = 6.48
export MACRO_CHANNEL_WEIGHT  = 11.88
export MACRO_CHANNEL_WEIGHT_FREE = 4.32
export MACRO_STACK_GAP       = 1.08
export MACRO_WEST_ROWS       = 14.04

# Pins
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_PINS_ARGS       = -min_distance 0.384 -corner_avoidance 4

# Power grid
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/pdn_check.tcl
export BUMP_PITCH            = 50
export BUMP_OFFSET           = 25
export BUMP_PAD              = 16
export MESH_PITCH            = 6.25
export MESH_WIDTH            = 1.6

# Power pricing
# From the floorplan on, placement and every repair price power: the slack beyond a repair's target goes to area and
# power, and the registers' clock pins are priced by their clock, so that placement lines the registers up for their
# leaves. The database keeps the setting for the later stages and the ECO (the tools/ hook that POWER_PRICING_TCL
# names). Without it, run U drew 126.42 mW at the peak workload against the goal of 126.0 mW; with it, run W drew
# 124.97 mW from the same netlist, 0.53 mW less in the clock tree and 0.6 mW less in the logic.
export POWER_PRICING          = 1

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export SKIP_REPORT_METRICS    = 1

# Spare cells
# flow/spare_plan.py derives the clusters from the floorplan's row spans and writes them with their mix: 60 clusters
# of 4.04 um2, 242 um2 in all, 0.36% of the core's 67,900 um2 on top of the 63% that sized the outline.
export SPARE_PLAN             = $(FLOW_DIR)/spare_plan.txt

# Clock tree
# LVT buffers only, since RVT would take the tree past 380 ps. The SDC is read again behind the tree, so that the
# port budgets count from its mean arrival. It leaves scan_en free, so that the shift paths get hold repair too.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC             = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export SCAN_ORDER_TCL         = $(FLOW_DIR)/scan_order.tcl
export CLOCK_TRUNK_LEVELS     = 3
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L
# Leaves of the tree
# A leaf drives up to 32 registers at a slew of 55 ps, against 16.7 on average at the default 37.5 ps, which takes a
# quarter of the leaf buffers out. A register's clock pin draws about 3% more at 55 ps.
export CTS_LEAF_ARGS          = -max_slew 55 -sink_clustering_size 32
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_ARGS) \
                                $(CTS_LEAF_ARGS)

# Timing repair
# Hold is repaired behind the tree with a margin of 10 ps, in the SDC's unit, for the wires still to come, and behind
# the global routes with 5 ps. Neither pads an end beyond its margin: the ECO on the extracted wires finishes.
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL       = $(FLOW_DIR)/route_setup.tcl
export ROUTE_ADJUSTMENT           = 0.25
export ROUTE_ADJUSTMENT_M4        = 0.15
export ROUTE_ADJUSTMENT_M6        = 0.10
export ROUTE_HOLD_SLACK_MARGIN    = 5
export POST_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/route_again.tcl

# Flip-flop sizes
# Setup repair behind the tree and the global routes sizes flip-flops up on paths that met as well: a first run of
# release 1.7 ended with 2,952 of 18,183 above size 1, against 710 in run Qt, and drew 1.1 mW more. Before detailed
# routing, each flip-flop above size 1 goes down to it wherever every path through it keeps the power recovery's setup
# margin on the global routes. The same pass over the logic left up to -6.8 ps on neighbouring paths and took every
# change back, as in release 1.5's trial.
export REGISTER_SIZE_MARGIN   = 11

# Extraction
# The checks of the routed design, the final views and the ECO take their parasitics from OpenROAD's extraction of
# the design's DEF, as sign-off does: the kit's rules, its first model, and the cut resistances of the kit's
# setRC.tcl in ohms, with V9 taking V8's.
export EXTRACTION_EXE       ?= openroad
export EXTRACTION_LEFS       = $(SC_LEF) $(ADDITIONAL_LEFS)
export EXTRACTION_CUT_OHMS   = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Final views
# The final report times each of sign-off's modes on the final views' parasitics.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_views.tcl
export MODE_SDC_FILES        = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/scan_shift.sdc

# ECO on the routed design
# The hold margin comes from make layout-correlation on run L's final views. Timed on sign-off's extraction, the flow
# read none of sign-off's 100 worst hold ends at FF and at SS more than 0.16 ps better than sign-off. Routing the
# nets that run L's ECO had touched took another 0.12 ps off the hold slack that its repair had reached. Both are
# covered, and 2 ps of hold slack is kept at sign-off, so 0.16 + 0.12 + 2 = 2.28 ps, rounded up to 2.5 ps.
# The ECO reads the constraints again behind the routed trees. On run R the flow then read no worst hold end of either
# mode more than 0.81 ps better than sign-off.
# Setup is repaired to 10 ps, the grade's aim at SS beyond the uncertainty. With the leaves of release 1.5 the routed
# design kept a port path into the loader's beat gate at +0.5 ps, which a margin of 0 left as it was.
export ECO_SETUP_SLACK_MARGIN = 10
export ECO_HOLD_SLACK_MARGIN  = 2.5
# A setup corner and a hold corner (slow fast) make the ECO count the -max port budgets from the register nearest the
# mean arrival of the first and the -min budgets from the one nearest the mean of the second, as sign-off does at each
# corner, and the power recovery then judges the ports' cells too. Empty keeps at_mean_arrival's one register for both
# corners, and the recovery leaves those cells as they are.
export ECO_PORT_CORNERS       =

# Power recovery
# Behind the ECO, each cell off the clock tree takes the next higher threshold voltage wherever every path through it
# keeps this much setup slack at SS. Leakage is a small share at the typical corner, but an SLVT cell draws 20 to 30%
# more internal energy than its LVT twin, and an LVT cell about 6% more than its RVT twin. A flip-flop keeps 1 ps of hold
# beyond the ECO's margin too, and the cells on the ports' paths keep their flavour (flow/power_recovery.tcl).
export POWER_RECOVERY_MARGIN  = 11

# Speed grade
# The build names a grade's own settings file as GRADE_SETTINGS, and its definitions replace those above.
include $(GRADE_SETTINGS)
