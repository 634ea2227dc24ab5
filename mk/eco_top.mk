# Release 1.1 at the top: the released top with the ECO's partition

.PHONY: abstract-lane-eco final-top-eco compare-gds-top-eco flat-timing-top-eco clocks-top-eco top-eco

# Partition database of the ECO. Set it to $(LANE_RESULTS) to run these
# targets on the release 1.0 partition, whose views they must then reproduce.
TOP_ECO_LANE_RESULTS ?= $(LANE_ECO_RESULTS)
TOP_ECO_LANE_AFTER = $(if $(filter $(LANE_RESULTS),$(TOP_ECO_LANE_RESULTS)),final-lane,eco-lane)

# views of the ECO partition, a session per corner as for the release
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc.
LANE_ECO_ABSTRACT := $(ECO_BUILD)/sched_lane/abstract
LANE_ECO_VIEWS := $(LANE_ECO_ABSTRACT)/sched_lane.lef \
	$(foreach corner,slow fast typical,$(LANE_ECO_ABSTRACT)/sched_lane_$(corner).lib)
LANE_TYPICAL_LIBS = $(call asap7_cell_libs,TT) $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
lane_eco_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(TOP_ECO_LANE_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_ECO_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_ECO_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_ECO_ABSTRACT)/$(1).log

abstract-lane-eco: $(TOP_ECO_LANE_AFTER)
	@mkdir -p $(LANE_ECO_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane-eco,$(TOP_ECO_LANE_RESULTS)/6_final.odb constraints/sched_lane_func.sdc \
	  flow/common/abstract.tcl -- $(LANE_ECO_VIEWS),\
	  grep -v '^set_driving_cell' constraints/sched_lane_func.sdc >$(LANE_ECO_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_eco_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_eco_abstract,fast,$(LANE_FAST_LIBS),0) && \
	  $(call lane_eco_abstract,typical,$(LANE_TYPICAL_LIBS),0))

	@# compare pins, outline and arcs with the release's views
	$(PYTHON_EXE) flow/common/compare_views_eco.py sched_lane $(LANE_ABSTRACT) $(LANE_ECO_ABSTRACT) \
	  $(LANE_ECO_ABSTRACT)/compare.rpt

# The top's released DEF with the ECO partition's GDS, through the stock
# flow's GDS step in the variant eco of a build folder of its own. Nothing
# of the top's layout is built again.
TOP_ECO_BUILD := $(ECO_BUILD)/hailar_sched
TOP_ECO_RESULTS := $(TOP_ECO_BUILD)/results/asap7/hailar_sched/eco
TOP_ECO_LOGS := $(TOP_ECO_BUILD)/logs/asap7/hailar_sched/eco
TOP_ECO_GDS := $(TOP_ECO_BUILD)/6_final.gds
TOP_ECO_LANE_GDS = $(TOP_ECO_LANE_RESULTS)/6_final.gds
TOP_ECO_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ECO_BUILD)) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) LANE_ABSTRACT=$(abspath $(LANE_ECO_ABSTRACT)) \
	ADDITIONAL_GDS=$(abspath $(TOP_ECO_LANE_GDS))

final-top-eco: final-top abstract-lane-eco
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	$(call stage,$(STAMPS)/final-top-eco,$(STAMPS)/final-top $(TOP_RESULTS)/6_final.def $(TOP_ECO_LANE_GDS) \
	  $(LANE_ECO_ABSTRACT)/sched_lane.lef $(TOP_CONFIG) -- $(TOP_ECO_GDS),\
	  cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def && \
	  $(TOP_ECO_ORFS) do-gds && \
	  cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_GDS))

	@$(MAKE) --no-print-directory compare-gds-top-eco

# Compare the merged GDS with the released one, in which only the
# partition's cell may change. The top's DEF is the release's own file, so
# its placement, pins and outline are the release's by construction; this
# holds the merged GDS's top cell, its shapes and instances, to the
# release's as well.
compare-gds-top-eco:
	$(PYTHON_EXE) flow/common/compare_gds_eco.py hailar_sched sched_lane $(TOP_RESULTS)/6_final.gds \
	  $(TOP_ECO_GDS) $(TOP_ECO_LANE_GDS) $(TOP_ECO_BUILD)/compare_gds.rpt

# Flat timing and clock levels of the released top with the four ECO
# partitions, by the release's scripts and settings
TOP_ECO_LANE_NETLIST = $(TOP_ECO_LANE_RESULTS)/6_final.v
TOP_ECO_LANE_SPEF = $(TOP_ECO_LANE_RESULTS)/6_final.spef
flat-timing-top-eco clocks-top-eco: LANE_FINAL_NETLIST = $(TOP_ECO_LANE_NETLIST)
flat-timing-top-eco clocks-top-eco: LANE_FINAL_SPEF = $(TOP_ECO_LANE_SPEF)

flat-timing-top-eco:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/flat_timing_eco; \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,flat_timing) \
	$(call flat_top,shift,FF,$(FLAT_FAST_LIBS)) $(call flat_script,flat_timing) \
	exit $$failed

clocks-top-eco:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_top_eco CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_top,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_top,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

top-eco: abstract-lane-eco final-top-eco flat-timing-top-eco clocks-top-eco
