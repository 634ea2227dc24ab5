# Release 1.1: the read port ECO on the released partition

.PHONY: eco-sources synth-lane-eco eco-logic-lane eco-lane picture-lane-eco

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
# the read-port patches of release 1.1; later releases patch this copy again
ECO_PATCHES := eco/read_port_bench.patch eco/read_port_rtl.patch

# patched copy of the sources
# The released RTL and testbench stay as they are, so that make still builds
# the release 1.0 databases from them.
ECO_COPIED := rtl tb sim
eco-sources:
	$(call stage,$(STAMPS)/eco-sources,$(ECO_COPIED) $(ECO_PATCHES) -- $(ECO_SRC)/rtl/lane_instruction_buffer.sv,\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# synthesis of the patched partition, the reference of the ECO's equivalence
LANE_ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(LANE_SOURCES))
LANE_ECO_SYNTH := $(ECO_BUILD)/sched_lane/synth
LANE_ECO_NETLIST := $(LANE_ECO_SYNTH)/sched_lane.v
synth-lane-eco: platform eco-sources
	@mkdir -p $(LANE_ECO_SYNTH)
	$(call stage,$(STAMPS)/synth-lane-eco,$(LANE_ECO_SOURCES) constraints/sched_lane_func.sdc $(SYNTH_SCRIPT) \
	  flow/common/asap7.mk $(PLATFORM_STAMP) -- $(LANE_ECO_NETLIST),\
	  SYNTH_TOP=sched_lane SYNTH_SOURCES="$(LANE_ECO_SOURCES)" SYNTH_SDC=constraints/sched_lane_func.sdc \
	  SYNTH_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(foreach m,$(LANE_MACROS),$(call asap7_macro_lib,$(m),slow))" \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(LANE_ECO_SYNTH) \
	  taskset -c $(LANE_CPUS) $(SYNTH_CMD) 2>&1 | tee $(LANE_ECO_SYNTH).log)

# cells of the added refill path
LANE_ECO_LOGIC := $(ECO_BUILD)/sched_lane/logic
LANE_ECO_CELLS := $(LANE_ECO_LOGIC)/lane_refill_port.v
eco-logic-lane: platform
	@mkdir -p $(LANE_ECO_LOGIC)
	$(call stage,$(STAMPS)/eco-logic-lane,rtl/hailar_pkg.sv eco/lane_refill_port.sv constraints/lane_refill_port.sdc \
	  $(SYNTH_SCRIPT) flow/common/asap7.mk $(PLATFORM_STAMP) -- $(LANE_ECO_CELLS),\
	  SYNTH_TOP=lane_refill_port SYNTH_SOURCES="rtl/hailar_pkg.sv eco/lane_refill_port.sv" \
	  SYNTH_SDC=constraints/lane_refill_port.sdc SYNTH_LIBS="$(LANE_ECO_LOGIC_LIBS)" SYNTH_MACRO_LIBS=" " \
	  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_OUT_DIR=$(LANE_ECO_LOGIC) \
	  taskset -c $(LANE_CPUS) $(SYNTH_CMD) 2>&1 | tee $(LANE_ECO_LOGIC).log)

# The added cells use no SLVT, whose share the partition keeps small.
LANE_ECO_LOGIC_LIBS = $(foreach lib,$(ASAP7_SLOW_CELL_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

# the ECO on the released routed database, as the flow variant eco
LANE_ECO_RESULTS := $(LANE_BUILD)/results/asap7/sched_lane/eco
LANE_ECO_ORFS = $(LANE_ORFS) FLOW_VARIANT=eco

# Placement of the added cells: target density of their global placement,
# and sites kept free on each side of every added cell
export ECO_PLACE_DENSITY := 0.8
export ECO_CELL_PAD := 2

# setup margin of the ECO's repair, ps
export ECO_SETUP_MARGIN := 20

# buffer that the added logic reads each register through
export ECO_TAP_CELL := BUFx2_ASAP7_75t_R
eco-lane: final-lane eco-logic-lane
	@mkdir -p $(LANE_ECO_RESULTS)
	$(call stage,$(STAMPS)/eco-lane,$(STAMPS)/final-lane $(STAMPS)/eco-logic-lane $(LANE_CONFIG) \
	  flow/sched_lane/eco.tcl +density=$(ECO_PLACE_DENSITY) +pad=$(ECO_CELL_PAD) +tap=$(ECO_TAP_CELL) +setup=$(ECO_SETUP_MARGIN) -- $(LANE_ECO_RESULTS)/6_final.def $(LANE_ECO_RESULTS)/6_final.gds,\
	  rm -f $(LANE_ECO_RESULTS)/6_1_fill.odb && \
	  cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/5_route.sdc && \
	  cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc && \
	  ECO_START_VARIANT=base ECO_CELLS=$(abspath $(LANE_ECO_CELLS)) \
	    $(LANE_ECO_ORFS) RUN_SCRIPT=$(abspath flow/sched_lane/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run && \
	  test -f $(LANE_ECO_RESULTS)/6_1_fill.odb && \
	  $(LANE_ECO_ORFS) do-6_final.sdc do-6_report do-gds)

# picture of the ECO partition, the added cells in a color of their own
picture-lane-eco: eco-lane
	$(call stage,$(STAMPS)/picture-lane-eco,$(STAMPS)/eco-lane flow/common/picture.py flow/sched_lane/picture_eco.toml \
	  +resolution=$(LANE_PICTURE_RESOLUTION) -- $(ECO_BUILD)/sched_lane/sched_lane_eco.png,\
	  PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_ECO_RESULTS)/6_final.def PICTURE_RESOLUTION=$(LANE_PICTURE_RESOLUTION) \
	  PICTURE_SETTINGS=flow/sched_lane/picture_eco.toml PICTURE_OUT=$(ECO_BUILD)/sched_lane/sched_lane_eco.png \
	  taskset -c $(LANE_CPUS) $(PYTHON_EXE) flow/common/picture.py)
