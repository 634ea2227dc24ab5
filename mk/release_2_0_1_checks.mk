# Project checks of release 2.0.1, release 2.0 with the mends

.PHONY: final-chains-top-2.0.1 scan-top-2.0.1 reset-x-2.0.1 flat-timing-top-2.0.1 clocks-top-2.0.1 slvt-final-top-2.0.1 \
	check-floorplan-top-2.0.1 spares-top-2.0.1 drop-sum-2.0.1 mend-cases-2.0.1

# routed netlists, parasitics and scan reports; the partition is release 1.4.1's
TOP_2_0_1_FINAL_NETLIST = $(TOP_2_0_1_RESULTS)/6_final.v
TOP_2_0_1_FINAL_SPEF = $(TOP_2_0_1_RESULTS)/6_final.spef
TOP_2_0_1_SCAN_REPORT = $(TOP_2_0_1_REPORTS)/scan_chains.tsv
TOP_2_0_1_MODELS = $(MEND_3_0_1_SRC)/sim/macros/$(TOP_2_0_MACRO).sv $(MEND_3_0_1_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_2_0_1 = $(CHECKS_DIR)/settings_2_0_1
TOP_2_0_1_SETTINGS = $(SETTINGS_2_0_1)/hailar_sched.mk
settings_2_0_1 = mkdir -p $(SETTINGS_2_0_1) && \
	cat $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_2_0_CONFIG) \
	  $(TOP_2_0_1_CONFIG) >$(TOP_2_0_1_SETTINGS)

# scan chains of the routed database
final-chains-top-2.0.1: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-2.0.1: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-2.0.1: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-2.0.1: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-2.0.1:
	@$(settings_2_0_1)
	$(call final_chains,$(TOP_2_0_1_RESULTS),$(TOP_2_0_1_SCAN_REPORT),$(TOP_2_0_1_SETTINGS),final_chains_top_2_0_1)

# shift through every chain at 100 MHz; release 1.4.1 keeps release 1.4's
# partition chains
scan-top-2.0.1: $(CELL_MODELS) eco-sources-3.0.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_1_RESULTS)/6_final.v $(TOP_2_0_1_FINAL_NETLIST)" SCAN_MODELS="$(TOP_2_0_1_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_2_0_1_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_2_0_1 \
	  $(scan_run)

# Control outputs after reset, on the mended RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_2_0_1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_2_0_1.json"))["files"]))') \
	$(MEND_3_0_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_2_0_1_MODELS) tests/reset_x_tb.sv
RESET_X_2_0_1 = $(CHECKS_DIR)/reset_x_2_0_1
reset-x-2.0.1: eco-sources-3.0.1
	@rm -rf $(RESET_X_2_0_1)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_2_0_1_FILES)" SIM_LOG=$(RESET_X_2_0_1)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_2_0_1)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing and clock levels of the top with four routed partitions,
# under the derivative's constraints and views, by release 2.0's macros
TOP_2_0_1_FLAT_CHECKS := flat-timing-top-2.0.1 clocks-top-2.0.1
$(TOP_2_0_1_FLAT_CHECKS): TOP_2_0_FINAL_NETLIST = $(TOP_2_0_1_FINAL_NETLIST)
$(TOP_2_0_1_FLAT_CHECKS): TOP_2_0_FINAL_SPEF = $(TOP_2_0_1_FINAL_SPEF)

# Release 2.0 asks at least +10 ps of setup at SS and +5 ps of hold at FF.
flat-timing-top-2.0.1: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_2_0_1
flat-timing-top-2.0.1: FLAT_SETUP_NS = 0.010
flat-timing-top-2.0.1: FLAT_HOLD_NS = 0.005
flat-timing-top-2.0.1:
	@$(call flat_inputs_2_0,flat_timing)
	@failed=0; mkdir -p $(FLAT_OUT); rm -f $(FLAT_OUT)/*.summary; \
	$(call flat_top_2_0,func,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,func,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,shift,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,shift,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,flat_timing) \
	echo "flat_bounds: slack over the four runs"; \
	$(foreach run,func_SS func_FF shift_SS shift_FF,$(call flat_bounds_grade,$(run))) \
	exit $$failed

clocks-top-2.0.1:
	@$(call flat_inputs_2_0,clock_tree)
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_2_0_1 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_2_0,func,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_2_0,func,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-2.0.1:
	flow/common/vt_share.sh $(TOP_2_0_1_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database, the store in two columns
TOP_2_0_1_PLACED = $(TOP_2_0_1_RESULTS)/3_place.odb
check-floorplan-top-2.0.1:
	@test -f $(TOP_2_0_1_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_2_0_1_PLACED)"; exit 1; }
	@$(settings_2_0_1)
	CHECK_LEVEL=top CHECK_DB=$(TOP_2_0_1_PLACED) CHECK_CONFIG=$(TOP_2_0_1_SETTINGS) CHECK_STORE_MACRO=$(TOP_2_0_MACRO) \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# spare cells of the final DEF by release 1.4's rule
SPARES_2_0_1_DEF ?= $(TOP_2_0_1_RESULTS)/6_final.def
SPARES_2_0_1_LEFS = $(PLATFORM_2_0)/lef/$(TOP_2_0_MACRO).lef $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
spares-top-2.0.1:
	@$(settings_2_0_1)
	@$(call spare_check,$(SPARES_2_0_1_DEF),$(SPARES_2_0_1_LEFS),$(TOP_2_0_1_SETTINGS),hailar_sched_2_0_1)

# Static IR drop of the top and the partition, rail by rail: the top within
# release 2.0's limit, and both levels together within the specification's 3%
DROP_2_0_1_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_2_0_1/report.json
DROP_2_0_1_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_1_4_1/report.json
DROP_2_0_1_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched_2_0.limits.toml)
drop-sum-2.0.1:
	@$(PYTHON_EXE) flow/common/drop_sum.py --top $(DROP_2_0_1_TOP_REPORT) --partition $(DROP_2_0_1_LANE_REPORT) \
	  --top-max "$(DROP_2_0_1_TOP_PCT)" --sum-max $(DROP_SUM_PCT)

# The mend's two bench cases, run alone by the macros of release 1.1.2's
# checks with the 256x32 models of the release's bench: each must fail on
# release 2.0's RTL with its own error and pass on release 2.0.1's. The
# designs can be swapped on the command line to see each half fail.
MEND_CASES_2_0_1_DIR = $(CHECKS_DIR)/mend_cases_2_0_1
MEND_CASES_2_0_1_FAULTY ?= hailar_sched_2_0
MEND_CASES_2_0_1_MENDED ?= hailar_sched_2_0_1
mend-cases-2.0.1: eco-sources-3.0.1
	@rm -rf $(MEND_CASES_2_0_1_DIR) && mkdir -p $(MEND_CASES_2_0_1_DIR)
	@failed=0; \
	$(foreach case,$(MENDED_CASES),$(call mended_case_fails,$(MEND_CASES_2_0_1_DIR),$(MEND_CASES_2_0_1_FAULTY),$(case),hailar_sched_2_0_1)) \
	$(foreach case,$(MENDED_CASES),$(call mended_case_passes,$(MEND_CASES_2_0_1_DIR),$(MEND_CASES_2_0_1_MENDED),$(case),hailar_sched_2_0_1)) \
	exit $$failed
	@test $$(ls $(MEND_CASES_2_0_1_DIR)/*.log 2>/dev/null | wc -l) -eq 4 || \
	  { echo "FAIL mend_cases: not four bench logs in $(MEND_CASES_2_0_1_DIR)"; exit 1; }
