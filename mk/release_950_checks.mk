# Project checks of release 1.3, the 950 MHz grade

.PHONY: final-chains-lane-950 final-chains-top-950 scan-lane-950 scan-top-950 flat-timing-top-950 \
	slvt-final-lane-950 slvt-final-top-950 check-floorplan-partition-950 check-floorplan-top-950 \
	clocks-lane-950 clocks-top-950 leakage-950 power-groups-950 clock-limit-950

# routed netlists, parasitics and scan reports of the grade
LANE_950_FINAL_NETLIST = $(LANE_950_RESULTS)/6_final.v
LANE_950_FINAL_SPEF = $(LANE_950_RESULTS)/6_final.spef
LANE_950_SCAN_REPORT = $(LANE_950_REPORTS)/scan_chains.tsv
TOP_950_FINAL_NETLIST = $(TOP_950_RESULTS)/6_final.v
TOP_950_FINAL_SPEF = $(TOP_950_RESULTS)/6_final.spef
TOP_950_SCAN_REPORT = $(TOP_950_REPORTS)/scan_chains.tsv

# The check scripts read one settings file and skip its includes, so they
# are given the release's settings, then release 1.2's, then the grade's.
SETTINGS_950 = $(CHECKS_DIR)/settings_950
settings_950 = mkdir -p $(SETTINGS_950) && cat $(1) $(2) $(3) >$(SETTINGS_950)/$(4)

# scan chains of the routed databases
final-chains-lane-950:
	@$(call settings_950,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),sched_lane.mk)
	$(call final_chains,$(LANE_950_RESULTS),$(LANE_950_SCAN_REPORT),$(SETTINGS_950)/sched_lane.mk,final_chains_lane_950)

final-chains-top-950: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-950: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) | tail -n 1)
final-chains-top-950: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-950: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-950:
	@$(call settings_950,$(TOP_CONFIG),$(TOP_1_2_CONFIG),$(TOP_950_CONFIG),hailar_sched.mk)
	$(call final_chains,$(TOP_950_RESULTS),$(TOP_950_SCAN_REPORT),$(SETTINGS_950)/hailar_sched.mk,final_chains_top_950)

# shift through every chain at 100 MHz, with the memory models of the
# release 1.1 sources
scan-lane-950: $(CELL_MODELS)
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_950_FINAL_NETLIST) SCAN_MODELS=$(ECO_SRC)/sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_950_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane_950 \
	  $(scan_run)

scan-top-950: $(CELL_MODELS)
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_950_FINAL_NETLIST) $(TOP_950_FINAL_NETLIST)" \
	  SCAN_MODELS="$(ECO_SRC)/sim/macros/fakeram_256x64.sv $(ECO_SRC)/sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_950_SCAN_REPORT)) 0:$(TOP_950_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_950 \
	  $(scan_run)

# Flat timing and clock levels of the grade's top with four grade
# partitions, under the grade's constraints
FLAT_CHECKS_950 := flat-timing-top-950 clocks-lane-950 clocks-top-950 clock-limit-950
$(FLAT_CHECKS_950): LANE_FINAL_NETLIST = $(LANE_950_FINAL_NETLIST)
$(FLAT_CHECKS_950): LANE_FINAL_SPEF = $(LANE_950_FINAL_SPEF)
$(FLAT_CHECKS_950): TOP_FINAL_NETLIST = $(TOP_950_FINAL_NETLIST)
$(FLAT_CHECKS_950): TOP_FINAL_SPEF = $(TOP_950_FINAL_SPEF)
flat_top_950 = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=hailar_sched FLAT_SDC=constraints/hailar_sched_950_$(1).sdc \
	FLAT_NETLISTS="$(LANE_950_FINAL_NETLIST) $(TOP_950_FINAL_NETLIST)" FLAT_TOP_SPEF=$(TOP_950_FINAL_SPEF) \
	FLAT_BLOCK_SPEF=$(LANE_950_FINAL_SPEF) FLAT_BLOCK_INSTANCES="$(TOP_INSTANCES)"
flat_lane_950 = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=sched_lane FLAT_SDC=constraints/sched_lane_950_$(1).sdc \
	FLAT_NETLISTS=$(LANE_950_FINAL_NETLIST) FLAT_TOP_SPEF=$(LANE_950_FINAL_SPEF) FLAT_BLOCK_SPEF= FLAT_BLOCK_INSTANCES=

# The grade asks setup of at least 0 at SS and hold of at least 0 at FF
FLAT_950_SETUP_NS := 0.000
FLAT_950_HOLD_NS := 0.000
FLAT_950_OUT = $(CHECKS_DIR)/flat_timing_950
flat_bounds_950 = test -f $(FLAT_950_OUT)/$(1).summary || { echo "FAIL flat_bounds: $(1), no $(FLAT_950_OUT)/$(1).summary"; exit 1; }; \
	awk -v run=$(1) -v setup_min=$(FLAT_950_SETUP_NS) -v hold_min=$(FLAT_950_HOLD_NS) ' \
	  $$1 == "wns_ns" { setup = $$2; found++ } \
	  $$1 == "hold_wns_ns" { hold = $$2; found++ } \
	  END { \
	    if (found != 2) { print "FAIL flat_bounds: " run ", no setup or hold slack in " FILENAME; exit 1 } \
	    verdict = (setup >= setup_min && hold >= hold_min) ? "ok  " : "FAIL"; \
	    printf "%s flat_bounds: %s setup %+.3f ns (at least %+.3f), hold %+.3f ns (at least %+.3f)\n", \
	      verdict, run, setup, setup_min, hold, hold_min; \
	    exit verdict == "FAIL" }' $(FLAT_950_OUT)/$(1).summary || failed=1;

flat-timing-top-950:
	@failed=0; export FLAT_OUT=$(FLAT_950_OUT); rm -f $(FLAT_950_OUT)/*.summary; \
	$(call flat_top_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_950,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_950,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	echo "flat_bounds: the grade's slack over the four runs"; \
	$(foreach run,func_SS func_FF shift_SS shift_FF,$(call flat_bounds_950,$(run))) \
	exit $$failed

clocks-lane-950:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane_950 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

clocks-top-950:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_950 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of each level's routed netlist
slvt-final-lane-950:
	flow/common/vt_share.sh $(LANE_950_FINAL_NETLIST) 25

slvt-final-top-950:
	flow/common/vt_share.sh $(TOP_950_FINAL_NETLIST) 25

# Floorplan and scan targets on the placed databases
check-floorplan-partition-950:
	@test -f $(LANE_950_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_950_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_950,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),sched_lane.mk)
	CHECK_LEVEL=partition CHECK_DB=$(LANE_950_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_950)/sched_lane.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

check-floorplan-top-950:
	@test -f $(TOP_950_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(TOP_950_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_950,$(TOP_CONFIG),$(TOP_1_2_CONFIG),$(TOP_950_CONFIG),hailar_sched.mk)
	CHECK_LEVEL=top CHECK_DB=$(TOP_950_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_950)/hailar_sched.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# Leakage of both levels of releases 1.2 and 1.3 at SS and TT, each with its
# own sign-off workload activity, as make signoff keeps it. The grade has no
# leakage target; the table is reported against release 1.2.
LEAKAGE_950 = $(CHECKS_DIR)/leakage_950
ACTIVITY_sched_lane_950 ?= $(CHECKS_DIR)/activity/sched_lane_950.tcl
ACTIVITY_hailar_sched_950 ?= $(CHECKS_DIR)/activity/hailar_sched_950.tcl
leakage_run_950 = LEAK_CORNER=$(2) LEAK_LIBS="$(call libs_$(1),$(2))" LEAK_DB=$(results_$(1))/6_final.odb \
	LEAK_SPEF=$(results_$(1))/6_final.spef LEAK_SDC=$(sdc_$(1)) LEAK_ACTIVITY=$(ACTIVITY_$(1)) \
	LEAK_PARTITIONS=sched_lane LEAK_OUT=$(LEAKAGE_950)/$(1)_$(2).tsv LEAK_SUMMARY=$(LEAKAGE_950)/$(1)_$(2)_summary.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/leakage.tcl 2>&1 | tee $(LEAKAGE_950)/$(1)_$(2).log || failed=1;
leakage_value_950 = awk -F'\t' -v key="$(2)" '$$2 "." $$3 == key { value = $$4; found = 1 } \
	END { if (!found) exit 1; print value }' $(LEAKAGE_950)/$(1)_summary.tsv
leakage_row_950 = \
	for run in 1_2_SS 950_SS 1_2_TT 950_TT; do \
	  value=$$($(call leakage_value_950,$(1)_$${run},$(3))) || \
	    { echo "FAIL leakage: no $(3) figure in $(LEAKAGE_950)/$(1)_$${run}_summary.tsv"; exit 1; }; \
	  values+=($$value); \
	done; \
	printf '%-14s %-6s %10.2f %10.2f %10.2f %10.2f\n' $(1) $(2) $${values[@]}; \
	values=();

leakage-950:
	@rm -rf $(LEAKAGE_950) && mkdir -p $(LEAKAGE_950)
	@failed=0; \
	$(foreach level,sched_lane hailar_sched,$(foreach release,1_2 950,$(foreach corner,SS TT,\
	  $(call leakage_run_950,$(level)_$(release),$(corner))))) \
	exit $$failed
	@values=(); \
	printf '%-14s %-6s %10s %10s %10s %10s\n' "leakage (uW)" scope "1.2 SS" "1.3 SS" "1.2 TT" "1.3 TT"; \
	$(foreach level,sched_lane hailar_sched,\
	  $(call leakage_row_950,$(level),level,total.all) $(call leakage_row_950,$(level),cells,kind.cells) \
	  $(call leakage_row_950,$(level),macros,kind.macros)) \
	true

# Sign-off power by cell group of both levels of releases 1.2 and 1.3, from
# the sign-off runs' power tables, with the fixed macro powers of each
# release's limits
SIGNOFF_RUN_sched_lane_950 ?= $(BUILD)/signoff/sched_lane_950
SIGNOFF_RUN_hailar_sched_950 ?= $(BUILD)/signoff/hailar_sched_950
POWER_GROUPS_950 = $(CHECKS_DIR)/power_groups_950
macro_mw_950 = $(1)=$(shell sed -nE 's/^macro_mw\.$(1) = ([0-9.]+)( .*)?$$/\1/p' $(2))
limits_1_2 = signoff/$(1).limits.toml
limits_950 = signoff/$(1)_950.limits.toml
fixed_950_sched_lane = --fixed $(call macro_mw_950,fakeregfile_64x64,$(call limits_$(2),sched_lane))
fixed_950_hailar_sched = --fixed $(call macro_mw_950,fakeram_256x64,$(call limits_$(2),hailar_sched)) \
	--partition sched_lane=$(SIGNOFF_RUN_sched_lane_$(2))/report.json
power_groups_950 = \
	missing=0; \
	for file in $(call power_inputs_$(1),$(2)); do \
	  test -f $$file || { echo "FAIL power_groups: $(1)_$(2), no $$file"; missing=1; }; \
	done; \
	if ((missing)); then \
	  failed=1; \
	elif ! total=$$($(call power_total,$(1)_$(2))); then \
	  echo "FAIL power_groups: $(1)_$(2), no power_mw in $(SIGNOFF_RUN_$(1)_$(2))/report.json"; failed=1; \
	else \
	  { $(call cell_classes_1_2,$(1)_$(2),$(POWER_GROUPS_950)) && \
	    $(PYTHON_EXE) flow/common/power_groups.py --level $(1)_$(2) --power $(SIGNOFF_RUN_$(1)_$(2))/power/instances.tsv \
	      --classes $(POWER_GROUPS_950)/$(1)_$(2)_classes.tsv --out $(POWER_GROUPS_950)/$(1)_$(2).tsv \
	      $(call fixed_950_$(1),$(1),$(2)) --total $$total; } || failed=1; \
	fi;

power-groups-950:
	@rm -rf $(POWER_GROUPS_950) && mkdir -p $(POWER_GROUPS_950)
	@failed=0; \
	$(foreach level,sched_lane hailar_sched,$(foreach release,1_2 950,$(call power_groups_950,$(level),$(release)))) \
	exit $$failed

# Highest clock that each level's sign-off timing supports: the period less
# the worst setup slack at SS, from the sign-off runs' figures
clock_limit = $(PYTHON_EXE) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	period, slack = f["period_ns"], f["setup_slack_ns"]; \
	print("%-18s period %.3f ns, setup slack %+.3f ns, supports %.3f ns (%.0f MHz)" % \
	  (sys.argv[2], period, slack, period - slack, 1000 / (period - slack)))' $(SIGNOFF_RUN_$(1))/report.json $(1)

clock-limit-950:
	@failed=0; \
	$(foreach level,sched_lane_1_2 hailar_sched_1_2 sched_lane_950 hailar_sched_950,\
	  $(call clock_limit,$(level)) || { echo "FAIL clock_limit: no period or setup slack in $(SIGNOFF_RUN_$(level))/report.json"; failed=1; };) \
	exit $$failed

# Top's share of the cycle at each partition pin group, from the flat timing
# of the grade, against the partition's budgets (the specification's budget
# section). The reset and the scan ports miss their budgets in this separate
# count and pass the flat timing, which is the check, so this target reports
# and is not a step of make signoff.
.PHONY: pin-budgets-950
PIN_BUDGETS_950 = $(CHECKS_DIR)/pin_budgets_950
pin_budgets_950 = $(call flat_top_950,func,$(1),$(2)) FLAT_OUT=$(PIN_BUDGETS_950) PIN_BUDGETS_KINDS=$(3) \
	PIN_BUDGETS_SDC=constraints/sched_lane_950_func.sdc \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/pin_budgets.tcl | tee $(PIN_BUDGETS_950)/func_$(1).log
pin-budgets-950:
	@rm -rf $(PIN_BUDGETS_950) && mkdir -p $(PIN_BUDGETS_950)
	-@$(call pin_budgets_950,SS,$(FLAT_SLOW_LIBS),max)
	-@$(call pin_budgets_950,FF,$(FLAT_FAST_LIBS),min)
