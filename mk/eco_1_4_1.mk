# Release 1.4.1: the stall-count fix as a metal-only ECO on release 1.4's spares

.PHONY: eco-sources-1.4.1 synth-lane-1.4.1 eco-lane-1.4.1 abstract-lane-1.4.1 final-top-1.4.1 lane-1.4.1 top-1.4.1

# the release 1.1 sources with the stall-count patches
ECO_1_4_1_BUILD := $(BUILD)/eco_1_4_1
ECO_1_4_1_SRC := $(ECO_1_4_1_BUILD)/src
ECO_1_4_1_PATCHES := eco/stall_count_rtl.patch eco/stall_count_bench.patch
eco-sources-1.4.1: eco-sources
	$(call stage,$(STAMPS)/eco-sources-1.4.1,$(STAMPS)/eco-sources $(ECO_1_4_1_PATCHES) -- $(ECO_1_4_1_SRC)/rtl/lane_stats.sv,\
	  rm -rf $(ECO_1_4_1_SRC) && mkdir -p $(ECO_1_4_1_SRC) && cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO_1_4_1_SRC)/ && \
	  for patch in $(ECO_1_4_1_PATCHES); do \
	    echo "eco-sources-1.4.1: applying $$patch"; \
	    patch -d $(ECO_1_4_1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# synthesis of the patched partition at the grade's clock, the reference of
# the ECO's equivalence
LANE_1_4_1_SOURCES = $(addprefix $(ECO_1_4_1_SRC)/,$(LANE_SOURCES))
LANE_1_4_1_SYNTH := $(ECO_1_4_1_BUILD)/sched_lane/synth
LANE_1_4_1_NETLIST := $(LANE_1_4_1_SYNTH)/sched_lane.v
synth-lane-1.4.1: platform eco-sources-1.4.1
	@mkdir -p $(LANE_1_4_1_SYNTH)
	$(call stage,$(STAMPS)/synth-lane-1.4.1,$(LANE_1_4_1_SOURCES) $(LANE_950_SDC) $(SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) -- $(LANE_1_4_1_NETLIST),\
	  SYNTH_TOP=sched_lane SYNTH_SOURCES="$(LANE_1_4_1_SOURCES)" SYNTH_SDC=$(LANE_950_SDC) \
	  SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(LANE_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(LANE_1_4_1_SYNTH) \
	  taskset -c $(LANE_CPUS) $(SYNTH_CMD) 2>&1 | tee $(LANE_1_4_1_SYNTH).log)

# the ECO on release 1.4's routed partition, as the flow variant 1_4_1
# Only the rerouted nets may use layers up to this one, so that the masks
# above it keep release 1.4's shapes.
LANE_1_4_1_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/1_4_1
LANE_1_4_1_REPORTS := $(LANE_BUILD)/reports/asap7/sched_lane/1_4_1
LANE_1_4_1_ORFS = $(LANE_1_4_ORFS) FLOW_VARIANT=1_4_1
export ECO_TOP_LAYER := M3
eco-lane-1.4.1: final-lane-1.4
	@mkdir -p $(LANE_1_4_1_RESULTS)
	$(call stage,$(STAMPS)/eco-lane-1.4.1,$(STAMPS)/final-lane-1.4 $(LANE_1_4_CONFIG) flow/sched_lane/eco_spares.tcl \
	  +top_layer=$(ECO_TOP_LAYER) -- $(LANE_1_4_1_RESULTS)/6_final.def $(LANE_1_4_1_RESULTS)/6_final.gds $(LANE_1_4_1_RESULTS)/6_final.odb,\
	  rm -f $(LANE_1_4_1_RESULTS)/6_1_fill.odb && \
	  cp $(LANE_1_4_RESULTS)/6_final.sdc $(LANE_1_4_1_RESULTS)/5_route.sdc && \
	  cp $(LANE_1_4_RESULTS)/6_final.sdc $(LANE_1_4_1_RESULTS)/6_1_fill.sdc && \
	  ECO_START_VARIANT=1_4 $(LANE_1_4_1_ORFS) RUN_SCRIPT=$(abspath flow/sched_lane/eco_spares.tcl) \
	    RUN_LOG_NAME_STEM=6_0_eco run && \
	  test -f $(LANE_1_4_1_RESULTS)/6_1_fill.odb && \
	  $(LANE_1_4_1_ORFS) do-6_final.sdc do-6_report do-gds)

lane-1.4.1: eco-lane-1.4.1

# views of the ECO partition, a session per corner
LANE_1_4_1_ABSTRACT := $(ECO_1_4_1_BUILD)/sched_lane/abstract
LANE_1_4_1_VIEWS := $(LANE_1_4_1_ABSTRACT)/sched_lane.lef \
	$(foreach corner,slow fast typical,$(LANE_1_4_1_ABSTRACT)/sched_lane_$(corner).lib)
lane_1_4_1_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_1_4_1_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_1_4_1_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_1_4_1_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_1_4_1_ABSTRACT)/$(1).log

abstract-lane-1.4.1: eco-lane-1.4.1 abstract-lane-1.4
	@mkdir -p $(LANE_1_4_1_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane-1.4.1,$(STAMPS)/eco-lane-1.4.1 $(LANE_950_SDC) \
	  flow/common/abstract.tcl -- $(LANE_1_4_1_VIEWS),\
	  grep -v '^set_driving_cell' $(LANE_950_SDC) >$(LANE_1_4_1_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_1_4_1_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_1_4_1_abstract,fast,$(LANE_FAST_LIBS),0) && \
	  $(call lane_1_4_1_abstract,typical,$(LANE_TYPICAL_LIBS),0))

	@# compare pins, outline and arcs with release 1.4's views
	$(PYTHON_EXE) flow/common/compare_views_eco.py sched_lane $(LANE_1_4_ABSTRACT) $(LANE_1_4_1_ABSTRACT) \
	  $(LANE_1_4_1_ABSTRACT)/compare.rpt

# Release 1.4's top DEF with the ECO partition's GDS, through the flow's GDS
# step in the variant 1_4_1. Nothing of the top's layout is built again.
TOP_1_4_1_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/1_4_1
TOP_1_4_1_LOGS := $(TOP_BUILD)/logs/asap7/hailar_sched/1_4_1
TOP_1_4_1_GDS := $(ECO_1_4_1_BUILD)/hailar_sched/6_final.gds
TOP_1_4_1_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_1_4_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=1_4_1 \
	NUM_CORES=$(NUM_CORES) LANE_ABSTRACT=$(abspath $(LANE_1_4_1_ABSTRACT)) \
	ADDITIONAL_GDS=$(abspath $(LANE_1_4_1_RESULTS)/6_final.gds)

final-top-1.4.1: final-top-1.4 abstract-lane-1.4.1
	@mkdir -p $(TOP_1_4_1_RESULTS) $(TOP_1_4_1_LOGS) $(dir $(TOP_1_4_1_GDS))
	$(call stage,$(STAMPS)/final-top-1.4.1,$(STAMPS)/final-top-1.4 $(TOP_1_4_RESULTS)/6_final.def \
	  $(LANE_1_4_1_RESULTS)/6_final.gds $(LANE_1_4_1_ABSTRACT)/sched_lane.lef $(TOP_1_4_CONFIG) -- $(TOP_1_4_1_GDS),\
	  cp $(TOP_1_4_RESULTS)/6_final.def $(TOP_1_4_1_RESULTS)/6_final.def && \
	  $(TOP_1_4_1_ORFS) do-gds && \
	  cp $(TOP_1_4_1_RESULTS)/6_final.gds $(TOP_1_4_1_GDS))

	@$(MAKE) --no-print-directory compare-gds-top-1.4.1

top-1.4.1: final-top-1.4.1

# The merged GDS against release 1.4's, in which only the partition's cell
# may change
.PHONY: compare-gds-top-1.4.1 compare-gds-lane-1.4.1
compare-gds-top-1.4.1:
	@mkdir -p $(ECO_1_4_1_BUILD)/hailar_sched
	$(PYTHON_EXE) flow/common/compare_gds_eco.py hailar_sched sched_lane $(TOP_1_4_RESULTS)/6_final.gds \
	  $(TOP_1_4_1_GDS) $(LANE_1_4_1_RESULTS)/6_final.gds $(ECO_1_4_1_BUILD)/hailar_sched/compare_gds.rpt

# The partition's GDS against release 1.4's, layer by layer: only the signal
# routing masks may differ (the specification's ECO section). The new wires
# stay on M1 to M3, but the old wires of the two rewired nets, and of the
# neighbours that the router moves, leave changes on M4, M5 and their vias.
ECO_1_4_1_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5
compare-gds-lane-1.4.1:
	@mkdir -p $(CHECKS_DIR)/compare_gds_lane_1_4_1
	taskset -c $(SIGNOFF_CPUS) $(PYTHON_EXE) flow/common/compare_gds_layers.py sched_lane $(LANE_1_4_RESULTS)/6_final.gds \
	  $(LANE_1_4_1_RESULTS)/6_final.gds "$(ECO_1_4_1_LAYERS)" $(CHECKS_DIR)/compare_gds_lane_1_4_1/compare.rpt

# picture of the ECO's area, the spares that it used marked
.PHONY: picture-lane-1.4.1
ECO_PICTURE_RESOLUTION := 0.04
picture-lane-1.4.1: eco-lane-1.4.1
	$(call stage,$(STAMPS)/picture-lane-1.4.1,$(STAMPS)/eco-lane-1.4.1 flow/common/picture.py flow/sched_lane/picture_eco_spares.toml \
	  +resolution=$(ECO_PICTURE_RESOLUTION) -- $(ECO_1_4_1_BUILD)/sched_lane/sched_lane_1_4_1.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_1_4_1_RESULTS)/6_final.def PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture_eco_spares.toml PICTURE_OUT=$(ECO_1_4_1_BUILD)/sched_lane/sched_lane_1_4_1.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)
