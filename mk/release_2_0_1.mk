# Release 2.0.1: release 2.0 with the barrier's commit-and-fire mend and the
# ring handshake's reset order, a new top on release 1.4.1's partitions in
# release 2.0's floorplan

.PHONY: synth-top-2.0.1 floorplan-top-2.0.1 place-top-2.0.1 cts-top-2.0.1 route-top-2.0.1 spare-patch-top-2.0.1 \
	flat-mend-top-2.0.1 final-top-2.0.1 top-2.0.1 picture-top-2.0.1

# release 3.0.1's mended sources with the derivative's bank
TOP_2_0_1_SOURCES = $(addprefix $(MEND_3_0_1_SRC)/,$(filter-out rtl/store_bank.sv,$(TOP_SOURCES)) rtl/release_2_0/store_bank.sv)

# synthesis as release 2.0's, of the mended sources
TOP_2_0_1_SYNTH := $(TOP_BUILD)/synth_2_0_1
TOP_2_0_1_NETLIST := $(TOP_2_0_1_SYNTH)/hailar_sched.v
synth-top-2.0.1: platform-2.0 eco-sources-3.0.1 abstract-lane-1.4.1
	@mkdir -p $(TOP_2_0_1_SYNTH)
	$(call stage,$(STAMPS)/synth-top-2.0.1,$(TOP_2_0_1_SOURCES) $(TOP_2_0_SDC) $(TOP_2_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_2_0_STAMP) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_950_SYNTH_EFFORT) \
	  +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) -- $(TOP_2_0_1_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_2_0_1_SOURCES)" \
	  SYNTH_SDC=$(TOP_2_0_SYNTH_SDC) SYNTH_LIBS="$(TOP_2_0_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(call TOP_2_0_MACRO_LIB,slow) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_2_0_1_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_2_0_1_SYNTH).log)

# the top in the flow variant 2_0_1, with release 2.0's floorplan, pins,
# grid and settings
TOP_2_0_1_CONFIG := $(TOP_FLOW)/config_2_0_1.mk
TOP_2_0_1_FLOW_SDC := constraints/hailar_sched_2_0_1_flow.sdc
TOP_2_0_1_MEND_SDC := constraints/hailar_sched_2_0_1_mend.sdc
TOP_2_0_1_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/2_0_1
TOP_2_0_1_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/2_0_1
TOP_2_0_1_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_2_0_1_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=2_0_1 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

floorplan-top-2.0.1: synth-top-2.0.1 sinks-lane-1.4.1
	@mkdir -p $(TOP_2_0_1_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-2.0.1,$(TOP_2_0_1_NETLIST) $(TOP_2_0_FLOOR_INPUTS) $(TOP_2_0_1_CONFIG) $(TOP_2_0_1_FLOW_SDC) \
	  -- $(TOP_2_0_1_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_2_0_1_NETLIST) $(TOP_2_0_1_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_2_0_1_FLOW_SDC) $(TOP_2_0_1_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_2_0_1_ORFS) do-1_synth do-floorplan)

place-top-2.0.1: floorplan-top-2.0.1
	$(call stage,$(STAMPS)/place-top-2.0.1,$(STAMPS)/floorplan-top-2.0.1 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  flow/common/spare_prune.tcl $(TOP_FLOW)/spares_3_0_1.tcl -- $(TOP_2_0_1_RESULTS)/3_place.odb $(TOP_2_0_1_RESULTS)/3_place.def,\
	  $(TOP_2_0_1_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_2_0_1_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-2.0.1: place-top-2.0.1
	$(call stage,$(STAMPS)/cts-top-2.0.1,$(STAMPS)/place-top-2.0.1 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_2_0_1_RESULTS)/4_cts.odb,\
	  $(TOP_2_0_1_ORFS) do-cts)

route-top-2.0.1: cts-top-2.0.1
	$(call stage,$(STAMPS)/route-top-2.0.1,$(STAMPS)/cts-top-2.0.1 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_2_0_1_RESULTS)/5_route.odb,\
	  $(TOP_2_0_1_ORFS) do-route)

spare-patch-top-2.0.1: route-top-2.0.1
	$(call stage,$(STAMPS)/spare-patch-top-2.0.1,$(STAMPS)/route-top-2.0.1 $(TOP_FLOW)/spare_patch.tcl \
	  -- $(TOP_2_0_1_RESULTS)/5_4_spares.odb,\
	  $(TOP_2_0_1_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spares run)

flat-mend-top-2.0.1: spare-patch-top-2.0.1
	$(call stage,$(STAMPS)/flat-mend-top-2.0.1,$(STAMPS)/spare-patch-top-2.0.1 $(TOP_FLOW)/flat_mend.tcl \
	  flow/common/route_repair.tcl constraints/hailar_sched_2_0_mend.sdc $(TOP_2_0_1_MEND_SDC) -- $(TOP_2_0_1_RESULTS)/5_route.odb,\
	  $(TOP_2_0_1_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/flat_mend.tcl) RUN_LOG_NAME_STEM=5_5_mend run)

final-top-2.0.1: flat-mend-top-2.0.1
	$(call stage,$(STAMPS)/final-top-2.0.1,$(STAMPS)/flat-mend-top-2.0.1 $(LANE_1_4_1_RESULTS)/6_final.gds \
	  -- $(TOP_2_0_1_RESULTS)/6_final.def $(TOP_2_0_1_RESULTS)/6_final.gds $(TOP_2_0_1_RESULTS)/6_final.odb,\
	  $(TOP_2_0_1_ORFS) do-finish do-gds)

top-2.0.1: final-top-2.0.1

# picture of the routed top, the store columns labelled as release 2.0's
picture-top-2.0.1: final-top-2.0.1
	$(call stage,$(STAMPS)/picture-top-2.0.1,$(STAMPS)/final-top-2.0.1 flow/common/picture.py $(TOP_FLOW)/picture_2_0.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_2_0_1.png,\
	  PICTURE_LEFS="$(TOP_2_0_LEFS)" PICTURE_DEF=$(TOP_2_0_1_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_2_0.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_2_0_1.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
