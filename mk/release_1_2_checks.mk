# Project checks of release 1.2

.PHONY: final-chains-lane-1.2 final-chains-top-1.2 scan-lane-1.2 scan-top-1.2 flat-timing-top-1.2 \
	slvt-final-lane-1.2 slvt-final-top-1.2 check-floorplan-partition-1.2 check-floorplan-top-1.2 \
	clocks-lane-1.2 clocks-top-1.2 cell-counts-1.2 leakage-1.2 power-groups-1.2

# routed netlists, parasitics and scan reports of release 1.2
LANE_1_2_FINAL_NETLIST = $(LANE_1_2_RESULTS)/6_final.v
LANE_1_2_FINAL_SPEF = $(LANE_1_2_RESULTS)/6_final.spef
LANE_1_2_SCAN_REPORT = $(LANE_1_2_REPORTS)/scan_chains.tsv
TOP_1_2_FINAL_NETLIST = $(TOP_1_2_RESULTS)/6_final.v
TOP_1_2_FINAL_SPEF = $(TOP_1_2_RESULTS)/6_final.spef
TOP_1_2_SCAN_REPORT = $(TOP_1_2_REPORTS)/scan_chains.tsv

# The 1.2 settings files hold only what differs from the release's and
# include it. The check scripts read one file and skip the include, so they
# are given the release's settings followed by the 1.2 ones.
SETTINGS_1_2 = $(CHECKS_DIR)/settings_1_2
settings_1_2 = mkdir -p $(SETTINGS_1_2) && cat $(1) $(2) >$(SETTINGS_1_2)/$(3)

# scan chains of the routed databases
final-chains-lane-1.2:
	@$(call settings_1_2,$(LANE_CONFIG),$(LANE_1_2_CONFIG),sched_lane.mk)
	$(call final_chains,$(LANE_1_2_RESULTS),$(LANE_1_2_SCAN_REPORT),$(SETTINGS_1_2)/sched_lane.mk,final_chains_lane_1_2)

final-chains-top-1.2: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-1.2: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) | tail -n 1)
final-chains-top-1.2: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-1.2: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-1.2:
	@$(call settings_1_2,$(TOP_CONFIG),$(TOP_1_2_CONFIG),hailar_sched.mk)
	$(call final_chains,$(TOP_1_2_RESULTS),$(TOP_1_2_SCAN_REPORT),$(SETTINGS_1_2)/hailar_sched.mk,final_chains_top_1_2)

# shift through every chain, with the memory models of the release 1.1 sources
scan-lane-1.2: $(CELL_MODELS)
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_1_2_FINAL_NETLIST) SCAN_MODELS=$(ECO_SRC)/sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_1_2_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane_1_2 \
	  $(scan_run)

scan-top-1.2: $(CELL_MODELS)
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_2_FINAL_NETLIST) $(TOP_1_2_FINAL_NETLIST)" \
	  SCAN_MODELS="$(ECO_SRC)/sim/macros/fakeram_256x64.sv $(ECO_SRC)/sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_2_SCAN_REPORT)) 0:$(TOP_1_2_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_1_2 \
	  $(scan_run)

# Flat timing and clock levels of the 1.2 top with four 1.2 partitions, by
# the release's scripts and settings
FLAT_CHECKS_1_2 := flat-timing-top-1.2 clocks-lane-1.2 clocks-top-1.2
$(FLAT_CHECKS_1_2): LANE_FINAL_NETLIST = $(LANE_1_2_FINAL_NETLIST)
$(FLAT_CHECKS_1_2): LANE_FINAL_SPEF = $(LANE_1_2_FINAL_SPEF)
$(FLAT_CHECKS_1_2): TOP_FINAL_NETLIST = $(TOP_1_2_FINAL_NETLIST)
$(FLAT_CHECKS_1_2): TOP_FINAL_SPEF = $(TOP_1_2_FINAL_SPEF)

# Release 1.2 asks more flat slack than the script's own bound of zero
FLAT_1_2_SETUP_NS := 0.010
FLAT_1_2_HOLD_NS := 0.005
FLAT_1_2_OUT = $(CHECKS_DIR)/flat_timing_1_2
flat_bounds = test -f $(FLAT_1_2_OUT)/$(1).summary || { echo "FAIL flat_bounds: $(1), no $(FLAT_1_2_OUT)/$(1).summary"; exit 1; }; \
	awk -v run=$(1) -v setup_min=$(FLAT_1_2_SETUP_NS) -v hold_min=$(FLAT_1_2_HOLD_NS) ' \
	  $$1 == "wns_ns" { setup = $$2; found++ } \
	  $$1 == "hold_wns_ns" { hold = $$2; found++ } \
	  END { \
	    if (found != 2) { print "FAIL flat_bounds: " run ", no setup or hold slack in " FILENAME; exit 1 } \
	    verdict = (setup >= setup_min && hold >= hold_min) ? "ok  " : "FAIL"; \
	    printf "%s flat_bounds: %s setup %+.3f ns (at least %+.3f), hold %+.3f ns (at least %+.3f)\n", \
	      verdict, run, setup, setup_min, hold, hold_min; \
	    exit verdict == "FAIL" }' $(FLAT_1_2_OUT)/$(1).summary || failed=1;

flat-timing-top-1.2:
	@failed=0; export FLAT_OUT=$(FLAT_1_2_OUT); rm -f $(FLAT_1_2_OUT)/*.summary; \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	echo "flat_bounds: release 1.2 slack over the four runs"; \
	$(foreach run,func_SS func_FF shift_SS shift_FF,$(call flat_bounds,$(run))) \
	exit $$failed

clocks-lane-1.2:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane_1_2 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

clocks-top-1.2:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_1_2 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# SLVT share of each level's routed netlist
slvt-final-lane-1.2:
	flow/common/vt_share.sh $(LANE_1_2_FINAL_NETLIST) 25

slvt-final-top-1.2:
	flow/common/vt_share.sh $(TOP_1_2_FINAL_NETLIST) 25

# Floorplan and scan targets on the placed databases. The outline and pins
# are release 1.1.1's by construction, and the utilization is that of the
# release 1.1 netlist.
check-floorplan-partition-1.2:
	@test -f $(LANE_1_2_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_1_2_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_1_2,$(LANE_CONFIG),$(LANE_1_2_CONFIG),sched_lane.mk)
	CHECK_LEVEL=partition CHECK_DB=$(LANE_1_2_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_1_2)/sched_lane.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

check-floorplan-top-1.2:
	@test -f $(TOP_1_2_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(TOP_1_2_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_1_2,$(TOP_CONFIG),$(TOP_1_2_CONFIG),hailar_sched.mk)
	CHECK_LEVEL=top CHECK_DB=$(TOP_1_2_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_1_2)/hailar_sched.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# the four routed levels of releases 1.1.1 and 1.2
LEVELS_1_2 := sched_lane_eco sched_lane_1_2 hailar_sched_eco hailar_sched_1_2

# Cells by kind and class of both 1.2 levels, and hold buffers by the worst
# hold path through them on both levels of releases 1.1.1 and 1.2
COUNTS_1_2 = $(CHECKS_DIR)/counts_1_2
cell_counts_1_2 = COUNT_LEVEL=$(1) COUNT_DB=$(results_$(1))/6_final.odb COUNT_OUT=$(COUNTS_1_2)/$(1).tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/cell_counts.tcl
cell_classes_1_2 = CLASS_DB=$(results_$(1))/6_final.odb CLASS_PARTITIONS=sched_lane \
	CLASS_OUT=$(2)/$(1)_classes.tsv CLASS_SUMMARY=$(2)/$(1)_classes_summary.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/cell_classes.tcl 2>&1 | tee $(2)/$(1)_classes.log

# Targets of release 1.2 for the hold buffers whose worst FF path runs from
# register to register, and for the hold buffers of every class against
# release 1.1.1's
HOLD_REGISTER_MAX_sched_lane := 190
HOLD_REGISTER_MAX_hailar_sched := 150

hold_count = awk -F'\t' -v class=$(2) 'NR > 1 && $$1 == class { count = $$2 } END { print count + 0 }' \
	$(COUNTS_1_2)/$(1)_hold_summary.tsv
hold_target = before=$$($(call hold_count,$(1)_eco,total)); after=$$($(call hold_count,$(1)_1_2,total)); \
	register=$$($(call hold_count,$(1)_1_2,register)); \
	if ((register <= $(HOLD_REGISTER_MAX_$(1)))); then verdict="ok  "; else verdict=FAIL; failed=1; fi; \
	echo "$$verdict hold_targets: $(1), $$register buffers on register paths, at most $(HOLD_REGISTER_MAX_$(1))"; \
	if ((2 * after < before)); then verdict="ok  "; else verdict=FAIL; failed=1; fi; \
	echo "$$verdict hold_targets: $(1), $$after buffers of all classes, fewer than half of release 1.1.1's $$before";

cell-counts-1.2:
	@rm -rf $(COUNTS_1_2) && mkdir -p $(COUNTS_1_2)
	@$(call routed_inputs,$(LEVELS_1_2),cell_counts)
	@$(call cell_counts_1_2,sched_lane_1_2) && $(call cell_counts_1_2,hailar_sched_1_2)
	@$(call cell_classes_1_2,sched_lane_1_2,$(COUNTS_1_2)) && $(call cell_classes_1_2,hailar_sched_1_2,$(COUNTS_1_2))
	@$(foreach level,$(LEVELS_1_2),$(call hold_paths,$(level),$(COUNTS_1_2)) && ) true

	@# buffers by class before and after, then the targets
	@$(call hold_table,$(LEVELS_1_2),$(COUNTS_1_2)); \
	failed=0; \
	$(call hold_target,sched_lane) \
	$(call hold_target,hailar_sched) \
	exit $$failed

	@# the old classes beside them, for comparison
	@$(call hold_classes_row,$(LEVELS_1_2),$(COUNTS_1_2))

# Leakage of both levels of releases 1.1.1 and 1.2 at SS and TT, each with
# its own sign-off workload activity, as make signoff keeps it
LEAKAGE_1_2 = $(CHECKS_DIR)/leakage_1_2
ACTIVITY_sched_lane_eco ?= $(CHECKS_DIR)/activity/sched_lane_eco.tcl
ACTIVITY_hailar_sched_eco ?= $(CHECKS_DIR)/activity/hailar_sched_eco.tcl
ACTIVITY_sched_lane_1_2 ?= $(CHECKS_DIR)/activity/sched_lane_1_2.tcl
ACTIVITY_hailar_sched_1_2 ?= $(CHECKS_DIR)/activity/hailar_sched_1_2.tcl

# Release 1.2 asks 30% less leakage at SS than release 1.1.1 at each level.
# The bound holds for the whole level, cells and macros. The standard cells
# alone are held to the same bound. The macro views give a fixed leakage at
# every corner (258 uW a partition), so the whole level can meet it only with
# fewer or other macros.
LEAK_1_2_RATIO := 0.70
LEAK_1_2_LEVELS ?= sched_lane hailar_sched
LEAK_1_2_BOUNDS ?= level cells

# Verdict of a release 1.2 target whose bound gave met=0 (met) or 1, under its
# key $(1) in signoff/pending. A missed target listed there is open and does
# not fail the step; a listed target that is met fails it, since its row must go.
target_verdict = note=""; \
	if grep -q "^$(1)[[:space:]]" signoff/pending; then \
	  if [ $$met -eq 0 ]; then verdict=FAIL; note=", met but still listed in signoff/pending"; failed=1; \
	  else verdict=OPEN; note=", open in signoff/pending"; fi; \
	elif [ $$met -eq 0 ]; then verdict="ok  "; else verdict=FAIL; failed=1; fi

leakage_run = LEAK_CORNER=$(2) LEAK_LIBS="$(call libs_$(1),$(2))" LEAK_DB=$(results_$(1))/6_final.odb \
	LEAK_SPEF=$(results_$(1))/6_final.spef LEAK_SDC=$(sdc_$(1)) LEAK_ACTIVITY=$(ACTIVITY_$(1)) \
	LEAK_PARTITIONS=sched_lane LEAK_OUT=$(LEAKAGE_1_2)/$(1)_$(2).tsv LEAK_SUMMARY=$(LEAKAGE_1_2)/$(1)_$(2)_summary.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/leakage.tcl 2>&1 | tee $(LEAKAGE_1_2)/$(1)_$(2).log || failed=1;

# one level's figures and bound: $(1) level, $(2) scope (level, cells or
# macros), $(3) group and name in the summary
leakage_value = awk -F'\t' -v key="$(2)" '$$2 "." $$3 == key { value = $$4; found = 1 } \
	END { if (!found) exit 1; print value }' $(LEAKAGE_1_2)/$(1)_summary.tsv
leakage_bound = \
	for run in eco_SS eco_TT 1_2_SS 1_2_TT; do \
	  $(call leakage_value,$(1)_$${run},$(3)) >$(LEAKAGE_1_2)/value || \
	    { echo "FAIL leakage_targets: no $(3) figure in $(LEAKAGE_1_2)/$(1)_$${run}_summary.tsv"; exit 1; }; \
	  values+=($$(cat $(LEAKAGE_1_2)/value)); \
	done; \
	limit=$$(awk -v before=$${values[0]} -v ratio=$(LEAK_1_2_RATIO) 'BEGIN { printf "%.2f", before * ratio }'); \
	change=$$(awk -v before=$${values[0]} -v after=$${values[2]} 'BEGIN { printf "%+.1f", 100 * (after - before) / before }'); \
	printf '%-14s %-6s %10.2f %10.2f %10.2f %10.2f %8s%%\n' $(1) $(2) $${values[0]} $${values[2]} $${values[1]} $${values[3]} $$change; \
	if [[ " $(LEAK_1_2_BOUNDS) " == *" $(2) "* ]]; then \
	  awk -v after=$${values[2]} -v limit=$$limit 'BEGIN { exit !(after <= limit) }'; met=$$?; \
	  $(call target_verdict,release_1_2:leakage_ss$(if $(filter cells,$(2)),_cells):$(1)); \
	  printf '%s leakage_targets: %s %s at SS %.2f uW, at most %.2f uW%s\n' "$$verdict" $(1) $(2) $${values[2]} $$limit "$$note" \
	    >>$(LEAKAGE_1_2)/verdicts; \
	fi; \
	values=();

leakage-1.2:
	@rm -rf $(LEAKAGE_1_2) && mkdir -p $(LEAKAGE_1_2)
	@failed=0; \
	$(foreach level,$(LEAK_1_2_LEVELS),$(foreach release,eco 1_2,$(foreach corner,SS TT,\
	  $(call leakage_run,$(level)_$(release),$(corner))))) \
	exit $$failed

	@# the table and the bounds
	@failed=0; values=(); rm -f $(LEAKAGE_1_2)/verdicts; touch $(LEAKAGE_1_2)/verdicts; \
	printf '%-14s %-6s %10s %10s %10s %10s %9s\n' "leakage (uW)" scope "1.1.1 SS" "1.2 SS" "1.1.1 TT" "1.2 TT" "SS change"; \
	$(foreach level,$(LEAK_1_2_LEVELS),\
	  $(call leakage_bound,$(level),level,total.all) $(call leakage_bound,$(level),cells,kind.cells) \
	  $(call leakage_bound,$(level),macros,kind.macros)) \
	cat $(LEAKAGE_1_2)/verdicts; \
	exit $$failed

# Sign-off power by cell group of both levels of releases 1.1.1 and 1.2, from
# the sign-off runs' power tables and reports. The fixed figures are the
# macros' powers of the limits files.
SIGNOFF_RUN_sched_lane_eco ?= $(BUILD)/signoff/sched_lane_eco
SIGNOFF_RUN_hailar_sched_eco ?= $(BUILD)/signoff/hailar_sched_eco
SIGNOFF_RUN_sched_lane_1_2 ?= $(BUILD)/signoff/sched_lane_1_2
SIGNOFF_RUN_hailar_sched_1_2 ?= $(BUILD)/signoff/hailar_sched_1_2
POWER_GROUPS_1_2 = $(CHECKS_DIR)/power_groups_1_2
macro_mw = $(1)=$(shell sed -nE 's/^macro_mw\.$(1) = ([0-9.]+)$$/\1/p' $(2))
fixed_sched_lane = --fixed $(call macro_mw,fakeregfile_64x64,signoff/sched_lane.limits.toml)
fixed_hailar_sched = --fixed $(call macro_mw,fakeram_256x64,signoff/hailar_sched.limits.toml) \
	--partition sched_lane=$(SIGNOFF_RUN_sched_lane_$(2))/report.json
power_total = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	$(SIGNOFF_RUN_$(1))/report.json
power_inputs_sched_lane = $(SIGNOFF_RUN_sched_lane_$(1))/report.json $(SIGNOFF_RUN_sched_lane_$(1))/power/instances.tsv
power_inputs_hailar_sched = $(SIGNOFF_RUN_hailar_sched_$(1))/report.json $(SIGNOFF_RUN_hailar_sched_$(1))/power/instances.tsv \
	$(SIGNOFF_RUN_sched_lane_$(1))/report.json
power_groups_1_2 = \
	missing=0; \
	for file in $(call power_inputs_$(1),$(2)); do \
	  test -f $$file || { echo "FAIL power_groups: $(1)_$(2), no $$file"; missing=1; }; \
	done; \
	if ((missing)); then \
	  failed=1; \
	elif ! total=$$($(call power_total,$(1)_$(2))); then \
	  echo "FAIL power_groups: $(1)_$(2), no power_mw in $(SIGNOFF_RUN_$(1)_$(2))/report.json"; failed=1; \
	else \
	  { $(call cell_classes_1_2,$(1)_$(2),$(POWER_GROUPS_1_2)) && \
	    $(PYTHON_EXE) flow/common/power_groups.py --level $(1)_$(2) --power $(SIGNOFF_RUN_$(1)_$(2))/power/instances.tsv \
	      --classes $(POWER_GROUPS_1_2)/$(1)_$(2)_classes.tsv --out $(POWER_GROUPS_1_2)/$(1)_$(2).tsv \
	      $(call fixed_$(1),$(1),$(2)) --total $$total; } || failed=1; \
	fi;

power-groups-1.2:
	@rm -rf $(POWER_GROUPS_1_2) && mkdir -p $(POWER_GROUPS_1_2)
	@failed=0; \
	$(foreach level,sched_lane hailar_sched,$(foreach release,eco 1_2,$(call power_groups_1_2,$(level),$(release)))) \
	exit $$failed

# Workload power and cell area of release 1.2 against its targets, from the
# sign-off runs' figures. Release 1.2 asks 5% less power and 2% less cell area
# than release 1.1.1 at each level.
POWER_1_2_MAX_sched_lane := 18.40
POWER_1_2_MAX_hailar_sched := 126.1
AREA_1_2_MAX_sched_lane := 3653
AREA_1_2_MAX_hailar_sched := 2852
report_figure = $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
	$(SIGNOFF_RUN_$(1))/report.json $(2)
figure_target = value=$$($(call report_figure,$(1)_1_2,$(2))) || \
	  { echo "FAIL release_targets: no $(2) in $(SIGNOFF_RUN_$(1)_1_2)/report.json"; exit 1; }; \
	before=$$($(call report_figure,$(1)_eco,$(2))) || \
	  { echo "FAIL release_targets: no $(2) in $(SIGNOFF_RUN_$(1)_eco)/report.json"; exit 1; }; \
	awk -v value=$$value -v limit=$(3) 'BEGIN { exit !(value <= limit) }'; met=$$?; \
	$(call target_verdict,release_1_2:$(2):$(1)); \
	printf '%s release_targets: %s %s %.2f (1.1.1 %.2f), at most %s%s\n' "$$verdict" $(1) $(2) $$value $$before $(3) "$$note";

.PHONY: release-targets-1.2
release-targets-1.2:
	@failed=0; \
	$(foreach level,sched_lane hailar_sched,$(call figure_target,$(level),power_mw,$(POWER_1_2_MAX_$(level))) \
	  $(call figure_target,$(level),cell_area_um2,$(AREA_1_2_MAX_$(level)))) \
	exit $$failed
