# Project checks of release 1.1.2, release 1.1.1 with the mends

.PHONY: final-chains-top-1.1.2 scan-top-1.1.2 reset-x-1.1.2 flat-timing-top-1.1.2 clocks-top-1.1.2 slvt-final-top-1.1.2 \
	check-floorplan-top-1.1.2 drop-sum-1.1.2 mend-cases-1.1.2

# routed netlists, parasitics and scan reports; the partition is release 1.1's
TOP_1_1_2_FINAL_NETLIST = $(TOP_1_1_2_RESULTS)/6_final.v
TOP_1_1_2_FINAL_SPEF = $(TOP_1_1_2_RESULTS)/6_final.spef
TOP_1_1_2_SCAN_REPORT = $(TOP_1_1_2_REPORTS)/scan_chains.tsv
TOP_1_1_2_MODELS = $(MEND_1_1_2_SRC)/sim/macros/fakeram_256x64.sv $(MEND_1_1_2_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_1_1_2 = $(CHECKS_DIR)/settings_1_1_2
TOP_1_1_2_SETTINGS = $(SETTINGS_1_1_2)/hailar_sched.mk
settings_1_1_2 = mkdir -p $(SETTINGS_1_1_2) && cat $(TOP_CONFIG) $(TOP_1_1_2_CONFIG) >$(TOP_1_1_2_SETTINGS)

# scan chains of the routed database, under release 1.0's length limit
final-chains-top-1.1.2: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-1.1.2: export CHAINS_MAX_LENGTH = $(TOP_CHAIN_MAX_LENGTH)
final-chains-top-1.1.2: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-1.1.2: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-1.1.2:
	@$(settings_1_1_2)
	$(call final_chains,$(TOP_1_1_2_RESULTS),$(TOP_1_1_2_SCAN_REPORT),$(TOP_1_1_2_SETTINGS),final_chains_top_1_1_2)

# shift through every chain at 100 MHz; release 1.1 keeps release 1.0's
# partition chains
scan-top-1.1.2: $(CELL_MODELS) mend-sources-1.1.2
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_ECO_RESULTS)/6_final.v $(TOP_1_1_2_FINAL_NETLIST)" SCAN_MODELS="$(TOP_1_1_2_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_ECO_SCAN_REPORT)) 0:$(TOP_1_1_2_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_1_1_2 \
	  $(scan_run)

# Control outputs after reset, on the mended RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_1_1_2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_1_1_2.json"))["files"]))') \
	$(MEND_1_1_2_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_1_1_2_MODELS) tests/reset_x_tb.sv
RESET_X_1_1_2 = $(CHECKS_DIR)/reset_x_1_1_2
reset-x-1.1.2: mend-sources-1.1.2
	@rm -rf $(RESET_X_1_1_2)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_1_1_2_FILES)" SIM_LOG=$(RESET_X_1_1_2)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_1_1_2)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing and clock levels of the top with four ECO partitions, by
# release 1.0's scripts, constraints and verdicts
TOP_1_1_2_FLAT_CHECKS := flat-timing-top-1.1.2 clocks-top-1.1.2
$(TOP_1_1_2_FLAT_CHECKS): LANE_FINAL_NETLIST = $(LANE_ECO_RESULTS)/6_final.v
$(TOP_1_1_2_FLAT_CHECKS): LANE_FINAL_SPEF = $(LANE_ECO_RESULTS)/6_final.spef
$(TOP_1_1_2_FLAT_CHECKS): TOP_FINAL_NETLIST = $(TOP_1_1_2_FINAL_NETLIST)
$(TOP_1_1_2_FLAT_CHECKS): TOP_FINAL_SPEF = $(TOP_1_1_2_FINAL_SPEF)
flat_inputs_1_1_2 = for file in $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF); do \
	  test -f $$file || { echo "FAIL $(1): no $$file"; exit 1; }; \
	done

flat-timing-top-1.1.2:
	@$(call flat_inputs_1_1_2,flat_timing)
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/flat_timing_1_1_2; \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	exit $$failed

clocks-top-1.1.2:
	@$(call flat_inputs_1_1_2,clock_tree)
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_1_1_2 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-1.1.2:
	flow/common/vt_share.sh $(TOP_1_1_2_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database
TOP_1_1_2_PLACED = $(TOP_1_1_2_RESULTS)/3_place.odb
check-floorplan-top-1.1.2:
	@test -f $(TOP_1_1_2_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_1_1_2_PLACED)"; exit 1; }
	@$(settings_1_1_2)
	CHECK_LEVEL=top CHECK_DB=$(TOP_1_1_2_PLACED) CHECK_CONFIG=$(TOP_1_1_2_SETTINGS) \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# Static IR drop of the top and release 1.1's partition, rail by rail: the
# top within release 1.0's limit, and both levels together within the
# specification's 3%
DROP_1_1_2_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_1_1_2/report.json
DROP_1_1_2_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_eco/report.json
DROP_1_1_2_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched.limits.toml)
drop-sum-1.1.2:
	@$(PYTHON_EXE) flow/common/drop_sum.py --top $(DROP_1_1_2_TOP_REPORT) --partition $(DROP_1_1_2_LANE_REPORT) \
	  --top-max "$(DROP_1_1_2_TOP_PCT)" --sum-max $(DROP_SUM_PCT)

# The mend's two bench cases, run alone, for releases 1.1.2, 1.4.2 and 2.0.1:
# $(1) log folder, $(2) design, $(3) case, $(4) the release's design, whose
# bench files and clock period every run takes. The cell models come from the
# sources of the design under test.
MENDED_CASES := commit_fire ring_reset_response
mended_case_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
mended_case_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["bench"]["files"]))')
mended_case_period = $(shell python3 -c 'import json; \
	print(next(clock["period_ns"] for clock in json.load(open("designs/$(1).json"))["clocks"] if clock["port"] == "clk"))')
mended_case_cells = $(patsubst %/rtl/hailar_pkg.sv,%/sim/cells/ICGx1_ASAP7_75t_R.sv,$(filter %/rtl/hailar_pkg.sv,$(call mended_case_rtl,$(1))))
mended_case = SIM_CMD="$(SIM_CMD)" SIM_TOP=hailar_sched_tb SIM_PLUSARGS="test=$(3) period_ns=$(call mended_case_period,$(4))" \
	SIM_FILES="$(call mended_case_cells,$(2)) $(call mended_case_rtl,$(2)) $(call mended_case_bench,$(4))" \
	SIM_LOG=$(1)/$(2)_$(3).log taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
mended_case_fails = $(call mended_case,$(1),$(2),$(3),$(4)) || true; \
	if grep -q '^BENCH PASS' $(1)/$(2)_$(3).log; then \
	  echo "FAIL mend_cases: $(3) passed on $(2), which has the fault"; failed=1; \
	elif grep -q '^BENCH FAIL' $(1)/$(2)_$(3).log && grep -q 'ERROR.*$(3)' $(1)/$(2)_$(3).log; then \
	  echo "ok   mend_cases: $(3) fails on $(2): $$(grep -m1 'ERROR.*$(3)' $(1)/$(2)_$(3).log)"; \
	else \
	  echo "FAIL mend_cases: $(3) on $(2) ended without its own error"; failed=1; \
	fi;
mended_case_passes = $(call mended_case,$(1),$(2),$(3),$(4)) || true; \
	if grep -q '^BENCH PASS' $(1)/$(2)_$(3).log && ! grep -q '^BENCH FAIL' $(1)/$(2)_$(3).log; then \
	  echo "ok   mend_cases: $(3) passes on $(2)"; \
	else \
	  echo "FAIL mend_cases: $(3) did not pass on $(2)"; failed=1; \
	fi;

# Each case must fail on release 1.1.1's RTL with its own error and pass on
# release 1.1.2's. The designs can be swapped on the command line to see
# each half fail. The log count catches a run whose macros expanded to nothing.
MEND_CASES_1_1_2_DIR = $(CHECKS_DIR)/mend_cases_1_1_2
MEND_CASES_1_1_2_FAULTY ?= hailar_sched_eco
MEND_CASES_1_1_2_MENDED ?= hailar_sched_1_1_2
mend-cases-1.1.2: mend-sources-1.1.2
	@rm -rf $(MEND_CASES_1_1_2_DIR) && mkdir -p $(MEND_CASES_1_1_2_DIR)
	@failed=0; \
	$(foreach case,$(MENDED_CASES),$(call mended_case_fails,$(MEND_CASES_1_1_2_DIR),$(MEND_CASES_1_1_2_FAULTY),$(case),hailar_sched_1_1_2)) \
	$(foreach case,$(MENDED_CASES),$(call mended_case_passes,$(MEND_CASES_1_1_2_DIR),$(MEND_CASES_1_1_2_MENDED),$(case),hailar_sched_1_1_2)) \
	exit $$failed
	@test $$(ls $(MEND_CASES_1_1_2_DIR)/*.log 2>/dev/null | wc -l) -eq 4 || \
	  { echo "FAIL mend_cases: not four bench logs in $(MEND_CASES_1_1_2_DIR)"; exit 1; }
