# Continuous integration

.PHONY: ci ci-function ci-function-eco ci-lane ci-top placed-checks-lane check-floorplan-partition check-floorplan-top \
	synth-top-2.0-boxed synth-top-3.0-boxed synth-top-1.1.2-boxed synth-top-2.0.1-boxed synth-top-3.0.1-boxed

# sign-off groups of the function checks at every landing
# Coverage joined them at RTL freeze. A partition is tested where it
# stands, by the top's testbench on the same RTL, so a partition's
# configuration runs only lock and design here: its bench, coverage and
# mutants would run the same RTL and testbench as its top's configuration.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_PARTITION_CHECKS ?= lock,design

# The releases on offer are 1.1.2, 1.4.2, 2.0.1 and 3.0.1; the withdrawn
# releases' configurations are left out. Release 1.1.2's top, the product,
# runs every function check. The partitions of releases 1.1.1 and 1.4.1,
# which the releases on offer keep, run lock and design as above. Release
# 3.0.1's top has RTL of its own and draws its mutants; release 1.4.2's top
# names exactly release 3.0.1's RTL and testbench, so it runs without them.
# Release 2.0.1's top differs from 3.0.1's in the store bank, so it draws its
# own.
CI_1_4_2_CHECKS ?= lock,design,bench
CI_2_0_1_CHECKS ?= lock,design,bench,mutants
CI_3_0_1_CHECKS ?= lock,design,bench,mutants

# The four streams run side by side, each on CPUs of its own.
CI_FUNCTION_CPUS ?= 0-4
CI_FUNCTION_THREADS ?= 5
CI_ECO_CPUS ?= 5-9
CI_ECO_THREADS ?= 5
CI_LANE_CPUS ?= 10-13
CI_LANE_THREADS ?= 4
CI_TOP_CPUS ?= 14
CI_TOP_THREADS ?= 1

CI_DIR := $(BUILD)/ci
CI_LEVELS := sched_lane hailar_sched

# Run one step: $(1) name, $(2) command, $(3) steps that must have passed
# first. The step's output goes to its log, and its result to the results file.
define run_step
	@start=$$(date +%s); missing=""; \
	for need in $(3); do grep -qx "$$need passed" $(STEP_DIR)/results || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then \
	  echo "$(1) failed" >> $(STEP_DIR)/results; \
	  echo "$(STEP_TAG): $(1) FAILED, not run because$$missing did not pass"; \
	else \
	  echo "$(STEP_TAG): $(1) started"; \
	  if ( $(2) ) > $(STEP_DIR)/$(1).log 2>&1 < /dev/null; then result=passed; else result=failed; fi; \
	  echo "$(1) $$result" >> $(STEP_DIR)/results; \
	  echo "$(STEP_TAG): $(1) $$result in $$(( $$(date +%s) - start )) s, log in $(STEP_DIR)/$(1).log"; \
	  if [ $$result = failed ]; then tail -n 30 $(STEP_DIR)/$(1).log | sed 's/^/  | /'; fi; \
	fi
endef

# Print every step's result in order and the closing count. A step with no
# result did not run, which is a failure.
define summarize_steps
	@passed=0; failed=0; \
	echo "$(STEP_TAG): summary"; \
	for step in $(1); do \
	  if grep -qx "$$step passed" $(STEP_DIR)/results; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  printf '  %-30s %s\n' $$step $$result; \
	done; \
	echo "$(STEP_TAG): $$(( $$(date +%s) - $$(cat $(STEP_DIR)/start) )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

ci: STEP_DIR = $(CI_DIR)
ci: STEP_TAG = ci
ci-function ci-function-eco ci-lane ci-top: STEP_DIR = $(CI_DIR)
ci-function ci-function-eco ci-lane ci-top: STEP_TAG = ci

CI_STEPS := lock platform eco-sources eco-sources-1.4.1 eco-sources-3.0.1 mend-sources-1.1.2 platform-2.0 \
	function-hailar_sched_1_1_2 function-hailar_sched_3_0_1 \
	function-sched_lane_eco function-sched_lane_1_4_1 function-hailar_sched_1_4_2 function-hailar_sched_2_0_1 \
	synth-lane floorplan-lane place-lane placed-checks-lane timing-lane equiv-lane \
	early-sched_lane check-floorplan-partition slvt-lane \
	place-lane-1.4 timing-lane-1.4 equiv-lane-1.4 early-sched_lane_1_4 check-floorplan-placed-1.4 \
	synth-top-2.0.1-boxed early-hailar_sched_2_0_1 \
	synth-top-1.1.2-boxed early-hailar_sched_1_1_2 synth-top-3.0.1-boxed early-hailar_sched_3_0_1 \
	early-hailar_sched_1_4_2 mend-cases-1.1.2 mend-cases-1.4.2 mend-cases-2.0.1 mend-cases-3.0.1

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/results && date +%s > $(CI_DIR)/start
	@echo "ci: $(words $(CI_STEPS)) steps, function checks $(CI_FUNCTION_CHECKS), logs in $(CI_DIR)"
	$(call run_step,lock,signoff lock)
	$(call run_step,platform,$(MAKE) --no-print-directory -j1 platform)

	@# Make the patched sources and release 2.0's platform before the streams
	@# start, so that no stream waits on another for them.
	$(call run_step,eco-sources,$(MAKE) --no-print-directory -j1 eco-sources,platform)
	$(call run_step,eco-sources-1.4.1,$(MAKE) --no-print-directory -j1 eco-sources-1.4.1,eco-sources)
	$(call run_step,eco-sources-3.0.1,$(MAKE) --no-print-directory -j1 eco-sources-3.0.1,eco-sources-1.4.1)
	$(call run_step,mend-sources-1.1.2,$(MAKE) --no-print-directory -j1 mend-sources-1.1.2,eco-sources)
	$(call run_step,platform-2.0,$(MAKE) --no-print-directory -j1 platform-2.0)
	@$(MAKE) --no-print-directory -k -j4 ci-function ci-function-eco ci-lane ci-top || true
	$(call summarize_steps,$(CI_STEPS))

# function checks of the tops of releases 1.1.2 and 3.0.1
CI_FUNCTION_RUN = taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$(1).toml --only $(2) \
	--out $(BUILD)/signoff/ci-$(1) -j $(CI_FUNCTION_THREADS)
ci-function:
	$(call run_step,function-hailar_sched_1_1_2,$(call CI_FUNCTION_RUN,hailar_sched_1_1_2,$(CI_FUNCTION_CHECKS)),mend-sources-1.1.2)
	$(call run_step,function-hailar_sched_3_0_1,$(call CI_FUNCTION_RUN,hailar_sched_3_0_1,$(CI_3_0_1_CHECKS)),eco-sources-3.0.1)

# the partitions that the releases on offer keep, then the tops of releases
# 1.4.2 and 2.0.1
CI_ECO_RUN = taskset -c $(CI_ECO_CPUS) signoff run signoff/$(1).toml --only $(2) \
	--out $(BUILD)/signoff/ci-$(1) -j $(CI_ECO_THREADS)
ci-function-eco:
	$(call run_step,function-sched_lane_eco,$(call CI_ECO_RUN,sched_lane_eco,$(CI_PARTITION_CHECKS)),eco-sources)
	$(call run_step,function-sched_lane_1_4_1,$(call CI_ECO_RUN,sched_lane_1_4_1,$(CI_PARTITION_CHECKS)),eco-sources-1.4.1)
	$(call run_step,function-hailar_sched_1_4_2,$(call CI_ECO_RUN,hailar_sched_1_4_2,$(CI_1_4_2_CHECKS)),eco-sources-3.0.1)
	$(call run_step,function-hailar_sched_2_0_1,$(call CI_ECO_RUN,hailar_sched_2_0_1,$(CI_2_0_1_CHECKS)),eco-sources-3.0.1 platform-2.0)

# partition of releases 1.0 and 1.4 through global placement, its checks,
# equivalence and early sign-off (the bases of the partitions of releases
# 1.1.1 and 1.4.1), then the early sign-off of release 2.0.1's top
# Each step makes its targets with -j1, because the flow's stage goals must
# run in order and would otherwise take the streams' job slots.
CI_LANE_MAKE = $(MAKE) --no-print-directory -j1 LANE_CPUS=$(CI_LANE_CPUS) NUM_CORES=$(CI_LANE_THREADS)
ci-lane:
	$(call run_step,synth-lane,$(CI_LANE_MAKE) synth-lane,platform)
	$(call run_step,floorplan-lane,$(CI_LANE_MAKE) floorplan-lane,synth-lane)
	$(call run_step,place-lane,$(CI_LANE_MAKE) place-lane,floorplan-lane)
	$(call run_step,placed-checks-lane,$(CI_LANE_MAKE) placed-checks-lane,place-lane)
	$(call run_step,timing-lane,$(CI_LANE_MAKE) timing-lane,place-lane)
	$(call run_step,equiv-lane,$(CI_LANE_MAKE) equiv-lane,timing-lane)
	$(call run_step,early-sched_lane,taskset -c $(CI_LANE_CPUS) signoff run signoff/sched_lane.toml \
	  --early $(LANE_TIMING)/placed_func.def --out $(BUILD)/signoff/ci-sched_lane-early -j $(CI_LANE_THREADS),timing-lane)
	$(call run_step,check-floorplan-partition,$(CI_LANE_MAKE) check-floorplan-partition,place-lane)
	$(call run_step,slvt-lane,$(CI_LANE_MAKE) slvt-lane,timing-lane)

	@# release 1.4's partition, spares included, through global placement, on
	@# the patched sources
	$(call run_step,place-lane-1.4,$(CI_LANE_MAKE) place-lane-1.4,eco-sources)
	$(call run_step,timing-lane-1.4,$(CI_LANE_MAKE) timing-lane-1.4,place-lane-1.4)
	$(call run_step,equiv-lane-1.4,$(CI_LANE_MAKE) equiv-lane-1.4,timing-lane-1.4)
	$(call run_step,early-sched_lane_1_4,taskset -c $(CI_LANE_CPUS) signoff run signoff/sched_lane_1_4.toml \
	  --early $(LANE_1_4_TIMING)/placed_func.def --out $(BUILD)/signoff/ci-sched_lane_1_4-early -j $(CI_LANE_THREADS),timing-lane-1.4)
	$(call run_step,check-floorplan-placed-1.4,$(CI_LANE_MAKE) check-floorplan-placed-1.4,place-lane-1.4)

	@# release 2.0.1's top with the partition boxed
	$(call run_step,synth-top-2.0.1-boxed,$(CI_LANE_MAKE) TOP_CPUS=$(CI_LANE_CPUS) synth-top-2.0.1-boxed,platform-2.0 eco-sources-3.0.1)
	$(call run_step,early-hailar_sched_2_0_1,$(call CI_EARLY_RUN,hailar_sched_2_0_1,$(TOP_2_0_1_BOXED_NETLIST),$(CI_LANE_CPUS),$(CI_LANE_THREADS)),synth-top-2.0.1-boxed)

# The tops are not placed in CI, so their early sign-off reads their
# netlists synthesized with the partition boxed. Releases 1.4.2 and 3.0.1
# share one netlist. The bench phases of the mends close the stream.
CI_TOP_MAKE = $(MAKE) --no-print-directory -j1 TOP_CPUS=$(CI_TOP_CPUS) NUM_CORES=$(CI_TOP_THREADS)
CI_EARLY_RUN = taskset -c $(3) signoff run signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/ci-$(1)-early -j $(4)
ci-top:
	$(call run_step,synth-top-1.1.2-boxed,$(CI_TOP_MAKE) synth-top-1.1.2-boxed,platform mend-sources-1.1.2)
	$(call run_step,early-hailar_sched_1_1_2,$(call CI_EARLY_RUN,hailar_sched_1_1_2,$(TOP_1_1_2_BOXED_NETLIST),$(CI_TOP_CPUS),$(CI_TOP_THREADS)),synth-top-1.1.2-boxed)
	$(call run_step,synth-top-3.0.1-boxed,$(CI_TOP_MAKE) synth-top-3.0.1-boxed,platform eco-sources-3.0.1)
	$(call run_step,early-hailar_sched_3_0_1,$(call CI_EARLY_RUN,hailar_sched_3_0_1,$(TOP_3_0_1_BOXED_NETLIST),$(CI_TOP_CPUS),$(CI_TOP_THREADS)),synth-top-3.0.1-boxed)
	$(call run_step,early-hailar_sched_1_4_2,$(call CI_EARLY_RUN,hailar_sched_1_4_2,$(TOP_3_0_1_BOXED_NETLIST),$(CI_TOP_CPUS),$(CI_TOP_THREADS)),synth-top-3.0.1-boxed)
	$(call run_step,mend-cases-1.1.2,$(MAKE) --no-print-directory -j1 mend-cases-1.1.2 SIGNOFF_CPUS=$(CI_TOP_CPUS),mend-sources-1.1.2)
	$(call run_step,mend-cases-1.4.2,$(MAKE) --no-print-directory -j1 mend-cases-1.4.2 SIGNOFF_CPUS=$(CI_TOP_CPUS),eco-sources-3.0.1)
	$(call run_step,mend-cases-2.0.1,$(MAKE) --no-print-directory -j1 mend-cases-2.0.1 SIGNOFF_CPUS=$(CI_TOP_CPUS),eco-sources-3.0.1)
	$(call run_step,mend-cases-3.0.1,$(MAKE) --no-print-directory -j1 mend-cases-3.0.1 SIGNOFF_CPUS=$(CI_TOP_CPUS),eco-sources-3.0.1)

# the mended tops with the partition boxed, each in a folder of its own, so
# that the netlists that the layouts read stay as they are
TOP_1_1_2_BOXED_SYNTH := $(TOP_BUILD)/synth_1_1_2_boxed
TOP_1_1_2_BOXED_NETLIST := $(TOP_1_1_2_BOXED_SYNTH)/hailar_sched.v
synth-top-1.1.2-boxed: platform mend-sources-1.1.2
	@mkdir -p $(TOP_1_1_2_BOXED_SYNTH)
	$(call stage,$(STAMPS)/synth-top-1.1.2-boxed,$(TOP_1_1_2_SOURCES) constraints/hailar_sched_func.sdc $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) +boxed=sched_lane -- $(TOP_1_1_2_BOXED_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_SOURCES="$(TOP_1_1_2_SOURCES)" SYNTH_SDC=constraints/hailar_sched_func.sdc \
	  SYNTH_LIBS="$(TOP_SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_BLACKBOXES=sched_lane SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_1_1_2_BOXED_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_1_1_2_BOXED_SYNTH).log)

TOP_2_0_1_BOXED_SYNTH := $(TOP_BUILD)/synth_2_0_1_boxed
TOP_2_0_1_BOXED_NETLIST := $(TOP_2_0_1_BOXED_SYNTH)/hailar_sched.v
synth-top-2.0.1-boxed: platform-2.0 eco-sources-3.0.1
	@mkdir -p $(TOP_2_0_1_BOXED_SYNTH)
	$(call stage,$(STAMPS)/synth-top-2.0.1-boxed,$(TOP_2_0_1_SOURCES) $(TOP_2_0_SDC) $(TOP_2_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_2_0_STAMP) +effort=$(TOP_950_SYNTH_EFFORT) +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) \
	  +boxed=sched_lane -- $(TOP_2_0_1_BOXED_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_2_0_1_SOURCES)" \
	  SYNTH_SDC=$(TOP_2_0_SYNTH_SDC) SYNTH_LIBS="$(TOP_2_0_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(call TOP_2_0_MACRO_LIB,slow)" \
	  SYNTH_BLACKBOXES=sched_lane SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_2_0_1_BOXED_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_2_0_1_BOXED_SYNTH).log)

TOP_3_0_1_BOXED_SYNTH := $(TOP_BUILD)/synth_3_0_1_boxed
TOP_3_0_1_BOXED_NETLIST := $(TOP_3_0_1_BOXED_SYNTH)/hailar_sched.v
synth-top-3.0.1-boxed: platform eco-sources-3.0.1
	@mkdir -p $(TOP_3_0_1_BOXED_SYNTH)
	$(call stage,$(STAMPS)/synth-top-3.0.1-boxed,$(TOP_3_0_1_SOURCES) $(TOP_950_SDC) $(TOP_3_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) +effort=$(TOP_950_SYNTH_EFFORT) +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) \
	  +boxed=sched_lane -- $(TOP_3_0_1_BOXED_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_3_0_1_SOURCES)" \
	  SYNTH_SDC=$(TOP_3_0_SYNTH_SDC) SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_BLACKBOXES=sched_lane SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_3_0_1_BOXED_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_3_0_1_BOXED_SYNTH).log)

# release 2.0's top with the partition boxed
# The partition views that synth-top-2.0 reads come from release 1.4.1's
# routed partition, which CI does not build. The netlist goes to a folder of
# its own to avoid replacing the one that the layout reads.
TOP_2_0_BOXED_SYNTH := $(TOP_BUILD)/synth_2_0_boxed
TOP_2_0_BOXED_NETLIST := $(TOP_2_0_BOXED_SYNTH)/hailar_sched.v
synth-top-2.0-boxed: platform-2.0 eco-sources-1.4.1
	@mkdir -p $(TOP_2_0_BOXED_SYNTH)
	$(call stage,$(STAMPS)/synth-top-2.0-boxed,$(TOP_2_0_SOURCES) $(TOP_2_0_SDC) $(TOP_2_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_2_0_STAMP) +effort=$(TOP_950_SYNTH_EFFORT) +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) \
	  +boxed=sched_lane -- $(TOP_2_0_BOXED_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_2_0_SOURCES)" \
	  SYNTH_SDC=$(TOP_2_0_SYNTH_SDC) SYNTH_LIBS="$(TOP_2_0_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(call TOP_2_0_MACRO_LIB,slow)" \
	  SYNTH_BLACKBOXES=sched_lane SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_2_0_BOXED_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_2_0_BOXED_SYNTH).log)

# release 3.0's top with the partition boxed, for the same reason
TOP_3_0_BOXED_SYNTH := $(TOP_BUILD)/synth_3_0_boxed
TOP_3_0_BOXED_NETLIST := $(TOP_3_0_BOXED_SYNTH)/hailar_sched.v
synth-top-3.0-boxed: platform eco-sources-1.4.1
	@mkdir -p $(TOP_3_0_BOXED_SYNTH)
	$(call stage,$(STAMPS)/synth-top-3.0-boxed,$(TOP_3_0_SOURCES) $(TOP_950_SDC) $(TOP_3_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) +effort=$(TOP_950_SYNTH_EFFORT) +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) \
	  +boxed=sched_lane -- $(TOP_3_0_BOXED_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_3_0_SOURCES)" \
	  SYNTH_SDC=$(TOP_3_0_SYNTH_SDC) SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_BLACKBOXES=sched_lane SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_3_0_BOXED_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_3_0_BOXED_SYNTH).log)

# placed checks of the partition in every mode and in the layout's constraints
LANE_PLACED_SDCS := constraints/sched_lane_func.sdc constraints/sched_lane_shift.sdc constraints/sched_lane_flow.sdc
placed-checks-lane:
	@failed=0; \
	for sdc in $(LANE_PLACED_SDCS); do \
	  PLACED_DB=$(LANE_RESULTS)/3_place.odb PLACED_SDC=$$sdc PLACED_LIBS="$(LANE_SLOW_LIBS)" \
	    taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/placed_checks.tcl || failed=1; \
	done; \
	exit $$failed

# floorplan and scan targets, one level at a time
check-floorplan-partition:
	@test -f $(LANE_PLACED) || { echo "check_floorplan: FAIL, no placed database $(LANE_PLACED)"; exit 1; }
	CHECK_LEVEL=partition CHECK_DB=$(LANE_PLACED) CHECK_CONFIG=flow/sched_lane/config.mk \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

check-floorplan-top:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "check_floorplan: FAIL, no placed database $(TOP_RESULTS)/3_place.odb"; exit 1; }
	CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_FLOW)/config.mk \
	  taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl
