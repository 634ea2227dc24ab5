# Release 3.0: the derivative in a lower outline, with the store in two
# columns of four 256x64 macros, a top from release 1.4.1's RTL on release
# 1.4.1's routed partitions

.PHONY: synth-top-3.0 floorplan-top-3.0 place-top-3.0 cts-top-3.0 route-top-3.0 spare-patch-top-3.0 \
	flat-mend-top-3.0 final-top-3.0 top-3.0 picture-top-3.0

# release 1.4.1's sources
TOP_3_0_SOURCES = $(addprefix $(ECO_1_4_1_SRC)/,$(TOP_SOURCES))

# synthesis at high effort against release 1.4.1's partition views
TOP_3_0_SYNTH_SDC := constraints/hailar_sched_950_synth.sdc
TOP_3_0_FLOW_SDC := constraints/hailar_sched_1_4_flow.sdc
TOP_3_0_SYNTH := $(TOP_BUILD)/synth_3_0
TOP_3_0_NETLIST := $(TOP_3_0_SYNTH)/hailar_sched.v
synth-top-3.0: platform eco-sources-1.4.1 abstract-lane-1.4.1
	@mkdir -p $(TOP_3_0_SYNTH)
	$(call stage,$(STAMPS)/synth-top-3.0,$(TOP_3_0_SOURCES) $(TOP_950_SDC) $(TOP_3_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_950_SYNTH_EFFORT) \
	  +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) -- $(TOP_3_0_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_3_0_SOURCES)" \
	  SYNTH_SDC=$(TOP_3_0_SYNTH_SDC) SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_3_0_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_3_0_SYNTH).log)

# the top in the flow variant 3_0 of its build folder
TOP_3_0_CONFIG := $(TOP_FLOW)/config_3_0.mk
TOP_3_0_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/3_0
TOP_3_0_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/3_0
TOP_3_0_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_3_0_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=3_0 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"
TOP_3_0_FLOOR_INPUTS = $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) $(TOP_1_4_CONFIG) $(TOP_3_0_CONFIG) \
	$(TOP_3_0_FLOW_SDC) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib \
	$(LANE_1_4_1_SINKS)/sched_lane_slow.sinks $(LANE_1_4_1_SINKS)/sched_lane_fast.sinks flow/common/view_arrival.tcl \
	$(TOP_FLOW)/outline_3_0.tcl $(TOP_FLOW)/macros_3_0.tcl $(TOP_FLOW)/pdn_3_0.tcl $(TOP_FLOW)/post_pdn_3_0.tcl \
	$(TOP_FLOW)/pins_3_0.tcl $(TOP_PIN_BOXES_1_4) $(TOP_FLOW)/supply_points.tcl $(TOP_FLOW)/return_registers.tcl \
	tools/router_settings_2_0.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP)

floorplan-top-3.0: synth-top-3.0 sinks-lane-1.4.1
	@mkdir -p $(TOP_3_0_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-3.0,$(TOP_3_0_NETLIST) $(TOP_3_0_FLOOR_INPUTS) -- $(TOP_3_0_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_3_0_NETLIST) $(TOP_3_0_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_3_0_FLOW_SDC) $(TOP_3_0_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_3_0_ORFS) do-1_synth do-floorplan)

place-top-3.0: floorplan-top-3.0
	$(call stage,$(STAMPS)/place-top-3.0,$(STAMPS)/floorplan-top-3.0 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  -- $(TOP_3_0_RESULTS)/3_place.odb $(TOP_3_0_RESULTS)/3_place.def,\
	  $(TOP_3_0_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_3_0_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-3.0: place-top-3.0
	$(call stage,$(STAMPS)/cts-top-3.0,$(STAMPS)/place-top-3.0 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_3_0_RESULTS)/4_cts.odb,\
	  $(TOP_3_0_ORFS) do-cts)

route-top-3.0: cts-top-3.0
	$(call stage,$(STAMPS)/route-top-3.0,$(STAMPS)/cts-top-3.0 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_3_0_RESULTS)/5_route.odb,\
	  $(TOP_3_0_ORFS) do-route)

# spare clusters beside the logic that legalization, the tree and repair
# moved out of the lattice's reach
spare-patch-top-3.0: route-top-3.0
	$(call stage,$(STAMPS)/spare-patch-top-3.0,$(STAMPS)/route-top-3.0 $(TOP_FLOW)/spare_patch.tcl \
	  -- $(TOP_3_0_RESULTS)/5_4_spares.odb,\
	  $(TOP_3_0_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spares run)

# one repair round under the flat timing's references, then the routes of
# the touched nets
flat-mend-top-3.0: spare-patch-top-3.0
	$(call stage,$(STAMPS)/flat-mend-top-3.0,$(STAMPS)/spare-patch-top-3.0 $(TOP_FLOW)/flat_mend.tcl \
	  flow/common/route_repair.tcl constraints/hailar_sched_3_0_mend.sdc -- $(TOP_3_0_RESULTS)/5_route.odb,\
	  $(TOP_3_0_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/flat_mend.tcl) RUN_LOG_NAME_STEM=5_5_mend run)

final-top-3.0: flat-mend-top-3.0
	$(call stage,$(STAMPS)/final-top-3.0,$(STAMPS)/flat-mend-top-3.0 $(LANE_1_4_1_RESULTS)/6_final.gds \
	  -- $(TOP_3_0_RESULTS)/6_final.def $(TOP_3_0_RESULTS)/6_final.gds $(TOP_3_0_RESULTS)/6_final.odb,\
	  $(TOP_3_0_ORFS) do-finish do-gds)

top-3.0: final-top-3.0

# picture of the routed top, the banks and the west-side logic labelled
TOP_3_0_LEFS = $(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef
picture-top-3.0: final-top-3.0
	$(call stage,$(STAMPS)/picture-top-3.0,$(STAMPS)/final-top-3.0 flow/common/picture.py $(TOP_FLOW)/picture_3_0.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_3_0.png,\
	  PICTURE_LEFS="$(TOP_3_0_LEFS)" PICTURE_DEF=$(TOP_3_0_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_3_0.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_3_0.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
