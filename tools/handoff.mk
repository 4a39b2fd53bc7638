# Hand-off views of bislig_sce, written by laypnr from the final layout

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(abspath $(BUILD)/handoff_work)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func scan_shift

# Sign-off results of the final layout, for the IR data and the constraint check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/bislig_sce

# Library corner of the platform for each view
HANDOFF_LIBRARY_SS := WC
HANDOFF_LIBRARY_TT := TC
HANDOFF_LIBRARY_FF := BC

HANDOFF_COPIES := $(HANDOFF_DIR)/bislig_sce.gds $(HANDOFF_DIR)/bislig_sce.v $(HANDOFF_DIR)/bislig_sce.def \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).spef)
HANDOFF_VIEWS  := $(HANDOFF_COPIES) $(HANDOFF_DIR)/bislig_sce.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc) \
                  $(HANDOFF_DIR)/bislig_sce_scan_chains.txt $(HANDOFF_DIR)/bislig_sce_bumps.csv \
                  $(HANDOFF_DIR)/bislig_sce_ir_VDD.csv $(HANDOFF_DIR)/bislig_sce_ir_VSS.csv

HANDOFF_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=4 HANDOFF_FROM=$(LAYOUT_FINAL)

# The constraints and the read-back run in the open timer. laypnr writes a database schema that it cannot read, so
# those sessions start from the netlist.
HANDOFF_OPENROAD := $(shell command -v openroad)

.PHONY: handoff handoff-check handoff-constraints handoff-check-bad

# The views are written one at a time, because a sign-off run may share the machine.
.NOTPARALLEL: handoff

# Write every view from the final layout, check that none is missing or empty, and read them back
handoff: $(HANDOFF_VIEWS)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if test -s $$view; then echo "handoff: $$view, $$(du -h $$view | cut -f1)"; \
	  else echo "handoff: $$view is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	test $$missing -eq 0
	$(HANDOFF_CHECK)
	$(MAKE) --no-print-directory handoff-constraints

# Build the final layout where it is missing
$(LAYOUT_FINAL).odb $(LAYOUT_FINAL).gds $(LAYOUT_FINAL).v $(LAYOUT_FINAL).def $(LAYOUT_FINAL).spef \
$(LAYOUT_FINAL)_slow.spef $(LAYOUT_FINAL)_fast.spef &:
	$(MAKE) --no-print-directory layout

# Copy the merged GDS, the netlist, the DEF and the parasitics
# The flow extracts with the one set of RC rules that ASAP7 has, so the three SPEF files hold the same parasitics.
$(HANDOFF_DIR)/bislig_sce.gds: $(LAYOUT_FINAL).gds
$(HANDOFF_DIR)/bislig_sce.v: $(LAYOUT_FINAL).v
$(HANDOFF_DIR)/bislig_sce.def: $(LAYOUT_FINAL).def
$(HANDOFF_DIR)/bislig_sce_SS.spef: $(LAYOUT_FINAL)_slow.spef
$(HANDOFF_DIR)/bislig_sce_TT.spef: $(LAYOUT_FINAL).spef
$(HANDOFF_DIR)/bislig_sce_FF.spef: $(LAYOUT_FINAL)_fast.spef
$(HANDOFF_COPIES):
	@echo "handoff: copying $< to $@"
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(HANDOFF_DIR)/bislig_sce.lef: $(LAYOUT_FINAL).odb flow/handoff_abstract.tcl
	@echo "handoff: writing the abstract"
	@mkdir -p $(@D)
	@rm -f $@
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  HANDOFF_LEF=$(abspath $@)

# Write the timing view of one corner in a session of its own
$(HANDOFF_DIR)/bislig_sce_%.lib: $(HANDOFF_DIR)/bislig_sce_%.spef $(LAYOUT_FINAL).odb flow/handoff_timing.tcl \
                                 constraints/handoff.sdc constraints/common.sdc
	@echo "handoff: writing the timing view of the $* corner"
	@rm -f $@
	$(HANDOFF_FLOW) CORNER=$(HANDOFF_LIBRARY_$*) run RUN_SCRIPT=$(abspath flow/handoff_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$* HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath constraints/handoff.sdc) \
	  HANDOFF_SPEF=$(abspath $<) HANDOFF_LIB=$(abspath $@)

# Write the constraints of each mode with the port budgets resolved on the routed netlist, SS and FF loaded together
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc constraints/common.sdc flow/handoff_sdc.tcl $(HANDOFF_DIR)/bislig_sce.v \
                      $(HANDOFF_DIR)/bislig_sce_SS.spef $(HANDOFF_DIR)/bislig_sce_FF.spef
	@echo "handoff: writing the standalone $* constraints"
	@rm -f $@
	$(HANDOFF_FLOW) NUM_CORES=1 run OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$* HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/bislig_sce.v) \
	  HANDOFF_SPEF_SS=$(abspath $(HANDOFF_DIR)/bislig_sce_SS.spef) \
	  HANDOFF_SPEF_FF=$(abspath $(HANDOFF_DIR)/bislig_sce_FF.spef) HANDOFF_SDC_OUT=$(abspath $@)

# Write the scan chains as the routed netlist holds them
$(HANDOFF_DIR)/bislig_sce_scan_chains.txt: $(HANDOFF_DIR)/bislig_sce.v $(LAYOUT_RESULTS)/scan_chains.txt \
                                           flow/handoff_scan.py
	@echo "handoff: writing the scan chains"
	$(PYTHON) flow/handoff_scan.py --netlist $< --stitched $(LAYOUT_RESULTS)/scan_chains.txt --out $@

# Write the bump assignment with the M9 straps under each pad
$(HANDOFF_DIR)/bislig_sce_bumps.csv: flow/bumps.csv $(LAYOUT_FINAL).odb flow/handoff_bumps.tcl
	@echo "handoff: writing the bump table"
	@rm -f $@
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_bumps.tcl) RUN_LOG_NAME_STEM=bumps \
	  HANDOFF_BUMPS=$(abspath flow/bumps.csv) HANDOFF_BUMP_TABLE=$(abspath $@)

# Write the static IR drop of each rail from the sign-off run of the same layout
$(HANDOFF_DIR)/bislig_sce_ir_%.csv: $(HANDOFF_SIGNOFF)/ir/%.voltage.csv $(HANDOFF_DIR)/bislig_sce.def flow/handoff_ir.py
	@echo "handoff: writing the IR drop of $*"
	$(PYTHON) flow/handoff_ir.py --signoff $(HANDOFF_SIGNOFF) --net $* --def $(HANDOFF_DIR)/bislig_sce.def --out $@

# Read the abstract and the timing views back in OpenROAD, and time one arc of the block at each corner
HANDOFF_CHECK = $(HANDOFF_FLOW) run OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_check.tcl) \
  RUN_LOG_NAME_STEM=check HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
handoff-check:
	$(HANDOFF_CHECK)

# Time the port budgets of the written constraints against sign-off
# Each session runs in a mount namespace of its own, in which an empty read-only file system covers the sign-off
# installation. Nothing that it holds can be read there, the clock-arrival script that the mode files source
# included, and the session itself checks that the directory is empty. func at TT reads the typical parasitics back.
HANDOFF_HIDDEN      := /opt/signoff
HANDOFF_RUNS        := func.SS func.FF scan_shift.SS scan_shift.FF func.TT
HANDOFF_SDC_DIR     ?= $(HANDOFF_DIR)
HANDOFF_TIMING_WORK ?= $(HANDOFF_WORK)/constraints
HANDOFF_WITHOUT_SIGNOFF := unshare --map-root-user --mount --propagation private \
  sh -c 'mount -t tmpfs -o ro,size=4k hidden $(HANDOFF_HIDDEN) && exec "$$@"' without-signoff

handoff-constraints: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(mode).sdc) $(HANDOFF_DIR)/bislig_sce.v \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).spef)
	@rm -rf $(HANDOFF_TIMING_WORK)
	@mkdir -p $(HANDOFF_TIMING_WORK)
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix handoff-time.,$(HANDOFF_RUNS))
	$(PYTHON) flow/handoff_compare.py compare --work $(HANDOFF_TIMING_WORK) --runs $(HANDOFF_RUNS)

# Time one mode at one corner and keep the session's status, so that the comparison reports every run
handoff-time.%:
	@echo "handoff: timing $(subst ., at ,$*) without the sign-off installation"
	@status=0; \
	$(PYTHON) flow/handoff_compare.py pick --signoff $(HANDOFF_SIGNOFF) --mode $(word 1,$(subst ., ,$*)) \
	  --corner $(word 2,$(subst ., ,$*)) --out $(HANDOFF_TIMING_WORK)/$*.paths && \
	$(HANDOFF_WITHOUT_SIGNOFF) $(HANDOFF_FLOW) NUM_CORES=1 CORNER=$(HANDOFF_LIBRARY_$(word 2,$(subst ., ,$*))) run \
	  OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_constraints.tcl) \
	  RUN_LOG_NAME_STEM=constraints_$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_HIDDEN=$(HANDOFF_HIDDEN) \
	  HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_SDC_DIR))/$(word 1,$(subst ., ,$*)).sdc \
	  HANDOFF_PATHS=$(HANDOFF_TIMING_WORK)/$*.paths HANDOFF_RESULT=$(HANDOFF_TIMING_WORK)/$*.result \
	  HANDOFF_SIGNOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(word 2,$(subst ., ,$*)).spef \
	  > $(HANDOFF_TIMING_WORK)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(HANDOFF_TIMING_WORK)/$*.status; \
	grep -E "^handoff_constraints|^Error" $(HANDOFF_TIMING_WORK)/$*.log || true

# Show that the check fails on two bad constraint files of func at SS: one that still sources the clock-arrival
# script, and one whose core budgets count from the earliest register of clk in place of the one near the mean.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad: $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/bislig_sce.v $(HANDOFF_DIR)/bislig_sce_SS.spef
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/source $(HANDOFF_BAD)/pin
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) print line; next } { print }' \
	  constraints/func.sdc > $(HANDOFF_BAD)/source/func.sdc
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
