# Hailar-SCHED build

include tools/tools.mk
include flow/common/asap7.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
STAMPS := $(BUILD)/stamps
CHANGED := flow/common/changed.sh

# Threads and CPUs of one run
NUM_CORES ?= 8
LANE_CPUS ?= 0-7
export NUM_CORES

.PHONY: all platform synth-lane floorplan-lane place-lane cts-lane route-lane final-lane picture-lane timing-lane \
	timing-cts-lane timing-route-lane equiv-lane abstract-lane slvt-lane lane clean clean-lane

all: lane final-lane final-top abstract-lane-eco final-top-1.1.2 final-top-1.4 final-top-1.4.2 final-top-2.0 \
	final-top-2.0.1 final-top-3.0 final-top-3.0.1

# run a stage when its inputs change: $(1) stamp, $(2) inputs and outputs, $(3) recipe
define stage
	@decision=$$($(CHANGED) $(1) $(2)) || exit 1; \
	if [ $$decision = run ]; then \
	  $(3) && $(CHANGED) --write $(1) $(2); \
	fi
endef

# platform copy without the withdrawn memory
export FLOW_HOME
PLATFORM_STAMP := $(STAMPS)/platform

platform:
	$(call stage,$(PLATFORM_STAMP),flow/make_platform.sh +flow_home=$(FLOW_HOME) -- $(PLATFORM_COPY)/config.mk,\
	  flow/make_platform.sh $(PLATFORM_COPY))

# partition sources
LANE_SOURCES := rtl/hailar_pkg.sv rtl/sched_lane.sv $(sort $(wildcard rtl/lane_*.sv)) \
	rtl/fetch_buffer.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
LANE_MACROS := fakeregfile_64x64
LANE_BUILD := $(BUILD)/flow/sched_lane
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_NETLIST := $(LANE_SYNTH)/sched_lane.v

# synthesis of the partition at the slow corner
synth-lane: platform
	@mkdir -p $(LANE_SYNTH)
	$(call stage,$(STAMPS)/synth-lane,$(LANE_SOURCES) constraints/sched_lane_func.sdc $(SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) -- $(LANE_NETLIST),\
	  SYNTH_TOP=sched_lane SYNTH_SOURCES="$(LANE_SOURCES)" SYNTH_SDC=constraints/sched_lane_func.sdc \
	  SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(LANE_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(LANE_SYNTH) \
	  taskset -c $(LANE_CPUS) $(SYNTH_CMD) 2>&1 | tee $(LANE_SYNTH).log)

# layout in the stock flow, one stage group a call
LANE_CONFIG := flow/sched_lane/config.mk
LANE_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/asap7/sched_lane/base
LANE_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) NUM_CORES=$(NUM_CORES)

floorplan-lane: synth-lane
	$(call stage,$(STAMPS)/floorplan-lane,$(LANE_NETLIST) $(LANE_CONFIG) constraints/sched_lane_flow.sdc \
	  flow/sched_lane/outline.tcl flow/sched_lane/macros.tcl flow/sched_lane/pdn.tcl \
	  flow/common/scan_swap.tcl $(PLATFORM_STAMP) -- $(LANE_RESULTS)/2_floorplan.odb,\
	  $(LANE_ORFS) do-yosys do-1_synth do-floorplan)

place-lane: floorplan-lane
	$(call stage,$(STAMPS)/place-lane,$(STAMPS)/floorplan-lane $(LANE_CONFIG) flow/sched_lane/pins.tcl \
	  flow/sched_lane/pin_order.tsv flow/common/pin_order.tcl \
	  flow/common/scan_stitch.tcl -- $(LANE_RESULTS)/3_place.odb,\
	  $(LANE_ORFS) do-place)

cts-lane: place-lane
	$(call stage,$(STAMPS)/cts-lane,$(STAMPS)/place-lane $(LANE_CONFIG) flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl \
	  -- $(LANE_RESULTS)/4_cts.odb,\
	  $(LANE_ORFS) do-cts)

route-lane: cts-lane
	$(call stage,$(STAMPS)/route-lane,$(STAMPS)/cts-lane $(LANE_CONFIG) flow/common/route_repair.tcl \
	  -- $(LANE_RESULTS)/5_route.odb,\
	  $(LANE_ORFS) do-route)

final-lane: route-lane
	$(call stage,$(STAMPS)/final-lane,$(STAMPS)/route-lane $(LANE_CONFIG) \
	  -- $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds,\
	  $(LANE_ORFS) do-finish do-gds)

# picture of the final layout
PYTHON_EXE ?= python3
LANE_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(call asap7_macro_lef,fakeregfile_64x64)
LANE_PICTURE_RESOLUTION := 0.25
picture-lane: final-lane
	$(call stage,$(STAMPS)/picture-lane,$(STAMPS)/final-lane flow/common/picture.py flow/sched_lane/picture.toml \
	  +resolution=$(LANE_PICTURE_RESOLUTION) -- $(LANE_BUILD)/sched_lane.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture.toml PICTURE_OUT=$(LANE_BUILD)/sched_lane.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)

# placed timing at the slow corner in the functional mode and with the
# layout's constraints, with the netlist and DEF of the stage
LANE_TIMING := $(LANE_BUILD)/timing
LANE_SLOW_LIBS = $(ASAP7_SLOW_CELL_LIBS) $(call asap7_macro_lib,fakeregfile_64x64,slow)
LANE_FAST_LIBS = $(ASAP7_FAST_CELL_LIBS) $(call asap7_macro_lib,fakeregfile_64x64,fast)
lane_report = REPORT_LIBS="$(if $(5),$(5),$(LANE_SLOW_LIBS))" REPORT_DB=$(LANE_RESULTS)/$(1).odb REPORT_SDC=$(2) \
	REPORT_OUT=$(LANE_TIMING) REPORT_NAME=$(3) REPORT_PROPAGATED=$(4) PLATFORM_DIR=$(PLATFORM_COPY) \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/report_timing.tcl 2>&1 | tee $(LANE_TIMING)/$(3).log

timing-lane: place-lane
	@mkdir -p $(LANE_TIMING)
	$(call stage,$(STAMPS)/timing-lane,$(STAMPS)/place-lane flow/common/report_timing.tcl \
	  constraints/sched_lane_func.sdc -- $(LANE_TIMING)/placed_func.summary $(LANE_TIMING)/placed_flow.summary,\
	  $(call lane_report,3_place,constraints/sched_lane_func.sdc,placed_func,0) && \
	  $(call lane_report,3_place,$(LANE_RESULTS)/3_place.sdc,placed_flow,0))

# the same after the clock tree, with propagated clocks
timing-cts-lane: cts-lane
	@mkdir -p $(LANE_TIMING)
	$(call stage,$(STAMPS)/timing-cts-lane,$(STAMPS)/cts-lane flow/common/report_timing.tcl \
	  constraints/sched_lane_func.sdc -- $(LANE_TIMING)/cts_func.summary,\
	  $(call lane_report,4_cts,constraints/sched_lane_func.sdc,cts_func,1))

timing-route-lane: route-lane
	@mkdir -p $(LANE_TIMING)
	$(call stage,$(STAMPS)/timing-route-lane,$(STAMPS)/route-lane flow/common/report_timing.tcl \
	  constraints/sched_lane_func.sdc -- $(LANE_TIMING)/route_func.summary $(LANE_TIMING)/route_func_fast.summary,\
	  REPORT_EXTRACT=1 $(call lane_report,5_route,constraints/sched_lane_func.sdc,route_func,1) && \
	  REPORT_EXTRACT=1 $(call lane_report,5_route,constraints/sched_lane_func.sdc,route_func_fast,1,$(LANE_FAST_LIBS)))

# SLVT share of the placed netlist
slvt-lane: timing-lane
	flow/common/vt_share.sh $(LANE_TIMING)/placed_func.v 25

# equivalence of the placed netlist, chains stitched, to the RTL
LANE_EQ_NETLIST ?= $(LANE_TIMING)/placed_func.v
equiv-lane: timing-lane
	@mkdir -p $(LANE_BUILD)
	$(call stage,$(STAMPS)/equiv-lane,$(LANE_EQ_NETLIST) $(LANE_SOURCES) $(EQUIV_SCRIPT) \
	  -- $(LANE_BUILD)/equivalence/$(EQUIV_REPORT),\
	  EQ_TOP=sched_lane EQ_SOURCES="$(LANE_SOURCES)" EQ_NETLIST=$(LANE_EQ_NETLIST) \
	  EQ_LIBS="$(ASAP7_SLOW_CELL_LIBS)" EQ_MACRO_LIBS="$(call asap7_macro_lib,fakeregfile_64x64,slow)" \
	  EQ_STAGES=$(LANE_SYNTH)/stages EQ_CLOCKS=clk EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out \
	  EQ_IGNORED_CELLS="TAPCELL*" \
	  taskset -c $(LANE_CPUS) $(EQUIV_CMD) $(LANE_BUILD)/equivalence 2>&1 | tee $(LANE_BUILD)/equivalence.log)

# abstract for the top, a session per corner, from the routed database
# unless LANE_ABSTRACT_SOURCE names an earlier stage
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc.
LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_ABSTRACT_SOURCE ?= 5_route
LANE_ABSTRACT_AFTER := $(if $(filter 3_place,$(LANE_ABSTRACT_SOURCE)),place-lane,route-lane)
lane_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb ABSTRACT_SDC=$(LANE_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=$(if $(filter 3_place,$(LANE_ABSTRACT_SOURCE)),0,1) \
	ABSTRACT_EXTRACT=$(if $(filter 5_route,$(LANE_ABSTRACT_SOURCE)),1,0) \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_ABSTRACT)/$(1).log

abstract-lane: $(LANE_ABSTRACT_AFTER)
	@mkdir -p $(LANE_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane,$(STAMPS)/$(LANE_ABSTRACT_AFTER) constraints/sched_lane_func.sdc \
	  flow/common/abstract.tcl +source=$(LANE_ABSTRACT_SOURCE) -- $(LANE_ABSTRACT)/sched_lane.lef $(LANE_ABSTRACT)/sched_lane_slow.lib \
	  $(LANE_ABSTRACT)/sched_lane_fast.lib,\
	  grep -v '^set_driving_cell' constraints/sched_lane_func.sdc >$(LANE_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_abstract,fast,$(LANE_FAST_LIBS),0))

lane: synth-lane floorplan-lane place-lane timing-lane slvt-lane equiv-lane abstract-lane \
	cts-lane timing-cts-lane route-lane timing-route-lane

-include model/model.mk
-include flow/hailar_sched/top.mk
include flow/common/pin_table.mk

clean-lane:
	rm -rf $(STAMPS)/*-lane $(LANE_BUILD)

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/flow $(BUILD)/platform

include mk/ci.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/release.mk
include mk/release_1_2.mk
include mk/eco.mk
-include mk/eco_top.mk
-include mk/eco_checks.mk
include mk/handoff_eco.mk
include mk/handoff_1_2.mk
-include mk/release_1_2_checks.mk
include mk/release_950.mk
include mk/handoff_950.mk
-include mk/release_950_checks.mk
include mk/release_1_4.mk
-include mk/release_1_4_checks.mk
include mk/eco_1_4_1.mk
-include mk/eco_1_4_1_checks.mk
include mk/handoff_1_4.mk
include mk/release_2_0.mk
-include mk/release_2_0_checks.mk
include mk/handoff_2_0.mk
include mk/release_3_0.mk
-include mk/release_3_0_checks.mk
include mk/handoff_3_0.mk
include mk/release_3_0_1.mk
-include mk/release_3_0_1_checks.mk
include mk/handoff_3_0_1.mk
include mk/release_1_1_2.mk
include mk/release_1_4_2.mk
include mk/release_2_0_1.mk
-include mk/release_1_1_2_checks.mk
-include mk/release_1_4_2_checks.mk
-include mk/release_2_0_1_checks.mk
include mk/handoff_1_1_2.mk
include mk/handoff_1_4_2.mk
include mk/handoff_2_0_1.mk
