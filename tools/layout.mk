# Layout of bislig_sce from the netlist to the final views, by laypnr in OpenROAD-flow-scripts

FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_DIR      := $(abspath $(BUILD)/layout)
LAYOUT_NETLIST  ?= $(BUILD)/synth/bislig_sce.v
LAYOUT_OUTLINE  ?= flow/outline.mk
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results/asap7/bislig_sce/base
LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports/asap7/bislig_sce/base
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs/asap7/bislig_sce/base
LAYOUT_PLACED   := $(LAYOUT_RESULTS)/3_place.def
LAYOUT_ROUTED   := $(LAYOUT_RESULTS)/5_route.def
ECO_RESULTS     := $(LAYOUT_DIR)/results/asap7/bislig_sce/eco
LAYOUT_FINAL    := $(ECO_RESULTS)/6_final
PNR             := /usr/local/bin/laypnr

# The platform sets DONT_USE_CELLS after the design's settings, so it is given here. It bars the weak cells but
# frees the HB delay cells for hold repair on the SRAM inputs, and bars the flip-flops that have no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                   INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
                   ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*

# The tree builder spends skew on data paths unless -max_skew bounds it, and it buys a tighter bound with latency.
# Under 30 ps it built a tree of 365 ps by its own count, which routed to 373.5 ps at SS against the limit of 380.
# From 32 ps on it builds one of 340 ps, which routed to 335.5 ps with 29.8 ps of skew against the limit of 60.
LAYOUT_CTS_ARGS ?= -max_skew 35

# The router's own check of the wiring for opens, which OpenROAD lacks
LAYOUT_WIRING_CHECK := check_wiring -verbose

# Hold repair pads ends that meet the margin narrowly unless told not to, which an ECO on the routed design must not
# do: each padded end is a net to route again.
LAYOUT_ECO_HOLD_ARGS ?= -hold_missed_only

# Behind the tree and the global routes too, hold repair aims at its margin and pads no end beyond it. Padded, the
# global routes' repair put 1,593 cells on ends of which 15 missed the margin.
LAYOUT_CTS_HOLD_ARGS   ?= -hold_missed_only
LAYOUT_ROUTE_HOLD_ARGS ?= -hold_missed_only

# Threads of laypnr. The stages up to the final views run on eight, at which run L was built and rebuilds byte for
# byte. The ECO and the correlation take THREADS, at most eight, and the ECO's record holds the count.
LAYOUT_CORES     ?= 8
LAYOUT_ECO_CORES := $(shell threads=$(THREADS); [ $$threads -gt 8 ] && threads=8; echo $$threads)
layout-eco-run layout-correlation layout-correlation-run: LAYOUT_CORES = $(LAYOUT_ECO_CORES)

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_DIR) FLOW_HOME=$(FLOW_HOME) \
  OUTLINE_MK=$(abspath $(LAYOUT_OUTLINE)) OPENROAD_EXE=$(PNR) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  CTS_TREE_ARGS="$(LAYOUT_CTS_ARGS)" CTS_HOLD_ARGS="$(LAYOUT_CTS_HOLD_ARGS)" \
  ROUTE_HOLD_ARGS="$(LAYOUT_ROUTE_HOLD_ARGS)" GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS)) \
  POWER_PRICING_TCL=$(abspath tools/power_pricing.tcl) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout layout-outline layout-floorplan layout-global layout-spares layout-place layout-cts layout-route \
        layout-final layout-eco layout-floorplan-run layout-global-run layout-spares-run layout-place-run layout-cts-run \
        layout-route-run layout-eco-run layout-check-spares layout-check-spares-bad layout-spare-plan \
        layout-stage layout-def layout-image layout-timing layout-route-checks layout-congestion layout-check \
        layout-check-bad layout-check-flow layout-check-flow-bad layout-early layout-pictures layout-scan-en bumps \
        layout-correlation layout-correlation-run layout-correlation-bad \
        layout-metal-eco layout-metal-eco-bad

# Run the layout from the netlist to the final views of the ECO, with the checks of the floorplan and of the flow.
# Each stage runs only when the content of its inputs changed, and then the later stages run too. The routed design
# may keep the last slack misses, which the ECO mends, so slack is judged on the ECO's final views.
layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout-floorplan
	$(MAKE) --no-print-directory layout-global
	$(MAKE) --no-print-directory layout-spares
	$(MAKE) --no-print-directory layout-place
	$(MAKE) --no-print-directory layout-check
	$(MAKE) --no-print-directory layout-cts
	$(MAKE) --no-print-directory layout-route
	$(MAKE) --no-print-directory layout-final
	$(MAKE) --no-print-directory layout-eco
	status=0; \
	$(MAKE) --no-print-directory layout-check-flow CHECK_FLOW_EXTRA=--slack-after-eco || status=1; \
	$(MAKE) --no-print-directory layout-check-flow CHECK_VARIANT=eco || status=1; \
	$(MAKE) --no-print-directory layout-check-spares || status=1; \
	exit $$status

# Size the outline from the synthesized netlist, at the level's starting utilization
LAYOUT_UTILIZATION := $(shell sed -n 's/^export TARGET_UTILIZATION *= *//p' flow/config.mk $(GRADE_SETTINGS) | tail -1)
layout-outline:
	$(PYTHON) flow/size_outline.py --netlist $(LAYOUT_NETLIST) --output $(LAYOUT_OUTLINE) --utilization $(LAYOUT_UTILIZATION) \
	  --lib "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" \
	  --lef $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Stage records, and the settings that reach the flow from this file
LAYOUT_STAGE = $(PYTHON) flow/stages.py --state $(STAGE_STATE) --layout $(LAYOUT_DIR) --config flow/config.mk \
  $(addprefix --config ,$(GRADE_SETTINGS))
LAYOUT_STAGE_SETTINGS := --setting "DONT_USE_CELLS=$(LAYOUT_DONT_USE)" --setting "NUM_CORES=8"

# Hand the netlist and the layout constraints, with scan_en free, to the flow in place of its synthesis. The flow is
# told that both files are old, so that it never runs its own synthesis.
layout-floorplan:
	$(LAYOUT_STAGE) floorplan --input $(LAYOUT_NETLIST) $(CONSTRAINTS)/flow.sdc constraints/common.sdc $(LAYOUT_OUTLINE) \
	  tools/power_pricing.tcl \
	  $(LAYOUT_STAGE_SETTINGS) --output $(LAYOUT_RESULTS)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory layout-floorplan-run

layout-floorplan-run:
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(CONSTRAINTS)/flow.sdc)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) floorplan

# Place globally, and keep the result under a name of its own for the spare stage
layout-global:
	$(LAYOUT_STAGE) global --after floorplan --output $(LAYOUT_RESULTS)/3_3_place_global.odb \
	  -- $(MAKE) --no-print-directory layout-global-run

layout-global-run:
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_RESULTS)/3_3_place_global.odb

# Add the spare cells to the global placement, fixed, where the resizing step reads it
layout-spares:
	$(LAYOUT_STAGE) spares --after global --input flow/spares.tcl \
	  --output $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_RESULTS)/3_3_spares.txt \
	  -- $(MAKE) --no-print-directory layout-spares-run

layout-spares-run:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=3_3_spares

# Resize and place in detail, and write the placement's DEF, timing and picture
layout-place:
	$(LAYOUT_STAGE) place --after spares --input flow/write_def.tcl flow/report_timing.tcl flow/save_image.tcl \
	  --output $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_PLACED) -- $(MAKE) --no-print-directory layout-place-run

layout-place-run:
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory layout-def layout-timing layout-image

# Build the clock trees and repair setup and hold behind them
layout-cts:
	$(LAYOUT_STAGE) cts --after place --input flow/report_timing.tcl --setting "CTS_TREE_ARGS=$(LAYOUT_CTS_ARGS)" \
	  --setting "CTS_HOLD_ARGS=$(LAYOUT_CTS_HOLD_ARGS)" \
	  --output $(LAYOUT_RESULTS)/4_cts.odb -- $(MAKE) --no-print-directory layout-cts-run

layout-cts-run:
	$(LAYOUT_FLOW) cts
	$(MAKE) --no-print-directory layout-timing TIMING_STAGE=4_cts

# Route globally and in detail, fill the rows, and check the routed design
layout-route:
	$(LAYOUT_STAGE) route --after cts --input flow/write_def.tcl flow/route_checks.tcl flow/extract.tcl flow/extract_rc.tcl \
	  flow/power_recovery.tcl \
	  --setting "WIRING_CHECK=$(LAYOUT_WIRING_CHECK)" --setting "ROUTE_HOLD_ARGS=$(LAYOUT_ROUTE_HOLD_ARGS)" \
	  --output $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_ROUTED) \
	  -- $(MAKE) --no-print-directory layout-route-run

layout-route-run:
	$(LAYOUT_FLOW) route
	$(MAKE) --no-print-directory layout-route-checks

# Write the final database, DEF, netlist, SPEF and the merged GDS of the routed design, and time each sign-off mode
# on that SPEF
layout-final:
	$(LAYOUT_STAGE) finish --after route --input flow/extract.tcl flow/extract_rc.tcl flow/mode_timing.tcl \
	  --output $(addprefix $(LAYOUT_RESULTS)/6_final,.odb .def .gds .v .spef _slow.spef _fast.spef) \
	  -- $(LAYOUT_FLOW) finish

# Mend the last setup and hold misses on the routed design, route the touched nets again, write the final views of
# the ECO variant, which sign-off reads, and draw them
layout-eco:
	$(LAYOUT_STAGE) eco --after finish --input flow/eco.tcl flow/power_recovery.tcl flow/extract.tcl flow/extract_rc.tcl \
	  flow/route_checks.tcl flow/mode_timing.tcl flow/save_image.tcl \
	  --setting "ECO_HOLD_ARGS=$(LAYOUT_ECO_HOLD_ARGS)" --setting "WIRING_CHECK=$(LAYOUT_WIRING_CHECK)" \
	  --setting "NUM_CORES=$(LAYOUT_ECO_CORES)" \
	  --output $(addprefix $(LAYOUT_FINAL),.odb .def .gds .v .spef _slow.spef _fast.spef .sdc) \
	  -- $(MAKE) --no-print-directory layout-eco-run

layout-eco-run:
	mkdir -p $(ECO_RESULTS)
	$(LAYOUT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_FROM=$(LAYOUT_RESULTS)/6_final ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)"
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/route_checks.tcl) RUN_LOG_NAME_STEM=6_checks \
	  CHECKS_STAGE=6_final WIRING_CHECK="$(LAYOUT_WIRING_CHECK)"
	$(MAKE) --no-print-directory layout-pictures LAYOUT_CORES=$(LAYOUT_CORES)

# Time sign-off's worst ends of each mode on a layout, one corner a session on the layout's own SPEF, and compare the
# slack end by end with a sign-off run of the same layout. Each mode is timed with its own constraints, as the final
# report times it, and its hold ends also with the layout's own constraints, as the ECO and the final checks read
# them. It fails where either reads one of a mode's worst hold ends better than sign-off by more than the ECO's hold
# margin.
CORRELATION_LAYOUT  ?= $(LAYOUT_FINAL)
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)/timing
CORRELATION_DIR     ?= $(LAYOUT_DIR)/correlation
CORRELATION_MODES   := func scan_shift
CORRELATION_MARGIN  := $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN *= *//p' flow/config.mk $(GRADE_SETTINGS) | tail -1)
CORRELATION_COMPARE  = $(PYTHON) flow/correlation.py compare --signoff $(CORRELATION_SIGNOFF) \
  --modes $(CORRELATION_MODES) --hold-margin $(CORRELATION_MARGIN)
layout-correlation:
	for mode in $(CORRELATION_MODES); do \
	  $(PYTHON) flow/correlation.py ends --signoff $(CORRELATION_SIGNOFF) --mode $$mode \
	    --ends $(CORRELATION_DIR)/$${mode}_ends.txt || exit 1; \
	done
	sort -u $(foreach mode,$(CORRELATION_MODES),$(CORRELATION_DIR)/$(mode)_ends.txt) > $(CORRELATION_DIR)/layout_ends.txt
	for mode in $(CORRELATION_MODES) layout; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory layout-correlation-run CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner \
	      || exit 1; \
	  done; \
	done
	$(CORRELATION_COMPARE) --flow $(CORRELATION_DIR) --output $(CORRELATION_DIR)/correlation.txt

CORRELATION_SDC = $(if $(filter layout,$(CORRELATION_MODE)),$(abspath $(CORRELATION_LAYOUT)).sdc,$(abspath \
  $(CONSTRAINTS)/$(CORRELATION_MODE).sdc))
layout-correlation-run:
	$(LAYOUT_FLOW) FLOW_VARIANT=correlation run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) \
	  RUN_LOG_NAME_STEM=correlation_$(CORRELATION_MODE)_$(CORRELATION_CORNER) \
	  TIMING_CORNER=$(CORRELATION_CORNER) TIMING_SDC=$(CORRELATION_SDC) TIMING_LAYOUT=$(abspath $(CORRELATION_LAYOUT)) \
	  TIMING_ENDS=$(abspath $(CORRELATION_DIR))/$(CORRELATION_MODE)_ends.txt \
	  TIMING_TABLE=$(abspath $(CORRELATION_DIR))/$(CORRELATION_MODE)_$(CORRELATION_CORNER).tsv

# Show the correlation failing on the tables of layout-correlation with every hold slack of one fast table raised by
# 50 ps, once for each mode's own table and once for the layout's, which serves every mode
layout-correlation-bad:
	@missed=0; for table in $(addsuffix _fast,$(CORRELATION_MODES) layout); do \
	  mode=$${table%_fast}; [ $$mode = layout ] && mode='[a-z_]+'; \
	  rm -rf $(CORRELATION_DIR)/bad; mkdir -p $(CORRELATION_DIR)/bad; \
	  cp $(CORRELATION_DIR)/*.tsv $(CORRELATION_DIR)/bad/; \
	  awk 'BEGIN { FS = OFS = "\t" } { $$3 += 50; print }' $(CORRELATION_DIR)/$$table.tsv > $(CORRELATION_DIR)/bad/$$table.tsv; \
	  $(PYTHON) tests/faults/expect_failure.py --name "correlation, $$table raised" \
	    --expect "^correlation: FAIL $$mode: .* falls short of the \+5[0-9]\.[0-9]{2} ps" \
	    -- $(CORRELATION_COMPARE) --flow $(CORRELATION_DIR)/bad --quiet || missed=$$((missed + 1)); \
	done; \
	echo "layout-correlation-bad: $$missed of $(words $(CORRELATION_MODES) layout) raised tables were not refused"; \
	test $$missed -eq 0

# Rerun one step from the database of the step before it, e.g. make layout-stage STAGE=3_3_place_gp
layout-stage:
	$(LAYOUT_FLOW) do-$(STAGE)

# Write the floorplan and the placement as DEF, which sign-off and the picture read
DEF_STAGES ?= 2_floorplan 3_place
layout-def:
	for stage in $(DEF_STAGES); do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$${stage}_def DEF_STAGE=$$stage \
	    || exit 1; \
	done

# Report the timing of a saved stage at both corners, by default the placement
TIMING_STAGE ?= 3_place
layout-timing:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing \
	  TIMING_STAGE=$(TIMING_STAGE)

# Draw a layout from its DEF with OpenROAD's own viewer, by default the placement
IMAGE_DEF        ?= $(LAYOUT_PLACED)
IMAGE_FILE       ?= $(LAYOUT_DIR)/bislig_sce_placed.png
IMAGE_RESOLUTION ?= 0.125
IMAGE_HIDE       ?= Layers/M6 Layers/M7
IMAGE_MARK       ?=
layout-image:
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/save_image.tcl) RUN_LOG_NAME_STEM=image \
	  IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(IMAGE_FILE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_HIDE="$(IMAGE_HIDE)" \
	  IMAGE_MARK=$(IMAGE_MARK)

# Draw the final layout with all its signal wires, and about 800 pixels wide with the clock tree over the cells and
# the spare clusters marked for the README
layout-pictures:
	$(MAKE) --no-print-directory layout-image IMAGE_DEF=$(LAYOUT_FINAL).def \
	  IMAGE_FILE=$(LAYOUT_DIR)/bislig_sce_routed.png IMAGE_RESOLUTION=0.1 IMAGE_HIDE=
	$(MAKE) --no-print-directory layout-image IMAGE_DEF=$(LAYOUT_FINAL).def \
	  IMAGE_FILE=$(LAYOUT_DIR)/bislig_sce_small.png IMAGE_RESOLUTION=0.41 IMAGE_HIDE=Nets/Signal IMAGE_MARK=spare_

# Report the constraints, wiring, supplies, rules and timing of the routed design
layout-route-checks:
	$(MAKE) --no-print-directory layout-def DEF_STAGES=5_route
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/route_checks.tcl) RUN_LOG_NAME_STEM=5_checks \
	  CHECKS_STAGE=5_route WIRING_CHECK="$(LAYOUT_WIRING_CHECK)"

# Hold the routed design to the flow's checks: constraints, macros, supplies, wiring, rules and slack. By default
# this is the design as detailed routing left it; CHECK_VARIANT=eco takes the final views of the ECO.
CHECK_VARIANT ?= base
CHECK_STAGE   := $(if $(filter eco,$(CHECK_VARIANT)),6_final,5_route)
CHECK_FLOW_ARGS = --reports $(LAYOUT_DIR)/reports/asap7/bislig_sce/$(CHECK_VARIANT) \
  --logs $(LAYOUT_DIR)/logs/asap7/bislig_sce/$(CHECK_VARIANT) --setup-logs $(LAYOUT_LOGS) \
  --def $(LAYOUT_DIR)/results/asap7/bislig_sce/$(CHECK_VARIANT)/$(CHECK_STAGE).def --stage $(CHECK_STAGE) \
  --config flow/config.mk $(GRADE_SETTINGS) --outline $(LAYOUT_OUTLINE) --pending signoff/pending \
  --level $(SIGNOFF_NAME) --signoff-config $(SIGNOFF_CONFIG)
layout-check-flow:
	$(PYTHON) flow/check_flow.py $(CHECK_FLOW_ARGS) $(CHECK_FLOW_EXTRA)

# Show the flow check failing on a copy of the ECO's final views, with faults planted in its reports, logs and DEF.
# The routed design before the ECO would fail on hold without them, so the faults go into the ECO's views.
FLOW_BAD_DIR := $(LAYOUT_DIR)/check_flow_bad
layout-check-flow-bad:
	rm -rf $(FLOW_BAD_DIR)
	mkdir -p $(FLOW_BAD_DIR)/results/asap7/bislig_sce/eco
	cp -r $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs $(FLOW_BAD_DIR)/
	cp $(LAYOUT_FINAL).def $(FLOW_BAD_DIR)/results/asap7/bislig_sce/eco/
	$(PYTHON) tests/faults/make_fault.py edits tests/cases/flow_faults.txt $(FLOW_BAD_DIR)
	$(PYTHON) tests/faults/expect_failure.py --name "flow check" \
	  --expect "^check_flow: 8 checks failed: unconstrained, sdc, macros, supply, unrouted, drc, overflow, setup$$" \
	  -- $(MAKE) --no-print-directory layout-check-flow CHECK_VARIANT=eco LAYOUT_DIR=$(FLOW_BAD_DIR)

# Route the placement globally on trial, for its congestion before the clock tree
layout-congestion:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion

# Hold the placement to the floorplan and scan targets
layout-check:
	$(PYTHON) flow/check_floorplan.py --def $(LAYOUT_PLACED) --netlist $(LAYOUT_NETLIST) --outline $(LAYOUT_OUTLINE) \
	  --config flow/config.mk $(GRADE_SETTINGS) --sources $(BUMP_SOURCES)

# Show the check failing on a copy of the placement with one macro turned R180 and the clock pin moved
PLACED_BAD_DIR := $(LAYOUT_DIR)/check_bad
layout-check-bad:
	rm -rf $(PLACED_BAD_DIR)
	mkdir -p $(PLACED_BAD_DIR)/results/asap7/bislig_sce/base
	cp $(LAYOUT_PLACED) $(PLACED_BAD_DIR)/results/asap7/bislig_sce/base/
	$(PYTHON) tests/faults/make_fault.py edits tests/cases/floorplan_misplaced.txt $(PLACED_BAD_DIR)
	$(PYTHON) tests/faults/expect_failure.py --name "floorplan check" --expect "^check_floorplan: 2 checks failed$$" \
	  -- $(MAKE) --no-print-directory layout-check LAYOUT_PLACED=$(PLACED_BAD_DIR)/results/asap7/bislig_sce/base/3_place.def

# Judge the placed design's constraints and taps
layout-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED) --out $(LAYOUT_DIR)/early

# Bump table and sign-off feed points from the die size
bumps:
	$(PYTHON) flow/bumps.py --outline $(LAYOUT_OUTLINE) --config flow/config.mk \
	  $(addprefix --config ,$(GRADE_SETTINGS)) --table $(BUMP_TABLE) --sources $(BUMP_SOURCES)

# Report the buffer tree of scan_en on a saved stage, by default the final views of the ECO
TREE_VARIANT ?= eco
TREE_STAGE   ?= 6_final
layout-scan-en:
	$(LAYOUT_FLOW) FLOW_VARIANT=$(TREE_VARIANT) run RUN_SCRIPT=$(abspath flow/scan_en_tree.tcl) \
	  RUN_LOG_NAME_STEM=$(TREE_STAGE)_scan_en TREE_STAGE=$(TREE_STAGE)

# Hold the final layout to the spare plan: every spare in the DEF and the netlist, where the spare stage put it,
# fixed, with its inputs on its cluster's tie nets and its outputs open
SPARE_CHECK_ARGS = --plan $(SPARE_PLAN_FILE) --placed $(LAYOUT_RESULTS)/3_3_spares.txt --def $(LAYOUT_FINAL).def \
  --netlist $(LAYOUT_FINAL).v --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
layout-check-spares:
	$(PYTHON) flow/check_spares.py $(SPARE_CHECK_ARGS)

# Show the spare check failing on the final layout with one spare removed, one moved and one resized
layout-check-spares-bad:
	$(PYTHON) flow/check_spares.py $(SPARE_CHECK_ARGS) --edit tests/cases/spare_faults.txt --expect-fail

# Derive the spare clusters from the floorplan, with the logic of each region counted on a placement
SPARE_PLAN_PLACED ?= $(LAYOUT_PLACED)
SPARE_PLAN_SOURCE ?= run L
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
layout-spare-plan:
	$(PYTHON) flow/spare_plan.py --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --placed $(SPARE_PLAN_PLACED) \
	  --lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  --lib-tt "$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*" \
	  --lib-ss "$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*" --out $(SPARE_PLAN_FILE) \
	  --source "$(SPARE_PLAN_SOURCE)"

# Metal-only ECO: join spare cells of a routed base to the nets that a committed change file names, route only the
# changed nets, and write the final views into a variant of their own. The base is the layout's own final views
# unless METAL_ECO_BASE names another folder with 6_final.odb, .def and .sdc.
METAL_ECO_BASE    ?= $(ECO_RESULTS)
ECO_CHANGE        ?= tests/eco/trial.eco
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_THREADS ?= 4
METAL_ECO_RESULTS  = $(LAYOUT_DIR)/results/asap7/bislig_sce/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS  = $(LAYOUT_DIR)/reports/asap7/bislig_sce/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS     = $(LAYOUT_DIR)/logs/asap7/bislig_sce/$(METAL_ECO_VARIANT)
METAL_ECO_FLOW     = $(LAYOUT_FLOW) NUM_CORES=$(METAL_ECO_THREADS) FLOW_VARIANT=$(METAL_ECO_VARIANT)
layout-metal-eco:
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	mkdir -p $(METAL_ECO_RESULTS)
	$(METAL_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=6_metal_eco \
	  ECO_BASE=$(abspath $(METAL_ECO_BASE)) ECO_CHANGE=$(abspath $(ECO_CHANGE))
	$(METAL_ECO_FLOW) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(METAL_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/route_checks.tcl) RUN_LOG_NAME_STEM=6_checks \
	  CHECKS_STAGE=6_final WIRING_CHECK="$(LAYOUT_WIRING_CHECK)"
	$(PYTHON) flow/check_flow.py --reports $(METAL_ECO_REPORTS) --logs $(METAL_ECO_LOGS) --setup-logs $(METAL_ECO_LOGS) \
	  --def $(METAL_ECO_RESULTS)/6_final.def --stage 6_final --config flow/config.mk $(GRADE_SETTINGS) \
	  --outline $(LAYOUT_OUTLINE) --pending signoff/pending --level $(SIGNOFF_NAME) --signoff-config $(SIGNOFF_CONFIG)
	$(PYTHON) flow/metal_eco_compare.py --base $(METAL_ECO_BASE)/6_final.def --final $(METAL_ECO_RESULTS)/6_final.def \
	  --changed $(METAL_ECO_RESULTS)/changed_nets.txt

# Show the stage refusing each bad change file of tests/cases/ before it routes anything
METAL_ECO_BAD ?= $(sort $(wildcard tests/cases/eco_*.eco))
layout-metal-eco-bad:
	@missed=0; for change in $(METAL_ECO_BAD); do \
	  expect=$$(sed -n 's/^# expect: //p' $$change); \
	  $(PYTHON) tests/faults/expect_failure.py --name "$$change" --expect "$$expect" -- \
	    $(MAKE) --no-print-directory layout-metal-eco ECO_CHANGE=$$change METAL_ECO_VARIANT=metal_eco_bad \
	  || missed=$$((missed + 1)); \
	done; \
	echo "layout-metal-eco-bad: $$missed of $(words $(METAL_ECO_BAD)) bad change files were not refused"; \
	test $$missed -eq 0
