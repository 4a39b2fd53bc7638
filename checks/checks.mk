# Project checks beside sign-off

BUILD                  ?= build
THREADS                ?= 3
PYTHON                 ?= python3
FLOW_HOME              ?= /opt/orfs/flow
CHECKS_DIR             := $(BUILD)/checks

# Final layout
CHECKS_LAYOUT          ?= $(BUILD)/layout/results/asap7/bislig_sce/eco
FINAL_NETLIST          ?= $(CHECKS_LAYOUT)/6_final.v
FINAL_DEF              ?= $(CHECKS_LAYOUT)/6_final.def
PARASITICS_DIR         ?= $(SIGNOFF_OUT)/parasitics
FINAL_SPEF_SS          ?= $(PARASITICS_DIR)/SS.spef
FINAL_SPEF_TT          ?= $(PARASITICS_DIR)/TT.spef
FINAL_SPEF_FF          ?= $(PARASITICS_DIR)/FF.spef
FUNC_SDC               ?= $(CONSTRAINTS)/func.sdc

# Targets of the specification
CLOCK_LATENCY_LIMIT_PS ?= 380
CLOCK_SKEW_LIMIT_PS    ?= 60
SLVT_LIMIT_PCT         ?= 28
SPARE_FLOP_REACH_UM    ?= 40
SPARE_GATE_REACH_UM    ?= 30

MACRO_MODELS           := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
CHECKS_MAKE            := $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))

include tools/sim.mk

.PHONY: checks check-scan check-xcheck check-xcheck-rtl check-xcheck-netlist check-clock \
        check-clock-corner check-slvt check-spare-reach checks-netlist checks-faults hold-report

checks: check-scan check-xcheck check-clock check-slvt check-spare-reach

# Shift a random pattern through every scan chain of the final netlist
SCAN_DIR ?= $(CHECKS_DIR)/scan
check-scan:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) checks/scan_chains.py $(FINAL_NETLIST) --plusargs $(SCAN_DIR)/chains.args
	$(PYTHON) checks/netlist_models.py $(FINAL_NETLIST) $(addprefix --model ,$(MACRO_MODELS)) --out $(SCAN_DIR)/models
	@echo "scan shift: simulating, log in $(SCAN_DIR)/sim.log"
	@status=0; \
	  $(call sim_scan,$(SCAN_DIR)/models/cells.f,$(SCAN_DIR)/chains.args,$(SCAN_DIR)/sim.log,$(SCAN_DIR)/obj) \
	  || status=$$?; \
	  $(PYTHON) checks/sim_result.py --log $(SCAN_DIR)/sim.log --status $$status --name "scan shift"

# Check that no control output is unknown after both resets, on the RTL and on the final netlist
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
RTL_FILES ?= rtl/files.f
check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	mkdir -p $(XCHECK_DIR)
	@echo "known state, RTL: simulating $(RTL_FILES), log in $(XCHECK_DIR)/rtl.log"
	@status=0; $(call sim_xcheck_rtl,$(RTL_FILES),$(XCHECK_DIR)/rtl.log) || status=$$?; \
	  $(PYTHON) checks/sim_result.py --log $(XCHECK_DIR)/rtl.log --status $$status --name "known state, RTL"

check-xcheck-netlist:
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) checks/netlist_models.py $(FINAL_NETLIST) $(addprefix --model ,$(MACRO_MODELS)) --out $(XCHECK_DIR)/models
	@echo "known state, netlist: simulating $(FINAL_NETLIST), log in $(XCHECK_DIR)/netlist.log"
	@status=0; $(call sim_xcheck_netlist,$(XCHECK_DIR)/models/cells.f,$(XCHECK_DIR)/netlist.log) || status=$$?; \
	  $(PYTHON) checks/sim_result.py --log $(XCHECK_DIR)/netlist.log --status $$status --name "known state, netlist"

# Measure the insertion delay and skew of clk at each corner, each in a session of its own
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_CORNERS ?= SS TT FF
check-clock:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  $(CHECKS_MAKE) check-clock-corner CORNER=$$corner || status=1; \
	done; \
	$(PYTHON) checks/clock_summary.py --corners "$(CLOCK_CORNERS)" --results $(CLOCK_DIR) \
	  --latency-limit-ps $(CLOCK_LATENCY_LIMIT_PS) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS) || status=1; \
	exit $$status

CLOCK_SDC ?= $(FUNC_SDC)
check-clock-corner:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/$(CORNER).txt
	@echo "clock tree $(CORNER): log in $(CLOCK_DIR)/$(CORNER).log"
	@CLOCK_CORNER=$(CORNER) CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(FINAL_SPEF_$(CORNER)) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_RESULT=$(CLOCK_DIR)/$(CORNER).txt CLOCK_LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) \
	  CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads $(THREADS) -exit checks/clock_tree.tcl > $(CLOCK_DIR)/$(CORNER).log 2>&1; \
	  status=$$?; grep -v '^Warning' $(CLOCK_DIR)/$(CORNER).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS clock tree' $(CLOCK_DIR)/$(CORNER).log; then \
	    grep -q '^FAIL clock tree' $(CLOCK_DIR)/$(CORNER).log || \
	      echo "FAIL clock tree $(CORNER): the timer stopped with status $$status before a verdict"; \
	    exit 1; \
	  fi

# Count the hold cells of the netlist that sign-off read, by the pin where each string ends, and the scan hops
HOLD_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
hold-report:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/hold_report.py $(HOLD_NETLIST) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Count the SLVT cells of the final netlist
check-slvt:
	$(PYTHON) checks/slvt_share.py $(FINAL_NETLIST) --limit-pct $(SLVT_LIMIT_PCT)

# Measure how far every flip-flop and logic cell of the final layout lies from the nearest spare of its kind
check-spare-reach:
	$(PYTHON) checks/spare_reach.py --def $(FINAL_DEF) \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  --flop-limit $(SPARE_FLOP_REACH_UM) --gate-limit $(SPARE_GATE_REACH_UM) $(SPARE_REACH_ARGS)

# Write a netlist from a DEF, for a layout that has no netlist of its own yet
checks-netlist:
	@NETLIST_DEF=$(FINAL_DEF) NETLIST_OUT=$(CHECKS_DIR)/netlist/bislig_sce.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit checks/def_netlist.tcl

# Show each check failing on a bad input
FAULTS_DIR ?= $(CHECKS_DIR)/faults
FAULT_CORNER ?= SS
# The spare cluster whose loss puts cells out of reach: cluster 50 in both grades, cluster 51 in the compact
# derivative, whose plan of release 1.6 leaves every cell in reach without cluster 50
FAULT_SPARE_CLUSTER ?= $(if $(filter compact,$(GRADE)),51,50)
checks-faults:
	@missed=0; \
	$(PYTHON) tests/faults/expect_failure.py --name "broken chain" --expect "^FAIL scan chains" -- sh -c "\
	  $(PYTHON) tests/faults/make_fault.py broken-chain $(FINAL_NETLIST) $(FAULTS_DIR)/broken_chain.v && \
	  $(CHECKS_MAKE) check-scan FINAL_NETLIST=$(FAULTS_DIR)/broken_chain.v SCAN_DIR=$(FAULTS_DIR)/broken_chain" \
	  || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "scan enable cut" \
	  --expect "^FAIL scan shift: .*mismatches=[1-9]" -- sh -c "\
	  $(PYTHON) tests/faults/make_fault.py scan-enable $(FINAL_NETLIST) $(FAULTS_DIR)/scan_enable.v && \
	  $(CHECKS_MAKE) check-scan FINAL_NETLIST=$(FAULTS_DIR)/scan_enable.v SCAN_DIR=$(FAULTS_DIR)/scan_enable" \
	  || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unreset control flop" \
	  --expect "^FAIL known state, RTL: .*unknown=[1-9]" -- sh -c "\
	  $(PYTHON) tests/faults/make_fault.py rtl-reset $(RTL_FILES) $(FAULTS_DIR)/rtl && \
	  $(CHECKS_MAKE) check-xcheck-rtl RTL_FILES=$(FAULTS_DIR)/rtl/files.f XCHECK_DIR=$(FAULTS_DIR)/xcheck" \
	  || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "unreset netlist flop" \
	  --expect "^FAIL known state, netlist: .*unknown=[1-9]" -- sh -c "\
	  $(PYTHON) tests/faults/make_fault.py netlist-reset $(FINAL_NETLIST) $(FAULTS_DIR)/netlist_reset.v && \
	  $(CHECKS_MAKE) check-xcheck-netlist FINAL_NETLIST=$(FAULTS_DIR)/netlist_reset.v XCHECK_DIR=$(FAULTS_DIR)/xcheck_netlist" \
	  || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "clock skew" --expect "^FAIL clock tree .*skew [0-9.]+ ps over" -- sh -c "\
	  mkdir -p $(FAULTS_DIR) && \
	  printf 'source %s\nsource %s\n' $(abspath $(FUNC_SDC)) $(abspath tests/faults/clock_load.sdc) > $(FAULTS_DIR)/clock_skew.sdc && \
	  $(CHECKS_MAKE) check-clock-corner CORNER=$(FAULT_CORNER) CLOCK_SDC=$(FAULTS_DIR)/clock_skew.sdc \
	  CLOCK_DIR=$(FAULTS_DIR)/clock" || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "SLVT share" --expect "^FAIL slvt share: .*SLVT" -- sh -c "\
	  $(PYTHON) tests/faults/make_fault.py slvt $(FINAL_NETLIST) $(FAULTS_DIR)/slvt.v && \
	  $(CHECKS_MAKE) check-slvt FINAL_NETLIST=$(FAULTS_DIR)/slvt.v" \
	  || missed=$$((missed + 1)); \
	$(PYTHON) tests/faults/expect_failure.py --name "spare reach" --expect "^FAIL spare reach: [0-9]+ logic cells" -- \
	  $(CHECKS_MAKE) check-spare-reach SPARE_REACH_ARGS="--drop-cluster $(FAULT_SPARE_CLUSTER)" || missed=$$((missed + 1)); \
	if [ $$missed -ne 0 ]; then echo "FAIL check faults: $$missed of 7 checks did not fail as they must"; exit 1; fi; \
	echo "PASS check faults: all 7 checks failed on their bad inputs"
