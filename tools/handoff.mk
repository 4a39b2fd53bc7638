# Hand-off views of bislig_sce, written by laypnr from the final layout

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(abspath $(BUILD)/handoff_work)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func scan_shift

# Sign-off run of the final layout, for the parasitics, the IR data and the constraint check
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

# Library corner of the platform for each view
HANDOFF_LIBRARY_SS := WC
HANDOFF_LIBRARY_TT := TC
HANDOFF_LIBRARY_FF := BC

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/bislig_sce,.gds .v .def .lef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc) \
                 $(HANDOFF_DIR)/bislig_sce_scan_chains.txt $(HANDOFF_DIR)/bislig_sce_bumps.csv \
                 $(HANDOFF_DIR)/bislig_sce_ir_VDD.csv $(HANDOFF_DIR)/bislig_sce_ir_VSS.csv

HANDOFF_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=4 HANDOFF_FROM=$(LAYOUT_FINAL)

# The constraints and the read-back run in the open timer. laypnr writes a database schema that it cannot read, so
# those sessions start from the netlist.
HANDOFF_OPENROAD := $(shell command -v openroad)

# Each view is written only when the content of its inputs and settings changed, as the layout stages are. The
# records name the layout's files relative to the checkout, so that a copied build folder keeps them.
HANDOFF_FINAL   := $(patsubst $(CURDIR)/%,%,$(LAYOUT_FINAL))
HANDOFF_RESULTS := $(patsubst $(CURDIR)/%,%,$(LAYOUT_RESULTS))
HANDOFF_STAGE    = $(PYTHON) flow/stages.py --state $(STAGE_STATE) --config flow/config.mk \
  $(addprefix --config ,$(GRADE_SETTINGS))

# The mode files source the sign-off installation's clock-arrival script, so the views that read them key on it too
HANDOFF_HIDDEN  := /opt/signoff
HANDOFF_ARRIVAL := $(HANDOFF_HIDDEN)/sdc.tcl

HANDOFF_COPY_STEPS    := $(addprefix handoff-copy.,gds v def)
HANDOFF_SPEF_STEPS    := $(addprefix handoff-spef.,$(HANDOFF_CORNERS))
HANDOFF_LIBERTY_STEPS := $(addprefix handoff-liberty.,$(HANDOFF_CORNERS))
HANDOFF_SDC_STEPS     := $(addprefix handoff-sdc.,$(HANDOFF_MODES))
HANDOFF_IR_STEPS      := $(addprefix handoff-ir.,VDD VSS)
HANDOFF_STEPS := $(HANDOFF_COPY_STEPS) $(HANDOFF_SPEF_STEPS) handoff-abstract $(HANDOFF_LIBERTY_STEPS) \
                 $(HANDOFF_SDC_STEPS) handoff-scan handoff-bumps $(HANDOFF_IR_STEPS)

.PHONY: handoff handoff-layout handoff-check handoff-constraints handoff-check-bad $(HANDOFF_STEPS)

# The views are written one at a time, because a sign-off run may share the machine.
.NOTPARALLEL: handoff

# Write every view from the final layout, check that none is missing or empty, and read them back
handoff: $(HANDOFF_STEPS)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if test -s $$view; then echo "handoff: $$view, $$(du -h $$view | cut -f1)"; \
	  else echo "handoff: $$view is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	test $$missing -eq 0
	$(HANDOFF_CHECK)
	$(MAKE) --no-print-directory handoff-constraints

# Build the final layout where it is missing
HANDOFF_LAYOUT_FILES := $(addprefix $(LAYOUT_FINAL),.odb .gds .v .def) $(LAYOUT_RESULTS)/scan_chains.txt
handoff-layout:
	$(if $(filter-out $(wildcard $(HANDOFF_LAYOUT_FILES)),$(HANDOFF_LAYOUT_FILES)),$(MAKE) --no-print-directory layout,@true)

# Copy the merged GDS, the netlist and the DEF
$(HANDOFF_COPY_STEPS): handoff-copy.%: handoff-layout
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_STAGE) handoff_copy_$* --input $(HANDOFF_FINAL).$* --output $(HANDOFF_DIR)/bislig_sce.$* \
	  -- cp $(HANDOFF_FINAL).$* $(HANDOFF_DIR)/bislig_sce.$*

# Copy sign-off's own parasitics of each corner, which the signed-off timing used, from a run of the same layout
$(HANDOFF_SPEF_STEPS): handoff-spef.%: handoff-layout
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_STAGE) handoff_spef_$* --input $(HANDOFF_SIGNOFF)/parasitics/$*.spef $(HANDOFF_SIGNOFF)/report.json \
	  $(HANDOFF_FINAL).def flow/handoff_parasitics.py --output $(HANDOFF_DIR)/bislig_sce_$*.spef \
	  -- $(PYTHON) flow/handoff_parasitics.py --signoff $(HANDOFF_SIGNOFF) --corner $* --def $(HANDOFF_FINAL).def \
	  --out $(HANDOFF_DIR)/bislig_sce_$*.spef

# Write the abstract
handoff-abstract: handoff-layout
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_STAGE) handoff_abstract --input $(HANDOFF_FINAL).odb flow/handoff_abstract.tcl \
	  --output $(HANDOFF_DIR)/bislig_sce.lef \
	  -- $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/bislig_sce.lef)

# Write the timing view of one corner in a session of its own, on that corner's hand-off SPEF
$(HANDOFF_LIBERTY_STEPS): handoff-liberty.%: handoff-spef.%
	$(HANDOFF_STAGE) handoff_liberty_$* --input $(HANDOFF_DIR)/bislig_sce_$*.spef $(HANDOFF_FINAL).odb \
	  flow/handoff_timing.tcl $(CONSTRAINTS)/handoff.sdc constraints/common.sdc $(HANDOFF_ARRIVAL) \
	  --setting "CORNER=$(HANDOFF_LIBRARY_$*)" $(addprefix --config-setting ,ASAP7_USE_VT MACRO_NAMES MACRO_LIBS \
	  ADDITIONAL_LIBS) --output $(HANDOFF_DIR)/bislig_sce_$*.lib \
	  -- $(HANDOFF_FLOW) CORNER=$(HANDOFF_LIBRARY_$*) run RUN_SCRIPT=$(abspath flow/handoff_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$* HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(CONSTRAINTS)/handoff.sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/bislig_sce_$*.spef) HANDOFF_LIB=$(abspath $(HANDOFF_DIR)/bislig_sce_$*.lib)

# Write the constraints of each mode with the port budgets resolved on the routed netlist, SS, TT and FF loaded
# together
$(HANDOFF_SDC_STEPS): handoff-sdc.%: handoff-copy.v handoff-spef.SS handoff-spef.TT handoff-spef.FF
	$(HANDOFF_STAGE) handoff_sdc_$* --input $(CONSTRAINTS)/$*.sdc constraints/common.sdc $(HANDOFF_ARRIVAL) \
	  flow/handoff_sdc.tcl $(HANDOFF_DIR)/bislig_sce.v $(HANDOFF_DIR)/bislig_sce_SS.spef \
	  $(HANDOFF_DIR)/bislig_sce_TT.spef $(HANDOFF_DIR)/bislig_sce_FF.spef \
	  $(addprefix --config-setting ,ASAP7_USE_VT MACRO_NAMES MACRO_LIBS \
	  SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS) --output $(HANDOFF_DIR)/$*.sdc \
	  -- $(HANDOFF_FLOW) NUM_CORES=1 run OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$* HANDOFF_MODE_SDC=$(abspath $(CONSTRAINTS)/$*.sdc) \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/bislig_sce.v) \
	  HANDOFF_SPEF_SS=$(abspath $(HANDOFF_DIR)/bislig_sce_SS.spef) \
	  HANDOFF_SPEF_TT=$(abspath $(HANDOFF_DIR)/bislig_sce_TT.spef) \
	  HANDOFF_SPEF_FF=$(abspath $(HANDOFF_DIR)/bislig_sce_FF.spef) HANDOFF_SDC_OUT=$(abspath $(HANDOFF_DIR)/$*.sdc)

# Write the scan chains as the routed netlist holds them
handoff-scan: handoff-copy.v
	$(HANDOFF_STAGE) handoff_scan --input $(HANDOFF_DIR)/bislig_sce.v $(HANDOFF_RESULTS)/scan_chains.txt \
	  flow/handoff_scan.py checks/netlist.py checks/scan_chains.py \
	  --output $(HANDOFF_DIR)/bislig_sce_scan_chains.txt \
	  -- $(PYTHON) flow/handoff_scan.py --netlist $(HANDOFF_DIR)/bislig_sce.v \
	  --stitched $(HANDOFF_RESULTS)/scan_chains.txt --out $(HANDOFF_DIR)/bislig_sce_scan_chains.txt

# Write the bump assignment with the M9 straps under each pad
handoff-bumps: handoff-layout
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_STAGE) handoff_bumps --input $(BUMP_TABLE) $(HANDOFF_FINAL).odb flow/handoff_bumps.tcl \
	  --config-setting BUMP_PAD --output $(HANDOFF_DIR)/bislig_sce_bumps.csv \
	  -- $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_bumps.tcl) RUN_LOG_NAME_STEM=bumps \
	  HANDOFF_BUMPS=$(abspath $(BUMP_TABLE)) HANDOFF_BUMP_TABLE=$(abspath $(HANDOFF_DIR)/bislig_sce_bumps.csv)

# Write the static IR drop of each rail from the sign-off run of the same layout
$(HANDOFF_IR_STEPS): handoff-ir.%: handoff-copy.def
	$(HANDOFF_STAGE) handoff_ir_$* --input $(HANDOFF_SIGNOFF)/ir/$*.voltage.csv $(HANDOFF_SIGNOFF)/ir/$*.log \
	  $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DIR)/bislig_sce.def flow/handoff_ir.py flow/handoff_parasitics.py \
	  --output $(HANDOFF_DIR)/bislig_sce_ir_$*.csv \
	  -- $(PYTHON) flow/handoff_ir.py --signoff $(HANDOFF_SIGNOFF) --net $* --def $(HANDOFF_DIR)/bislig_sce.def \
	  --out $(HANDOFF_DIR)/bislig_sce_ir_$*.csv

# Read the abstract and the timing views back in OpenROAD, and time one arc of the block at each corner, with the
# clock periods of the grade's hand-off constraints
HANDOFF_CHECK = $(HANDOFF_FLOW) run OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_check.tcl) \
  RUN_LOG_NAME_STEM=check HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_SDC=$(abspath $(CONSTRAINTS)/handoff.sdc)
handoff-check:
	$(HANDOFF_CHECK)

# Time the port budgets of the written constraints against sign-off
# Each session runs in a mount namespace of its own, in which an empty read-only file system covers the sign-off
# installation. Nothing that it holds can be read there, the clock-arrival script that the mode files source
# included, and the session itself checks that the directory is empty. func at TT reads the typical parasitics back.
HANDOFF_RUNS        := func.SS func.FF scan_shift.SS scan_shift.FF func.TT
HANDOFF_SDC_DIR     ?= $(HANDOFF_DIR)
HANDOFF_TIMING_WORK ?= $(HANDOFF_WORK)/constraints
HANDOFF_WITHOUT_SIGNOFF := unshare --map-root-user --mount --propagation private \
  sh -c 'mount -t tmpfs -o ro,size=4k hidden $(HANDOFF_HIDDEN) && exec "$$@"' without-signoff

handoff-constraints: $(HANDOFF_SDC_STEPS) handoff-copy.v $(HANDOFF_SPEF_STEPS)
	@rm -rf $(HANDOFF_TIMING_WORK)
	@mkdir -p $(HANDOFF_TIMING_WORK)
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix handoff-time.,$(HANDOFF_RUNS))
	$(PYTHON) flow/handoff_compare.py compare --work $(HANDOFF_TIMING_WORK) --runs $(HANDOFF_RUNS)

# Time one mode at one corner and keep the session's status, so that the comparison reports every run
handoff-time.%:
	@echo "handoff: timing $(subst ., at ,$*) without the sign-off installation"
	@status=0; \
	$(PYTHON) flow/handoff_compare.py pick --signoff $(HANDOFF_SIGNOFF) --mode $(word 1,$(subst ., ,$*)) \
	  --corner $(word 2,$(subst ., ,$*)) --spef $(HANDOFF_DIR)/bislig_sce_$(word 2,$(subst ., ,$*)).spef \
	  --out $(HANDOFF_TIMING_WORK)/$*.paths && \
	$(HANDOFF_WITHOUT_SIGNOFF) $(HANDOFF_FLOW) NUM_CORES=1 CORNER=$(HANDOFF_LIBRARY_$(word 2,$(subst ., ,$*))) run \
	  OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_constraints.tcl) \
	  RUN_LOG_NAME_STEM=constraints_$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_HIDDEN=$(HANDOFF_HIDDEN) \
	  HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_SDC_DIR))/$(word 1,$(subst ., ,$*)).sdc \
	  HANDOFF_PATHS=$(HANDOFF_TIMING_WORK)/$*.paths HANDOFF_RESULT=$(HANDOFF_TIMING_WORK)/$*.result \
	  > $(HANDOFF_TIMING_WORK)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(HANDOFF_TIMING_WORK)/$*.status; \
	grep -E "^handoff_constraints|^Error" $(HANDOFF_TIMING_WORK)/$*.log || true

# Show that the check fails on two bad constraint files of func at SS: one that still sources the clock-arrival
# script, and one whose core budgets count from the earliest register of clk in place of the one near the mean.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad: handoff-sdc.func handoff-copy.v handoff-spef.SS
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/source $(HANDOFF_BAD)/pin
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) print line; next } { print }' \
	  $(CONSTRAINTS)/func.sdc > $(HANDOFF_BAD)/source/func.sdc
	early=$$(awk -F'\t' '$$1 == "sink" && $$2 == "clk" { print $$4, $$3 }' $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv | \
	  sort -g | head -1 | cut -d' ' -f2); \
	test -n "$$early" && \
	sed -E "s|-clock clk -reference_pin \[get_pins \{[^}]*\}\]|-clock clk -reference_pin [get_pins {$$early}]|" \
	  $(HANDOFF_DIR)/func.sdc > $(HANDOFF_BAD)/pin/func.sdc
	@for bad in source pin; do \
	  $(MAKE) --no-print-directory handoff-time.func.SS HANDOFF_SDC_DIR=$(HANDOFF_BAD)/$$bad \
	    HANDOFF_TIMING_WORK=$(HANDOFF_BAD)/$$bad; \
	done
	@expected=0; \
	if $(PYTHON) flow/handoff_compare.py compare --work $(HANDOFF_BAD)/source --runs func.SS; then \
	  echo "handoff: FAIL the check passed constraints that source the clock-arrival script"; \
	elif grep -q "cannot be read" $(HANDOFF_BAD)/source/func.SS.log; then \
	  echo "handoff: the check refused constraints that source the clock-arrival script, as it must"; \
	  expected=$$((expected + 1)); \
	else echo "handoff: FAIL the check failed on the clock-arrival script for another reason"; fi; \
	if $(PYTHON) flow/handoff_compare.py compare --work $(HANDOFF_BAD)/pin --runs func.SS \
	  > $(HANDOFF_BAD)/pin/compare.txt; then echo "handoff: FAIL the check passed a wrong reference pin"; \
	elif grep -q "the reference pin of clk is" $(HANDOFF_BAD)/pin/compare.txt; then \
	  echo "handoff: the check refused a wrong reference pin, as it must"; \
	  expected=$$((expected + 1)); \
	else echo "handoff: FAIL the check failed on the wrong reference pin for another reason"; fi; \
	cat $(HANDOFF_BAD)/pin/compare.txt; \
	test $$expected -eq 2
