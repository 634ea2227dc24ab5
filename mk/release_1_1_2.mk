# Release 1.1.2: release 1.1.1 with the barrier's commit-and-fire mend and the
# ring handshake's reset order, a new top on release 1.1.1's partitions at
# 850 MHz, in release 1.0's floorplan

.PHONY: mend-sources-1.1.2 synth-top-1.1.2 floorplan-top-1.1.2 place-top-1.1.2 cts-top-1.1.2 route-top-1.1.2 \
	final-top-1.1.2 top-1.1.2 picture-top-1.1.2

# release 1.1's sources with the mend's patches
MEND_1_1_2_BUILD := $(BUILD)/mend_1_1_2
MEND_1_1_2_SRC := $(MEND_1_1_2_BUILD)/src
MEND_PATCHES := eco/commit_fire_rtl.patch eco/ring_reset_rtl.patch eco/commit_ring_bench.patch
mend-sources-1.1.2: eco-sources
	$(call stage,$(STAMPS)/mend-sources-1.1.2,$(STAMPS)/eco-sources $(MEND_PATCHES) -- $(MEND_1_1_2_SRC)/rtl/barrier_unit.sv,\
	  rm -rf $(MEND_1_1_2_SRC) && mkdir -p $(MEND_1_1_2_SRC) && cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(MEND_1_1_2_SRC)/ && \
	  for patch in $(MEND_PATCHES); do \
	    echo "mend-sources-1.1.2: applying $$patch"; \
	    patch -d $(MEND_1_1_2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# synthesis as release 1.0's top, of the mended sources, against the views
# of release 1.1's partition
TOP_1_1_2_SOURCES = $(addprefix $(MEND_1_1_2_SRC)/,$(TOP_SOURCES))
TOP_1_1_2_SYNTH := $(TOP_BUILD)/synth_1_1_2
TOP_1_1_2_NETLIST := $(TOP_1_1_2_SYNTH)/hailar_sched.v
synth-top-1.1.2: platform mend-sources-1.1.2 abstract-lane-eco
	@mkdir -p $(TOP_1_1_2_SYNTH)
	$(call stage,$(STAMPS)/synth-top-1.1.2,$(TOP_1_1_2_SOURCES) constraints/hailar_sched_func.sdc $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(LANE_ECO_ABSTRACT)/sched_lane_slow.lib -- $(TOP_1_1_2_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_SOURCES="$(TOP_1_1_2_SOURCES)" SYNTH_SDC=constraints/hailar_sched_func.sdc \
	  SYNTH_LIBS="$(TOP_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(LANE_ECO_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_1_1_2_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_1_1_2_SYNTH).log)

# the top in the flow variant 1_1_2, with release 1.0's floorplan, pins,
# grid and settings
TOP_1_1_2_CONFIG := $(TOP_FLOW)/config_1_1_2.mk
TOP_1_1_2_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/1_1_2
TOP_1_1_2_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/1_1_2
TOP_1_1_2_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_1_1_2_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=1_1_2 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

floorplan-top-1.1.2: synth-top-1.1.2
	@mkdir -p $(TOP_1_1_2_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-1.1.2,$(TOP_1_1_2_NETLIST) $(TOP_CONFIG) $(TOP_1_1_2_CONFIG) $(TOP_SDC) \
	  $(LANE_ECO_ABSTRACT)/sched_lane.lef $(LANE_ECO_ABSTRACT)/sched_lane_slow.lib \
	  $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl \
	  $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl \
	  $(TOP_FLOW)/supply_points.tcl $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_1_1_2_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_1_1_2_NETLIST) $(TOP_1_1_2_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_1_1_2_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_1_1_2_ORFS) do-1_synth do-floorplan)

place-top-1.1.2: floorplan-top-1.1.2
	$(call stage,$(STAMPS)/place-top-1.1.2,$(STAMPS)/floorplan-top-1.1.2 $(TOP_FLOW)/scan_stitch.tcl \
	  -- $(TOP_1_1_2_RESULTS)/3_place.odb $(TOP_1_1_2_RESULTS)/3_place.def,\
	  $(TOP_1_1_2_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_1_1_2_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-1.1.2: place-top-1.1.2
	$(call stage,$(STAMPS)/cts-top-1.1.2,$(STAMPS)/place-top-1.1.2 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_1_1_2_RESULTS)/4_cts.odb,\
	  $(TOP_1_1_2_ORFS) do-cts)

route-top-1.1.2: cts-top-1.1.2
	$(call stage,$(STAMPS)/route-top-1.1.2,$(STAMPS)/cts-top-1.1.2 flow/common/route_repair.tcl \
	  -- $(TOP_1_1_2_RESULTS)/5_route.odb,\
	  $(TOP_1_1_2_ORFS) do-route)

# metal fill, final reports and DEF, GDS with release 1.1's partition merged
final-top-1.1.2: route-top-1.1.2
	$(call stage,$(STAMPS)/final-top-1.1.2,$(STAMPS)/route-top-1.1.2 $(LANE_ECO_RESULTS)/6_final.gds \
	  -- $(TOP_1_1_2_RESULTS)/6_final.def $(TOP_1_1_2_RESULTS)/6_final.gds $(TOP_1_1_2_RESULTS)/6_final.odb,\
	  $(TOP_1_1_2_ORFS) do-finish do-gds)

top-1.1.2: final-top-1.1.2

# picture of the routed top, labelled as release 1.0's
picture-top-1.1.2: final-top-1.1.2
	$(call stage,$(STAMPS)/picture-top-1.1.2,$(STAMPS)/final-top-1.1.2 flow/common/picture.py $(TOP_FLOW)/picture.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_1_1_2.png,\
	  PICTURE_LEFS="$(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_ECO_ABSTRACT)/sched_lane.lef" \
	  PICTURE_DEF=$(TOP_1_1_2_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_1_1_2.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
