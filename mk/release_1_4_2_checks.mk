# Project checks of release 1.4.2, release 1.4.1 with the mends

.PHONY: final-chains-top-1.4.2 scan-top-1.4.2 reset-x-1.4.2 flat-timing-top-1.4.2 clocks-top-1.4.2 slvt-final-top-1.4.2 \
	check-floorplan-top-1.4.2 spares-top-1.4.2 drop-sum-1.4.2 mend-cases-1.4.2

# routed netlists, parasitics and scan reports; the partition is release 1.4.1's
TOP_1_4_2_FINAL_NETLIST = $(TOP_1_4_2_RESULTS)/6_final.v
TOP_1_4_2_FINAL_SPEF = $(TOP_1_4_2_RESULTS)/6_final.spef
TOP_1_4_2_SCAN_REPORT = $(TOP_1_4_2_REPORTS)/scan_chains.tsv
TOP_1_4_2_MODELS = $(MEND_3_0_1_SRC)/sim/macros/fakeram_256x64.sv $(MEND_3_0_1_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_1_4_2 = $(CHECKS_DIR)/settings_1_4_2
TOP_1_4_2_SETTINGS = $(SETTINGS_1_4_2)/hailar_sched.mk
settings_1_4_2 = mkdir -p $(SETTINGS_1_4_2) && \
	cat $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_1_4_2_CONFIG) >$(TOP_1_4_2_SETTINGS)

# scan chains of the routed database
final-chains-top-1.4.2: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-1.4.2: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-1.4.2: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-1.4.2: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-1.4.2:
	@$(settings_1_4_2)
	$(call final_chains,$(TOP_1_4_2_RESULTS),$(TOP_1_4_2_SCAN_REPORT),$(TOP_1_4_2_SETTINGS),final_chains_top_1_4_2)

# shift through every chain at 100 MHz; release 1.4.1 keeps release 1.4's
# partition chains
scan-top-1.4.2: $(CELL_MODELS) eco-sources-3.0.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_1_RESULTS)/6_final.v $(TOP_1_4_2_FINAL_NETLIST)" SCAN_MODELS="$(TOP_1_4_2_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_1_4_2_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_1_4_2 \
	  $(scan_run)

# Control outputs after reset, on the mended RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_1_4_2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_1_4_2.json"))["files"]))') \
	$(MEND_3_0_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_1_4_2_MODELS) tests/reset_x_tb.sv
RESET_X_1_4_2 = $(CHECKS_DIR)/reset_x_1_4_2
reset-x-1.4.2: eco-sources-3.0.1
	@rm -rf $(RESET_X_1_4_2)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_1_4_2_FILES)" SIM_LOG=$(RESET_X_1_4_2)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_1_4_2)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing of the top with four routed partitions under the grade's
# constraints. The top is laid out again in release 1.4's floorplan, so it
# keeps release 1.4's bounds and not release 1.4.1's, which held for the
# release 1.4 top with a metal-only partition ECO.
flat-timing-top-1.4.2: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_1_4_2
flat-timing-top-1.4.2: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
flat-timing-top-1.4.2: FLAT_TOP_RESULTS = $(TOP_1_4_2_RESULTS)
flat-timing-top-1.4.2: FLAT_SETUP_NS = 0.010
flat-timing-top-1.4.2: FLAT_HOLD_NS = 0.005
flat-timing-top-1.4.2:
	$(flat_timing_grade)

# clock levels of the top with the four partitions at both corners
clocks-top-1.4.2: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
clocks-top-1.4.2: FLAT_TOP_RESULTS = $(TOP_1_4_2_RESULTS)
clocks-top-1.4.2:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_1_4_2 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_grade,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_grade,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-1.4.2:
	flow/common/vt_share.sh $(TOP_1_4_2_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database
TOP_1_4_2_PLACED = $(TOP_1_4_2_RESULTS)/3_place.odb
check-floorplan-top-1.4.2:
	@test -f $(TOP_1_4_2_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_1_4_2_PLACED)"; exit 1; }
	@$(settings_1_4_2)
	CHECK_LEVEL=top CHECK_DB=$(TOP_1_4_2_PLACED) CHECK_CONFIG=$(TOP_1_4_2_SETTINGS) \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# spare cells of the final DEF by release 1.4's rule
SPARES_1_4_2_DEF ?= $(TOP_1_4_2_RESULTS)/6_final.def
SPARES_1_4_2_LEFS = $(call asap7_macro_lef,fakeram_256x64) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
spares-top-1.4.2:
	@$(settings_1_4_2)
	@$(call spare_check,$(SPARES_1_4_2_DEF),$(SPARES_1_4_2_LEFS),$(TOP_1_4_2_SETTINGS),hailar_sched_1_4_2)

# Static IR drop of the top and the partition, rail by rail: the top within
# the grade's limit, and both levels together within the specification's 3%
DROP_1_4_2_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_1_4_2/report.json
DROP_1_4_2_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_1_4_1/report.json
DROP_1_4_2_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched_950.limits.toml)
drop-sum-1.4.2:
	@$(PYTHON_EXE) flow/common/drop_sum.py --top $(DROP_1_4_2_TOP_REPORT) --partition $(DROP_1_4_2_LANE_REPORT) \
	  --top-max "$(DROP_1_4_2_TOP_PCT)" --sum-max $(DROP_SUM_PCT)

# The mend's two bench cases, run alone by the macros of release 1.1.2's
# checks: each must fail on release 1.4.1's RTL with its own error and pass
# on release 1.4.2's. The designs can be swapped on the command line to see
# each half fail.
MEND_CASES_1_4_2_DIR = $(CHECKS_DIR)/mend_cases_1_4_2
MEND_CASES_1_4_2_FAULTY ?= hailar_sched_1_4_1
MEND_CASES_1_4_2_MENDED ?= hailar_sched_1_4_2
mend-cases-1.4.2: eco-sources-3.0.1
	@rm -rf $(MEND_CASES_1_4_2_DIR) && mkdir -p $(MEND_CASES_1_4_2_DIR)
	@failed=0; \
	$(foreach case,$(MENDED_CASES),$(call mended_case_fails,$(MEND_CASES_1_4_2_DIR),$(MEND_CASES_1_4_2_FAULTY),$(case),hailar_sched_1_4_2)) \
	$(foreach case,$(MENDED_CASES),$(call mended_case_passes,$(MEND_CASES_1_4_2_DIR),$(MEND_CASES_1_4_2_MENDED),$(case),hailar_sched_1_4_2)) \
	exit $$failed
	@test $$(ls $(MEND_CASES_1_4_2_DIR)/*.log 2>/dev/null | wc -l) -eq 4 || \
	  { echo "FAIL mend_cases: not four bench logs in $(MEND_CASES_1_4_2_DIR)"; exit 1; }
