# Release 1.2: both levels laid out again from the release 1.1 RTL

.PHONY: floorplan-lane-1.2 place-lane-1.2 cts-lane-1.2 route-lane-1.2 final-lane-1.2 lane-1.2

# the partition in the flow variant 1_2 of its build folder
LANE_1_2_CONFIG := flow/sched_lane/config_1_2.mk
LANE_1_2_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/1_2
LANE_1_2_REPORTS := $(LANE_BUILD)/reports/asap7/sched_lane/1_2
LANE_1_2_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LANE_1_2_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) FLOW_VARIANT=1_2 \
	NUM_CORES=$(NUM_CORES)

floorplan-lane-1.2: synth-lane-eco
	$(call stage,$(STAMPS)/floorplan-lane-1.2,$(LANE_ECO_NETLIST) $(LANE_CONFIG) $(LANE_1_2_CONFIG) \
	  constraints/sched_lane_flow.sdc flow/common/outline_fixed.tcl flow/sched_lane/macros.tcl \
	  flow/sched_lane/pdn.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) -- $(LANE_1_2_RESULTS)/2_floorplan.odb,\
	  $(LANE_1_2_ORFS) do-yosys do-1_synth do-floorplan)

place-lane-1.2: floorplan-lane-1.2
	$(call stage,$(STAMPS)/place-lane-1.2,$(STAMPS)/floorplan-lane-1.2 flow/common/pins_from_table.tcl \
	  flow/sched_lane/pins_released.tsv flow/common/scan_stitch.tcl \
	  -- $(LANE_1_2_RESULTS)/3_place.odb,\
	  $(LANE_1_2_ORFS) do-place)

cts-lane-1.2: place-lane-1.2
	$(call stage,$(STAMPS)/cts-lane-1.2,$(STAMPS)/place-lane-1.2 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(LANE_1_2_RESULTS)/4_cts.odb,\
	  $(LANE_1_2_ORFS) do-cts)

route-lane-1.2: cts-lane-1.2
	$(call stage,$(STAMPS)/route-lane-1.2,$(STAMPS)/cts-lane-1.2 flow/common/route_repair.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(LANE_1_2_RESULTS)/5_route.odb,\
	  $(LANE_1_2_ORFS) do-route)

final-lane-1.2: route-lane-1.2
	$(call stage,$(STAMPS)/final-lane-1.2,$(STAMPS)/route-lane-1.2 \
	  -- $(LANE_1_2_RESULTS)/6_final.def $(LANE_1_2_RESULTS)/6_final.gds,\
	  $(LANE_1_2_ORFS) do-finish do-gds)

lane-1.2: final-lane-1.2

# placed timing and equivalence of the placed netlist to the release 1.1 RTL
.PHONY: timing-lane-1.2 equiv-lane-1.2 check-floorplan-placed-1.2
LANE_1_2_TIMING := $(LANE_BUILD)/timing_1_2
timing-lane-1.2: place-lane-1.2
	@mkdir -p $(LANE_1_2_TIMING)
	$(call stage,$(STAMPS)/timing-lane-1.2,$(STAMPS)/place-lane-1.2 flow/common/report_timing.tcl \
	  constraints/sched_lane_func.sdc -- $(LANE_1_2_TIMING)/placed_func.summary,\
	  REPORT_LIBS="$(LANE_SLOW_LIBS)" REPORT_DB=$(LANE_1_2_RESULTS)/3_place.odb REPORT_SDC=constraints/sched_lane_func.sdc \
	  REPORT_OUT=$(LANE_1_2_TIMING) REPORT_NAME=placed_func REPORT_PROPAGATED=0 PLATFORM_DIR=$(PLATFORM_COPY) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/report_timing.tcl 2>&1 | tee $(LANE_1_2_TIMING)/placed_func.log)

equiv-lane-1.2: timing-lane-1.2 synth-lane-eco
	$(call stage,$(STAMPS)/equiv-lane-1.2,$(LANE_1_2_TIMING)/placed_func.v $(LANE_ECO_SOURCES) $(EQUIV_SCRIPT) \
	  -- $(LANE_BUILD)/equivalence_1_2/$(EQUIV_REPORT),\
	  EQ_TOP=sched_lane EQ_SOURCES="$(LANE_ECO_SOURCES)" EQ_NETLIST=$(LANE_1_2_TIMING)/placed_func.v \
	  EQ_LIBS="$(ASAP7_SLOW_CELL_LIBS)" EQ_MACRO_LIBS="$(call asap7_macro_lib,fakeregfile_64x64,slow)" \
	  EQ_STAGES=$(LANE_ECO_SYNTH)/stages EQ_CLOCKS=clk EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out \
	  EQ_IGNORED_CELLS="TAPCELL*" \
	  taskset -c $(LANE_CPUS) $(EQUIV_CMD) $(LANE_BUILD)/equivalence_1_2 2>&1 | tee $(LANE_BUILD)/equivalence_1_2.log)

# floorplan and scan targets of the placed partition; the floorplan settings
# are release 1.0's, which the release 1.2 settings keep
check-floorplan-placed-1.2:
	@test -f $(LANE_1_2_RESULTS)/3_place.odb || \
	  { echo "check_floorplan: FAIL, no placed database $(LANE_1_2_RESULTS)/3_place.odb"; exit 1; }
	CHECK_LEVEL=partition CHECK_DB=$(LANE_1_2_RESULTS)/3_place.odb CHECK_CONFIG=$(LANE_CONFIG) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

# Table of the released partition's pins, which release 1.2 places its pins
# by. Run it only to renew the committed table from release 1.1.1's layout.
.PHONY: pin-table-released
pin-table-released: eco-lane
	PIN_DB=$(LANE_ECO_RESULTS)/6_final.odb PIN_TABLE=$(LANE_BUILD)/pins_released.tsv \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/pin_table.tcl
	{ echo "# Signal pins of the release 1.1.1 partition, written by flow/common/pin_table.tcl from its routed database (make pin-table-released)"; \
	  cat $(LANE_BUILD)/pins_released.tsv; } > flow/sched_lane/pins_released.tsv

# views of the release 1.2 partition for its top, a session per corner
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc.
.PHONY: abstract-lane-1.2 synth-top-1.2 floorplan-top-1.2 place-top-1.2 cts-top-1.2 route-top-1.2 \
	final-top-1.2 top-1.2
LANE_1_2_ABSTRACT := $(LANE_BUILD)/abstract_1_2
LANE_1_2_VIEWS := $(LANE_1_2_ABSTRACT)/sched_lane.lef \
	$(foreach corner,slow fast typical,$(LANE_1_2_ABSTRACT)/sched_lane_$(corner).lib)
lane_1_2_abstract = ABSTRACT_TOP=sched_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
	ABSTRACT_DB=$(LANE_1_2_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE_1_2_ABSTRACT)/sched_lane.sdc \
	ABSTRACT_OUT=$(LANE_1_2_ABSTRACT) ABSTRACT_LEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ABSTRACT_PROPAGATED=1 ABSTRACT_EXTRACT=1 \
	taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/common/abstract.tcl 2>&1 | tee $(LANE_1_2_ABSTRACT)/$(1).log

abstract-lane-1.2: final-lane-1.2
	@mkdir -p $(LANE_1_2_ABSTRACT)
	$(call stage,$(STAMPS)/abstract-lane-1.2,$(STAMPS)/final-lane-1.2 constraints/sched_lane_func.sdc \
	  flow/common/abstract.tcl -- $(LANE_1_2_VIEWS),\
	  grep -v '^set_driving_cell' constraints/sched_lane_func.sdc >$(LANE_1_2_ABSTRACT)/sched_lane.sdc && \
	  $(call lane_1_2_abstract,slow,$(LANE_SLOW_LIBS),1) && \
	  $(call lane_1_2_abstract,fast,$(LANE_FAST_LIBS),0) && \
	  $(call lane_1_2_abstract,typical,$(LANE_TYPICAL_LIBS),0))

# the top in the flow variant 1_2 of its build folder, synthesized with the
# release 1.2 partition's views
# The top maps at high effort, which took 1,167 cells and 30 um2 out of its
# placed logic for the same timing (run record of release 1.2).
TOP_1_2_SYNTH_EFFORT := high
TOP_1_2_CONFIG := $(TOP_FLOW)/config_1_2.mk
TOP_1_2_SYNTH := $(TOP_BUILD)/synth_1_2
TOP_1_2_NETLIST := $(TOP_1_2_SYNTH)/hailar_sched.v
TOP_1_2_RESULTS := $(TOP_BUILD)/results/asap7/hailar_sched/1_2
TOP_1_2_REPORTS := $(TOP_BUILD)/reports/asap7/hailar_sched/1_2
TOP_1_2_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_1_2_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=1_2 \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ASAP7_DONT_USE)"

synth-top-1.2: platform abstract-lane-1.2
	@mkdir -p $(TOP_1_2_SYNTH)
	$(call stage,$(STAMPS)/synth-top-1.2,$(TOP_SOURCES) constraints/hailar_sched_func.sdc $(TOP_SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) $(LANE_1_2_ABSTRACT)/sched_lane_slow.lib +effort=$(TOP_1_2_SYNTH_EFFORT) \
	  -- $(TOP_1_2_NETLIST),\
	  SYNTH_TOP=hailar_sched SYNTH_EFFORT=$(TOP_1_2_SYNTH_EFFORT) SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=constraints/hailar_sched_func.sdc \
	  SYNTH_LIBS="$(TOP_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(call asap7_macro_lib,$(m),slow)) $(LANE_1_2_ABSTRACT)/sched_lane_slow.lib" \
	  SYNTH_BLACKBOXES= SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(TOP_1_2_SYNTH) \
	  taskset -c $(TOP_CPUS) $(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_1_2_SYNTH).log)

floorplan-top-1.2: synth-top-1.2
	@mkdir -p $(TOP_1_2_RESULTS)
	$(call stage,$(STAMPS)/floorplan-top-1.2,$(TOP_1_2_NETLIST) $(TOP_CONFIG) $(TOP_1_2_CONFIG) $(TOP_SDC) \
	  $(LANE_1_2_ABSTRACT)/sched_lane.lef $(LANE_1_2_ABSTRACT)/sched_lane_slow.lib $(TOP_FLOW)/outline.tcl \
	  $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/pin_order.tsv flow/common/pin_order.tcl $(TOP_FLOW)/supply_points.tcl \
	  $(TOP_FLOW)/return_registers.tcl flow/common/scan_swap.tcl $(PLATFORM_STAMP) \
	  -- $(TOP_1_2_RESULTS)/2_floorplan.odb,\
	  cp $(TOP_1_2_NETLIST) $(TOP_1_2_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_1_2_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_1_2_ORFS) do-1_synth do-floorplan)

place-top-1.2: floorplan-top-1.2
	$(call stage,$(STAMPS)/place-top-1.2,$(STAMPS)/floorplan-top-1.2 $(TOP_FLOW)/scan_stitch.tcl \
	  -- $(TOP_1_2_RESULTS)/3_place.odb $(TOP_1_2_RESULTS)/3_place.def,\
	  $(TOP_1_2_ORFS) do-place && \
	  TOP_STEM=$(abspath $(TOP_1_2_RESULTS))/3_place taskset -c $(TOP_CPUS) $(PNR_TCL_CMD) $(TOP_FLOW)/write_def.tcl)

cts-top-1.2: place-top-1.2
	$(call stage,$(STAMPS)/cts-top-1.2,$(STAMPS)/place-top-1.2 flow/common/post_cts.tcl \
	  flow/common/scan_restitch.tcl -- $(TOP_1_2_RESULTS)/4_cts.odb,\
	  $(TOP_1_2_ORFS) do-cts)

route-top-1.2: cts-top-1.2
	$(call stage,$(STAMPS)/route-top-1.2,$(STAMPS)/cts-top-1.2 flow/common/route_repair.tcl \
	  flow/common/route_recover.tcl flow/common/recover.tcl -- $(TOP_1_2_RESULTS)/5_route.odb,\
	  $(TOP_1_2_ORFS) do-route)

final-top-1.2: route-top-1.2
	$(call stage,$(STAMPS)/final-top-1.2,$(STAMPS)/route-top-1.2 $(LANE_1_2_RESULTS)/6_final.gds \
	  -- $(TOP_1_2_RESULTS)/6_final.def $(TOP_1_2_RESULTS)/6_final.gds,\
	  $(TOP_1_2_ORFS) do-finish do-gds)

top-1.2: final-top-1.2

# pictures of the routed release 1.2 levels
.PHONY: picture-lane-1.2 picture-top-1.2
TOP_1_2_LEFS = $(filter-out $(TOP_LANE_LEF),$(TOP_LEFS)) $(LANE_1_2_ABSTRACT)/sched_lane.lef
picture-lane-1.2: final-lane-1.2
	$(call stage,$(STAMPS)/picture-lane-1.2,$(STAMPS)/final-lane-1.2 flow/common/picture.py flow/sched_lane/picture.toml \
	  +resolution=$(LANE_PICTURE_RESOLUTION) -- $(LANE_BUILD)/sched_lane_1_2.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_1_2_RESULTS)/6_final.def PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture.toml PICTURE_OUT=$(LANE_BUILD)/sched_lane_1_2.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)

picture-top-1.2: final-top-1.2
	$(call stage,$(STAMPS)/picture-top-1.2,$(STAMPS)/final-top-1.2 flow/common/picture.py $(TOP_FLOW)/picture.toml \
	  +resolution=$(TOP_PICTURE_RESOLUTION) -- $(TOP_BUILD)/hailar_sched_1_2.png,\
	  PICTURE_LEFS="$(TOP_1_2_LEFS)" PICTURE_DEF=$(TOP_1_2_RESULTS)/6_final.def PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=$(TOP_FLOW)/picture.toml PICTURE_OUT=$(TOP_BUILD)/hailar_sched_1_2.png \
	  taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/common/picture.py)
