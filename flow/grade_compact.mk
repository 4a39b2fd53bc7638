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

# Pins
# The derivative keeps the 1.47 GHz grade's pins in name, layer, edge and order: flow/pin_plan_compact.txt, written
# by make pin-plan GRADE=compact from run R's final DEF, moves the west pins into the span below the coordinate list
# and the east pins into the band between the accumulator rows, on their tracks.
export PIN_PLAN = $(FLOW_DIR)/pin_plan_compact.txt

# Spare cells
export SPARE_PLAN = $(FLOW_DIR)/spare_plan_compact.txt
