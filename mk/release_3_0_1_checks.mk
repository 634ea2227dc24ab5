# Project checks of release 3.0.1, release 3.0 with the mends

.PHONY: final-chains-top-3.0.1 scan-top-3.0.1 reset-x-3.0.1 flat-timing-top-3.0.1 clocks-top-3.0.1 slvt-final-top-3.0.1 \
	check-floorplan-top-3.0.1 spares-top-3.0.1 drop-sum-3.0.1 compare-3.0.1 mend-cases-3.0.1

# routed netlists, parasitics and scan reports; the partition is release 1.4.1's
TOP_3_0_1_FINAL_NETLIST = $(TOP_3_0_1_RESULTS)/6_final.v
TOP_3_0_1_FINAL_SPEF = $(TOP_3_0_1_RESULTS)/6_final.spef
TOP_3_0_1_SCAN_REPORT = $(TOP_3_0_1_REPORTS)/scan_chains.tsv
TOP_3_0_1_MODELS = $(MEND_3_0_1_SRC)/sim/macros/fakeram_256x64.sv $(MEND_3_0_1_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_3_0_1 = $(CHECKS_DIR)/settings_3_0_1
TOP_3_0_1_SETTINGS = $(SETTINGS_3_0_1)/hailar_sched.mk
settings_3_0_1 = mkdir -p $(SETTINGS_3_0_1) && \
	cat $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_3_0_CONFIG) \
	  $(TOP_3_0_1_CONFIG) >$(TOP_3_0_1_SETTINGS)

# scan chains of the routed database
final-chains-top-3.0.1: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-3.0.1: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-3.0.1: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-3.0.1: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-3.0.1:
	@$(settings_3_0_1)
	$(call final_chains,$(TOP_3_0_1_RESULTS),$(TOP_3_0_1_SCAN_REPORT),$(TOP_3_0_1_SETTINGS),final_chains_top_3_0_1)

# shift through every chain at 100 MHz; release 1.4.1 keeps release 1.4's
# partition chains
scan-top-3.0.1: $(CELL_MODELS) eco-sources-3.0.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_1_RESULTS)/6_final.v $(TOP_3_0_1_FINAL_NETLIST)" SCAN_MODELS="$(TOP_3_0_1_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_3_0_1_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_3_0_1 \
	  $(scan_run)

# Control outputs after reset, on the mended RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_3_0_1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_3_0_1.json"))["files"]))') \
	$(MEND_3_0_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_3_0_1_MODELS) tests/reset_x_tb.sv
RESET_X_3_0_1 = $(CHECKS_DIR)/reset_x_3_0_1
reset-x-3.0.1: eco-sources-3.0.1
	@rm -rf $(RESET_X_3_0_1)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_3_0_1_FILES)" SIM_LOG=$(RESET_X_3_0_1)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_3_0_1)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing of the top with four routed partitions under the grade's
# constraints, with release 3.0's bounds.
flat-timing-top-3.0.1: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_3_0_1
flat-timing-top-3.0.1: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
flat-timing-top-3.0.1: FLAT_TOP_RESULTS = $(TOP_3_0_1_RESULTS)
flat-timing-top-3.0.1: FLAT_SETUP_NS = 0.010
flat-timing-top-3.0.1: FLAT_HOLD_NS = 0.005
flat-timing-top-3.0.1:
	$(flat_timing_grade)

# clock levels of the top with the four partitions at both corners
clocks-top-3.0.1: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
clocks-top-3.0.1: FLAT_TOP_RESULTS = $(TOP_3_0_1_RESULTS)
clocks-top-3.0.1:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_3_0_1 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_grade,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_grade,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-3.0.1:
	flow/common/vt_share.sh $(TOP_3_0_1_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database, the store in two
# columns of four
TOP_3_0_1_PLACED = $(TOP_3_0_1_RESULTS)/3_place.odb
check_floorplan_3_0_1 = CHECK_LEVEL=top CHECK_DB=$(1) CHECK_CONFIG=$(TOP_3_0_1_SETTINGS) CHECK_STORE_MACRO=fakeram_256x64 \
	CHECK_STORE_ROWS=4 taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl
check-floorplan-top-3.0.1:
	@test -f $(TOP_3_0_1_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_3_0_1_PLACED)"; exit 1; }
	@$(settings_3_0_1)
	$(call check_floorplan_3_0_1,$(TOP_3_0_1_PLACED))

# spare cells of the final DEF by release 1.4's rule
SPARES_3_0_1_DEF ?= $(TOP_3_0_1_RESULTS)/6_final.def
SPARES_3_0_1_LEFS = $(call asap7_macro_lef,fakeram_256x64) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
spares-top-3.0.1:
	@$(settings_3_0_1)
	@$(call spare_check,$(SPARES_3_0_1_DEF),$(SPARES_3_0_1_LEFS),$(TOP_3_0_1_SETTINGS),hailar_sched_3_0_1)

# Static IR drop of the top and the partition, rail by rail: the top within
# its own limit, and both levels together within the specification's 3%
DROP_3_0_1_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_3_0_1/report.json
DROP_3_0_1_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_1_4_1/report.json
DROP_3_0_1_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched_3_0.limits.toml)
drop_sum_3_0_1 = $(PYTHON_EXE) flow/common/drop_sum.py --top $(1) --partition $(2) --top-max "$(DROP_3_0_1_TOP_PCT)" \
	--sum-max $(DROP_SUM_PCT)
drop-sum-3.0.1:
	@$(call drop_sum_3_0_1,$(DROP_3_0_1_TOP_REPORT),$(DROP_3_0_1_LANE_REPORT))

# Figures of the release 3.0 and 3.0.1 tops side by side: outline, cells,
# spares, power, IR drop, setup and hold, the wire of the fetch return path
# from each final database, and the flat timing of each top. The table reads
# a missing spare log as a level without spares, so the logs are asked first.
COMPARE_3_0_1 = $(CHECKS_DIR)/compare_3_0_1
return_wires_3_0_1 = RETURN_DB=$(1)/6_final.odb RETURN_OUT=$(COMPARE_3_0_1)/$(2)_return.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/return_wires.tcl 2>&1 | tee $(COMPARE_3_0_1)/$(2)_return.log
compare-3.0.1:
	@rm -rf $(COMPARE_3_0_1) && mkdir -p $(COMPARE_3_0_1)
	@for level in hailar_sched_3_0 hailar_sched_3_0_1; do \
	  test -f $(SPARES_DIR)/$$level.log || { echo "FAIL release_compare: no spare check log $(SPARES_DIR)/$$level.log"; exit 1; }; \
	done
	@$(call return_wires_3_0_1,$(TOP_3_0_RESULTS),hailar_sched_3_0)
	@$(call return_wires_3_0_1,$(TOP_3_0_1_RESULTS),hailar_sched_3_0_1)
	$(PYTHON_EXE) flow/common/release_compare.py --signoff $(BUILD)/signoff --spares $(SPARES_DIR) --outline --drop \
	  --level hailar_sched_3_0="top 3.0" --level hailar_sched_3_0_1="top 3.0.1" \
	  --return-wires hailar_sched_3_0=$(COMPARE_3_0_1)/hailar_sched_3_0_return.tsv \
	  --return-wires hailar_sched_3_0_1=$(COMPARE_3_0_1)/hailar_sched_3_0_1_return.tsv \
	  --flat "3.0=$(CHECKS_DIR)/flat_timing_3_0" --flat "3.0.1=$(CHECKS_DIR)/flat_timing_3_0_1" \
	  --out $(COMPARE_3_0_1)/compare.txt

# The mend's two bench cases, run alone: each must fail on release 3.0's RTL
# with its own error and pass on release 3.0.1's. The sign-off runs of
# hailar_sched_3_0_1 run them inside barrier_mask_rewrite and reset_ring.
MEND_CASES_DIR = $(CHECKS_DIR)/mend_cases_3_0_1
MEND_CASES := commit_fire ring_reset_response
mend_case_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
mend_case_bench = $(addprefix $(MEND_3_0_1_SRC)/,sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_64x64.sv \
	tb/hailar_isa_pkg.sv tb/hailar_model_pkg.sv tb/hailar_sched_tb.sv)
mend_case = SIM_CMD="$(SIM_CMD)" SIM_TOP=hailar_sched_tb SIM_PLUSARGS="test=$(2) period_ns=1.052" \
	SIM_FILES="$(3)/sim/cells/ICGx1_ASAP7_75t_R.sv $(call mend_case_rtl,$(4)) $(mend_case_bench)" \
	SIM_LOG=$(MEND_CASES_DIR)/$(1)_$(2).log taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
mend_case_fails = $(call mend_case,$(1),$(2),$(3),$(4)) || true; \
	if grep -q '^BENCH PASS' $(MEND_CASES_DIR)/$(1)_$(2).log; then \
	  echo "FAIL mend_cases: $(2) passed on $(1), which has the fault"; failed=1; \
	elif grep -q '^BENCH FAIL' $(MEND_CASES_DIR)/$(1)_$(2).log && grep -q 'ERROR.*$(2)' $(MEND_CASES_DIR)/$(1)_$(2).log; then \
	  echo "ok   mend_cases: $(2) fails on $(1): $$(grep -m1 'ERROR.*$(2)' $(MEND_CASES_DIR)/$(1)_$(2).log)"; \
	else \
	  echo "FAIL mend_cases: $(2) on $(1) ended without its own error"; failed=1; \
	fi;
mend_case_passes = $(call mend_case,$(1),$(2),$(3),$(4)) || true; \
	if grep -q '^BENCH PASS' $(MEND_CASES_DIR)/$(1)_$(2).log && ! grep -q '^BENCH FAIL' $(MEND_CASES_DIR)/$(1)_$(2).log; then \
	  echo "ok   mend_cases: $(2) passes on $(1)"; \
	else \
	  echo "FAIL mend_cases: $(2) did not pass on $(1)"; failed=1; \
	fi;

# The designs can be swapped on the command line to see each half fail.
MEND_CASES_FAULTY ?= hailar_sched_3_0
MEND_CASES_MENDED ?= hailar_sched_3_0_1
mend_case_src = $(if $(filter hailar_sched_3_0,$(1)),$(ECO_1_4_1_SRC),$(MEND_3_0_1_SRC))
mend-cases-3.0.1: eco-sources-3.0.1
	@rm -rf $(MEND_CASES_DIR) && mkdir -p $(MEND_CASES_DIR)
	@failed=0; \
	$(foreach case,$(MEND_CASES),$(call mend_case_fails,$(MEND_CASES_FAULTY),$(case),$(call mend_case_src,$(MEND_CASES_FAULTY)),$(MEND_CASES_FAULTY))) \
	$(foreach case,$(MEND_CASES),$(call mend_case_passes,$(MEND_CASES_MENDED),$(case),$(call mend_case_src,$(MEND_CASES_MENDED)),$(MEND_CASES_MENDED))) \
	exit $$failed
