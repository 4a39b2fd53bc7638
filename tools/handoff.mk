# Hand-off views of bislig_sce, written by laypnr from the final layout

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(abspath $(BUILD)/handoff_work)
HANDOFF_CORNERS := SS TT FF

# Library corner of the platform for each view
HANDOFF_LIBRARY_SS := WC
HANDOFF_LIBRARY_TT := TC
HANDOFF_LIBRARY_FF := BC

HANDOFF_COPIES := $(HANDOFF_DIR)/bislig_sce.gds $(HANDOFF_DIR)/bislig_sce.v $(HANDOFF_DIR)/bislig_sce.def \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).spef)
HANDOFF_VIEWS  := $(HANDOFF_COPIES) $(HANDOFF_DIR)/bislig_sce.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bislig_sce_$(corner).lib) \
                  $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/scan_shift.sdc

HANDOFF_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=4 HANDOFF_FROM=$(LAYOUT_FINAL)

.PHONY: handoff handoff-check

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

# Write the constraints of each mode with the shared file put in place of its source line
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc constraints/common.sdc
	@echo "handoff: writing the $* constraints"
	@mkdir -p $(@D)
	awk '/^source .*common\.sdc/ { while ((getline line < "$(word 2,$^)") > 0) print line; next } { print }' \
	  $< > $@

# Read the abstract and the timing views back in OpenROAD, and time one arc of the block at each corner
HANDOFF_CHECK = $(HANDOFF_FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/handoff_check.tcl) \
  RUN_LOG_NAME_STEM=check HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
handoff-check:
	$(HANDOFF_CHECK)
