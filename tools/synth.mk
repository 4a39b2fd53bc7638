# Synthesis and equivalence

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bislig_sce.v
EQCHECK_DIR   := $(BUILD)/eqcheck
RTL_LIST      := rtl/files.f
RTL_SOURCES   := $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST))

# Pin both tools to six threads at most
TOOL_THREADS := $(shell threads=$(THREADS); [ $$threads -gt 6 ] && threads=6; echo $$threads)

# Slow-corner Liberty in the order that synthesis reads it
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
              $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)

# The netlist that eqcheck proves against the RTL; pass the routed one as EQCHECK_NETLIST=...
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_WALL    ?= 3600

# Record of each stage's inputs, so that a stage runs again only when their content changes
STAGE_STATE := $(BUILD)/stamps
STAGE_RUN    = $(PYTHON) flow/stages.py --state $(STAGE_STATE)

.PHONY: synth synth-run synth-eco eqcheck equivalence equivalence-final

# Synthesize at the functional clock when the RTL, the constraints, the script or the settings changed
synth:
	$(STAGE_RUN) synth --input tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS)/func.sdc constraints/common.sdc \
	  --setting "LANES=$(LANES)" --setting "LIBS=$(SYNTH_LIBS)" --setting "THREADS=$(TOOL_THREADS)" \
	  --output $(SYNTH_NETLIST) -- $(MAKE) --no-print-directory synth-run

synth-run: SHELL := /bin/bash
synth-run: .SHELLFLAGS := -o pipefail -c
synth-run:
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(LANES) $(SYNTH_NETLIST) $(TOOL_THREADS) $(CONSTRAINTS)/func.sdc 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# Synthesize a functional change as the reference of its metal-only ECO: the patch is applied to a copy of the RTL
# in the build folder, never to rtl/, and the copy goes through the same rules with its own file list and records.
ECO_PATCH        ?= tests/eco/trial.patch
ECO_NAME         ?= $(basename $(notdir $(ECO_PATCH)))
ECO_BUILD        := $(BUILD)/eco/$(ECO_NAME)
ECO_RTL_DIR      := $(ECO_BUILD)/rtl
ECO_SYNTH_DIR    := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/bislig_sce.v
synth-eco:
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL_DIR)
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)
	sed -e 's,^rtl/,$(ECO_RTL_DIR)/,' $(RTL_LIST) > $(ECO_RTL_DIR)/files.f
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  STAGE_STATE=$(ECO_BUILD)/stamps

# Prove the synthesized netlist, or the last netlist of the layout, equal to the RTL
equivalence: eqcheck

equivalence-final:
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(LAYOUT_FINAL).v

# Prove a netlist equal to the RTL, scan outputs aside
eqcheck: SHELL := /bin/bash
eqcheck:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top bislig_sce $(addprefix --lib ,$(SYNTH_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_SOURCES)
	$(if $(wildcard $(SYNTH_DIR)/stages),cp -rl $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages)
	$(PYTHON) tools/eqcheck_job.py $(EQCHECK_NETLIST) $(EQCHECK_DIR) --libs $(SYNTH_LIBS) --remove-port scan_out \
	  $(if $(wildcard $(SYNTH_DIR)/stages),--hints in/stages) --threads $(TOOL_THREADS) --wall $(EQCHECK_WALL)
	cd $$(realpath $(EQCHECK_DIR)) && time eqcheck --config job.yaml
