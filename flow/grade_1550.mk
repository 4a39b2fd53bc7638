# Settings of the 1.55 GHz grade

# Build
GRADE_BUILD       = build/1550
GRADE_SIGNOFF     = signoff/bislig_sce_1550.toml
GRADE_CONSTRAINTS = constraints/1550

# Constraints
export SDC_FILE       = $(PROJECT_DIR)/constraints/1550/flow.sdc
export LAYOUT_SDC     = $(SDC_FILE)
export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/1550/func.sdc $(PROJECT_DIR)/constraints/1550/scan_shift.sdc

# Power pricing
# The grade has no power goal and keeps the repair of run V.
export POWER_PRICING          =

# Timing repair
# Setup is repaired to 5 ps beyond the 20 ps of uncertainty behind the tree, the global routes and in the ECO, so
# that the grade keeps that much at sign-off.
export SETUP_SLACK_MARGIN     = 5
export ECO_SETUP_SLACK_MARGIN = 5

# Clock tree
# The RTL's RVT clock gates take 70 ps of enable setup at SS. load_valid reaches the beat gate of the loader 300 ps
# after the mean clock arrival, and the gate's own clock arrives about 150 ps before that mean, so its enable missed by
# 4 ps at sign-off. LVT gates, the tree's own flavour, take their enable later.
export CLOCK_GATE_VT = L

# Global route
# The grade's repair upsizes the accumulator's bank-select registers to SDFHx4 among the bypass logic, and with the
# 1.47 GHz grade's adjustment of 0.25 the last global route kept one M2 gcell edge at (274, 111) um one track over its
# derated capacity, though detailed routing there was clean. 0.22 leaves M2, M3, M5 and M7 that track.
export ROUTE_ADJUSTMENT = 0.22

# Pins
# The grade keeps the 1.47 GHz grade's pins: flow/pin_plan.txt, written by make pin-plan from run R's final DEF,
# fixes each on its layer and rectangle before the pin placer runs, which would otherwise follow this grade's own
# placement.
export PIN_PLAN = $(FLOW_DIR)/pin_plan.txt

# Settings of the 1.47 GHz grade's power recovery that this grade leaves out
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macro_place.tcl
export UNIT_REGIONS          =
export CTS_LEAF_ARGS         =
export REGISTER_SIZE_MARGIN  =

# Threshold voltages
# Repair closes the grade's paths partly with SLVT cells, and on paths that keep slack too: the first layout of
# release 1.7 ended with 28.3% of its cells SLVT against the limit of 28% (run T 21.1%). Behind the ECO each cell takes
# the next higher threshold voltage wherever every path through it keeps 1 ps beyond the grade's setup aim of 5 ps.
export POWER_RECOVERY_MARGIN = 6
