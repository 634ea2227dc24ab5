# Project checks of release 1.4, the grade with spare cells

.PHONY: final-chains-lane-1.4 final-chains-top-1.4 scan-lane-1.4 scan-top-1.4 flat-timing-top-1.4 \
	slvt-final-lane-1.4 slvt-final-top-1.4 check-floorplan-partition-1.4 check-floorplan-top-1.4 \
	clocks-lane-1.4 clocks-top-1.4 spares-lane-1.4 spares-top-1.4 leakage-1.4 fault-spares

# routed netlists, parasitics and scan reports
LANE_1_4_FINAL_NETLIST = $(LANE_1_4_RESULTS)/6_final.v
LANE_1_4_FINAL_SPEF = $(LANE_1_4_RESULTS)/6_final.spef
LANE_1_4_SCAN_REPORT = $(LANE_1_4_REPORTS)/scan_chains.tsv
TOP_1_4_FINAL_NETLIST = $(TOP_1_4_RESULTS)/6_final.v
TOP_1_4_FINAL_SPEF = $(TOP_1_4_RESULTS)/6_final.spef
TOP_1_4_SCAN_REPORT = $(TOP_1_4_REPORTS)/scan_chains.tsv

# The check scripts read one settings file and skip its includes, so they
# are given each release's settings in the order of the includes.
SETTINGS_1_4 = $(CHECKS_DIR)/settings_1_4
settings_1_4 = mkdir -p $(SETTINGS_1_4) && cat $(1) $(2) $(3) $(4) >$(SETTINGS_1_4)/$(5)

# scan chains of the routed databases
final-chains-lane-1.4:
	@$(call settings_1_4,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),$(LANE_1_4_CONFIG),sched_lane.mk)
	$(call final_chains,$(LANE_1_4_RESULTS),$(LANE_1_4_SCAN_REPORT),$(SETTINGS_1_4)/sched_lane.mk,final_chains_lane_1_4)

final-chains-top-1.4: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top-1.4: export CHAINS_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' \
	$(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) $(LANE_1_4_CONFIG) | tail -n 1)
final-chains-top-1.4: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top-1.4: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top-1.4:
	@$(call settings_1_4,$(TOP_CONFIG),$(TOP_1_2_CONFIG),$(TOP_950_CONFIG),$(TOP_1_4_CONFIG),hailar_sched.mk)
	$(call final_chains,$(TOP_1_4_RESULTS),$(TOP_1_4_SCAN_REPORT),$(SETTINGS_1_4)/hailar_sched.mk,final_chains_top_1_4)

# shift through every chain at 100 MHz
scan-lane-1.4: $(CELL_MODELS)
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_1_4_FINAL_NETLIST) SCAN_MODELS=$(ECO_SRC)/sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_1_4_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane_1_4 \
	  $(scan_run)

scan-top-1.4: $(CELL_MODELS)
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_1_4_FINAL_NETLIST) $(TOP_1_4_FINAL_NETLIST)" \
	  SCAN_MODELS="$(ECO_SRC)/sim/macros/fakeram_256x64.sv $(ECO_SRC)/sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_1_4_SCAN_REPORT)) 0:$(TOP_1_4_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_1_4 \
	  $(scan_run)

# Flat timing of the top with four routed partitions, under the grade's
# constraints, against bounds of its own: $(1) partition results, $(2) top
# results, $(3) output folder, $(4) least setup and $(5) least hold, in ns
flat_top_grade = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=hailar_sched FLAT_SDC=constraints/hailar_sched_950_$(1).sdc \
	FLAT_NETLISTS="$(FLAT_LANE_RESULTS)/6_final.v $(FLAT_TOP_RESULTS)/6_final.v" FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
	FLAT_BLOCK_SPEF=$(FLAT_LANE_RESULTS)/6_final.spef FLAT_BLOCK_INSTANCES="$(TOP_INSTANCES)"
flat_bounds_grade = test -f $(FLAT_OUT)/$(1).summary || { echo "FAIL flat_bounds: $(1), no $(FLAT_OUT)/$(1).summary"; exit 1; }; \
	awk -v run=$(1) -v setup_min=$(FLAT_SETUP_NS) -v hold_min=$(FLAT_HOLD_NS) ' \
	  $$1 == "wns_ns" { setup = $$2; found++ } \
	  $$1 == "hold_wns_ns" { hold = $$2; found++ } \
	  END { \
	    if (found != 2) { print "FAIL flat_bounds: " run ", no setup or hold slack in " FILENAME; exit 1 } \
	    verdict = (setup >= setup_min && hold >= hold_min) ? "ok  " : "FAIL"; \
	    printf "%s flat_bounds: %s setup %+.3f ns (at least %+.3f), hold %+.3f ns (at least %+.3f)\n", \
	      verdict, run, setup, setup_min, hold, hold_min; \
	    exit verdict == "FAIL" }' $(FLAT_OUT)/$(1).summary || failed=1;
define flat_timing_grade
	@for file in $(FLAT_LANE_RESULTS)/6_final.v $(FLAT_LANE_RESULTS)/6_final.spef $(FLAT_TOP_RESULTS)/6_final.v \
	  $(FLAT_TOP_RESULTS)/6_final.spef; do \
	  test -f $$file || { echo "FAIL flat_timing: no $$file"; exit 1; }; \
	done
	@failed=0; mkdir -p $(FLAT_OUT); rm -f $(FLAT_OUT)/*.summary; \
	$(call flat_top_grade,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_grade,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_grade,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top_grade,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	echo "flat_bounds: slack over the four runs"; \
	$(foreach run,func_SS func_FF shift_SS shift_FF,$(call flat_bounds_grade,$(run))) \
	exit $$failed
endef

# Release 1.4 asks at least +10 ps of setup at SS and +5 ps of hold at FF.
flat-timing-top-1.4: export FLAT_OUT = $(CHECKS_DIR)/flat_timing_1_4
flat-timing-top-1.4: FLAT_LANE_RESULTS = $(LANE_1_4_RESULTS)
flat-timing-top-1.4: FLAT_TOP_RESULTS = $(TOP_1_4_RESULTS)
flat-timing-top-1.4: FLAT_SETUP_NS = 0.010
flat-timing-top-1.4: FLAT_HOLD_NS = 0.005
flat-timing-top-1.4:
	$(flat_timing_grade)

# clock levels of each level at both corners
clocks-lane-1.4:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane_1_4 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

clocks-top-1.4:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_1_4 CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top_950,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top_950,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed
clocks-lane-1.4 clocks-top-1.4: LANE_950_FINAL_NETLIST = $(LANE_1_4_FINAL_NETLIST)
clocks-lane-1.4 clocks-top-1.4: LANE_950_FINAL_SPEF = $(LANE_1_4_FINAL_SPEF)
clocks-lane-1.4 clocks-top-1.4: TOP_950_FINAL_NETLIST = $(TOP_1_4_FINAL_NETLIST)
clocks-lane-1.4 clocks-top-1.4: TOP_950_FINAL_SPEF = $(TOP_1_4_FINAL_SPEF)

# SLVT share of each level's routed netlist
slvt-final-lane-1.4:
	flow/common/vt_share.sh $(LANE_1_4_FINAL_NETLIST) 25

slvt-final-top-1.4:
	flow/common/vt_share.sh $(TOP_1_4_FINAL_NETLIST) 25

# floorplan and scan targets on the placed databases
check-floorplan-partition-1.4:
	@test -f $(LANE_1_4_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_1_4_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_1_4,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),$(LANE_1_4_CONFIG),sched_lane.mk)
	CHECK_LEVEL=partition CHECK_DB=$(LANE_1_4_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_1_4)/sched_lane.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

check-floorplan-top-1.4:
	@test -f $(TOP_1_4_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(TOP_1_4_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_1_4,$(TOP_CONFIG),$(TOP_1_2_CONFIG),$(TOP_950_CONFIG),$(TOP_1_4_CONFIG),hailar_sched.mk)
	CHECK_LEVEL=top CHECK_DB=$(TOP_1_4_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_1_4)/hailar_sched.mk \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# Spare cells of each final DEF against the specification's mix, count and
# distance rules, the check's settings from the level's flow settings
SPARES_DIR = $(CHECKS_DIR)/spares
SPARE_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_check = mkdir -p $(SPARES_DIR) && SPARE_CHECK_DEF=$(1) SPARE_CHECK_LEFS="$(SPARE_CELL_LEFS) $(2)" SPARE_CHECK_CONFIG=$(3) \
	taskset -c $(SIGNOFF_CPUS) $(PYTHON_EXE) flow/common/spare_check.py 2>&1 | tee $(SPARES_DIR)/$(4).log; \
	exit $${PIPESTATUS[0]}

spares-lane-1.4:
	@$(call spare_check,$(LANE_1_4_RESULTS)/6_final.def,$(PLATFORM_COPY)/lef/fakeregfile_64x64.lef,$(LANE_1_4_CONFIG),sched_lane_1_4)

spares-top-1.4:
	@$(call spare_check,$(TOP_1_4_RESULTS)/6_final.def,$(PLATFORM_COPY)/lef/fakeram_256x64.lef $(LANE_1_4_ABSTRACT)/sched_lane.lef,$(TOP_1_4_CONFIG),hailar_sched_1_4)

# remove one cluster from a DEF in place, for the fault of the spare check
fault-spares:
	@test -f "$(FAULT_DEF)" || { echo "fault-spares: no FAULT_DEF"; exit 1; }
	$(PYTHON_EXE) flow/common/spare_fault.py $(FAULT_DEF) $(FAULT_DEF)

# Figures of releases 1.3, 1.4 and 1.4.1 side by side: cells, spares, power,
# leakage at SS, hold buffers by path and setup and hold of each level, and
# the flat timing of each top
COMPARE_1_4 = $(CHECKS_DIR)/compare_1_4
COMPARE_1_4_LEVELS := sched_lane_950 sched_lane_1_4 sched_lane_1_4_1 hailar_sched_950 hailar_sched_1_4 hailar_sched_1_4_1
ACTIVITY_sched_lane_1_4 ?= $(CHECKS_DIR)/activity/sched_lane_1_4.tcl
ACTIVITY_hailar_sched_1_4 ?= $(CHECKS_DIR)/activity/hailar_sched_1_4.tcl
ACTIVITY_sched_lane_1_4_1 ?= $(CHECKS_DIR)/activity/sched_lane_1_4_1.tcl
ACTIVITY_hailar_sched_1_4_1 ?= $(CHECKS_DIR)/activity/hailar_sched_1_4_1.tcl
compare-1.4: LEAKAGE_950 = $(COMPARE_1_4)/leakage
compare-1.4:
	@rm -rf $(COMPARE_1_4) && mkdir -p $(COMPARE_1_4)/leakage
	@failed=0; \
	$(foreach level,$(COMPARE_1_4_LEVELS),$(call leakage_run_950,$(level),SS)) \
	exit $$failed
	$(PYTHON_EXE) flow/common/release_compare.py --signoff $(BUILD)/signoff --leakage $(COMPARE_1_4)/leakage \
	  --hold $(HOLD_PATHS_DIR) --spares $(SPARES_DIR) \
	  --level sched_lane_950="lane 1.3" --level sched_lane_1_4="lane 1.4" --level sched_lane_1_4_1="lane 1.4.1" \
	  --level hailar_sched_950="top 1.3" --level hailar_sched_1_4="top 1.4" --level hailar_sched_1_4_1="top 1.4.1" \
	  --flat "1.3=$(CHECKS_DIR)/flat_timing_950" --flat "1.4=$(CHECKS_DIR)/flat_timing_1_4" \
	  --flat "1.4.1=$(CHECKS_DIR)/flat_timing_1_4_1" --out $(COMPARE_1_4)/compare.txt
