# Settings of the compact derivative: the 1.47 GHz block on a 3:2 outline at 70% starting utilization

# Build
GRADE_BUILD        = build/compact
GRADE_SIGNOFF      = signoff/bislig_sce_compact.toml
GRADE_CONSTRAINTS  = constraints
GRADE_OUTLINE      = flow/outline_compact.mk
GRADE_BUMP_TABLE   = flow/bumps_compact.csv
GRADE_BUMP_SOURCES = signoff/bumps_compact.toml
GRADE_SPARE_PLAN   = flow/spare_plan_compact.txt

# Floorplan
# flow/size_outline.py sizes the outline at 70% of the first synthesis's cells and macros, 748 rows, a core of
# 302.94 x 201.96 um. The macro columns keep their widths and channels, which follow from each macro's pins, so the
# 16.2 um that the core loses in width come out of the rows west of the map banks and out of the lane region.
export TARGET_UTILIZATION = 70
export MACRO_WEST_ROWS    = 10.80

# The four weight SRAMs fill 187.2 um of the 201.96 um core, and all that the lanes exchange with the west crosses
# their column in the gap between the two stacks. With 1.08 um between stacked macros, rounded up to the pin grid,
# that gap was 7.2 um, and the global routes of run C3 kept two gcell edges over capacity in it. Stacked without a
# gap, it is 11.52 um. Macros back to back keep 1.08 um, since the M4 shapes along the edges of the map and feature
# macros broke the spacing rule where they touched (run C4).
export MACRO_STACK_GAP    = 0
export MACRO_BACK_GAP     = 1.08

# Macro columns and units' regions
# The eight lanes with the logic between their registers take about 6,000 um2 of cells (6,083 um2 in the lane region
# of run Qt, 76% of its rows). Release 1.4 left the derivative 24.73 um of rows between the weight channel and the
# first accumulator channel, which would have held them at 120%. The accumulator channels narrow from 6.48 um to
# 4.32 um, a strip of 2.16 um between the keep-outs for each bank's 138 write registers and their drivers, and give
# the lanes 12.96 um back, 36.46 um of rows. Channels of 4.86 um (run C22) left the lanes too dense for setup.
export MACRO_CHANNEL_ACC        = 4.32
# The units stand where the data flow has them, held in regions in global placement (flow/macro_place_units.tcl, on
# top of the weight SRAMs' regions of flow/macro_place_compact.tcl) and released before the tree:
# - lanes: from the weight SRAMs' register regions (130.34 + 1.08 + 11.88) to the first accumulator channel;
# - register_port: the register port, the configuration registers and the reset synchronizers, in the band's west
#   end beside their pins (y 94 to 108 um);
# - drain_control: at the east end of the band beside the result port, where release 1.4 held it;
# - pair_issue: the pair issue and the fetches in the band west of the weight column;
# - accumulator: its logic, issue pipeline and banks' read registers in the band east of the lanes. Placed freely
#   (run C15), about a tenth of it went west of the weight column, and the accumulator drew 17.9 mW against 16.7 mW.
#   Its issue pipeline stands east here: moved west, beside the pair issue, the block drew 0.2 mW more (run C18).
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/macro_place_units.tcl
export MACRO_PLACEMENT_BASE_TCL = $(FLOW_DIR)/macro_place_compact.tcl
export MACRO_COLUMNS_TCL        = $(FLOW_DIR)/macro_place.tcl
export UNIT_REGIONS             = lanes {g_lane*} {143.30 2.16 179.76 204.12} \
                                   register_port {u_reg_port.* u_csr.* u_core_reset.* u_reg_reset.* \
                                   u_reg_core_reset.*} {3.24 88.56 30.00 117.36} \
                                   drain_control {u_drain.active* u_drain.voxels_left* u_drain.reads_left* \
                                   u_drain.wait_count* u_drain.acc_addr* u_drain.read_voxel* u_drain.acc_ce*} \
                                   {262.00 88.00 299.00 118.00} \
                                   pair_issue {u_pair_issue.* u_weight_fetch.* u_feature_fetch.*} {30.00 87.24 90.00 117.72} \
                                   accumulator {u_accumulator.* u_acc_*.rdata* u_acc_*.read_done* u_acc_*.u_read_gate.*} \
                                   {180.00 87.24 261.90 117.72}

# Placement
# At the 1.47 GHz grade's target density of 0.55, 3.8 to 3.9% of the die stayed over what detailed routing can fill
# at the last global routes of runs C7 and C8 (0.2% in run R), in the band and along the weight SRAMs' pin edges,
# and each run kept one or two gcell edges a track over, each in another place. The cells take 44% of the free core
# here, so a target of 0.50 still leaves room. In run C9 it left that share at 3.8% and one edge over, so it was not
# the cure, but runs C11 and C13 were built with it and keep it. With the units held (run C19, with no setup margin
# behind the tree as well), 0.55 left two edges over in the band and drew 0.2 mW more.
export PLACE_DENSITY = 0.50

# Pins
# The derivative keeps the 1.47 GHz grade's pins in name, layer, edge and order: flow/pin_plan_compact.txt, written
# by make pin-plan GRADE=compact from run R's final DEF, moves the west pins into the span below the coordinate list
# and the east pins into the band between the accumulator rows, on their tracks.
export PIN_PLAN = $(FLOW_DIR)/pin_plan_compact.txt

# Spare cells
export SPARE_PLAN = $(FLOW_DIR)/spare_plan_compact.txt

# Clock tree
# In run C1 the enable of the drain's data gate missed by 102 ps behind the tree and stopped the repair there. The
# LVT gates of the 1.55 GHz grade take their enable about 30 ps later than the RTL's RVT gates.
export CLOCK_GATE_VT = L


# Timing repair
# Run C5 ended at +8.8 ps of setup slack at SS, under the aim of 10 ps. Setup is repaired to 5 ps beyond the
# uncertainty behind the tree and the global routes, as for the 1.55 GHz grade, and to 10 ps, the aim, in the ECO.
export SETUP_SLACK_MARGIN     = 5
export ECO_SETUP_SLACK_MARGIN = 10

# Global route
# The band between the macro rows is a quarter narrower than the 1.47 GHz grade's, and the last global route of run
# C5 kept four gcell edges one track over their derated capacity, in the band beside the accumulator channels and
# at the east mouth of the weight column's gap. Detailed routing there was clean. 0.22, the 1.55 GHz grade's
# adjustment, leaves those tracks. With the gap kept for routing (run C7), one M4 edge stayed one track over, in the
# band beside the channel of u_acc_0_1, where the accumulator SRAMs bring out their pins on M4 and the grid's via
# stacks under each M5 strap take M4 tracks. M4 takes M6's adjustment of 0.10.
export ROUTE_ADJUSTMENT    = 0.22
export ROUTE_ADJUSTMENT_M4 = 0.10

# Power pricing
# Priced in a trial (C25), the derivative drew 126.39 mW at the peak workload, still over the goal of 126.0 mW, so it
# keeps the repair of run C23.
export POWER_PRICING          =

# Clock tree leaves and power recovery: the 1.47 GHz grade's settings
export CTS_LEAF_ARGS          = -max_slew 55 -sink_clustering_size 32
export POWER_RECOVERY_MARGIN  = 11

# Flip-flop sizes
# The derivative keeps the sizes that repair chose. Sized down (run C24), its flip-flops drew 0.45 mW less, but 18
# pins behind them reached 0.345 ns of slew at SS against the limit of 0.32 ns, which the size check does not read.
export REGISTER_SIZE_MARGIN   =

# Port budgets in the ECO
# The ECO counts the setup budgets from the register nearest the mean arrival at SS and the hold budgets from the one
# nearest it at FF, as sign-off does, and the power recovery judges the cells on the ports' paths too.
export ECO_PORT_CORNERS       = slow fast
