# Project checks of release 3.0, the derivative in a lower outline

.PHONY: final-chains-top-3.0 scan-top-3.0 reset-x-3.0 flat-timing-top-3.0 clocks-top-3.0 slvt-final-top-3.0 \
	check-floorplan-top-3.0 fault-floorplan-top-3.0 spares-top-3.0 drop-sum-3.0 fault-drop-sum-3.0 compare-3.0

# routed netlists, parasitics and scan reports; the partition is release 1.4.1's
TOP_3_0_FINAL_NETLIST = $(TOP_3_0_RESULTS)/6_final.v
TOP_3_0_FINAL_SPEF = $(TOP_3_0_RESULTS)/6_final.spef
TOP_3_0_SCAN_REPORT = $(TOP_3_0_REPORTS)/scan_chains.tsv
TOP_3_0_MODELS = $(ECO_1_4_1_SRC)/sim/macros/fakeram_256x64.sv $(ECO_1_4_1_SRC)/sim/macros/fakeregfile_64x64.sv

# The check scripts read one settings file and skip its includes, so they
# are given the top's settings in the order of the includes.
SETTINGS_3_0 = $(CHECKS_DIR)/settings_3_0
TOP_3_0_SETTINGS = $(SETTINGS_3_0)/hailar_sched.mk
settings_3_0 = mkdir -p $(SETTINGS_3_0) && \
	cat $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_3_0_CONFIG) >$(TOP_3_0_SETTINGS)

# scan chains of the routed database
final-chains-top-3.0: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-3.0: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-3.0: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-3.0: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-3.0:
	@$(settings_3_0)
	$(call final_chains,$(TOP_3_0_RESULTS),$(TOP_3_0_SCAN_REPORT),$(TOP_3_0_SETTINGS),final_chains_top_3_0)

# shift through every chain at 100 MHz; release 1.4.1 keeps release 1.4's
# partition chains
scan-top-3.0: $(CELL_MODELS) eco-sources-1.4.1
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_1_RESULTS)/6_final.v $(TOP_3_0_FINAL_NETLIST)" SCAN_MODELS="$(TOP_3_0_MODELS)" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_3_0_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_3_0 \
	  $(scan_run)

# Control outputs after reset, on the derivative's RTL in four states. The
# routed netlists are not used: the bench also checks scan_out, which at
# gate level is the last flop of each chain and holds no reset.
RESET_X_3_0_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_3_0.json"))["files"]))') \
	$(ECO_1_4_1_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_3_0_MODELS) tests/reset_x_tb.sv
RESET_X_3_0 = $(CHECKS_DIR)/reset_x_3_0
reset-x-3.0: eco-sources-1.4.1
	@rm -rf $(RESET_X_3_0)
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_3_0_FILES)" SIM_LOG=$(RESET_X_3_0)/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(RESET_X_3_0)/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# Flat timing of the top with four routed partitions under the grade's
# constraints. Release 3.0 asks at least +10 ps of setup at SS and +5 ps of
# hold at FF, as releases 1.4 and 2.0 do.
flat-timing-top-3.0: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_3_0
flat-timing-top-3.0: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
flat-timing-top-3.0: FLAT_TOP_RESULTS = $(TOP_3_0_RESULTS)
flat-timing-top-3.0: FLAT_SETUP_NS = 0.010
flat-timing-top-3.0: FLAT_HOLD_NS = 0.005
flat-timing-top-3.0:
	$(flat_timing_grade)

# clock levels of the top with the four partitions at both corners
clocks-top-3.0: FLAT_LANE_RESULTS = $(LANE_1_4_1_RESULTS)
clocks-top-3.0: FLAT_TOP_RESULTS = $(TOP_3_0_RESULTS)
clocks-top-3.0:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_3_0 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_grade,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_grade,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of the routed netlist
slvt-final-top-3.0:
	flow/common/vt_share.sh $(TOP_3_0_FINAL_NETLIST) 25

# floorplan and scan targets on the placed database, the store in two
# columns of four
TOP_3_0_PLACED = $(TOP_3_0_RESULTS)/3_place.odb
check_floorplan_3_0 = CHECK_LEVEL=top CHECK_DB=$(1) CHECK_CONFIG=$(TOP_3_0_SETTINGS) CHECK_STORE_MACRO=fakeram_256x64 \
	CHECK_STORE_ROWS=4 taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl
check-floorplan-top-3.0:
	@test -f $(TOP_3_0_PLACED) || { echo "check_floorplan: FAIL, no placed database $(TOP_3_0_PLACED)"; exit 1; }
	@$(settings_3_0)
	$(call check_floorplan_3_0,$(TOP_3_0_PLACED))

# One west port moved to M4 where it stands, in a copy of the placed
# database: the check must fail on that port.
FAULT_FLOORPLAN_3_0 = $(CHECKS_DIR)/fault_floorplan_top_3_0
FAULT_FLOORPLAN_3_0_PORT ?= axi_wdata[5]
fault-floorplan-top-3.0:
	@test -f $(TOP_3_0_PLACED) || { echo "fault_floorplan: FAIL, no placed database $(TOP_3_0_PLACED)"; exit 1; }
	@$(settings_3_0)
	@rm -rf $(FAULT_FLOORPLAN_3_0) && mkdir -p $(FAULT_FLOORPLAN_3_0)
	printf '%s\n' 'read_db $(TOP_3_0_PLACED)' \
	  'set term [[ord::get_db_block] findBTerm {$(FAULT_FLOORPLAN_3_0_PORT)}]' \
	  'if {$$term eq "NULL"} { puts "fault_floorplan: no port $(FAULT_FLOORPLAN_3_0_PORT)"; exit 1 }' \
	  'set layer [[[ord::get_db] getTech] findLayer M4]' \
	  'foreach bpin [$$term getBPins] { foreach box [$$bpin getBoxes] { lappend boxes [list [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]] } ; odb::dbBPin_destroy $$bpin }' \
	  'set bpin [odb::dbBPin_create $$term]' 'odb::dbBox_create $$bpin $$layer {*}[lindex $$boxes 0]' '$$bpin setPlacementStatus PLACED' \
	  'puts "fault_floorplan: [$$term getName] on M4 at [lindex $$boxes 0]"' \
	  'write_db $(FAULT_FLOORPLAN_3_0)/3_place.odb' | taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) /dev/stdin
	@status=0; $(call check_floorplan_3_0,$(FAULT_FLOORPLAN_3_0)/3_place.odb) >$(FAULT_FLOORPLAN_3_0)/check.log 2>&1 || status=$$?; \
	grep -E '^FAIL|^check_floorplan: top' $(FAULT_FLOORPLAN_3_0)/check.log; \
	if [ $$status -ne 0 ] && grep '^FAIL pins west' $(FAULT_FLOORPLAN_3_0)/check.log | grep -qF '$(FAULT_FLOORPLAN_3_0_PORT) (west M4)'; then \
	  echo "ok   fault_floorplan: the check fails on $(FAULT_FLOORPLAN_3_0_PORT) on M4"; \
	else \
	  echo "FAIL fault_floorplan: the check did not fail on $(FAULT_FLOORPLAN_3_0_PORT) on M4 (exit $$status)"; exit 1; \
	fi

# spare cells of the final DEF by release 1.4's rule
SPARES_3_0_DEF ?= $(TOP_3_0_RESULTS)/6_final.def
SPARES_3_0_LEFS = $(call asap7_macro_lef,fakeram_256x64) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
spares-top-3.0:
	@$(settings_3_0)
	@$(call spare_check,$(SPARES_3_0_DEF),$(SPARES_3_0_LEFS),$(TOP_3_0_SETTINGS),hailar_sched_3_0)

# Static IR drop of the top and the partition, rail by rail: the top within
# its own limit, and both levels together within the specification's 3%
DROP_3_0_TOP_REPORT ?= $(BUILD)/signoff/hailar_sched_3_0/report.json
DROP_3_0_LANE_REPORT ?= $(BUILD)/signoff/sched_lane_1_4_1/report.json
DROP_3_0_TOP_PCT = $(shell sed -nE 's/^ir_drop_pct = ([0-9.]+).*/\1/p' signoff/hailar_sched_3_0.limits.toml)
drop_sum_3_0 = $(PYTHON_EXE) flow/common/drop_sum.py --top $(1) --partition $(2) --top-max "$(DROP_3_0_TOP_PCT)" \
	--sum-max $(DROP_SUM_PCT)
drop-sum-3.0:
	@$(call drop_sum_3_0,$(DROP_3_0_TOP_REPORT),$(DROP_3_0_LANE_REPORT))

# The drop check against a copy of the partition's report with every rail
# raised by FAULT_DROP_3_0_PCT points: it must fail on the sum. The top's
# own drop is about 1.1%, so the raise is 2 points, where release 2.0's 1
# point would leave the sum at 2.7%.
FAULT_DROP_3_0 = $(CHECKS_DIR)/fault_drop_sum_3_0
FAULT_DROP_3_0_PCT ?= 2.0
fault-drop-sum-3.0:
	@rm -rf $(FAULT_DROP_3_0) && mkdir -p $(FAULT_DROP_3_0)
	$(PYTHON_EXE) tests/faults/raise_drop.py $(DROP_3_0_LANE_REPORT) $(FAULT_DROP_3_0)/report.json $(FAULT_DROP_3_0_PCT)
	@status=0; $(call drop_sum_3_0,$(DROP_3_0_TOP_REPORT),$(FAULT_DROP_3_0)/report.json) >$(FAULT_DROP_3_0)/drop_sum.log 2>&1 \
	  || status=$$?; \
	cat $(FAULT_DROP_3_0)/drop_sum.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL drop_sum: [A-Z]+ top ' $(FAULT_DROP_3_0)/drop_sum.log; then \
	  echo "ok   fault_drop_sum: the check fails on the raised partition drop"; \
	else \
	  echo "FAIL fault_drop_sum: the check did not fail on a rail's sum (exit $$status)"; exit 1; \
	fi

# Figures of the release 1.4, 2.0 and 3.0 tops side by side: outline, cells,
# spares, power, IR drop, setup and hold, the wire of the fetch return path
# from each final database, and the flat timing of each top. The table reads
# a missing spare log as a level without spares, so the logs are asked first.
COMPARE_3_0 = $(CHECKS_DIR)/compare_3_0
return_wires_3_0 = RETURN_DB=$(1)/6_final.odb RETURN_OUT=$(COMPARE_3_0)/$(2)_return.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/return_wires.tcl 2>&1 | tee $(COMPARE_3_0)/$(2)_return.log
compare-3.0:
	@rm -rf $(COMPARE_3_0) && mkdir -p $(COMPARE_3_0)
	@for level in hailar_sched_1_4 hailar_sched_2_0 hailar_sched_3_0; do \
	  test -f $(SPARES_DIR)/$$level.log || { echo "FAIL release_compare: no spare check log $(SPARES_DIR)/$$level.log"; exit 1; }; \
	done
	@$(call return_wires_3_0,$(TOP_1_4_RESULTS),hailar_sched_1_4)
	@$(call return_wires_3_0,$(TOP_2_0_RESULTS),hailar_sched_2_0)
	@$(call return_wires_3_0,$(TOP_3_0_RESULTS),hailar_sched_3_0)
	$(PYTHON_EXE) flow/common/release_compare.py --signoff $(BUILD)/signoff --spares $(SPARES_DIR) --outline --drop \
	  --level hailar_sched_1_4="top 1.4" --level hailar_sched_2_0="top 2.0" --level hailar_sched_3_0="top 3.0" \
	  --return-wires hailar_sched_1_4=$(COMPARE_3_0)/hailar_sched_1_4_return.tsv \
	  --return-wires hailar_sched_2_0=$(COMPARE_3_0)/hailar_sched_2_0_return.tsv \
	  --return-wires hailar_sched_3_0=$(COMPARE_3_0)/hailar_sched_3_0_return.tsv \
	  --flat "1.4=$(CHECKS_DIR)/flat_timing_1_4" --flat "2.0=$(CHECKS_DIR)/flat_timing_2_0" \
	  --flat "3.0=$(CHECKS_DIR)/flat_timing_3_0" --out $(COMPARE_3_0)/compare.txt
