# Release 2.0: the derivative whose store banks are each four 256x32 macros,
# a top from release 1.4.1's RTL on release 1.4.1's routed partitions

.PHONY: platform-2.0 check-platform-2.0 sinks-lane-1.4.1 pin-boxes-top-1.4 synth-top-2.0 floorplan-top-2.0 \
	place-top-2.0 cts-top-2.0 route-top-2.0 spare-patch-top-2.0 flat-mend-top-2.0 final-top-2.0 top-2.0 picture-top-2.0

# run-time platform copy without the 256x128 and 256x64 views
PLATFORM_2_0 := $(BUILD)/platform_2_0/asap7
PLATFORM_2_0_STAMP := $(STAMPS)/platform-2.0
platform-2.0:
	$(call stage,$(PLATFORM_2_0_STAMP),flow/make_platform_2_0.sh +flow_home=$(FLOW_HOME) -- $(PLATFORM_2_0)/config.mk,\
	  flow/make_platform_2_0.sh $(PLATFORM_2_0))

check-platform-2.0: platform-2.0
	flow/make_platform_2_0.sh --check $(PLATFORM_2_0)

# the derivative's cell and macro views
asap7_2_0_cell_libs = $(subst $(PLATFORM_COPY)/,$(PLATFORM_2_0)/,$(1))
TOP_2_0_SLOW_CELL_LIBS = $(call asap7_2_0_cell_libs,$(ASAP7_SLOW_CELL_LIBS))
TOP_2_0_FAST_CELL_LIBS = $(call asap7_2_0_cell_libs,$(ASAP7_FAST_CELL_LIBS))
TOP_2_0_MACRO = fakeram7_256x32
TOP_2_0_MACRO_LIB = $(PLATFORM_2_0)/lib/NLDM/$(TOP_2_0_MACRO)_$(1).lib

# the partition's clock latency behind release 1.4.1's views, for the top's
# port budgets, written as release 1.4's were
LANE_1_4_1_SINKS := $(ECO_1_4_1_BUILD)/sched_lane/sinks
lane_1_4_1_sinks = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_1_4_1_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_1_4_1_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_1_4_1_SINKS) ABSTRACT_LEF=0 PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 ABSTRACT_SINKS=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_1_4_1_SINKS)/$(1).log
sinks-lane-1.4.1: abstract-lane-1.4.1
	@mkdir -p $(LANE_1_4_1_SINKS)
	$(call stage,$(STAMPS)/sinks-lane-1.4.1,$(STAMPS)/abstract-lane-1.4.1 flow/common/abstract.tcl flow/common/view_arrival.tcl \
	  -- $(LANE_1_4_1_SINKS)/sched_lane_slow.sinks $(LANE_1_4_1_SINKS)/sched_lane_fast.sinks,\
	  $(call lane_1_4_1_sinks,slow,$(LANE_SLOW_LIBS)) && \
	  $(call lane_1_4_1_sinks,fast,$(LANE_FAST_LIBS)))

# release 1.4's pins, read from its routed top (the table is committed)
TOP_PIN_BOXES_1_4 := $(TOP_FLOW)/pins_1_4.tsv
pin-boxes-top-1.4: final-top-1.4
	PIN_DB=$(TOP_1_4_RESULTS)/6_final.odb PIN_TABLE=$(TOP_BUILD)/pins_1_4.tsv \
	  taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/pin_boxes.tcl
	{ echo "# Signal pins of the release 1.4 top, written by flow/hailar_sched/pin_boxes.tcl from its routed database (make pin-boxes-top-1.4)"; \
	  cat $(TOP_BUILD)/pins_1_4.tsv; } > $(TOP_PIN_BOXES_1_4)

# release 1.4.1's sources with the derivative's bank
TOP_2_0_SOURCES = $(addprefix $(ECO_1_4_1_SRC)/,$(filter-out rtl/store_bank.sv,$(TOP_SOURCES)) rtl/release_2_0/store_bank.sv)

# synthesis at high effort against release 1.4.1's partition views
TOP_2_0_SDC := constraints/hailar_sched_2_0_func.sdc
TOP_2_0_SYNTH_SDC := constraints/hailar_sched_2_0_synth.sdc
TOP_2_0_FLOW_SDC := constraints/hailar_sched_2_0_flow.sdc
TOP_2_0_SYNTH := $(TOP_BUILD)/synth_2_0
TOP_2_0_NETLIST := $(TOP_2_0_SYNTH)/hailar_sched.v
synth-top-2.0: platform-2.0 eco-sources-1.4.1 abstract-lane-1.4.1
	@mkdir -p $(TOP_2_0_SYNTH)
	$(call stage,$(STAMPS)/synth-top-2.0,$(TOP_2_0_SOURCES) $(TOP_2_0_SDC) $(TOP_2_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_2_0_STAMP) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_950_SYNTH_EFFORT) \
	  +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) -- $(TOP_2_0_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_2_0_SOURCES)" \
	  SYNTH_SDC=$(TOP_2_0_SYNTH_SDC) SYNTH_LIBS="$(TOP_2_0_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(call TOP_2_0_MACRO_LIB,slow) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_2_0_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_2_0_SYNTH).log)

# the top in the flow variant 2_0 of its build folder
TOP_2_0_CONFIG := $(TOP_FLOW)/config_2_0.mk
TOP_2_0_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/2_0
TOP_2_0_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/2_0
TOP_2_0_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_2_0_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=2_0 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"
TOP_2_0_FLOOR_INPUTS = $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_2_0_CONFIG) \
	$(TOP_2_0_FLOW_SDC) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib \
	$(LANE_1_4_1_SINKS)/sched_lane_slow.sinks $(LANE_1_4_1_SINKS)/sched_lane_fast.sinks flow/common/view_arrival.tcl \
	$(TOP_FLOW)/outline_2_0.tcl $(TOP_FLOW)/macros_2_0.tcl $(TOP_FLOW)/pdn_2_0.tcl $(TOP_FLOW)/post_pdn_2_0.tcl \
	$(TOP_FLOW)/pins_2_0.tcl $(TOP_PIN_BOXES_1_4) $(TOP_FLOW)/supply_points.tcl $(TOP_FLOW)/return_registers.tcl \
	tools/router_settings_2_0.tcl \
	flow/common/scan_swap.tcl $(PLATFORM_2_0_STAMP)

floorplan-top-2.0: synth-top-2.0 sinks-lane-1.4.1
	@mkdir -p $(TOP_2_0_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-2.0,$(TOP_2_0_NETLIST) $(TOP_2_0_FLOOR_INPUTS) -- $(TOP_2_0_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_2_0_NETLIST) $(TOP_2_0_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_2_0_FLOW_SDC) $(TOP_2_0_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_2_0_ORFS) do-1_synth do-floorplan)

place-top-2.0: floorplan-top-2.0
	$(call stage,$(STAMPS)/place-top-2.0,$(STAMPS)/floorplan-top-2.0 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  -- $(TOP_2_0_RESULTS)/3_place.odb $(TOP_2_0_RESULTS)/3_place.def,\
	  $(TOP_2_0_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_2_0_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-2.0: place-top-2.0
	$(call stage,$(STAMPS)/cts-top-2.0,$(STAMPS)/place-top-2.0 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_2_0_RESULTS)/4_cts.odb,\
	  $(TOP_2_0_ORFS) do-cts)

route-top-2.0: cts-top-2.0
	$(call stage,$(STAMPS)/route-top-2.0,$(STAMPS)/cts-top-2.0 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_2_0_RESULTS)/5_route.odb,\
	  $(TOP_2_0_ORFS) do-route)

# spare clusters beside the logic that legalization, the tree and repair
# moved out of the lattice's reach
spare-patch-top-2.0: route-top-2.0
	$(call stage,$(STAMPS)/spare-patch-top-2.0,$(STAMPS)/route-top-2.0 $(TOP_FLOW)/spare_patch.tcl \
	  -- $(TOP_2_0_RESULTS)/5_4_spares.odb,\
	  $(TOP_2_0_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spares run)

# one repair round under the flat timing's references, then the routes of
# the touched nets
flat-mend-top-2.0: spare-patch-top-2.0
	$(call stage,$(STAMPS)/flat-mend-top-2.0,$(STAMPS)/spare-patch-top-2.0 $(TOP_FLOW)/flat_mend.tcl \
	  flow/common/route_repair.tcl constraints/hailar_sched_2_0_mend.sdc -- $(TOP_2_0_RESULTS)/5_route.odb,\
	  $(TOP_2_0_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/flat_mend.tcl) RUN_LOG_NAME_STEM=5_5_mend run)

final-top-2.0: flat-mend-top-2.0
	$(call stage,$(STAMPS)/final-top-2.0,$(STAMPS)/flat-mend-top-2.0 $(LANE_1_4_1_RESULTS)/6_final.gds \
	  -- $(TOP_2_0_RESULTS)/6_final.def $(TOP_2_0_RESULTS)/6_final.gds $(TOP_2_0_RESULTS)/6_final.odb,\
	  $(TOP_2_0_ORFS) do-finish do-gds)

top-2.0: final-top-2.0

# picture of the routed top, the store columns labelled
TOP_2_0_LEFS = $(PLATFORM_2_0)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_2_0)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_2_0)/lef/$(TOP_2_0_MACRO).lef $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
picture-top-2.0: final-top-2.0
	$(call stage,$(STAMPS)/picture-top-2.0,$(STAMPS)/final-top-2.0 flow/common/picture.py $(TOP_FLOW)/picture_2_0.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_2_0.png,\
	  PICTURE_LEFS="$(TOP_2_0_LEFS)" PICTURE_DEF=$(TOP_2_0_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_2_0.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_2_0.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
