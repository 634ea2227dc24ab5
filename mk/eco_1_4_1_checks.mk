# Project checks of release 1.4.1, the metal-only ECO

.PHONY: final-chains-lane-1.4.1 scan-lane-1.4.1 scan-top-1.4.1 flat-timing-top-1.4.1 slvt-final-lane-1.4.1 \
	clocks-lane-1.4.1 clocks-top-1.4.1 fault-gds-cell

# The ECO adds no flop and keeps every chain, so release 1.4's chain table
# holds for its database too.
final-chains-lane-1.4.1:
	@$(call settings_1_4,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),$(LANE_1_4_CONFIG),sched_lane.mk)
	$(call final_chains,$(LANE_1_4_1_RESULTS),$(LANE_1_4_SCAN_REPORT),$(SETTINGS_1_4)/sched_lane.mk,final_chains_lane_1_4_1)

# shift through every chain, with the patched copy's memory models
scan-lane-1.4.1: $(CELL_MODELS) eco-sources-1.4.1
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_1_4_1_RESULTS)/6_final.v SCAN_MODELS=$(ECO_1_4_1_SRC)/sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_1_4_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane_1_4_1 \
	  $(scan_run)

scan-top-1.4.1: $(CELL_MODELS) eco-sources-1.4.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_1_RESULTS)/6_final.v $(TOP_1_4_FINAL_NETLIST)" \
	  SCAN_MODELS="$(ECO_1_4_1_SRC)/sim/macros/fakeram_256x64.sv $(ECO_1_4_1_SRC)/sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_1_4_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_1_4_1 \
	  $(scan_run)

# Flat timing of release 1.4's top with four ECO partitions: the grade's
# bounds of at least 0 at SS and FF
flat-timing-top-1.4.1: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_1_4_1
flat-timing-top-1.4.1: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
flat-timing-top-1.4.1: FLAT_TOP_RESULTS = $(TOP_1_4_RESULTS)
flat-timing-top-1.4.1: FLAT_SETUP_NS = 0.000
flat-timing-top-1.4.1: FLAT_HOLD_NS = 0.000
flat-timing-top-1.4.1:
	$(flat_timing_grade)

slvt-final-lane-1.4.1:
	flow/common/vt_share.sh $(LANE_1_4_1_RESULTS)/6_final.v 25

clocks-lane-1.4.1:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane_1_4_1 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

clocks-top-1.4.1:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_1_4_1 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed
clocks-lane-1.4.1 clocks-top-1.4.1: LANE_950_FINAL_NETLIST = $(LANE_1_4_1_RESULTS)/6_final.v
clocks-lane-1.4.1 clocks-top-1.4.1: LANE_950_FINAL_SPEF = $(LANE_1_4_1_RESULTS)/6_final.spef
clocks-lane-1.4.1 clocks-top-1.4.1: TOP_950_FINAL_NETLIST = $(TOP_1_4_FINAL_NETLIST)
clocks-lane-1.4.1 clocks-top-1.4.1: TOP_950_FINAL_SPEF = $(TOP_1_4_FINAL_SPEF)

# move one standard cell of the partition in a GDS, for the fault of the
# layer comparison
fault-gds-cell:
	@test -f "$(FAULT_GDS)" || { echo "fault-gds-cell: no FAULT_GDS"; exit 1; }
	$(PYTHON_EXE) tests/faults/move_gds_instance.py $(FAULT_GDS) sched_lane none

# The bench's stall case against releases 1.4 and 1.4.1: it must fail on
# release 1.4's RTL and routed partition netlist with the stall count of the
# disabled lane, and pass on release 1.4.1's RTL. The sign-off runs of the
# release 1.4.1 configurations run it on that release's netlists.
STALL_CASE_DIR = $(CHECKS_DIR)/stall_case
STALL_CASE_SAYS := lane 0 disabled, lane 0: STALL_COUNT
stall_case_rtl = $(filter-out %/sched_lane.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_1_4.json"))["files"]))'))
stall_case_bench = $(addprefix $(ECO_1_4_1_SRC)/,sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_64x64.sv \
	tb/hailar_isa_pkg.sv tb/hailar_model_pkg.sv tb/hailar_sched_tb.sv)
stall_case = SIM_CMD="$(SIM_CMD)" SIM_TOP=hailar_sched_tb SIM_PLUSARGS=test=stall_disabled SIM_GATES=$(3) \
	SIM_FILES="$(2) $(stall_case_bench)" SIM_LOG=$(STALL_CASE_DIR)/$(1).log \
	taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
stall_case_fails = $(call stall_case,$(1),$(2),$(3)) || true; \
	if grep -q '^BENCH PASS' $(STALL_CASE_DIR)/$(1).log; then \
	  echo "FAIL stall_case: $(1) passed, where the release has no stall gate"; failed=1; \
	elif grep -q '^BENCH FAIL' $(STALL_CASE_DIR)/$(1).log && grep -q "$(STALL_CASE_SAYS)" $(STALL_CASE_DIR)/$(1).log; then \
	  echo "ok   stall_case: $(1) fails on the disabled lane's count: $$(grep -m1 'ERROR' $(STALL_CASE_DIR)/$(1).log)"; \
	else \
	  echo "FAIL stall_case: $(1) ended without the disabled lane's count"; failed=1; \
	fi;
stall_case_passes = $(call stall_case,$(1),$(2),$(3)) || true; \
	if grep -q '^BENCH PASS' $(STALL_CASE_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(STALL_CASE_DIR)/$(1).log; then \
	  echo "ok   stall_case: $(1) passes"; \
	else \
	  echo "FAIL stall_case: $(1) did not pass"; failed=1; \
	fi;

stall-case-1.4: $(CELL_MODELS) eco-sources-1.4.1
	@rm -rf $(STALL_CASE_DIR) && mkdir -p $(STALL_CASE_DIR)
	@failed=0; \
	$(call stall_case_fails,rtl_1_4,$(ECO_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/rtl/sched_lane.sv $(stall_case_rtl),0) \
	$(call stall_case_fails,netlist_1_4,$(CELL_MODELS) $(LANE_1_4_RESULTS)/6_final.v $(stall_case_rtl),1) \
	$(call stall_case_passes,rtl_1_4_1,$(ECO_1_4_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ECO_1_4_1_SRC)/rtl/sched_lane.sv $(subst $(ECO_SRC)/,$(ECO_1_4_1_SRC)/,$(stall_case_rtl)),0) \
	exit $$failed
