# Release 1.3: the 950 MHz grade of both levels, from the release 1.1 RTL

.PHONY: synth-lane-950 floorplan-lane-950 place-lane-950 cts-lane-950 route-lane-950 final-lane-950 lane-950

# synthesis of the release 1.1 RTL at the grade's clock
LANE_950_SYNTH := $(LANE_BUILD)/synth_950
LANE_950_NETLIST := $(LANE_950_SYNTH)/sched_lane.v
LANE_950_SDC := constraints/sched_lane_950_func.sdc
synth-lane-950: platform eco-sources
	@mkdir -p $(LANE_950_SYNTH)
	$(call stage,$(STAMPS)/synth-lane-950,$(LANE_ECO_SOURCES) $(LANE_950_SDC) $(SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) -- $(LANE_950_NETLIST),\
	  SYNTH_TOP=sched_lane SYNTH_SOURCES="$(LANE_ECO_SOURCES)" SYNTH_SDC=$(LANE_950_SDC) \
	  SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(LANE_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(LANE_950_SYNTH) \
	  taskset -c $(LANE_CPUS) $(SYNTH_CMD) 2>&1 | tee $(LANE_950_SYNTH).log)

# the partition in the flow variant 950 of its build folder
LANE_950_CONFIG := flow/sched_lane/config_950.mk
LANE_950_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/950
LANE_950_REPORTS := $(LANE_BUILD)/reports/asap7/sched_lane/950
LANE_950_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LANE_950_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) FLOW_VARIANT=950 \
	NUM_CORES=$(NUM_CORES)

floorplan-lane-950: synth-lane-950
	$(call stage,$(STAMPS)/floorplan-lane-950,$(LANE_950_NETLIST) $(LANE_CONFIG) $(LANE_1_2_CONFIG) $(LANE_950_CONFIG) \
	  constraints/sched_lane_950_flow.sdc flow/common/outline_fixed.tcl flow/sched_lane/macros.tcl \
	  flow/sched_lane/pdn.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) -- $(LANE_950_RESULTS)/2_floorplan.odb,\
	  $(LANE_950_ORFS) do-yosys do-1_synth do-floorplan)

place-lane-950: floorplan-lane-950
	$(call stage,$(STAMPS)/place-lane-950,$(STAMPS)/floorplan-lane-950 flow/common/pins_from_table.tcl \
	  flow/sched_lane/pins_released.tsv flow/common/scan_stitch.tcl \
	  -- $(LANE_950_RESULTS)/3_place.odb,\
	  $(LANE_950_ORFS) do-place)

cts-lane-950: place-lane-950
	$(call stage,$(STAMPS)/cts-lane-950,$(STAMPS)/place-lane-950 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(LANE_950_RESULTS)/4_cts.odb,\
	  $(LANE_950_ORFS) do-cts)

route-lane-950: cts-lane-950
	$(call stage,$(STAMPS)/route-lane-950,$(STAMPS)/cts-lane-950 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(LANE_950_RESULTS)/5_route.odb,\
	  $(LANE_950_ORFS) do-route)

final-lane-950: route-lane-950
	$(call stage,$(STAMPS)/final-lane-950,$(STAMPS)/route-lane-950 \
	  -- $(LANE_950_RESULTS)/6_final.def $(LANE_950_RESULTS)/6_final.gds,\
	  $(LANE_950_ORFS) do-finish do-gds)

lane-950: final-lane-950

# placed timing and equivalence of the placed netlist to the release 1.1 RTL
.PHONY: timing-lane-950 equiv-lane-950 check-floorplan-placed-950
LANE_950_TIMING := $(LANE_BUILD)/timing_950
timing-lane-950: place-lane-950
	@mkdir -p $(LANE_950_TIMING)
	$(call stage,$(STAMPS)/timing-lane-950,$(STAMPS)/place-lane-950 flow/common/report_timing.tcl \
	  $(LANE_950_SDC) -- $(LANE_950_TIMING)/placed_func.summary,\
	  REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DB=$(LANE_950_RESULTS)/3_place.odb REPORT_SDC=$(LANE_950_SDC) \
	  REPORT_OUT=$(LANE_950_TIMING) REPORT_NAME=placed_func REPORT_PROPAGATED=0 PLATFORM_DIR=$(PLATFORM_COPY) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/report_timing.tcl 2>&1 | tee $(LANE_950_TIMING)/placed_func.log)

equiv-lane-950: timing-lane-950 synth-lane-950
	$(call stage,$(STAMPS)/equiv-lane-950,$(LANE_950_TIMING)/placed_func.v $(LANE_ECO_SOURCES) $(EQUIV_SCRIPT) \
	  -- $(LANE_BUILD)/equivalence_950/$(EQUIV_REPORT),\
	  EQ_TOP=sched_lane EQ_SOURCES="$(LANE_ECO_SOURCES)" EQ_NETLIST=$(LANE_950_TIMING)/placed_func.v \
	  EQ_LIBS="$(ASAP7_SLOW_CELL_LIBS)" EQ_MACRO_LIBS="$(call asap7_macro_lib,fakeregfile_64x64,slow)" \
	  EQ_STAGES=$(LANE_950_SYNTH)/stages EQ_CLOCKS=clk EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out \
	  EQ_IGNORED_CELLS="TAPCELL*" \
	  taskset -c $(LANE_CPUS) $(EQUIV_CMD) $(LANE_BUILD)/equivalence_950 2>&1 | tee $(LANE_BUILD)/equivalence_950.log)

# floorplan and scan targets of the placed partition, with the release 1.0
# floorplan settings that the grade keeps
check-floorplan-placed-950:
	@test -f $(LANE_950_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_950_RESULTS)/3_place.odb"; exit 1; }
	CHECK_LEVEL=partition CHECK_DB=$(LANE_950_RESULTS)/3_place.odb CHECK_CONFIG=$(LANE_CONFIG) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# views of the grade's partition for its top, a session per corner
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc.
.PHONY: abstract-lane-950 synth-top-950 floorplan-top-950 place-top-950 cts-top-950 route-top-950 \
	final-top-950 top-950
LANE_950_ABSTRACT := $(LANE_BUILD)/abstract_950
LANE_950_VIEWS := $(LANE_950_ABSTRACT)/sched_lane.lef \
	$(foreach corner,slow fast typical,$(LANE_950_ABSTRACT)/sched_lane_$(corner).lib) \
	$(foreach corner,slow fast typical,$(LANE_950_ABSTRACT)/sched_lane_$(corner).sinks)
lane_950_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_950_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_950_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_950_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 ABSTRACT_SINKS=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_950_ABSTRACT)/$(1).log

abstract-lane-950: final-lane-950
	@mkdir -p $(LANE_950_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane-950,$(STAMPS)/final-lane-950 $(LANE_950_SDC) \
	  flow/common/abstract.tcl -- $(LANE_950_VIEWS),\
	  grep -v '^set_driving_cell' $(LANE_950_SDC) >$(LANE_950_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_950_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_950_abstract,fast,$(LANE_FAST_LIBS),0) && \
	  $(call lane_950_abstract,typical,$(LANE_TYPICAL_LIBS),0))

# the top in the flow variant 950 of its build folder, synthesized at high
# effort with the grade partition's views
# The grade's top maps to every threshold voltage, SLVT included, which the
# 850 MHz releases left to the partitions.
TOP_950_SYNTH_EFFORT := high
TOP_950_CONFIG := $(TOP_FLOW)/config_950.mk
TOP_950_SDC := constraints/hailar_sched_950_func.sdc
TOP_950_SYNTH_SDC := constraints/hailar_sched_950_synth.sdc
TOP_950_FLOW_SDC := constraints/hailar_sched_950_flow.sdc
TOP_950_SYNTH := $(TOP_BUILD)/synth_950
TOP_950_NETLIST := $(TOP_950_SYNTH)/hailar_sched.v
TOP_950_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/950
TOP_950_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/950
TOP_950_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_950_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=950 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

synth-top-950: platform abstract-lane-950
	@mkdir -p $(TOP_950_SYNTH)
	$(call stage,$(STAMPS)/synth-top-950,$(TOP_SOURCES) $(TOP_950_SDC) $(TOP_950_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(LANE_950_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_950_SYNTH_EFFORT) +vts=$(subst $(eval) ,_,$(ASAP7_VTS)) \
	  -- $(TOP_950_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_950_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_950_SYNTH_SDC) \
	  SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(LANE_950_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_950_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_950_SYNTH).log)

floorplan-top-950: synth-top-950
	@mkdir -p $(TOP_950_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-950,$(TOP_950_NETLIST) $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_950_CONFIG) \
	  $(TOP_950_FLOW_SDC) $(LANE_950_ABSTRACT)/sched_lane.lef $(LANE_950_ABSTRACT)/sched_lane_slow.lib \
	  $(LANE_950_ABSTRACT)/sched_lane_slow.sinks $(LANE_950_ABSTRACT)/sched_lane_fast.sinks flow/common/view_arrival.tcl \
	  $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl $(TOP_FLOW)/supply_points.tcl \
	  $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_950_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_950_NETLIST) $(TOP_950_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_950_FLOW_SDC) $(TOP_950_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_950_ORFS) do-1_synth do-floorplan)

place-top-950: floorplan-top-950
	$(call stage,$(STAMPS)/place-top-950,$(STAMPS)/floorplan-top-950 $(TOP_FLOW)/scan_stitch.tcl \
	  -- $(TOP_950_RESULTS)/3_place.odb $(TOP_950_RESULTS)/3_place.def,\
	  $(TOP_950_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_950_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-950: place-top-950
	$(call stage,$(STAMPS)/cts-top-950,$(STAMPS)/place-top-950 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_950_RESULTS)/4_cts.odb,\
	  $(TOP_950_ORFS) do-cts)

route-top-950: cts-top-950
	$(call stage,$(STAMPS)/route-top-950,$(STAMPS)/cts-top-950 flow/common/route_repair.tcl flow/common/route_rounds.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_950_RESULTS)/5_route.odb,\
	  $(TOP_950_ORFS) do-route)

final-top-950: route-top-950
	$(call stage,$(STAMPS)/final-top-950,$(STAMPS)/route-top-950 $(LANE_950_RESULTS)/6_final.gds \
	  -- $(TOP_950_RESULTS)/6_final.def $(TOP_950_RESULTS)/6_final.gds,\
	  $(TOP_950_ORFS) do-finish do-gds)

top-950: final-top-950

# pictures of the grade's routed levels
.PHONY: picture-lane-950 picture-top-950
TOP_950_LEFS = $(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_950_ABSTRACT)/sched_lane.lef
picture-lane-950: final-lane-950
	$(call stage,$(STAMPS)/picture-lane-950,$(STAMPS)/final-lane-950 flow/common/picture.py flow/sched_lane/picture.toml \
	  +resolution=$(LANE_PICTURE_RESOLUTION) -- $(LANE_BUILD)/sched_lane_950.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_950_RESULTS)/6_final.def PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture.toml PICTURE_OUT=$(LANE_BUILD)/sched_lane_950.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)

picture-top-950: final-top-950
	$(call stage,$(STAMPS)/picture-top-950,$(STAMPS)/final-top-950 flow/common/picture.py $(TOP_FLOW)/picture.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_950.png,\
	  PICTURE_LEFS="$(TOP_950_LEFS)" PICTURE_DEF=$(TOP_950_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_950.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
