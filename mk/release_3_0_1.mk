# Release 3.0.1: release 3.0 with the barrier's commit-and-fire mend and the
# ring handshake's reset order, a new top on release 1.4.1's partitions

.PHONY: eco-sources-3.0.1 synth-top-3.0.1 floorplan-top-3.0.1 place-top-3.0.1 cts-top-3.0.1 route-top-3.0.1 \
	spare-patch-top-3.0.1 flat-mend-top-3.0.1 final-top-3.0.1 top-3.0.1 picture-top-3.0.1

# release 1.4.1's sources with the mend's patches
MEND_3_0_1_BUILD := $(BUILD)/mend_3_0_1
MEND_3_0_1_SRC := $(MEND_3_0_1_BUILD)/src
MEND_3_0_1_PATCHES := eco/commit_fire_rtl.patch eco/ring_reset_rtl.patch eco/commit_ring_bench.patch
eco-sources-3.0.1: eco-sources-1.4.1
	$(call stage,$(STAMPS)/eco-sources-3.0.1,$(STAMPS)/eco-sources-1.4.1 $(MEND_3_0_1_PATCHES) -- $(MEND_3_0_1_SRC)/rtl/barrier_unit.sv,\
	  rm -rf $(MEND_3_0_1_SRC) && mkdir -p $(MEND_3_0_1_SRC) && cp -r $(addprefix $(ECO_1_4_1_SRC)/,$(ECO_COPIED)) $(MEND_3_0_1_SRC)/ && \
	  for patch in $(MEND_3_0_1_PATCHES); do \
	    echo "eco-sources-3.0.1: applying $$patch"; \
	    patch -d $(MEND_3_0_1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# synthesis as release 3.0's, of the mended sources
TOP_3_0_1_SOURCES = $(addprefix $(MEND_3_0_1_SRC)/,$(TOP_SOURCES))
TOP_3_0_1_SYNTH := $(TOP_BUILD)/synth_3_0_1
TOP_3_0_1_NETLIST := $(TOP_3_0_1_SYNTH)/hailar_sched.v
synth-top-3.0.1: platform eco-sources-3.0.1 abstract-lane-1.4.1
	@mkdir -p $(TOP_3_0_1_SYNTH)
	$(call stage,$(STAMPS)/synth-top-3.0.1,$(TOP_3_0_1_SOURCES) $(TOP_950_SDC) $(TOP_3_0_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_950_SYNTH_EFFORT) \
	  +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) -- $(TOP_3_0_1_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_3_0_1_SOURCES)" \
	  SYNTH_SDC=$(TOP_3_0_SYNTH_SDC) SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(LANE_1_4_1_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_3_0_1_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_3_0_1_SYNTH).log)

# the top in the flow variant 3_0_1, with release 3.0's floorplan, pins,
# grid and settings
TOP_3_0_1_CONFIG := $(TOP_FLOW)/config_3_0_1.mk
TOP_3_0_1_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/3_0_1
TOP_3_0_1_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/3_0_1
TOP_3_0_1_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_3_0_1_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=3_0_1 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

floorplan-top-3.0.1: synth-top-3.0.1 sinks-lane-1.4.1
	@mkdir -p $(TOP_3_0_1_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-3.0.1,$(TOP_3_0_1_NETLIST) $(TOP_3_0_FLOOR_INPUTS) $(TOP_3_0_1_CONFIG) \
	  -- $(TOP_3_0_1_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_3_0_1_NETLIST) $(TOP_3_0_1_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_3_0_FLOW_SDC) $(TOP_3_0_1_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_3_0_1_ORFS) do-1_synth do-floorplan)

place-top-3.0.1: floorplan-top-3.0.1
	$(call stage,$(STAMPS)/place-top-3.0.1,$(STAMPS)/floorplan-top-3.0.1 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  flow/common/spare_prune.tcl $(TOP_FLOW)/spares_3_0_1.tcl -- $(TOP_3_0_1_RESULTS)/3_place.odb $(TOP_3_0_1_RESULTS)/3_place.def,\
	  $(TOP_3_0_1_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_3_0_1_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-3.0.1: place-top-3.0.1
	$(call stage,$(STAMPS)/cts-top-3.0.1,$(STAMPS)/place-top-3.0.1 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_3_0_1_RESULTS)/4_cts.odb,\
	  $(TOP_3_0_1_ORFS) do-cts)

route-top-3.0.1: cts-top-3.0.1
	$(call stage,$(STAMPS)/route-top-3.0.1,$(STAMPS)/cts-top-3.0.1 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_3_0_1_RESULTS)/5_route.odb,\
	  $(TOP_3_0_1_ORFS) do-route)

spare-patch-top-3.0.1: route-top-3.0.1
	$(call stage,$(STAMPS)/spare-patch-top-3.0.1,$(STAMPS)/route-top-3.0.1 $(TOP_FLOW)/spare_patch.tcl \
	  -- $(TOP_3_0_1_RESULTS)/5_4_spares.odb,\
	  $(TOP_3_0_1_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/spare_patch.tcl) RUN_LOG_NAME_STEM=5_4_spares run)

flat-mend-top-3.0.1: spare-patch-top-3.0.1
	$(call stage,$(STAMPS)/flat-mend-top-3.0.1,$(STAMPS)/spare-patch-top-3.0.1 $(TOP_FLOW)/flat_mend.tcl \
	  flow/common/route_repair.tcl constraints/hailar_sched_3_0_mend.sdc -- $(TOP_3_0_1_RESULTS)/5_route.odb,\
	  $(TOP_3_0_1_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/flat_mend.tcl) RUN_LOG_NAME_STEM=5_5_mend run)

final-top-3.0.1: flat-mend-top-3.0.1
	$(call stage,$(STAMPS)/final-top-3.0.1,$(STAMPS)/flat-mend-top-3.0.1 $(LANE_1_4_1_RESULTS)/6_final.gds \
	  -- $(TOP_3_0_1_RESULTS)/6_final.def $(TOP_3_0_1_RESULTS)/6_final.gds $(TOP_3_0_1_RESULTS)/6_final.odb,\
	  $(TOP_3_0_1_ORFS) do-finish do-gds)

top-3.0.1: final-top-3.0.1

# picture of the routed top, labelled as release 3.0's
picture-top-3.0.1: final-top-3.0.1
	$(call stage,$(STAMPS)/picture-top-3.0.1,$(STAMPS)/final-top-3.0.1 flow/common/picture.py $(TOP_FLOW)/picture_3_0.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_3_0_1.png,\
	  PICTURE_LEFS="$(TOP_3_0_LEFS)" PICTURE_DEF=$(TOP_3_0_1_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_3_0.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_3_0_1.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
