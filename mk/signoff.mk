# Sign-off of both levels

.PHONY: signoff cell-counts cell-counts-eco scan-lane scan-top reset-x flat-timing-top clocks-lane clocks-top slvt-final-lane slvt-final-top

SIGNOFF_CPUS ?= 0-7
SIGNOFF_THREADS ?= 8
CHECKS_DIR := $(BUILD)/checks

# The top reads the partition's views of its routed database.
SIGNOFF_ABSTRACT_SOURCE ?= 5_route

signoff: STEP_DIR = $(CHECKS_DIR)/signoff
signoff: STEP_TAG = signoff

# The releases on offer are 1.1.2, 1.4.2, 2.0.1 and 3.0.1. The withdrawn
# releases' layouts that they rest on are built as their bases: release 1.0's
# partition and top, release 1.1's ECO partition, release 1.3's partition
# views and the grade's top netlist, release 1.4's partition and top, release
# 1.4.1's ECO partition, and release 2.0's and 3.0's tops, whose DEF files are
# the frozen starts of the new tops. The withdrawn releases' own sign-off runs,
# GDS merges and checks stay in the tree outside this target.
SIGNOFF_BUILD_STEPS := final-lane abstract-lane synth-top floorplan-top place-top cts-top route-top final-top \
	eco-sources synth-lane-eco eco-lane abstract-lane-eco mend-sources-1.1.2 synth-top-1.1.2 final-top-1.1.2 \
	final-lane-950 abstract-lane-950 synth-top-950 final-lane-1.4 abstract-lane-1.4 final-top-1.4 \
	eco-sources-1.4.1 synth-lane-1.4.1 eco-lane-1.4.1 abstract-lane-1.4.1 sinks-lane-1.4.1 \
	eco-sources-3.0.1 synth-top-3.0.1 final-top-1.4.2 \
	platform-2.0 synth-top-2.0 final-top-2.0 synth-top-2.0.1 final-top-2.0.1 \
	synth-top-3.0 final-top-3.0 final-top-3.0.1
SIGNOFF_RUN_STEPS := signoff-sched_lane_eco signoff-hailar_sched_1_1_2 signoff-sched_lane_1_4_1 signoff-hailar_sched_1_4_2 \
	signoff-hailar_sched_2_0_1 signoff-hailar_sched_3_0_1
SIGNOFF_SCRIPT_STEPS := final-chains-lane-eco scan-lane-eco slvt-final-lane-eco check-floorplan-partition-eco \
	clocks-lane-eco cell-counts-eco netlist-cone-lane-eco \
	final-chains-top-1.1.2 scan-top-1.1.2 reset-x-1.1.2 flat-timing-top-1.1.2 clocks-top-1.1.2 slvt-final-top-1.1.2 \
	check-floorplan-top-1.1.2 mend-cases-1.1.2 \
	check-floorplan-partition-1.4 equiv-lane-1.4 spares-lane-1.4 final-chains-lane-1.4.1 scan-lane-1.4.1 \
	slvt-final-lane-1.4.1 clocks-lane-1.4.1 compare-gds-lane-1.4.1 stall-case-1.4 \
	final-chains-top-1.4.2 scan-top-1.4.2 reset-x-1.4.2 flat-timing-top-1.4.2 clocks-top-1.4.2 slvt-final-top-1.4.2 \
	check-floorplan-top-1.4.2 spares-top-1.4.2 drop-sum-1.4.2 mend-cases-1.4.2 \
	check-platform-2.0 fault-platform-2.0 \
	final-chains-top-2.0.1 scan-top-2.0.1 reset-x-2.0.1 flat-timing-top-2.0.1 clocks-top-2.0.1 slvt-final-top-2.0.1 \
	check-floorplan-top-2.0.1 spares-top-2.0.1 drop-sum-2.0.1 mend-cases-2.0.1 \
	final-chains-top-3.0.1 scan-top-3.0.1 reset-x-3.0.1 flat-timing-top-3.0.1 clocks-top-3.0.1 slvt-final-top-3.0.1 \
	check-floorplan-top-3.0.1 spares-top-3.0.1 drop-sum-3.0.1 mend-cases-3.0.1

# Each step is a make of its own, so that the top's targets see the
# partition views that the steps before them wrote.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1 LANE_CPUS=$(SIGNOFF_CPUS) TOP_CPUS=$(SIGNOFF_CPUS) \
	NUM_CORES=$(SIGNOFF_THREADS) LANE_ABSTRACT_SOURCE=$(SIGNOFF_ABSTRACT_SOURCE)

# options of each level's run: --release for the release bars, and
# SIGNOFF_RECORD=1 writes the figures of the configurations in
# SIGNOFF_RECORD_LEVELS to runs/signoff.csv
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_RECORD ?=
SIGNOFF_LEVELS := sched_lane_eco hailar_sched_1_1_2 sched_lane_1_4_1 hailar_sched_1_4_2 hailar_sched_2_0_1 hailar_sched_3_0_1
SIGNOFF_RECORD_LEVELS ?= $(SIGNOFF_LEVELS)
signoff_run_flags = $(SIGNOFF_RUN_FLAGS) $(if $(filter 1,$(SIGNOFF_RECORD)),$(if $(filter $(1),$(SIGNOFF_RECORD_LEVELS)),--record))

# Only SIGNOFF PASS passes a level, because an open item leaves it unsigned.
# The run's workload activity is kept beside the project's checks, which the
# leakage check and its fault read; a fault's copy of the project leaves out
# the sign-off command's own folders.
signoff_level = taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(call signoff_run_flags,$(1)) \
	| tee $(STEP_DIR)/$(1).verdict && mkdir -p $(CHECKS_DIR)/activity && \
	cp $(BUILD)/signoff/$(1)/activity/activity.tcl $(CHECKS_DIR)/activity/$(1).tcl && \
	tail -n 1 $(STEP_DIR)/$(1).verdict | grep -q '^SIGNOFF PASS'

signoff:
	@rm -rf $(STEP_DIR) && mkdir -p $(STEP_DIR) && touch $(STEP_DIR)/results && date +%s > $(STEP_DIR)/start
	@echo "signoff: building releases 1.1.2, 1.4.2, 2.0.1 and 3.0.1 and the layouts that they rest on to GDS, logs in $(STEP_DIR)$(if $(strip $(SIGNOFF_RUN_FLAGS)), sign-off runs with $(strip $(SIGNOFF_RUN_FLAGS)))$(if $(filter 1,$(SIGNOFF_RECORD)), recording $(SIGNOFF_RECORD_LEVELS))"

	@# release 1.0's partition and top, and release 1.1's ECO partition
	$(call run_step,final-lane,$(SIGNOFF_MAKE) final-lane)
	$(call run_step,abstract-lane,$(SIGNOFF_MAKE) abstract-lane abstract-lane-typical,final-lane)
	$(call run_step,synth-top,$(SIGNOFF_MAKE) synth-top,abstract-lane)
	$(call run_step,floorplan-top,$(SIGNOFF_MAKE) floorplan-top,synth-top)
	$(call run_step,place-top,$(SIGNOFF_MAKE) place-top,floorplan-top)
	$(call run_step,cts-top,$(SIGNOFF_MAKE) cts-top,place-top)
	$(call run_step,route-top,$(SIGNOFF_MAKE) route-top,cts-top)
	$(call run_step,final-top,$(SIGNOFF_MAKE) final-top,route-top)
	$(call run_step,eco-sources,$(SIGNOFF_MAKE) eco-sources)
	$(call run_step,synth-lane-eco,$(SIGNOFF_MAKE) synth-lane-eco,eco-sources)
	$(call run_step,eco-lane,$(SIGNOFF_MAKE) eco-lane,final-lane)
	$(call run_step,abstract-lane-eco,$(SIGNOFF_MAKE) abstract-lane-eco,eco-lane abstract-lane)

	@# release 1.1.2
	$(call run_step,mend-sources-1.1.2,$(SIGNOFF_MAKE) mend-sources-1.1.2,eco-sources)
	$(call run_step,synth-top-1.1.2,$(SIGNOFF_MAKE) synth-top-1.1.2,mend-sources-1.1.2 abstract-lane-eco)
	$(call run_step,final-top-1.1.2,$(SIGNOFF_MAKE) final-top-1.1.2,synth-top-1.1.2 eco-lane final-top)

	@# the grade's partitions of releases 1.3, 1.4 and 1.4.1, and release 1.4's top
	$(call run_step,final-lane-950,$(SIGNOFF_MAKE) final-lane-950,eco-sources)
	$(call run_step,abstract-lane-950,$(SIGNOFF_MAKE) abstract-lane-950,final-lane-950)
	$(call run_step,synth-top-950,$(SIGNOFF_MAKE) synth-top-950,abstract-lane-950)
	$(call run_step,final-lane-1.4,$(SIGNOFF_MAKE) final-lane-1.4,final-lane-950)
	$(call run_step,abstract-lane-1.4,$(SIGNOFF_MAKE) abstract-lane-1.4,final-lane-1.4)
	$(call run_step,final-top-1.4,$(SIGNOFF_MAKE) final-top-1.4,abstract-lane-1.4 synth-top-950)
	$(call run_step,eco-sources-1.4.1,$(SIGNOFF_MAKE) eco-sources-1.4.1,eco-sources)
	$(call run_step,synth-lane-1.4.1,$(SIGNOFF_MAKE) synth-lane-1.4.1,eco-sources-1.4.1)
	$(call run_step,eco-lane-1.4.1,$(SIGNOFF_MAKE) eco-lane-1.4.1,final-lane-1.4)
	$(call run_step,abstract-lane-1.4.1,$(SIGNOFF_MAKE) abstract-lane-1.4.1,eco-lane-1.4.1 abstract-lane-1.4)
	$(call run_step,sinks-lane-1.4.1,$(SIGNOFF_MAKE) sinks-lane-1.4.1,abstract-lane-1.4.1)

	@# release 1.4.2, on release 3.0.1's synthesis
	$(call run_step,eco-sources-3.0.1,$(SIGNOFF_MAKE) eco-sources-3.0.1,eco-sources-1.4.1)
	$(call run_step,synth-top-3.0.1,$(SIGNOFF_MAKE) synth-top-3.0.1,eco-sources-3.0.1 abstract-lane-1.4.1)
	$(call run_step,final-top-1.4.2,$(SIGNOFF_MAKE) final-top-1.4.2,synth-top-3.0.1 sinks-lane-1.4.1 eco-lane-1.4.1 final-top-1.4)

	@# releases 2.0 and 2.0.1
	$(call run_step,platform-2.0,$(SIGNOFF_MAKE) platform-2.0)
	$(call run_step,synth-top-2.0,$(SIGNOFF_MAKE) synth-top-2.0,platform-2.0 eco-sources-1.4.1 abstract-lane-1.4.1)
	$(call run_step,final-top-2.0,$(SIGNOFF_MAKE) final-top-2.0,synth-top-2.0 sinks-lane-1.4.1 eco-lane-1.4.1 final-top-1.4)
	$(call run_step,synth-top-2.0.1,$(SIGNOFF_MAKE) synth-top-2.0.1,platform-2.0 eco-sources-3.0.1 abstract-lane-1.4.1)
	$(call run_step,final-top-2.0.1,$(SIGNOFF_MAKE) final-top-2.0.1,synth-top-2.0.1 sinks-lane-1.4.1 eco-lane-1.4.1 final-top-1.4)

	@# releases 3.0 and 3.0.1
	$(call run_step,synth-top-3.0,$(SIGNOFF_MAKE) synth-top-3.0,eco-sources-1.4.1 abstract-lane-1.4.1)
	$(call run_step,final-top-3.0,$(SIGNOFF_MAKE) final-top-3.0,synth-top-3.0 sinks-lane-1.4.1 eco-lane-1.4.1)
	$(call run_step,final-top-3.0.1,$(SIGNOFF_MAKE) final-top-3.0.1,synth-top-3.0.1 sinks-lane-1.4.1 eco-lane-1.4.1)

	@$(MAKE) --no-print-directory -j4 STEP_DIR=$(STEP_DIR) STEP_TAG=$(STEP_TAG) $(SIGNOFF_PAIRS)

	@# release 1.1.2: release 1.1's partition and the new top
	$(call run_step,final-chains-lane-eco,$(SIGNOFF_MAKE) final-chains-lane-eco,eco-lane)
	$(call run_step,scan-lane-eco,$(SIGNOFF_MAKE) scan-lane-eco,eco-lane)
	$(call run_step,slvt-final-lane-eco,$(SIGNOFF_MAKE) slvt-final-lane-eco,eco-lane)
	$(call run_step,check-floorplan-partition-eco,$(SIGNOFF_MAKE) check-floorplan-partition-eco,eco-lane)
	$(call run_step,clocks-lane-eco,$(SIGNOFF_MAKE) clocks-lane-eco,eco-lane)
	$(call run_step,cell-counts-eco,$(SIGNOFF_MAKE) cell-counts-eco,eco-lane)
	$(call run_step,netlist-cone-lane-eco,$(SIGNOFF_MAKE) netlist-cone-lane-eco,final-lane eco-lane)
	$(call run_step,final-chains-top-1.1.2,$(SIGNOFF_MAKE) final-chains-top-1.1.2,final-top-1.1.2)
	$(call run_step,scan-top-1.1.2,$(SIGNOFF_MAKE) scan-top-1.1.2,eco-lane final-top-1.1.2)
	$(call run_step,reset-x-1.1.2,$(SIGNOFF_MAKE) reset-x-1.1.2,mend-sources-1.1.2)
	$(call run_step,flat-timing-top-1.1.2,$(SIGNOFF_MAKE) flat-timing-top-1.1.2,eco-lane final-top-1.1.2)
	$(call run_step,clocks-top-1.1.2,$(SIGNOFF_MAKE) clocks-top-1.1.2,eco-lane final-top-1.1.2)
	$(call run_step,slvt-final-top-1.1.2,$(SIGNOFF_MAKE) slvt-final-top-1.1.2,final-top-1.1.2)
	$(call run_step,check-floorplan-top-1.1.2,$(SIGNOFF_MAKE) check-floorplan-top-1.1.2,final-top-1.1.2)
	$(call run_step,mend-cases-1.1.2,$(SIGNOFF_MAKE) mend-cases-1.1.2,mend-sources-1.1.2 eco-sources)

	@# release 1.4.2: release 1.4.1's partition and the new top
	$(call run_step,check-floorplan-partition-1.4,$(SIGNOFF_MAKE) check-floorplan-partition-1.4,final-lane-1.4)
	$(call run_step,equiv-lane-1.4,$(SIGNOFF_MAKE) equiv-lane-1.4,final-lane-1.4)
	$(call run_step,spares-lane-1.4,$(SIGNOFF_MAKE) spares-lane-1.4,final-lane-1.4)
	$(call run_step,final-chains-lane-1.4.1,$(SIGNOFF_MAKE) final-chains-lane-1.4.1,eco-lane-1.4.1)
	$(call run_step,scan-lane-1.4.1,$(SIGNOFF_MAKE) scan-lane-1.4.1,eco-lane-1.4.1)
	$(call run_step,slvt-final-lane-1.4.1,$(SIGNOFF_MAKE) slvt-final-lane-1.4.1,eco-lane-1.4.1)
	$(call run_step,clocks-lane-1.4.1,$(SIGNOFF_MAKE) clocks-lane-1.4.1,eco-lane-1.4.1)
	$(call run_step,compare-gds-lane-1.4.1,$(SIGNOFF_MAKE) compare-gds-lane-1.4.1,eco-lane-1.4.1)
	$(call run_step,stall-case-1.4,$(SIGNOFF_MAKE) stall-case-1.4,eco-sources-1.4.1 final-lane-1.4 final-top-1.4)
	$(call run_step,final-chains-top-1.4.2,$(SIGNOFF_MAKE) final-chains-top-1.4.2,final-top-1.4.2)
	$(call run_step,scan-top-1.4.2,$(SIGNOFF_MAKE) scan-top-1.4.2,eco-lane-1.4.1 final-top-1.4.2)
	$(call run_step,reset-x-1.4.2,$(SIGNOFF_MAKE) reset-x-1.4.2,eco-sources-3.0.1)
	$(call run_step,flat-timing-top-1.4.2,$(SIGNOFF_MAKE) flat-timing-top-1.4.2,eco-lane-1.4.1 final-top-1.4.2)
	$(call run_step,clocks-top-1.4.2,$(SIGNOFF_MAKE) clocks-top-1.4.2,eco-lane-1.4.1 final-top-1.4.2)
	$(call run_step,slvt-final-top-1.4.2,$(SIGNOFF_MAKE) slvt-final-top-1.4.2,final-top-1.4.2)
	$(call run_step,check-floorplan-top-1.4.2,$(SIGNOFF_MAKE) check-floorplan-top-1.4.2,final-top-1.4.2)
	$(call run_step,spares-top-1.4.2,$(SIGNOFF_MAKE) spares-top-1.4.2,final-top-1.4.2)
	$(call run_step,drop-sum-1.4.2,$(SIGNOFF_MAKE) drop-sum-1.4.2,signoff-hailar_sched_1_4_2 signoff-sched_lane_1_4_1)
	$(call run_step,mend-cases-1.4.2,$(SIGNOFF_MAKE) mend-cases-1.4.2,eco-sources-3.0.1)

	@# release 2.0.1
	$(call run_step,check-platform-2.0,$(SIGNOFF_MAKE) check-platform-2.0,platform-2.0)
	$(call run_step,fault-platform-2.0,$(SIGNOFF_MAKE) fault-platform-2.0,platform-2.0)
	$(call run_step,final-chains-top-2.0.1,$(SIGNOFF_MAKE) final-chains-top-2.0.1,final-top-2.0.1)
	$(call run_step,scan-top-2.0.1,$(SIGNOFF_MAKE) scan-top-2.0.1,eco-lane-1.4.1 final-top-2.0.1)
	$(call run_step,reset-x-2.0.1,$(SIGNOFF_MAKE) reset-x-2.0.1,eco-sources-3.0.1)
	$(call run_step,flat-timing-top-2.0.1,$(SIGNOFF_MAKE) flat-timing-top-2.0.1,eco-lane-1.4.1 final-top-2.0.1)
	$(call run_step,clocks-top-2.0.1,$(SIGNOFF_MAKE) clocks-top-2.0.1,eco-lane-1.4.1 final-top-2.0.1)
	$(call run_step,slvt-final-top-2.0.1,$(SIGNOFF_MAKE) slvt-final-top-2.0.1,final-top-2.0.1)
	$(call run_step,check-floorplan-top-2.0.1,$(SIGNOFF_MAKE) check-floorplan-top-2.0.1,final-top-2.0.1)
	$(call run_step,spares-top-2.0.1,$(SIGNOFF_MAKE) spares-top-2.0.1,final-top-2.0.1)
	$(call run_step,drop-sum-2.0.1,$(SIGNOFF_MAKE) drop-sum-2.0.1,signoff-hailar_sched_2_0_1 signoff-sched_lane_1_4_1)
	$(call run_step,mend-cases-2.0.1,$(SIGNOFF_MAKE) mend-cases-2.0.1,eco-sources-3.0.1)

	@# release 3.0.1
	$(call run_step,final-chains-top-3.0.1,$(SIGNOFF_MAKE) final-chains-top-3.0.1,final-top-3.0.1)
	$(call run_step,scan-top-3.0.1,$(SIGNOFF_MAKE) scan-top-3.0.1,eco-lane-1.4.1 final-top-3.0.1)
	$(call run_step,reset-x-3.0.1,$(SIGNOFF_MAKE) reset-x-3.0.1,eco-sources-3.0.1)
	$(call run_step,flat-timing-top-3.0.1,$(SIGNOFF_MAKE) flat-timing-top-3.0.1,eco-lane-1.4.1 final-top-3.0.1)
	$(call run_step,clocks-top-3.0.1,$(SIGNOFF_MAKE) clocks-top-3.0.1,eco-lane-1.4.1 final-top-3.0.1)
	$(call run_step,slvt-final-top-3.0.1,$(SIGNOFF_MAKE) slvt-final-top-3.0.1,final-top-3.0.1)
	$(call run_step,check-floorplan-top-3.0.1,$(SIGNOFF_MAKE) check-floorplan-top-3.0.1,final-top-3.0.1)
	$(call run_step,spares-top-3.0.1,$(SIGNOFF_MAKE) spares-top-3.0.1,final-top-3.0.1)
	$(call run_step,drop-sum-3.0.1,$(SIGNOFF_MAKE) drop-sum-3.0.1,signoff-hailar_sched_3_0_1 signoff-sched_lane_1_4_1)
	$(call run_step,mend-cases-3.0.1,$(SIGNOFF_MAKE) mend-cases-3.0.1,eco-sources-3.0.1)
	$(call summarize_steps,$(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_SCRIPT_STEPS))

# The sign-off runs of the releases on offer go side by side, each partition
# before its tops, three at a time on CPUs of their own, since a fourth top
# beside three would not fit in memory. Release 3.0.1's top runs on release
# 1.1.2's CPUs once that release's top has ended. The pairs of the withdrawn
# releases (signoff-release-1.0 to signoff-release-3.0) stay below, outside
# make signoff.
SIGNOFF_CPUS_1.0 ?= 0-4
SIGNOFF_CPUS_1.1 ?= 5-9
SIGNOFF_CPUS_1.2 ?= 10-14
SIGNOFF_CPUS_1.3 ?= $(SIGNOFF_CPUS_1.0)
SIGNOFF_CPUS_1.4 ?= $(SIGNOFF_CPUS_1.1)
SIGNOFF_CPUS_1.4.1 ?= $(SIGNOFF_CPUS_1.2)
SIGNOFF_CPUS_2.0 ?= $(SIGNOFF_CPUS_1.0)
SIGNOFF_CPUS_3.0 ?= $(SIGNOFF_CPUS_1.2)
SIGNOFF_CPUS_1.1.2 ?= 0-4
SIGNOFF_CPUS_1.4.2 ?= 5-9
SIGNOFF_CPUS_2.0.1 ?= 10-14
SIGNOFF_CPUS_3.0.1 ?= $(SIGNOFF_CPUS_1.1.2)
SIGNOFF_THREADS_PAIR ?= 5
SIGNOFF_PAIRS := signoff-release-1.1.2 signoff-release-1.4.2 signoff-release-2.0.1 signoff-release-3.0.1
SIGNOFF_WITHDRAWN_PAIRS := signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 \
	signoff-release-1.4 signoff-release-1.4.1 signoff-release-2.0 signoff-release-3.0
.PHONY: $(SIGNOFF_PAIRS) $(SIGNOFF_WITHDRAWN_PAIRS)
signoff-release-1.0: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.0)
signoff-release-1.1: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.1)
signoff-release-1.2: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.2)
signoff-release-1.3: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.3)
signoff-release-1.4: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.4)
signoff-release-1.4.1: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.4.1)
signoff-release-2.0: SIGNOFF_CPUS = $(SIGNOFF_CPUS_2.0)
signoff-release-3.0: SIGNOFF_CPUS = $(SIGNOFF_CPUS_3.0)
signoff-release-1.1.2: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.1.2)
signoff-release-1.4.2: SIGNOFF_CPUS = $(SIGNOFF_CPUS_1.4.2)
signoff-release-2.0.1: SIGNOFF_CPUS = $(SIGNOFF_CPUS_2.0.1)
signoff-release-3.0.1: SIGNOFF_CPUS = $(SIGNOFF_CPUS_3.0.1)
$(SIGNOFF_PAIRS) $(SIGNOFF_WITHDRAWN_PAIRS): SIGNOFF_THREADS = $(SIGNOFF_THREADS_PAIR)
signoff-release-1.1.2:
	$(call run_step,signoff-sched_lane_eco,$(call signoff_level,sched_lane_eco),eco-lane synth-lane-eco)
	$(call run_step,signoff-hailar_sched_1_1_2,$(call signoff_level,hailar_sched_1_1_2),final-top-1.1.2 final-top signoff-sched_lane_eco)

signoff-release-1.4.2:
	$(call run_step,signoff-sched_lane_1_4_1,$(call signoff_level,sched_lane_1_4_1),eco-lane-1.4.1 synth-lane-1.4.1)
	$(call run_step,signoff-hailar_sched_1_4_2,$(call signoff_level,hailar_sched_1_4_2),final-top-1.4.2 final-top-1.4 signoff-sched_lane_1_4_1)

signoff-release-2.0.1:
	@until grep -q '^signoff-sched_lane_1_4_1 ' $(STEP_DIR)/results; do sleep 20; done
	$(call run_step,signoff-hailar_sched_2_0_1,$(call signoff_level,hailar_sched_2_0_1),final-top-2.0.1 final-top-2.0 signoff-sched_lane_1_4_1)

signoff-release-1.0:
	$(call run_step,signoff-sched_lane,$(call signoff_level,sched_lane),final-lane)
	$(call run_step,signoff-hailar_sched,$(call signoff_level,hailar_sched),final-top signoff-sched_lane)

signoff-release-1.1:
	$(call run_step,signoff-sched_lane_eco,$(call signoff_level,sched_lane_eco),eco-lane synth-lane-eco)
	$(call run_step,signoff-hailar_sched_eco,$(call signoff_level,hailar_sched_eco),final-top-eco signoff-sched_lane_eco)

# The 1.2 top's fault slvt_leakage reads the workload activity of release
# 1.1.1's partition, which that partition's run keeps, so the top waits for
# that run to end.
signoff-release-1.2:
	$(call run_step,signoff-sched_lane_1_2,$(call signoff_level,sched_lane_1_2),final-lane-1.2 synth-lane-eco)
	@until grep -q '^signoff-sched_lane_eco ' $(STEP_DIR)/results; do sleep 20; done
	$(call run_step,signoff-hailar_sched_1_2,$(call signoff_level,hailar_sched_1_2),final-top-1.2 signoff-sched_lane_1_2)

# The grade's pair runs on the CPUs of release 1.0 once that release's top
# has ended, since a fourth top beside three would not fit in memory.
SIGNOFF_1_3_AFTER ?= signoff-hailar_sched
signoff-release-1.3:
	@$(if $(SIGNOFF_1_3_AFTER),until grep -q '^$(SIGNOFF_1_3_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	$(call run_step,signoff-sched_lane_950,$(call signoff_level,sched_lane_950),final-lane-950)
	$(call run_step,signoff-hailar_sched_950,$(call signoff_level,hailar_sched_950),final-top-950 signoff-sched_lane_950)

# Releases 1.4 and 1.4.1 run on the CPUs of releases 1.1 and 1.2 once those
# releases' tops have ended, so that three pairs run at a time.
SIGNOFF_1_4_AFTER ?= signoff-hailar_sched_eco
SIGNOFF_1_4_1_AFTER ?= signoff-hailar_sched_1_2
signoff-release-1.4:
	@$(if $(SIGNOFF_1_4_AFTER),until grep -q '^$(SIGNOFF_1_4_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	$(call run_step,signoff-sched_lane_1_4,$(call signoff_level,sched_lane_1_4),final-lane-1.4)
	$(call run_step,signoff-hailar_sched_1_4,$(call signoff_level,hailar_sched_1_4),final-top-1.4 signoff-sched_lane_1_4)

signoff-release-1.4.1:
	@$(if $(SIGNOFF_1_4_1_AFTER),until grep -q '^$(SIGNOFF_1_4_1_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	$(call run_step,signoff-sched_lane_1_4_1,$(call signoff_level,sched_lane_1_4_1),eco-lane-1.4.1 synth-lane-1.4.1)
	$(call run_step,signoff-hailar_sched_1_4_1,$(call signoff_level,hailar_sched_1_4_1),final-top-1.4.1 signoff-sched_lane_1_4_1)

# routed netlists, parasitics and scan reports of both levels
LANE_FINAL_NETLIST := $(LANE_RESULTS)/6_final.v
LANE_FINAL_SPEF := $(LANE_RESULTS)/6_final.spef
LANE_SCAN_REPORT := $(LANE_REPORTS)/scan_chains.tsv
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
TOP_FINAL_SPEF := $(TOP_RESULTS)/6_final.spef
TOP_SCAN_REPORT := $(TOP_REPORTS)/scan_chains.tsv
TOP_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3

# cell models in every flavour, from the platform copy
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
$(CELL_MODELS): tests/cell_models.sh $(PLATFORM_STAMP)
	tests/cell_models.sh $(PLATFORM_COPY)/verilog/stdcell $@

# Shift through every chain. The partition has chains 0 to 3, and the top
# gives partition N the ports 4N to 4N+3 and keeps 16 to 20 for its own.
LANE_SCAN_PORTS := 4
TOP_SCAN_PORTS := 21
scan_run = SIM_CMD="$(SIM_CMD)" SIM_RUN=tools/simulate.sh SCAN_CELL_MODELS=$(CELL_MODELS) \
	taskset -c $(SIGNOFF_CPUS) tests/scan_shift.sh

scan-lane: $(CELL_MODELS)
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_FINAL_NETLIST) SCAN_MODELS=sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane \
	  $(scan_run)

scan-top: $(CELL_MODELS)
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	  SCAN_MODELS="sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="0:$(LANE_SCAN_REPORT) 4:$(LANE_SCAN_REPORT) 8:$(LANE_SCAN_REPORT) 12:$(LANE_SCAN_REPORT) 0:$(TOP_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top \
	  $(scan_run)

# control outputs after reset, on the RTL in four states
RESET_X_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched.json"))["files"]))') \
	sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_64x64.sv tests/reset_x_tb.sv
reset-x:
	@rm -rf $(CHECKS_DIR)/reset_x
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_FILES)" SIM_LOG=$(CHECKS_DIR)/reset_x/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(CHECKS_DIR)/reset_x/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

# flat timing of the top with the four routed partitions, each mode at both corners
FLAT_SLOW_LIBS = $(ASAP7_SLOW_CELL_LIBS) $(call asap7_macro_lib,fakeram_256x64,slow) $(call asap7_macro_lib,fakeregfile_64x64,slow)
FLAT_FAST_LIBS = $(ASAP7_FAST_CELL_LIBS) $(call asap7_macro_lib,fakeram_256x64,fast) $(call asap7_macro_lib,fakeregfile_64x64,fast)
flat_top = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=hailar_sched FLAT_SDC=constraints/hailar_sched_$(1).sdc \
	FLAT_NETLISTS="$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
	FLAT_BLOCK_SPEF=$(LANE_FINAL_SPEF) FLAT_BLOCK_INSTANCES="$(TOP_INSTANCES)"
flat_lane = FLAT_NAME=$(1)_$(2) FLAT_LIBS="$(3)" FLAT_TOP=sched_lane FLAT_SDC=constraints/sched_lane_$(1).sdc \
	FLAT_NETLISTS=$(LANE_FINAL_NETLIST) FLAT_TOP_SPEF=$(LANE_FINAL_SPEF) FLAT_BLOCK_SPEF= FLAT_BLOCK_INSTANCES=
flat_script = taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/$(1).tcl || failed=1;

flat-timing-top:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/flat_timing; \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	exit $$failed

# Clock insertion delay and skew of each level at both corners. A block's
# mean insertion delay must lie within 5% of the period of the top's, the
# tolerance that sign-off gives port registers around the mean arrival on ASAP7.
CLOCK_LEVEL_PCT := 5
clocks-lane:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

clocks-top:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# Routed levels of every release, in the order of the hold buffer table:
# release, results folder, constraints and libraries at corner $(1). The top
# of release 1.1.1 is the release 1.0 top, timed with the 1.1.1 partition's
# views.
ROUTED_LEVELS := sched_lane hailar_sched sched_lane_eco hailar_sched_eco sched_lane_1_2 hailar_sched_1_2 \
	sched_lane_950 hailar_sched_950 sched_lane_1_4 hailar_sched_1_4 sched_lane_1_4_1 hailar_sched_1_4_1
release_sched_lane := 1.0
release_hailar_sched := 1.0
release_sched_lane_eco := 1.1.1
release_hailar_sched_eco := 1.1.1
release_sched_lane_1_2 := 1.2
release_hailar_sched_1_2 := 1.2
release_sched_lane_950 := 1.3
release_hailar_sched_950 := 1.3
release_sched_lane_1_4 := 1.4
release_hailar_sched_1_4 := 1.4
release_sched_lane_1_4_1 := 1.4.1
release_hailar_sched_1_4_1 := 1.4.1
results_sched_lane = $(LANE_RESULTS)
results_hailar_sched = $(TOP_RESULTS)
results_sched_lane_eco = $(LANE_ECO_RESULTS)
results_hailar_sched_eco = $(TOP_RESULTS)
results_sched_lane_1_2 = $(LANE_1_2_RESULTS)
results_hailar_sched_1_2 = $(TOP_1_2_RESULTS)
results_sched_lane_950 = $(LANE_950_RESULTS)
results_hailar_sched_950 = $(TOP_950_RESULTS)
results_sched_lane_1_4 = $(LANE_1_4_RESULTS)
results_hailar_sched_1_4 = $(TOP_1_4_RESULTS)
results_sched_lane_1_4_1 = $(LANE_1_4_1_RESULTS)
results_hailar_sched_1_4_1 = $(TOP_1_4_RESULTS)
sdc_sched_lane = constraints/sched_lane_func.sdc
sdc_hailar_sched = constraints/hailar_sched_func.sdc
sdc_sched_lane_eco = constraints/sched_lane_func.sdc
sdc_hailar_sched_eco = constraints/hailar_sched_func.sdc
sdc_sched_lane_1_2 = constraints/sched_lane_func.sdc
sdc_hailar_sched_1_2 = constraints/hailar_sched_func.sdc
sdc_sched_lane_950 = constraints/sched_lane_950_func.sdc
sdc_hailar_sched_950 = constraints/hailar_sched_950_func.sdc
sdc_sched_lane_1_4 = constraints/sched_lane_950_func.sdc
sdc_hailar_sched_1_4 = constraints/hailar_sched_950_func.sdc
sdc_sched_lane_1_4_1 = constraints/sched_lane_950_func.sdc
sdc_hailar_sched_1_4_1 = constraints/hailar_sched_950_func.sdc
libs_sched_lane = $(LANE_$(1)_LIBS)
libs_hailar_sched = $(call top_libs,$(1),$(LANE_ABSTRACT))
libs_sched_lane_eco = $(LANE_$(1)_LIBS)
libs_hailar_sched_eco = $(call top_libs,$(1),$(LANE_ECO_ABSTRACT))
libs_sched_lane_1_2 = $(LANE_$(1)_LIBS)
libs_hailar_sched_1_2 = $(call top_libs,$(1),$(LANE_1_2_ABSTRACT))
libs_sched_lane_950 = $(LANE_$(1)_LIBS)
libs_hailar_sched_950 = $(call top_libs,$(1),$(LANE_950_ABSTRACT))
libs_sched_lane_1_4 = $(LANE_$(1)_LIBS)
libs_hailar_sched_1_4 = $(call top_libs,$(1),$(LANE_1_4_ABSTRACT))
libs_sched_lane_1_4_1 = $(LANE_$(1)_LIBS)
libs_hailar_sched_1_4_1 = $(call top_libs,$(1),$(LANE_1_4_1_ABSTRACT))
level_name = $(if $(filter sched_lane%,$(1)),lane,top) $(release_$(1))

# libraries of each level at each corner, the top with the views of its partition
LANE_SS_LIBS = $(LANE_SLOW_LIBS)
LANE_FF_LIBS = $(LANE_FAST_LIBS)
LANE_TT_LIBS = $(call asap7_cell_libs,TT) $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
top_libs = $(if $(filter TT,$(1)),$(call asap7_cell_libs,TT) $(ASAP7_LIB_DIR)/fakeram_256x64.lib,\
	$(call asap7_cell_libs,$(1)) $(call asap7_macro_lib,fakeram_256x64,$(if $(filter SS,$(1)),slow,fast))) \
	$(2)/sched_lane_$(if $(filter TT,$(1)),typical,$(if $(filter SS,$(1)),slow,fast)).lib

# databases and parasitics of the levels $(1), for the check named $(2)
routed_inputs = for file in $(foreach level,$(1),$(results_$(level))/6_final.odb $(results_$(level))/6_final.spef); do \
	  test -f $$file || { echo "FAIL $(2): no $$file"; exit 1; }; \
	done

# hold buffers of level $(1) by the worst FF hold path through each, into folder $(2)
hold_paths = HOLD_PATHS_DB=$(results_$(1))/6_final.odb HOLD_PATHS_SPEF=$(results_$(1))/6_final.spef \
	HOLD_PATHS_SDC=$(sdc_$(1)) HOLD_PATHS_FAST_LIBS="$(call libs_$(1),FF)" \
	HOLD_PATHS_SLOW_LIBS="$(call libs_$(1),SS)" HOLD_PATHS_PARTITIONS=sched_lane \
	HOLD_PATHS_OUT=$(2)/$(1)_hold_paths.tsv HOLD_PATHS_SUMMARY=$(2)/$(1)_hold_summary.tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/hold_paths.tcl 2>&1 | tee $(2)/$(1)_hold_paths.log

# Table of hold buffers by path class, a column for each level of $(1), from
# the summaries in $(2). A summary with a class that the table leaves out
# fails, so that no buffer drops out of its column.
HOLD_CLASSES := input_port scan_port into_macro from_macro into_partition from_partition scan_shift register \
	output_port no_path total
hold_table = \
	for level in $(1); do \
	  test -s $(2)/$${level}_hold_summary.tsv || { echo "FAIL hold_paths: no summary of $$level in $(2)"; exit 1; }; \
	  awk -F'\t' -v classes="$(HOLD_CLASSES)" ' \
	    BEGIN { split(classes, names, " "); for (i in names) known[names[i]] = 1 } \
	    NR > 1 && !($$1 in known) { print "FAIL hold_paths: class " $$1 " of " FILENAME " is not in the table"; bad = 1 } \
	    $$1 == "total" { total = 1 } \
	    END { if (!total) { print "FAIL hold_paths: no total in " FILENAME; bad = 1 } exit bad }' \
	    $(2)/$${level}_hold_summary.tsv || exit 1; \
	done; \
	printf '%-24s' "hold buffers"; \
	printf ' %12s' $(foreach level,$(1),"$(call level_name,$(level))"); \
	echo; \
	for class in $(HOLD_CLASSES); do \
	  printf '%-24s' $$class; \
	  for level in $(1); do \
	    printf ' %12s' $$(awk -F'\t' -v class=$$class 'NR > 1 && $$1 == class { count = $$2 } END { print count + 0 }' \
	      $(2)/$${level}_hold_summary.tsv); \
	  done; \
	  echo; \
	done

# The neighbour classes of the release 1.0 table, printed beside the path
# classes for comparison only. Their class functional also holds the paths
# that leave an input buffer or enter a macro through logic.
hold_classes_row = \
	$(foreach level,$(1),HOLD_DB=$(results_$(level))/6_final.odb HOLD_OUT=$(2)/$(level)_hold_classes.tsv \
	  taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/hold_classes.tcl >$(2)/$(level)_hold_classes.log 2>&1 && ) true || \
	  { echo "FAIL hold_classes: a run failed, logs in $(2)"; exit 1; }; \
	printf '%-24s' "functional (1.0 classes)"; \
	for level in $(1); do \
	  printf ' %12s' $$(awk -F'\t' '$$1 == "functional" { count = $$2 } END { print count + 0 }' \
	    $(2)/$${level}_hold_classes.tsv); \
	done; \
	echo

# Cells of the release 1.0 levels by kind, and the hold buffers of every
# release's levels by path class, for the README and the run records
HOLD_PATHS_DIR = $(CHECKS_DIR)/hold_paths
cell_report = COUNT_LEVEL=$(1) COUNT_DB=$(results_$(1))/6_final.odb COUNT_OUT=$(CHECKS_DIR)/counts/$(1).tsv \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/cell_counts.tcl

cell-counts:
	@rm -rf $(HOLD_PATHS_DIR) && mkdir -p $(CHECKS_DIR)/counts $(HOLD_PATHS_DIR)
	@$(call routed_inputs,$(ROUTED_LEVELS),cell_counts)
	@$(call cell_report,sched_lane) && $(call cell_report,hailar_sched)
	@$(foreach level,$(ROUTED_LEVELS),$(call hold_paths,$(level),$(HOLD_PATHS_DIR)) && ) true

	@# buffers by path class, then the old classes beside them
	@$(call hold_table,$(ROUTED_LEVELS),$(HOLD_PATHS_DIR))
	@$(call hold_classes_row,$(ROUTED_LEVELS),$(HOLD_PATHS_DIR))

# The ECO partition's cells by kind, the top's being those of the release.
# Its hold buffers are in the table of cell-counts.
cell-counts-eco:
	@mkdir -p $(CHECKS_DIR)/counts
	@$(call routed_inputs,sched_lane_eco,cell_counts)
	@$(call cell_report,sched_lane_eco)

# SLVT share of each level's routed netlist
slvt-final-lane:
	flow/common/vt_share.sh $(LANE_FINAL_NETLIST) 25

slvt-final-top:
	flow/common/vt_share.sh $(TOP_FINAL_NETLIST) 25

# Release 2.0's top runs on the CPUs of release 1.0 once release 1.3's top
# has ended there, and once release 1.4.1's partition has passed, since its
# levels check reads that run's report.
SIGNOFF_2_0_AFTER ?= signoff-hailar_sched_950
signoff-release-2.0:
	@$(if $(SIGNOFF_2_0_AFTER),until grep -q '^$(SIGNOFF_2_0_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	@until grep -q '^signoff-sched_lane_1_4_1 ' $(STEP_DIR)/results; do sleep 20; done
	$(call run_step,signoff-hailar_sched_2_0,$(call signoff_level,hailar_sched_2_0),final-top-2.0 signoff-sched_lane_1_4_1)

# Release 3.0's top runs on the CPUs of release 1.2 once release 1.4.1's top
# has ended there, which also passes the partition that its levels check
# reads.
SIGNOFF_3_0_AFTER ?= signoff-hailar_sched_1_4_1
signoff-release-3.0:
	@$(if $(SIGNOFF_3_0_AFTER),until grep -q '^$(SIGNOFF_3_0_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	@until grep -q '^signoff-sched_lane_1_4_1 ' $(STEP_DIR)/results; do sleep 20; done
	$(call run_step,signoff-hailar_sched_3_0,$(call signoff_level,hailar_sched_3_0),final-top-3.0 signoff-sched_lane_1_4_1)

# Release 3.0.1's top runs on the CPUs of release 1.1 once release 1.4's top
# has ended there, and once release 1.4.1's partition has passed.
SIGNOFF_3_0_1_AFTER ?= signoff-hailar_sched_1_1_2
signoff-release-3.0.1:
	@$(if $(SIGNOFF_3_0_1_AFTER),until grep -q '^$(SIGNOFF_3_0_1_AFTER) ' $(STEP_DIR)/results; do sleep 20; done)
	@until grep -q '^signoff-sched_lane_1_4_1 ' $(STEP_DIR)/results; do sleep 20; done
	$(call run_step,signoff-hailar_sched_3_0_1,$(call signoff_level,hailar_sched_3_0_1),final-top-3.0.1 final-top-3.0 signoff-sched_lane_1_4_1)
