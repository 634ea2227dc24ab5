# Release 1.4: the 950 MHz grade of both levels with spare cells, from the
# release 1.1 RTL and the grade's synthesized netlists

.PHONY: floorplan-lane-1.4 place-lane-1.4 cts-lane-1.4 route-lane-1.4 final-lane-1.4 lane-1.4

# the partition in the flow variant 1_4 of its build folder
LANE_1_4_CONFIG := flow/sched_lane/config_1_4.mk
LANE_1_4_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/1_4
LANE_1_4_REPORTS := $(LANE_BUILD)/reports/asap7/sched_lane/1_4
LANE_1_4_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LANE_1_4_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) FLOW_VARIANT=1_4 \
	NUM_CORES=$(NUM_CORES)

floorplan-lane-1.4: synth-lane-950
	$(call stage,$(STAMPS)/floorplan-lane-1.4,$(LANE_950_NETLIST) $(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) \
	  $(LANE_1_4_CONFIG) constraints/sched_lane_950_flow.sdc flow/common/outline_fixed.tcl flow/sched_lane/macros.tcl \
	  flow/sched_lane/pdn.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) -- $(LANE_1_4_RESULTS)/2_floorplan.odb,\
	  $(LANE_1_4_ORFS) do-yosys do-1_synth do-floorplan)

place-lane-1.4: floorplan-lane-1.4
	$(call stage,$(STAMPS)/place-lane-1.4,$(STAMPS)/floorplan-lane-1.4 flow/common/pins_from_table.tcl \
	  flow/sched_lane/pins_released.tsv flow/common/scan_stitch.tcl flow/common/spares.tcl \
	  flow/common/stitch_and_spares.tcl -- $(LANE_1_4_RESULTS)/3_place.odb,\
	  $(LANE_1_4_ORFS) do-place)

cts-lane-1.4: place-lane-1.4
	$(call stage,$(STAMPS)/cts-lane-1.4,$(STAMPS)/place-lane-1.4 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(LANE_1_4_RESULTS)/4_cts.odb,\
	  $(LANE_1_4_ORFS) do-cts)

route-lane-1.4: cts-lane-1.4
	$(call stage,$(STAMPS)/route-lane-1.4,$(STAMPS)/cts-lane-1.4 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(LANE_1_4_RESULTS)/5_route.odb,\
	  $(LANE_1_4_ORFS) do-route)

final-lane-1.4: route-lane-1.4
	$(call stage,$(STAMPS)/final-lane-1.4,$(STAMPS)/route-lane-1.4 \
	  -- $(LANE_1_4_RESULTS)/6_final.def $(LANE_1_4_RESULTS)/6_final.gds $(LANE_1_4_RESULTS)/6_final.odb,\
	  $(LANE_1_4_ORFS) do-finish do-gds)

lane-1.4: final-lane-1.4

# placed timing and equivalence of the placed netlist, spares included, to
# the release 1.1 RTL
.PHONY: timing-lane-1.4 equiv-lane-1.4 check-floorplan-placed-1.4
LANE_1_4_TIMING := $(LANE_BUILD)/timing_1_4
timing-lane-1.4: place-lane-1.4
	@mkdir -p $(LANE_1_4_TIMING)
	$(call stage,$(STAMPS)/timing-lane-1.4,$(STAMPS)/place-lane-1.4 flow/common/report_timing.tcl \
	  $(LANE_950_SDC) -- $(LANE_1_4_TIMING)/placed_func.summary,\
	  REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DB=$(LANE_1_4_RESULTS)/3_place.odb REPORT_SDC=$(LANE_950_SDC) \
	  REPORT_OUT=$(LANE_1_4_TIMING) REPORT_NAME=placed_func REPORT_PROPAGATED=0 PLATFORM_DIR=$(PLATFORM_COPY) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/report_timing.tcl 2>&1 | tee $(LANE_1_4_TIMING)/placed_func.log)

equiv-lane-1.4: timing-lane-1.4 synth-lane-950
	$(call stage,$(STAMPS)/equiv-lane-1.4,$(LANE_1_4_TIMING)/placed_func.v $(LANE_ECO_SOURCES) $(EQUIV_SCRIPT) \
	  -- $(LANE_BUILD)/equivalence_1_4/$(EQUIV_REPORT),\
	  EQ_TOP=sched_lane EQ_SOURCES="$(LANE_ECO_SOURCES)" EQ_NETLIST=$(LANE_1_4_TIMING)/placed_func.v \
	  EQ_LIBS="$(ASAP7_SLOW_CELL_LIBS)" EQ_MACRO_LIBS="$(call asap7_macro_lib,fakeregfile_64x64,slow)" \
	  EQ_STAGES=$(LANE_950_SYNTH)/stages EQ_CLOCKS=clk EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out \
	  EQ_IGNORED_CELLS="TAPCELL*" \
	  taskset -c $(LANE_CPUS) $(EQUIV_CMD) $(LANE_BUILD)/equivalence_1_4 2>&1 | tee $(LANE_BUILD)/equivalence_1_4.log)

# floorplan and scan targets of the placed partition
check-floorplan-placed-1.4:
	@test -f $(LANE_1_4_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_1_4_RESULTS)/3_place.odb"; exit 1; }
	@$(call settings_1_4,$(LANE_CONFIG),$(LANE_1_2_CONFIG),$(LANE_950_CONFIG),$(LANE_1_4_CONFIG),sched_lane.mk)
	CHECK_LEVEL=partition CHECK_DB=$(LANE_1_4_RESULTS)/3_place.odb CHECK_CONFIG=$(SETTINGS_1_4)/sched_lane.mk \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# views of the partition for its top, a session per corner
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc.
.PHONY: abstract-lane-1.4 floorplan-top-1.4 place-top-1.4 cts-top-1.4 route-top-1.4 final-top-1.4 top-1.4
LANE_1_4_ABSTRACT := $(LANE_BUILD)/abstract_1_4
LANE_1_4_VIEWS := $(LANE_1_4_ABSTRACT)/sched_lane.lef \
	$(foreach corner,slow fast typical,$(LANE_1_4_ABSTRACT)/sched_lane_$(corner).lib) \
	$(foreach corner,slow fast typical,$(LANE_1_4_ABSTRACT)/sched_lane_$(corner).sinks)
lane_1_4_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_1_4_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_1_4_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_1_4_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 ABSTRACT_SINKS=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_1_4_ABSTRACT)/$(1).log

abstract-lane-1.4: final-lane-1.4
	@mkdir -p $(LANE_1_4_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane-1.4,$(STAMPS)/final-lane-1.4 $(LANE_950_SDC) \
	  flow/common/abstract.tcl flow/common/view_arrival.tcl -- $(LANE_1_4_VIEWS),\
	  grep -v '^set_driving_cell' $(LANE_950_SDC) >$(LANE_1_4_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_1_4_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_1_4_abstract,fast,$(LANE_FAST_LIBS),0) && \
	  $(call lane_1_4_abstract,typical,$(LANE_TYPICAL_LIBS),0))

# the top in the flow variant 1_4 of its build folder, from the grade's
# synthesized netlist, with the views of the partition with spares
TOP_1_4_CONFIG := $(TOP_FLOW)/config_1_4.mk
TOP_1_4_FLOW_SDC := constraints/hailar_sched_1_4_flow.sdc
TOP_1_4_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/1_4
TOP_1_4_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/1_4
TOP_1_4_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_1_4_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=1_4 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

floorplan-top-1.4: synth-top-950 abstract-lane-1.4
	@mkdir -p $(TOP_1_4_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-1.4,$(TOP_950_NETLIST) $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) \
	  $(TOP_1_4_CONFIG) $(TOP_1_4_FLOW_SDC) $(LANE_1_4_ABSTRACT)/sched_lane.lef $(LANE_1_4_ABSTRACT)/sched_lane_slow.lib \
	  $(LANE_1_4_ABSTRACT)/sched_lane_slow.sinks $(LANE_1_4_ABSTRACT)/sched_lane_fast.sinks flow/common/view_arrival.tcl \
	  $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl $(TOP_FLOW)/supply_points.tcl \
	  $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_1_4_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_950_NETLIST) $(TOP_1_4_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_1_4_FLOW_SDC) $(TOP_1_4_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_1_4_ORFS) do-1_synth do-floorplan)

place-top-1.4: floorplan-top-1.4
	$(call stage,$(STAMPS)/place-top-1.4,$(STAMPS)/floorplan-top-1.4 $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
	  -- $(TOP_1_4_RESULTS)/3_place.odb $(TOP_1_4_RESULTS)/3_place.def,\
	  $(TOP_1_4_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_1_4_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-1.4: place-top-1.4
	$(call stage,$(STAMPS)/cts-top-1.4,$(STAMPS)/place-top-1.4 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_1_4_RESULTS)/4_cts.odb,\
	  $(TOP_1_4_ORFS) do-cts)

route-top-1.4: cts-top-1.4
	$(call stage,$(STAMPS)/route-top-1.4,$(STAMPS)/cts-top-1.4 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_1_4_RESULTS)/5_route.odb,\
	  $(TOP_1_4_ORFS) do-route)

final-top-1.4: route-top-1.4
	$(call stage,$(STAMPS)/final-top-1.4,$(STAMPS)/route-top-1.4 $(LANE_1_4_RESULTS)/6_final.gds \
	  -- $(TOP_1_4_RESULTS)/6_final.def $(TOP_1_4_RESULTS)/6_final.gds $(TOP_1_4_RESULTS)/6_final.odb,\
	  $(TOP_1_4_ORFS) do-finish do-gds)

top-1.4: final-top-1.4

# pictures of the routed levels, the spares in a color of their own
.PHONY: picture-lane-1.4 picture-top-1.4
TOP_1_4_LEFS = $(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_1_4_ABSTRACT)/sched_lane.lef
picture-lane-1.4: final-lane-1.4
	$(call stage,$(STAMPS)/picture-lane-1.4,$(STAMPS)/final-lane-1.4 flow/common/picture.py flow/sched_lane/picture_spares.toml \
	  +resolution=$(LANE_PICTURE_RESOLUTION) -- $(LANE_BUILD)/sched_lane_1_4.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_1_4_RESULTS)/6_final.def PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture_spares.toml PICTURE_OUT=$(LANE_BUILD)/sched_lane_1_4.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)

picture-top-1.4: final-top-1.4
	$(call stage,$(STAMPS)/picture-top-1.4,$(STAMPS)/final-top-1.4 flow/common/picture.py $(TOP_FLOW)/picture_spares.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_1_4.png,\
	  PICTURE_LEFS="$(TOP_1_4_LEFS)" PICTURE_DEF=$(TOP_1_4_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture_spares.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_1_4.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
