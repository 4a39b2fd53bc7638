# Settings of the 1.55 GHz grade

# Build
GRADE_BUILD       = build/1550
GRADE_SIGNOFF     = signoff/bislig_sce_1550.toml
GRADE_CONSTRAINTS = constraints/1550

# Constraints
export SDC_FILE   = $(PROJECT_DIR)/constraints/1550/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)
export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/1550/func.sdc $(PROJECT_DIR)/constraints/1550/scan_shift.sdc
