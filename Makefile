# Bislig-SCE build

# Level
# With no GRADE the build is the 1.47 GHz grade's. GRADE=1550 reads flow/grade_1550.mk, whose settings give the
# grade its own constraints, sign-off configuration and build folder, and replace layout settings of flow/config.mk.
# GRADE=compact reads flow/grade_compact.mk, the compact derivative's, which also gives it its own outline, bumps,
# pin plan and spare plan.
GRADE          ?=
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).mk)
PROJECT_DIR    := $(CURDIR)
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif

BUILD   ?= $(or $(GRADE_BUILD),build)
LANES   ?= 8
THREADS ?= 8
PYTHON  ?= python3
CONSTRAINTS    := $(or $(GRADE_CONSTRAINTS),constraints)
SIGNOFF_CONFIG := $(or $(GRADE_SIGNOFF),signoff/bislig_sce.toml)
SIGNOFF_NAME   := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT    := $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_FINAL  ?= runs/signoff_final$(addprefix _,$(GRADE)).txt
SIGNOFF_CORES  ?= 4
SIGNOFF_ARGS   ?=

# Files of the floorplan that a level replaces
LAYOUT_OUTLINE ?= $(or $(GRADE_OUTLINE),flow/outline.mk)
BUMP_TABLE     ?= $(or $(GRADE_BUMP_TABLE),flow/bumps.csv)
BUMP_SOURCES   ?= $(or $(GRADE_BUMP_SOURCES),signoff/bumps.toml)
SPARE_PLAN_FILE ?= $(or $(GRADE_SPARE_PLAN),flow/spare_plan.txt)

.PHONY: all deps cases model bench ci ci-function macro-views signoff signoff-checks eco-trial grid-doc grid-doc-bad compare-grades \
        compare-grades-bad compare-compact compare-compact-bad pin-plan slack-classes unit-spread unit-spread-bad \
        unit-picture unit-wire unit-wire-bad power-classes power-classes-bad clean

# Sign off the layout, then write the hand-off views from it
all:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory handoff

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include checks/checks.mk

# Generate the testbench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Install the packages that the landing checks, make model and the release run use beyond the machine's tools
deps:
	.ci/install --release

# Check the two protocol models (outside CI), or only the configurations that MODEL_CONFIGS names, with commas
MODEL_CONFIGS ?=
MODEL_THREADS ?=
model:
	MODEL_THREADS=$(MODEL_THREADS) bash murphi/run.sh $(BUILD)/murphi $(MODEL_CONFIGS)

# Write the SRAM views that sign-off reads, without their placeholder power tables
MACRO_VIEWS := $(BUILD)/views
macro-views:
	$(PYTHON) flow/macro_power_views.py --out $(MACRO_VIEWS) \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)

# Run the testbench on the RTL
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

# Run the function checks of a landing: lock, bench, coverage and mutants
ci-function: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# Run every CI step, count the results, and fail if any step failed
# equivalence-final proves the last netlist of the flow equal to the RTL
CI_STEPS := ci-function synth layout equivalence-final macro-views layout-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step: started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Rebuild everything from a clean checkout and sign it off
# SIGNOFF_ARGS may add --record or --release to the run.
signoff: layout macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory signoff-checks

# Run the project's own checks beside sign-off
signoff-checks: checks layout-check

# Run the metal-only ECO's trial on the final layout, and judge it with its own sign-off groups and the clock check
ECO_TRIAL_OUT   := $(BUILD)/signoff/eco_trial
ECO_TRIAL_FINAL := $(BUILD)/layout/results/asap7/bislig_sce/metal_eco/6_final.v
eco-trial: macro-views
	$(MAKE) --no-print-directory synth-eco
	$(MAKE) --no-print-directory layout-metal-eco
	signoff run signoff/bislig_sce_eco_trial.toml -j $(SIGNOFF_CORES) --only frozen,equiv,routing,lvs,drc,electrical,slack \
	  --out $(ECO_TRIAL_OUT)
	$(MAKE) --no-print-directory check-clock FINAL_NETLIST=$(ECO_TRIAL_FINAL) PARASITICS_DIR=$(ECO_TRIAL_OUT)/parasitics \
	  CLOCK_DIR=$(BUILD)/checks/eco_trial_clock

# Print the tables of the grid description and draw the IR map from the final layout and its sign-off run
# The run's name comes from runs/: the sign-off run must hold the level's recorded figures, and the title of the
# level's own verdict lines (SIGNOFF_FINAL) names its layout's run.
DOC_DIR    := $(BUILD)/docs
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
DOC_RECORDS = --records runs --level $(SIGNOFF_NAME) --verdicts $(SIGNOFF_FINAL) --signoff $(SIGNOFF_OUT)
grid-doc:
	mkdir -p $(DOC_DIR)
	$(PYTHON) flow/grid_tracks.py $(DOC_RECORDS) --layout $(ECO_RESULTS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(MACRO_LEFS) \
	  --bumps $(BUMP_TABLE) --sources $(BUMP_SOURCES) > $(DOC_DIR)/power_grid_tables.rst.partial
	mv $(DOC_DIR)/power_grid_tables.rst.partial $(DOC_DIR)/power_grid_tables.rst
	$(PYTHON) flow/ir_map.py $(DOC_RECORDS) --layout $(ECO_RESULTS) \
	  --lef $(MACRO_LEFS) --bumps $(BUMP_TABLE) --sources $(BUMP_SOURCES) --out $(DOC_DIR)/$(SIGNOFF_NAME)_ir.png \
	  > $(DOC_DIR)/power_grid_ir.rst.partial
	mv $(DOC_DIR)/power_grid_ir.rst.partial $(DOC_DIR)/power_grid_ir.rst

# Show both scripts refusing to name the run from another level's records or verdict lines
GRID_DOC_BAD := $(DOC_DIR)/bad
grid-doc-bad:
	@mkdir -p $(GRID_DOC_BAD)
	sed 's|signoff/$(SIGNOFF_NAME)\.toml|signoff/$(SIGNOFF_NAME)_other.toml|' $(SIGNOFF_FINAL) > $(GRID_DOC_BAD)/verdicts.txt
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "grid tables, another level" \
	  --expect "^grid_tracks: the sign-off run in .* is of the level $(SIGNOFF_NAME), not $(SIGNOFF_NAME)_other$$" -- \
	  $(PYTHON) flow/grid_tracks.py $(DOC_RECORDS) --level $(SIGNOFF_NAME)_other --layout $(ECO_RESULTS) \
	  --lef $(MACRO_LEFS) --bumps $(BUMP_TABLE) --sources $(BUMP_SOURCES) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "IR map, another level's verdict lines" \
	  --expect "^grid_tracks: the title of .* names no run of signoff/$(SIGNOFF_NAME)\.toml" -- \
	  $(PYTHON) flow/ir_map.py $(DOC_RECORDS) --verdicts $(GRID_DOC_BAD)/verdicts.txt --layout $(ECO_RESULTS) \
	  --lef $(MACRO_LEFS) --bumps $(BUMP_TABLE) --sources $(BUMP_SOURCES) --out $(GRID_DOC_BAD)/ir.png \
	  || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "grid-doc-bad: both scripts refused, as they must"

# Compare the hand-off abstracts of the two grades, which must share the outline and every pin
# Obstructions and other statements may differ, and are only reported.
COMPARE_FIRST  ?= build/handoff/bislig_sce.lef
COMPARE_SECOND ?= build/1550/handoff/bislig_sce.lef
compare-grades:
	$(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPARE_SECOND)

# Show the comparison failing on copies of the first abstract with one pin shape moved by a track and one pin removed,
# after it has passed an unchanged copy
COMPARE_BAD := $(BUILD)/compare_grades_bad
compare-grades-bad:
	@rm -rf $(COMPARE_BAD)
	@mkdir -p $(COMPARE_BAD)
	cp $(COMPARE_FIRST) $(COMPARE_BAD)/copy.lef
	$(PYTHON) tests/faults/make_fault.py abstract-shape $(COMPARE_FIRST) $(COMPARE_BAD)/shape.lef \
	  --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) tests/faults/make_fault.py abstract-pin $(COMPARE_FIRST) $(COMPARE_BAD)/pin.lef
	$(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPARE_BAD)/copy.lef
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "abstract, pin shape moved by a track" \
	  --expect "^compare_abstracts: FAIL .* in pin shapes; obstructions and other statements equal$$" -- \
	  $(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPARE_BAD)/shape.lef || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "abstract, pin removed" \
	  --expect "^compare_abstracts: FAIL .* in pin list; obstructions and other statements equal$$" -- \
	  $(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPARE_BAD)/pin.lef || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "compare-grades-bad: both bad abstracts failed, as they must"

# Compare the compact derivative's abstract with the 1.47 GHz grade's: a smaller outline, and the same pins with the
# same directions, uses, layers and shape sizes, on the same edges in the same order
COMPACT_ABSTRACT ?= build/compact/handoff/bislig_sce.lef
compare-compact:
	$(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPACT_ABSTRACT) --derivative

# Show the comparison failing on a copy of the derivative's abstract with two west pins exchanged, and on the base's
# own abstract, whose outline is not smaller, after it has passed the unchanged abstract
COMPACT_BAD := $(BUILD)/compare_compact_bad
compare-compact-bad:
	@rm -rf $(COMPACT_BAD)
	@mkdir -p $(COMPACT_BAD)
	$(PYTHON) tests/faults/make_fault.py abstract-swap $(COMPACT_ABSTRACT) $(COMPACT_BAD)/swap.lef
	$(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPACT_ABSTRACT) --derivative
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "derivative abstract, two west pins exchanged" \
	  --expect "^compare_abstracts: FAIL .* in order along the west edge$$" -- \
	  $(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPACT_BAD)/swap.lef --derivative || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "derivative abstract, outline not smaller" \
	  --expect "^compare_abstracts: FAIL .* in outline size$$" -- \
	  $(PYTHON) flow/compare_abstracts.py $(COMPARE_FIRST) $(COMPARE_FIRST) --derivative || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "compare-compact-bad: both bad abstracts failed, as they must"

# Write the pin plan that the 1.55 GHz grade keeps, from the final layout of the 1.47 GHz grade (run PIN_PLAN_RUN)
# With GRADE=compact, write the compact derivative's: the same pins fitted to its outline, the west pins between
# 4 um and the coordinate list's keep-out, the east pins between the keep-outs of the accumulator rows.
PIN_PLAN_DEF ?= build/layout/results/asap7/bislig_sce/eco/6_final.def
PIN_PLAN_RUN ?= R
PIN_PLAN_FIT_compact := --die 309420 206280 --west 4.0 119.04 --east 87.24 119.04
PIN_PLAN_OUT_compact := flow/pin_plan_compact.txt
pin-plan:
	$(PYTHON) flow/pin_plan.py --def $(PIN_PLAN_DEF) --run $(PIN_PLAN_RUN) $(PIN_PLAN_FIT_$(GRADE)) \
	  --out $(or $(PIN_PLAN_OUT_$(GRADE)),flow/pin_plan.txt)

# Report the setup slack of the worst path classes of the lanes, stream enables and accumulator at SS in func, from
# the sign-off run
SLACK_TABLE ?= $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
slack-classes:
	$(PYTHON) checks/slack_classes.py $(SLACK_TABLE)

# Report where each unit's cells stand in the final layout against its planned region in flow/unit_regions.txt
# UNIT_RUN names the layout's run in the titles. UNIT_ARGS=--check fails on a flagged unit, once placement and plan
# are meant to agree.
UNIT_PLAN  ?= flow/unit_regions.txt
UNIT_DEF   ?= $(ECO_RESULTS)/6_final.def
UNIT_LEFS  := $(MACRO_LEFS) $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
UNIT_TABLE ?= $(BUILD)/layout/unit_spread.txt
UNIT_RUN   ?=
UNIT_ARGS  ?=
unit_spread = $(PYTHON) flow/unit_spread.py --def $(1) --plan $(2) --level $(3) --lef $(UNIT_LEFS) \
  $(if $(UNIT_RUN),--run $(UNIT_RUN))
UNIT_SPREAD = $(call unit_spread,$(UNIT_DEF),$(UNIT_PLAN),$(SIGNOFF_NAME))
unit-spread:
	$(UNIT_SPREAD) --out $(UNIT_TABLE) $(UNIT_ARGS)

# Draw the final layout's standard cells coloured by unit, with the regions of the plan's units in UNIT_OUTLINE outlined
UNIT_PICTURE ?= $(DOC_DIR)/unit_placement.png
UNIT_OUTLINE ?=
unit-picture:
	$(UNIT_SPREAD) --out $(UNIT_TABLE) --picture $(UNIT_PICTURE) --regions "$(UNIT_OUTLINE)"

# Show the report failing on a missing DEF, a garbled component, a unit without cells, a plan without the level, with
# csr cut to one register or with a misspelt register, on a wrapper register of no side, a read side placed with a
# unit that the plan lacks or with one that has no region of its own, and --check failing on a plan whose one unit
# stands in a corner of the core
UNIT_BAD := $(BUILD)/unit_spread_bad
unit-spread-bad:
	@rm -rf $(UNIT_BAD)
	@mkdir -p $(UNIT_BAD)
	sed '/^ *- u_drain\.active[$$ ]/s/ ( / ( x /' $(UNIT_DEF) > $(UNIT_BAD)/garbled.def
	printf 'unit lane_8 g_lane[8].*\n' | cat $(UNIT_PLAN) - > $(UNIT_BAD)/lane_8.txt
	sed 's/^unit csr .*/unit csr u_csr.voxel_count*/' $(UNIT_PLAN) > $(UNIT_BAD)/csr_part.txt
	sed 's/u_drain\.wait_count\*/u_drain.wait_cnt*/' $(UNIT_PLAN) > $(UNIT_BAD)/misspelt.txt
	sed 's/^side read .*/side read rdata*/' $(UNIT_PLAN) > $(UNIT_BAD)/no_side.txt
	sed 's/^\(with  *$(SIGNOFF_NAME) u_acc_\*\.read  *\)accumulator$$/\1accumulators/' $(UNIT_PLAN) > $(UNIT_BAD)/with_missing.txt
	sed 's/^\(with  *$(SIGNOFF_NAME) u_acc_\*\.read  *\)accumulator$$/\1u_coord.read/' $(UNIT_PLAN) > $(UNIT_BAD)/with_borrowed.txt
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, missing DEF" --expect "^unit_spread: no DEF " -- \
	  $(call unit_spread,$(UNIT_BAD)/missing.def,$(UNIT_PLAN),$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, garbled component" \
	  --expect "^unit_spread: .*: unparsed COMPONENTS line: - u_drain\.active" -- \
	  $(call unit_spread,$(UNIT_BAD)/garbled.def,$(UNIT_PLAN),$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, unit without cells" \
	  --expect "^unit_spread: the unit lane_8 of the plan has no cells in " -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/lane_8.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, level missing from the plan" \
	  --expect "^unit_spread: the plan has no regions of the level $(SIGNOFF_NAME)_other " -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_PLAN),$(SIGNOFF_NAME)_other) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, csr cells of no unit" \
	  --expect "^unit_spread: [0-9]+ cells with a unit name match no unit of the plan, such as u_csr\." -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/csr_part.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, misspelt register" \
	  --expect "^unit_spread: the pattern u_drain\.wait_cnt\* of the unit drain_control matches no cell of " -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/misspelt.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, wrapper register of no side" \
	  --expect "^unit_spread: [0-9]+ cells with a unit name match no unit of the plan, such as u_[a-z0-9_]+\.(read_done|u_read_gate)" -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/no_side.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, read side with a unit that the plan lacks" \
	  --expect "^unit_spread: .*: accumulators is no unit of the plan$$" -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/with_missing.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, read side with a unit without a region of its own" \
	  --expect "^unit_spread: .*: u_coord\.read has no region of its own at the level $(SIGNOFF_NAME) to lend to u_acc_0_0\.read$$" -- \
	  $(call unit_spread,$(UNIT_DEF),$(UNIT_BAD)/with_borrowed.txt,$(SIGNOFF_NAME)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unit spread, check of a unit outside its region" \
	  --expect "^unit_spread: FAIL 1 of 1 units flagged: all$$" -- \
	  $(call unit_spread,$(UNIT_DEF),tests/cases/unit_regions_corner.txt,$(SIGNOFF_NAME)) --check || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "unit-spread-bad: all ten bad inputs failed, as they must"

# Break the power of a sign-off run (by default the level's) down by cell class and by unit, into build/power/
POWER_RUN     ?= $(SIGNOFF_OUT)
POWER_DIR     := $(BUILD)/power
POWER_CLASSES := env FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/power_classes.py $(POWER_RUN)
power-classes:
	$(POWER_CLASSES) --out $(POWER_DIR)

# Show the breakdown failing on bad copies of the run's files, after it has passed the run itself
POWER_BAD      := $(POWER_DIR)/bad
POWER_BAD_CASE := $(PYTHON) tests/faults/expect_failure.py
power-classes-bad:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	head -1 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/empty.tsv
	sed '1000s/\t[^\t]*$$/\t0.0x1/' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/garbled.tsv
	cp $(POWER_RUN)/power/instances.tsv $(POWER_BAD)/extra.tsv
	printf 'u_probe.extra_cell\tINVx1_ASAP7_75t_R\t0.0\t0.0\t1e-10\t1e-10\n' >> $(POWER_BAD)/extra.tsv
	sed 's/^endmodule$$/ @@ garbled\nendmodule/' $(POWER_RUN)/layout/final.v > $(POWER_BAD)/garbled.v
	sed '0,/"power_mw": /s//"power_mw": 1/' $(POWER_RUN)/report.json > $(POWER_BAD)/report.json
	$(POWER_CLASSES) --out $(POWER_BAD)
	@missed=0; \
	$(POWER_BAD_CASE) --name "power classes, missing table" --expect "^power_classes: .*missing.tsv is missing$$" -- \
	  $(POWER_CLASSES) --table $(POWER_BAD)/missing.tsv --out $(POWER_BAD) || missed=$$((missed + 1)); \
	$(POWER_BAD_CASE) --name "power classes, empty table" --expect "^power_classes: .*empty.tsv holds no instance$$" -- \
	  $(POWER_CLASSES) --table $(POWER_BAD)/empty.tsv --out $(POWER_BAD) || missed=$$((missed + 1)); \
	$(POWER_BAD_CASE) --name "power classes, garbled table line" \
	  --expect "^power_classes: .*garbled.tsv:1000: can't read this line" -- \
	  $(POWER_CLASSES) --table $(POWER_BAD)/garbled.tsv --out $(POWER_BAD) || missed=$$((missed + 1)); \
	$(POWER_BAD_CASE) --name "power classes, instance that the netlist lacks" \
	  --expect "^power_classes: the netlist lacks u_probe.extra_cell " -- \
	  $(POWER_CLASSES) --table $(POWER_BAD)/extra.tsv --out $(POWER_BAD) || missed=$$((missed + 1)); \
	$(POWER_BAD_CASE) --name "power classes, garbled netlist line" \
	  --expect "^power_classes: can't read the netlist: .*garbled.v:[0-9]+: cannot read" -- \
	  $(POWER_CLASSES) --netlist $(POWER_BAD)/garbled.v --out $(POWER_BAD) || missed=$$((missed + 1)); \
	$(POWER_BAD_CASE) --name "power classes, power_mw 1,000 mW higher" \
	  --expect "^power_classes: FAIL the sums do not reconcile \(.*classes: power_mw" -- \
	  $(POWER_CLASSES) --report $(POWER_BAD)/report.json --out $(POWER_BAD) || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "power-classes-bad: all 6 bad inputs failed, as they must"

# Report each unit's switched wire (half-perimeter times toggle rate) in the final layout at the peak workload's
# activity from sign-off, and its change when units are moved into their regions of UNIT_PLAN. Every unit outside
# its region is moved alone, then all of them together, then each group of UNIT_MOVES (units separated by commas).
# UNIT_OVERRIDE names a file of region lines that replace the plan's for the units they name.
UNIT_ACTIVITY   ?= $(SIGNOFF_OUT)/activity/activity.tcl
UNIT_SPEF       ?= $(ECO_RESULTS)/6_final.spef
UNIT_MOVES      ?= lane_* drain_control,issue_pipeline lane_*,drain_control,issue_pipeline,*_fetch,pair_issue,loader
UNIT_OVERRIDE   ?=
UNIT_WIRE_TABLE ?= $(BUILD)/layout/unit_wire$(if $(UNIT_OVERRIDE),_$(basename $(notdir $(UNIT_OVERRIDE)))).txt
unit_wire = $(PYTHON) flow/unit_wire.py --def $(1) --activity $(2) --spef $(3) --plan $(UNIT_PLAN) \
  --level $(SIGNOFF_NAME) --lef $(UNIT_LEFS) $(if $(UNIT_RUN),--run $(UNIT_RUN))
unit-wire:
	$(call unit_wire,$(UNIT_DEF),$(UNIT_ACTIVITY),$(UNIT_SPEF)) $(foreach move,$(UNIT_MOVES),--move '$(move)') \
	  $(if $(UNIT_OVERRIDE),--override $(UNIT_OVERRIDE)) --out $(UNIT_WIRE_TABLE)

# Show the switched-wire report failing on a missing DEF, activity or SPEF, a garbled pin, a pin of a missing
# component, a garbled activity line, activity without the gates' outputs, a garbled SPEF net and a move of no unit
WIRE_BAD := $(BUILD)/unit_wire_bad
unit-wire-bad:
	@rm -rf $(WIRE_BAD)
	@mkdir -p $(WIRE_BAD)
	awk '/^NETS / && !n { n = 1 } n == 1 && /^ +- [^ ]+ [(] [^P]/ { sub(/[(] [^ ]+ [^ ]+ [)]/, "( broken )"); n = 2 } \
	  { print }' $(UNIT_DEF) > $(WIRE_BAD)/garbled.def
	awk '/^NETS / && !n { n = 1 } n == 1 && /^ +- [^ ]+ [(] [^P]/ { sub(/[(] [^ ]+ /, "( no_such_cell "); n = 2 } \
	  { print }' $(UNIT_DEF) > $(WIRE_BAD)/missing_cell.def
	sed '5s/{/[/' $(UNIT_ACTIVITY) > $(WIRE_BAD)/garbled_activity.tcl
	sed '/\.Y)"/d' $(UNIT_ACTIVITY) > $(WIRE_BAD)/sparse_activity.tcl
	sed '0,/^\*D_NET/s/^\(\*D_NET [^ ]*\) .*/\1/' $(UNIT_SPEF) > $(WIRE_BAD)/garbled.spef
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, missing DEF" --expect "^unit_wire: no DEF " -- \
	  $(call unit_wire,$(WIRE_BAD)/missing.def,$(UNIT_ACTIVITY),$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, missing activity" \
	  --expect "^unit_wire: no activity " -- \
	  $(call unit_wire,$(UNIT_DEF),$(WIRE_BAD)/missing.tcl,$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, missing SPEF" --expect "^unit_wire: no SPEF " -- \
	  $(call unit_wire,$(UNIT_DEF),$(UNIT_ACTIVITY),$(WIRE_BAD)/missing.spef) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, garbled pin" \
	  --expect "^unit_wire: .*: unparsed pin in NETS line: - .*[(] broken [)]" -- \
	  $(call unit_wire,$(WIRE_BAD)/garbled.def,$(UNIT_ACTIVITY),$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, pin of a missing component" \
	  --expect "^unit_wire: the net .* names the component no_such_cell, which the DEF lacks$$" -- \
	  $(call unit_wire,$(WIRE_BAD)/missing_cell.def,$(UNIT_ACTIVITY),$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, garbled activity" \
	  --expect "^unit_wire: .*:5: unparsed activity line: " -- \
	  $(call unit_wire,$(UNIT_DEF),$(WIRE_BAD)/garbled_activity.tcl,$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, activity without the gates' outputs" \
	  --expect "^unit_wire: the activity covers [0-9.]+% of the driver pins of signal nets, under 90%" -- \
	  $(call unit_wire,$(UNIT_DEF),$(WIRE_BAD)/sparse_activity.tcl,$(UNIT_SPEF)) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, garbled SPEF net" \
	  --expect "^unit_wire: .*: unparsed D_NET line: " -- \
	  $(call unit_wire,$(UNIT_DEF),$(UNIT_ACTIVITY),$(WIRE_BAD)/garbled.spef) || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "switched wire, move of no unit" \
	  --expect "^unit_wire: --move names lane_9, which matches no unit of the plan$$" -- \
	  $(call unit_wire,$(UNIT_DEF),$(UNIT_ACTIVITY),$(UNIT_SPEF)) --move lane_9 || missed=$$((missed + 1)); \
	test $$missed -eq 0 && echo "unit-wire-bad: all nine bad inputs failed, as they must"

clean:
	rm -rf $(BUILD)/*
