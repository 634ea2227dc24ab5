# Project checks of release 2.0, the derivative with 256x32 store macros

.PHONY: final-chains-top-2.0 scan-top-2.0 reset-x-2.0 flat-timing-top-2.0 clocks-top-2.0 slvt-final-top-2.0 \
	check-floorplan-top-2.0 fault-floorplan-top-2.0 fault-platform-2.0 spares-top-2.0 drop-sum-2.0 \
	fault-drop-sum-2.0 compare-2.0

# routed netlists, parasitics and scan reports; the partition is release 1.4.1's
TOP_2_0_FINAL_NETLIST = $(TOP_2_0_RESULTS)/6_final.v
TOP_2_0_FINAL_SPEF = $(TOP_2_0_RESULTS)/6_final.spef
TOP_2_0_SCAN_REPORT = $(TOP_2_0_REPORTS)/scan_chains.tsv
LANE_2_0_FINAL_NETLIST = $(LANE_1_4_1_RESULTS)/6_final.v
LANE_2_0_FINAL_SPEF = $(LANE_1_4_1_RESULTS)/6_final.spef
TOP_2_0_MODELS = $(ECO_1_4_1_SRC)/sim/macros/$(TOP_2_0_MACRO).sv $(ECO_1_4_1_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_2_0 = $(CHECKS_DIR)/settings_2_0
TOP_2_0_SETTINGS = $(SETTINGS_2_0)/hailar_sched.mk
settings_2_0 = mkdir -p $(SETTINGS_2_0) && \
	cat $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_2_0_CONFIG) >$(TOP_2_0_SETTINGS)

# scan chains of the routed database
final-chains-top-2.0: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-2.0: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-2.0: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-2.0: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-2.0:
	@$(settings_2_0)
	$(call final_chains,$(TOP_2_0_RESULTS),$(TOP_2_0_SCAN_REPORT),$(TOP_2_0_SETTINGS),final_chains_top_2_0)

# shift through every chain at 100 MHz; release 1.4.1 keeps release 1.4's
# partition chains
scan-top-2.0: $(CELL_MODELS) eco-sources-1.4.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_2_0_FINAL_NETLIST) $(TOP_2_0_FINAL_NETLIST)" SCAN_MODELS="$(TOP_2_0_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_2_0_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_2_0 \
	  $(scan_run)

# Control outputs after reset, on the derivative's RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_2_0_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_2_0.json"))["files"]))') \
	$(ECO_1_4_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_2_0_MODELS) tests/reset_x_tb.sv
RESET_X_2_0 = $(CHECKS_DIR)/reset_x_2_0
reset-x-2.0: eco-sources-1.4.1
	@rm -rf $(RESET_X_2_0)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_2_0_FILES)" SIM_LOG=$(RESET_X_2_0)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_2_0)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing and clock levels of the top with four routed partitions,
# under the derivative's constraints and views
FLAT_2_0_SLOW_LIBS = $(TOP_2_0_SLOW_CELL_LIBS) $(call TOP_2_0_MACRO_LIB,slow) $(PLATFORM_2_0)/lib/NLDM/fakeregfile_64x64_slow.lib
FLAT_2_0_FAST_LIBS = $(TOP_2_0_FAST_CELL_LIBS) $(call TOP_2_0_MACRO_LIB,fast) $(PLATFORM_2_0)/lib/NLDM/fakeregfile_64x64_fast.lib
flat_top_2_0 = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=hailar_sched FLAT_SDC=constraints/hailar_sched_2_0_$(1).sdc \
	FLAT_NETLISTS="$(LANE_2_0_FINAL_NETLIST) $(TOP_2_0_FINAL_NETLIST)" FLAT_TOP_SPEF=$(TOP_2_0_FINAL_SPEF) \
	FLAT_BLOCK_SPEF=$(LANE_2_0_FINAL_SPEF) FLAT_BLOCK_INSTANCES="$(TOP_INSTANCES)"
flat_inputs_2_0 = for file in $(LANE_2_0_FINAL_NETLIST) $(LANE_2_0_FINAL_SPEF) $(TOP_2_0_FINAL_NETLIST) $(TOP_2_0_FINAL_SPEF); do \
	  test -f $$file || { echo "FAIL $(1): no $$file"; exit 1; }; \
	done

# Release 2.0 asks at least +10 ps of setup at SS and +5 ps of hold at FF,
# as release 1.4 does.
flat-timing-top-2.0: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_2_0
flat-timing-top-2.0: FLAT_SETUP_NS = 0.010
flat-timing-top-2.0: FLAT_HOLD_NS = 0.005
flat-timing-top-2.0:
	@$(call flat_inputs_2_0,flat_timing)
	@failed=0; mkdir -p $(FLAT_OUT); rm -f $(FLAT_OUT)/*.summary; \
	$(call flat_top_2_0,func,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,func,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,shift,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_2_0,shift,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,flat_timing) \
	echo "flat_bounds: slack over the four runs"; \
	$(foreach run,func_SS func_FF shift_SS shift_FF,$(call flat_bounds_grade,$(run))) \
	exit $$failed

clocks-top-2.0:
	@$(call flat_inputs_2_0,clock_tree)
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_2_0 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_2_0,func,SS,$(FLAT_2_0_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_2_0,func,FF,$(FLAT_2_0_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-2.0:
	flow/common/vt_share.sh $(TOP_2_0_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database, the store in two columns
TOP_2_0_PLACED = $(TOP_2_0_RESULTS)/3_place.odb
check_floorplan_2_0 = CHECK_LEVEL=top CHECK_DB=$(1) CHECK_CONFIG=$(TOP_2_0_SETTINGS) CHECK_STORE_MACRO=$(TOP_2_0_MACRO) \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl
check-floorplan-top-2.0:
	@test -f $(TOP_2_0_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_2_0_PLACED)"; exit 1; }
	@$(settings_2_0)
	$(call check_floorplan_2_0,$(TOP_2_0_PLACED))

# One store macro turned to R0 where it stands, in a copy of the placed
# database: the check must fail on that macro.
FAULT_FLOORPLAN_2_0 = $(CHECKS_DIR)/fault_floorplan_top_2_0
FAULT_FLOORPLAN_2_0_MACRO ?= u_store.u_bank2.u_ram1
fault-floorplan-top-2.0:
	@test -f $(TOP_2_0_PLACED) || { echo "fault_floorplan: FAIL, no placed database $(TOP_2_0_PLACED)"; exit 1; }
	@$(settings_2_0)
	@rm -rf $(FAULT_FLOORPLAN_2_0) && mkdir -p $(FAULT_FLOORPLAN_2_0)
	printf '%s\n' 'read_db $(TOP_2_0_PLACED)' \
	  'set inst [[ord::get_db_block] findInst $(FAULT_FLOORPLAN_2_0_MACRO)]' \
	  'if {$$inst eq "NULL"} { puts "fault_floorplan: no $(FAULT_FLOORPLAN_2_0_MACRO)"; exit 1 }' \
	  'set box [$$inst getBBox]' 'set x [$$box xMin]' 'set y [$$box yMin]' \
	  '$$inst setPlacementStatus PLACED' '$$inst setOrient R0' '$$inst setLocation $$x $$y' '$$inst setPlacementStatus FIRM' \
	  'puts "fault_floorplan: [$$inst getName] [$$inst getOrient] at $$x $$y"' \
	  'write_db $(FAULT_FLOORPLAN_2_0)/3_place.odb' | taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) /dev/stdin
	@status=0; $(call check_floorplan_2_0,$(FAULT_FLOORPLAN_2_0)/3_place.odb) >$(FAULT_FLOORPLAN_2_0)/check.log 2>&1 || status=$$?; \
	grep -E '^FAIL|^check_floorplan: top' $(FAULT_FLOORPLAN_2_0)/check.log; \
	if [ $$status -ne 0 ] && grep '^FAIL store columns' $(FAULT_FLOORPLAN_2_0)/check.log | grep -qF '{$(FAULT_FLOORPLAN_2_0_MACRO) R0}'; then \
	  echo "ok   fault_floorplan: the check fails on $(FAULT_FLOORPLAN_2_0_MACRO) in R0"; \
	else \
	  echo "FAIL fault_floorplan: the check did not fail on $(FAULT_FLOORPLAN_2_0_MACRO) in R0 (exit $$status)"; exit 1; \
	fi

# The platform check against a copy that holds the 256x64's LEF again: it
# must fail on that shape.
FAULT_PLATFORM_2_0 = $(CHECKS_DIR)/fault_platform_2_0
fault-platform-2.0:
	@test -d $(PLATFORM_2_0) || { echo "fault_platform: FAIL, no platform copy $(PLATFORM_2_0)"; exit 1; }
	@rm -rf $(FAULT_PLATFORM_2_0) && mkdir -p $(FAULT_PLATFORM_2_0)
	cp -a $(PLATFORM_2_0) $(FAULT_PLATFORM_2_0)/asap7
	cp $(call asap7_macro_lef,fakeram_256x64) $(FAULT_PLATFORM_2_0)/asap7/lef/
	@status=0; flow/make_platform_2_0.sh --check $(FAULT_PLATFORM_2_0)/asap7 >$(FAULT_PLATFORM_2_0)/check.log 2>&1 || status=$$?; \
	cat $(FAULT_PLATFORM_2_0)/check.log; rm -rf $(FAULT_PLATFORM_2_0)/asap7; \
	if [ $$status -ne 0 ] && grep -q 'FAIL, .* still holds fakeram_256x64' $(FAULT_PLATFORM_2_0)/check.log; then \
	  echo "ok   fault_platform: the check fails on the 256x64's LEF"; \
	else \
	  echo "FAIL fault_platform: the check did not fail on the 256x64's LEF (exit $$status)"; exit 1; \
	fi

# spare cells of the final DEF by release 1.4's rule
SPARES_2_0_DEF ?= $(TOP_2_0_RESULTS)/6_final.def
SPARES_2_0_LEFS = $(PLATFORM_2_0)/lef/$(TOP_2_0_MACRO).lef $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
spares-top-2.0:
	@$(settings_2_0)
	@$(call spare_check,$(SPARES_2_0_DEF),$(SPARES_2_0_LEFS),$(TOP_2_0_SETTINGS),hailar_sched_2_0)

# Static IR drop of the top and the partition, rail by rail: the top within
# its own limit, and both levels together within the specification's 3%
DROP_2_0_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_2_0/report.json
DROP_2_0_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_1_4_1/report.json
DROP_2_0_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched_2_0.limits.toml)
DROP_SUM_PCT := 3.0
drop_sum_2_0 = $(PYTHON_EXE) flow/common/drop_sum.py --top $(1) --partition $(2) --top-max "$(DROP_2_0_TOP_PCT)" \
	--sum-max $(DROP_SUM_PCT)
drop-sum-2.0:
	@$(call drop_sum_2_0,$(DROP_2_0_TOP_REPORT),$(DROP_2_0_LANE_REPORT))

# The drop check against a copy of the partition's report with every rail
# raised by FAULT_DROP_PCT points: it must fail on the sum.
FAULT_DROP_2_0 = $(CHECKS_DIR)/fault_drop_sum_2_0
FAULT_DROP_PCT ?= 1.0
fault-drop-sum-2.0:
	@rm -rf $(FAULT_DROP_2_0) && mkdir -p $(FAULT_DROP_2_0)
	$(PYTHON_EXE) tests/faults/raise_drop.py $(DROP_2_0_LANE_REPORT) $(FAULT_DROP_2_0)/report.json $(FAULT_DROP_PCT)
	@status=0; $(call drop_sum_2_0,$(DROP_2_0_TOP_REPORT),$(FAULT_DROP_2_0)/report.json) >$(FAULT_DROP_2_0)/drop_sum.log 2>&1 \
	  || status=$$?; \
	cat $(FAULT_DROP_2_0)/drop_sum.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL drop_sum: [A-Z]+ top ' $(FAULT_DROP_2_0)/drop_sum.log; then \
	  echo "ok   fault_drop_sum: the check fails on the raised partition drop"; \
	else \
	  echo "FAIL fault_drop_sum: the check did not fail on a rail's sum (exit $$status)"; exit 1; \
	fi

# Figures of the release 1.4 and 2.0 tops side by side: cells, spares,
# power, IR drop, setup and hold, the wire of the fetch return path from
# each final database, and the flat timing of each top. The table reads a
# missing spare log as a level without spares, so both logs are asked first.
COMPARE_2_0 = $(CHECKS_DIR)/compare_2_0
return_wires = RETURN_DB=$(1)/6_final.odb RETURN_OUT=$(COMPARE_2_0)/$(2)_return.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/return_wires.tcl 2>&1 | tee $(COMPARE_2_0)/$(2)_return.log
compare-2.0:
	@rm -rf $(COMPARE_2_0) && mkdir -p $(COMPARE_2_0)
	@for level in hailar_sched_1_4 hailar_sched_2_0; do \
	  test -f $(SPARES_DIR)/$$level.log || { echo "FAIL release_compare: no spare check log $(SPARES_DIR)/$$level.log"; exit 1; }; \
	done
	@$(call return_wires,$(TOP_1_4_RESULTS),hailar_sched_1_4)
	@$(call return_wires,$(TOP_2_0_RESULTS),hailar_sched_2_0)
	$(PYTHON_EXE) flow/common/release_compare.py --signoff $(BUILD)/signoff --spares $(SPARES_DIR) --drop \
	  --level hailar_sched_1_4="top 1.4" --level hailar_sched_2_0="top 2.0" \
	  --return-wires hailar_sched_1_4=$(COMPARE_2_0)/hailar_sched_1_4_return.tsv \
	  --return-wires hailar_sched_2_0=$(COMPARE_2_0)/hailar_sched_2_0_return.tsv \
	  --flat "1.4=$(CHECKS_DIR)/flat_timing_1_4" --flat "2.0=$(CHECKS_DIR)/flat_timing_2_0" --out $(COMPARE_2_0)/compare.txt
