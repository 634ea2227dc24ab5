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

.PHONY: synth-top floorplan-top place-top timing-top check-floorplan top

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
floorplan-top: synth-top
	@test -f $(TOP_LANE_LEF) || { echo "floorplan-top: no partition view $(TOP_LANE_LEF)"; exit 1; }
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hailar_sched_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# global placement with the scan chains, repair and detailed placement
place-top: floorplan-top
	$(TOP_ORFS) do-place
	TOP_STEM=$(abspath $(TOP_RESULTS))/3_place $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl

# placed timing at the slow corner
timing-top:
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) LANE_ABSTRACT=$(abspath $(LANE_ABSTRACT)) \
	  TOP_DB=$(abspath $(TOP_RESULTS))/3_place.odb TOP_SDC=$(abspath constraints/hailar_sched_func.sdc) \
	  $(PNR_TCL_CMD) $(TOP_FLOW)/placed_timing.tcl > $(TOP_REPORTS)/placed_timing.txt 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/placed_timing.txt; exit 1; }
	grep -E "^(wns|tns|worst slack)" $(TOP_REPORTS)/placed_timing.txt

top: place-top timing-top check-floorplan

# floorplan and scan targets of both levels
LANE_PLACED := $(LANE_BUILD)/results/asap7/sched_lane/base/3_place.odb
check-floorplan:
	CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_FLOW)/config.mk \
	  $(PNR_TCL_CMD) flow/check_floorplan.tcl
	CHECK_LEVEL=partition CHECK_DB=$(LANE_PLACED) CHECK_CONFIG=flow/sched_lane/config.mk \
	  $(PNR_TCL_CMD) flow/check_floorplan.tcl
