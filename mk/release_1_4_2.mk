# Release 1.4.2: release 1.4.1 with the barrier's commit-and-fire mend and the
# ring handshake's reset order, a new top on release 1.4.1's partitions in
# release 1.4's floorplan at the grade's clock

.PHONY: floorplan-top-1.4.2 place-top-1.4.2 cts-top-1.4.2 route-top-1.4.2 spare-patch-top-1.4.2 flat-mend-top-1.4.2 \
	final-top-1.4.2 top-1.4.2 picture-top-1.4.2

# The netlist is release 3.0.1's synthesis: the same mended sources, the
# grade's synthesis constraints and release 1.4.1's partition views.
TOP_1_4_2_NETLIST = $(TOP_3_0_1_NETLIST)

# the top in the flow variant 1_4_2, with release 1.4's floorplan, pins,
# grid, spares and settings
TOP_1_4_2_CONFIG := $(TOP_FLOW)/config_1_4_2.mk
TOP_1_4_2_FLOW_SDC := constraints/hailar_sched_1_4_2_flow.sdc
TOP_1_4_2_MEND_SDC := constraints/hailar_sched_1_4_2_mend.sdc
TOP_1_4_2_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/1_4_2
TOP_1_4_2_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/1_4_2
TOP_1_4_2_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_1_4_2_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=1_4_2 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

floorplan-top-1.4.2: synth-top-3.0.1 sinks-lane-1.4.1
	@mkdir -p $(TOP_1_4_2_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-1.4.2,$(TOP_1_4_2_NETLIST) $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) \
	  $(TOP_1_4_CONFIG) $(TOP_1_4_2_CONFIG) $(TOP_1_4_FLOW_SDC) $(TOP_1_4_2_FLOW_SDC) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef \
	  $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib $(LANE_1_4_1_SINKS)/sched_lane_slow.sinks \
	  $(LANE_1_4_1_SINKS)/sched_lane_fast.sinks flow/common/view_arrival.tcl \
	  $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/post_pdn_1_4_2.tcl tools/router_settings_2_0.tcl \
	  $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl $(TOP_FLOW)/supply_points.tcl \
	  $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_1_4_2_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_1_4_2_NETLIST) $(TOP_1_4_2_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_1_4_2_FLOW_SDC) $(TOP_1_4_2_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_1_4_2_ORFS) do-1_synth do-floorplan)

place-top-1.4.2: floorplan-top-1.4.2
	$(call stage,$(STAMPS)/place-top-1.4.2,$(STAMPS)/floorplan-top-1.4.2 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  flow/common/spare_prune.tcl $(TOP_FLOW)/spares_3_0_1.tcl -- $(TOP_1_4_2_RESULTS)/3_place.odb $(TOP_1_4_2_RESULTS)/3_place.def,\
	  $(TOP_1_4_2_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_1_4_2_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-1.4.2: place-top-1.4.2
	$(call stage,$(STAMPS)/cts-top-1.4.2,$(STAMPS)/place-top-1.4.2 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_1_4_2_RESULTS)/4_cts.odb,\
	  $(TOP_1_4_2_ORFS) do-cts)

route-top-1.4.2: cts-top-1.4.2
	$(call stage,$(STAMPS)/route-top-1.4.2,$(STAMPS)/cts-top-1.4.2 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_1_4_2_RESULTS)/5_route.odb,\
	  $(TOP_1_4_2_ORFS) do-route)

# spare clusters beside the logic that legalization, the tree and repair
# moved out of the lattice's reach, as in release 2.0
spare-patch-top-1.4.2: route-top-1.4.2
	$(call stage,$(STAMPS)/spare-patch-top-1.4.2,$(STAMPS)/route-top-1.4.2 $(TOP_FLOW)/spare_patch.tcl \
	  -- $(TOP_1_4_2_RESULTS)/5_4_spares.odb,\
	  $(TOP_1_4_2_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spares run)

# one repair round under the flat timing's references, then the routes of
# the touched nets
flat-mend-top-1.4.2: spare-patch-top-1.4.2
	$(call stage,$(STAMPS)/flat-mend-top-1.4.2,$(STAMPS)/spare-patch-top-1.4.2 $(TOP_FLOW)/flat_mend.tcl \
	  flow/common/route_repair.tcl constraints/hailar_sched_3_0_mend.sdc $(TOP_1_4_2_MEND_SDC) -- $(TOP_1_4_2_RESULTS)/5_route.odb,\
	  $(TOP_1_4_2_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/flat_mend.tcl) RUN_LOG_NAME_STEM=5_5_mend run)

final-top-1.4.2: flat-mend-top-1.4.2
	$(call stage,$(STAMPS)/final-top-1.4.2,$(STAMPS)/flat-mend-top-1.4.2 $(LANE_1_4_1_RESULTS)/6_final.gds \
	  -- $(TOP_1_4_2_RESULTS)/6_final.def $(TOP_1_4_2_RESULTS)/6_final.gds $(TOP_1_4_2_RESULTS)/6_final.odb,\
	  $(TOP_1_4_2_ORFS) do-finish do-gds)

top-1.4.2: final-top-1.4.2

# picture of the routed top, the spares in a color of their own
picture-top-1.4.2: final-top-1.4.2
	$(call stage,$(STAMPS)/picture-top-1.4.2,$(STAMPS)/final-top-1.4.2 flow/common/picture.py $(TOP_FLOW)/picture_spares.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_1_4_2.png,\
	  PICTURE_LEFS="$(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_1_4_1_ABSTRACT)/sched_lane.lef" \
	  PICTURE_DEF=$(TOP_1_4_2_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_spares.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_1_4_2.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
