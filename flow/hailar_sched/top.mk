# Top layout flow

TOP_FLOW := flow/hailar_sched
TOP_BUILD := $(BUILD)/flow/hailar_sched
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/hailar_sched.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/base
TOP_CPUS ?= 8-15
TOP_SYNTH_SCRIPT := tools/synth_top.tcl

TOP_SOURCES := rtl/hailar_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv \
	$(sort $(wildcard rtl/store_*.sv rtl/xbar_*.sv rtl/barrier_*.sv rtl/ring_*.sv)) \
	rtl/launch_port.sv rtl/sched_lane.sv rtl/hailar_sched.sv
TOP_MACROS := fakeram_256x64

# partition views, boxed in synthesis until they exist
TOP_LANE_LEF := $(LANE_ABSTRACT)/sched_lane.lef
TOP_LANE_SLOW_LIB := $(LANE_ABSTRACT)/sched_lane_slow.lib
TOP_LANE_VIEWS := $(wildcard $(TOP_LANE_SLOW_LIB))

# cells without SLVT, which the top leaves to the partitions
TOP_SLOW_CELL_LIBS := $(foreach lib,$(ASAP7_SLOW_CELL_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

.PHONY: power-sources-top synth-top floorplan-top place-top timing-top check-floorplan top cts-top route-top final-top \
	picture-top timing-cts-top timing-route-top abstract-lane-typical

# synthesis of the top at the slow corner
synth-top: platform
	@mkdir -p $(TOP_SYNTH)
	$(call stage,$(STAMPS)/synth-top,$(TOP_SOURCES) constraints/hailar_sched_func.sdc $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(TOP_LANE_VIEWS) -- $(TOP_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=constraints/hailar_sched_func.sdc \
	  SYNTH_LIBS="$(TOP_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(TOP_LANE_VIEWS)" \
	  SYNTH_BLACKBOXES="$(if $(TOP_LANE_VIEWS),,sched_lane)" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_SYNTH).log)

# the stock flow in the top's build folder, on the project's netlist
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# floorplan, store column, partitions, pins, taps, grid and scan flops
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_SDC := constraints/hailar_sched_flow.sdc
floorplan-top: synth-top
	@test -f $(TOP_LANE_LEF) || { echo "floorplan-top: no partition view $(TOP_LANE_LEF)"; exit 1; }
	@mkdir -p $(TOP_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top,$(TOP_NETLIST) $(TOP_CONFIG) $(TOP_SDC) $(TOP_LANE_LEF) \
	  $(TOP_LANE_SLOW_LIB) $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl \
	  $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl \
	  $(TOP_FLOW)/supply_points.tcl \
	  $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_ORFS) do-1_synth do-floorplan)

# global placement with the scan chains, repair and detailed placement
place-top: floorplan-top
	$(call stage,$(STAMPS)/place-top,$(STAMPS)/floorplan-top $(TOP_CONFIG) $(TOP_FLOW)/scan_stitch.tcl \
	  -- $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def,\
	  $(TOP_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

# clock tree, constraints read again behind it, then setup and hold repair
cts-top: place-top
	$(call stage,$(STAMPS)/cts-top,$(STAMPS)/place-top $(TOP_CONFIG) $(TOP_SDC) flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl \
	  -- $(TOP_RESULTS)/4_cts.odb,\
	  $(TOP_ORFS) do-cts)

# global route with repair, detailed route with antenna repair, fill cells
route-top: cts-top
	$(call stage,$(STAMPS)/route-top,$(STAMPS)/cts-top $(TOP_CONFIG) flow/common/route_repair.tcl \
	  -- $(TOP_RESULTS)/5_route.odb,\
	  $(TOP_ORFS) do-route)

# metal fill, final reports and DEF, GDS with the partitions merged
TOP_LANE_GDS := $(LANE_RESULTS)/6_final.gds
final-top: route-top
	$(call stage,$(STAMPS)/final-top,$(STAMPS)/route-top $(TOP_CONFIG) $(TOP_LANE_GDS) \
	  -- $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds,\
	  $(TOP_ORFS) do-finish do-gds)

# picture of the routed top
TOP_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(call asap7_macro_lef,fakeram_256x64) $(TOP_LANE_LEF)
TOP_PICTURE_RESOLUTION := 0.4
picture-top: final-top
	$(call stage,$(STAMPS)/picture-top,$(STAMPS)/final-top flow/common/picture.py $(TOP_FLOW)/picture.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched.png,\
	  PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)

# placed timing at the slow corner
timing-top:
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) LANE_ABSTRACT=$(abspath $(LANE_ABSTRACT)) \
	  TOP_DB=$(abspath $(TOP_RESULTS))/3_place.odb TOP_SDC=$(abspath constraints/hailar_sched_func.sdc) \
	  $(PNR_TCL_CMD) $(TOP_FLOW)/placed_timing.tcl > $(TOP_REPORTS)/placed_timing.txt 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/placed_timing.txt; exit 1; }
	grep -E "^(wns|tns|worst slack)" $(TOP_REPORTS)/placed_timing.txt

# routed timing in the functional mode, extracted, at the slow and fast corners
TOP_TIMING := $(TOP_BUILD)/timing
TOP_SLOW_LIBS = $(ASAP7_SLOW_CELL_LIBS) $(call asap7_macro_lib,fakeram_256x64,slow) $(TOP_LANE_SLOW_LIB)
TOP_FAST_LIBS = $(ASAP7_FAST_CELL_LIBS) $(call asap7_macro_lib,fakeram_256x64,fast) \
	$(LANE_ABSTRACT)/sched_lane_fast.lib
top_report = REPORT_LIBS="$(3)" REPORT_DB=$(TOP_RESULTS)/$(1).odb REPORT_SDC=constraints/hailar_sched_func.sdc \
	REPORT_OUT=$(TOP_TIMING) REPORT_NAME=$(2) REPORT_PROPAGATED=1 REPORT_EXTRACT=$(4) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) flow/common/report_timing.tcl 2>&1 | tee $(TOP_TIMING)/$(2).log

timing-cts-top: cts-top
	@mkdir -p $(TOP_TIMING)
	$(call stage,$(STAMPS)/timing-cts-top,$(STAMPS)/cts-top flow/common/report_timing.tcl \
	  constraints/hailar_sched_func.sdc -- $(TOP_TIMING)/cts_func.summary $(TOP_TIMING)/cts_func_fast.summary,\
	  $(call top_report,4_cts,cts_func,$(TOP_SLOW_LIBS),0) && \
	  $(call top_report,4_cts,cts_func_fast,$(TOP_FAST_LIBS),0))

timing-route-top: route-top
	@mkdir -p $(TOP_TIMING)
	$(call stage,$(STAMPS)/timing-route-top,$(STAMPS)/route-top flow/common/report_timing.tcl \
	  constraints/hailar_sched_func.sdc -- $(TOP_TIMING)/route_func.summary $(TOP_TIMING)/route_func_fast.summary,\
	  $(call top_report,5_route,route_func,$(TOP_SLOW_LIBS),1) && \
	  $(call top_report,5_route,route_func_fast,$(TOP_FAST_LIBS),1))

# typical view of the partition, for sign-off's typical corner
TOP_LANE_TYPICAL_LIB := $(LANE_ABSTRACT)/sched_lane_typical.lib
abstract-lane-typical: abstract-lane
	$(call stage,$(STAMPS)/abstract-lane-typical,$(STAMPS)/abstract-lane flow/common/abstract.tcl \
	  +source=$(LANE_ABSTRACT_SOURCE) -- $(TOP_LANE_TYPICAL_LIB),\
	  $(call lane_abstract,typical,$(call asap7_cell_libs,TT) $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib,0))

top: place-top timing-top check-floorplan cts-top timing-cts-top route-top timing-route-top \
	final-top picture-top

# Copy the floorplan's supply points into the sign-off configuration, which
# commits them, after a change of the top's grid or outline
power-sources-top: floorplan-top
	python3 flow/hailar_sched/power_sources.py signoff/hailar_sched.toml $(TOP_RESULTS)/power_sources.toml

# floorplan and scan targets of both levels
LANE_PLACED := $(LANE_BUILD)/results/asap7/sched_lane/base/3_place.odb
check-floorplan:
	CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_FLOW)/config.mk \
	  $(PNR_TCL_CMD) flow/check_floorplan.tcl
	CHECK_LEVEL=partition CHECK_DB=$(LANE_PLACED) CHECK_CONFIG=flow/sched_lane/config.mk \
	  $(PNR_TCL_CMD) flow/check_floorplan.tcl
