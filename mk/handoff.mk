# Hand-off views of both levels

.PHONY: handoff handoff-views handoff-readback

# Sources of the views, release 1.0's by default
# handoff_eco.mk sets them on the command line of a separate make, which then
# writes to separate folders and stamps.
HANDOFF_NAME ?= handoff
HANDOFF_TITLE ?= Hailar-SCHED hand-off
HANDOFF_AFTER ?= final-lane final-top
HANDOFF_MAKEFILES ?= mk/handoff.mk
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_STORE_MACRO ?= fakeram_256x64
HANDOFF_PLATFORM ?= $(PLATFORM_COPY)
HANDOFF_ROUTED_LANE_LEF ?= $(TOP_LANE_LEF)

# constraints of a level $(1) in mode $(2), by the grade's tag, such as _950
# A derivative top keeps the grade's partition, so the partition has a tag of
# its own.
HANDOFF_SDC_TAG ?=
HANDOFF_LANE_SDC_TAG ?= $(HANDOFF_SDC_TAG)
handoff_sdc_tag_sched_lane = $(HANDOFF_LANE_SDC_TAG)
handoff_sdc_tag_hailar_sched = $(HANDOFF_SDC_TAG)
handoff_source_sdc = constraints/$(1)$(handoff_sdc_tag_$(1))_$(2).sdc

HANDOFF := $(BUILD)/$(HANDOFF_NAME)
HANDOFF_WORK := $(BUILD)/$(HANDOFF_NAME)_work
HANDOFF_CPUS ?= $(TOP_CPUS)
HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) $(PNR_TCL_CMD)
KLAYOUT ?= klayout
comma := ,
space := $(subst ,, )

HANDOFF_LEVELS := sched_lane hailar_sched
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

# Port slacks of a level's Liberty and of its flat netlist may differ by this
# much, in ps, and so may their offsets from sign-off's slacks differ from the
# expected ones. The views of the routed layouts came out within 4.1 ps of the
# flat slacks, and a view of the other corner misses by up to 200 ps.
HANDOFF_TOLERANCE_PS := 10

# libraries of a corner: $(1) ss or ff, from the hand-off's platform copy
handoff_corner_name = $(if $(filter ss,$(1)),SS,FF)
handoff_platform_files = $(subst $(PLATFORM_COPY)/,$(HANDOFF_PLATFORM)/,$(1))
handoff_cells = $(call handoff_platform_files,$(if $(filter ss,$(1)),$(ASAP7_SLOW_CELL_LIBS),$(ASAP7_FAST_CELL_LIBS)))
handoff_macro = $(call handoff_platform_files,$(call asap7_macro_lib,$(1),$(if $(filter ss,$(2)),slow,fast)))
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# what each level's views hold
HANDOFF_RESULTS_sched_lane = $(HANDOFF_LANE_RESULTS)
HANDOFF_RESULTS_hailar_sched = $(HANDOFF_TOP_RESULTS)
HANDOFF_GDS_sched_lane = $(HANDOFF_LANE_RESULTS)/6_final.gds
HANDOFF_GDS_hailar_sched = $(HANDOFF_TOP_GDS)
HANDOFF_NETLISTS_sched_lane = $(HANDOFF_LANE_RESULTS)/6_final.v
HANDOFF_NETLISTS_hailar_sched = $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.v
handoff_view_libs_sched_lane = $(call handoff_cells,$(1)) $(call handoff_macro,fakeregfile_64x64,$(1))
handoff_view_libs_hailar_sched = $(call handoff_cells,$(1)) $(call handoff_macro,$(HANDOFF_STORE_MACRO),$(1)) \
	$(HANDOFF)/sched_lane_$(1).lib
HANDOFF_SUPPLY_sched_lane := M6
HANDOFF_SUPPLY_hailar_sched := M8 M9
HANDOFF_BLOCKED_sched_lane := M1 M2 M3 M4 M5 M6
HANDOFF_BLOCKED_hailar_sched := M1 M2 M3 M4 M5 M6 M7
HANDOFF_CLOCKS_sched_lane := clk
HANDOFF_CLOCKS_hailar_sched := clk ring_clk
HANDOFF_INSTANCES_sched_lane :=
HANDOFF_INSTANCES_hailar_sched := $(TOP_INSTANCES)

# The resets are bounded by a max delay that ignores clock latency, which the
# Liberty's arcs carry, so their setup slacks are listed but not compared.
HANDOFF_UNCOMPARED_sched_lane :=
HANDOFF_UNCOMPARED_hailar_sched := rst_n ring_rst_n

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef \
	$(HANDOFF)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib \
	$(HANDOFF)/$(level)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc) \
	$(HANDOFF)/$(level)_pins.tsv)

# mean clock arrival at a level's registers: $(1) level, $(2) corner
handoff_arrivals = ARRIVAL_LEVEL=$(1) ARRIVAL_CORNER=$(2) ARRIVAL_LIBS="$(call handoff_view_libs_$(1),$(2))" \
	ARRIVAL_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb ARRIVAL_SDC=$(call handoff_source_sdc,$(1),func) \
	ARRIVAL_CLOCKS="$(HANDOFF_CLOCKS_$(1))" ARRIVAL_OUT=$(HANDOFF_WORK) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	$(HANDOFF_RUN) flow/handoff/clock_arrivals.tcl 2>&1 | tee $(HANDOFF_WORK)/arrivals_$(1)_$(2).log

# integration constraints: $(1) level, $(2) mode, and the read-back's
# reference with the budgets from the registers at the mean: $(1) level, $(2) corner
handoff_sdc_env = INTEGRATION_SDC_ARRIVALS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner).arrivals)" \
	INTEGRATION_SDC_ARRIVAL_SOURCE="6_final.odb, read by the hand-off of commit $$(git rev-parse --short HEAD)"
handoff_sdc = $(call handoff_sdc_env,$(1)) \
	INTEGRATION_SDC_SOURCE=$(call handoff_source_sdc,$(1),$(2)) INTEGRATION_SDC_TARGET=$(HANDOFF)/$(1)_$(2).sdc \
	$(HANDOFF_RUN) flow/handoff/integration_sdc.tcl 2>&1 | tee -a $(HANDOFF_WORK)/integration_sdc.log
handoff_reference_sdc = $(call handoff_sdc_env,$(1)) INTEGRATION_SDC_REFERENCE_CORNER=$(2) \
	INTEGRATION_SDC_SOURCE=$(call handoff_source_sdc,$(1),func) INTEGRATION_SDC_TARGET=$(HANDOFF_WORK)/$(1)_$(2)_reference.sdc \
	$(HANDOFF_RUN) flow/handoff/integration_sdc.tcl 2>&1 | tee -a $(HANDOFF_WORK)/integration_sdc.log

# Liberty and SPEF of a level at a corner, and its LEF at the slow one
# The constraints lose their driving cells, which the timing model would
# otherwise count into every arc, and the scan enable's case analysis, so
# that the model times that port too.
handoff_views = VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call handoff_view_libs_$(1),$(2))" \
	VIEWS_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb VIEWS_SDC=$(HANDOFF_WORK)/$(1)_model.sdc VIEWS_OUT=$(HANDOFF) \
	VIEWS_LEF=$(if $(filter ss,$(2)),1,0) \
	VIEWS_SUPPLY_LAYERS="$(if $(filter hailar_sched,$(1)),$(HANDOFF_SUPPLY_$(1)))" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	$(HANDOFF_RUN) flow/handoff/views.tcl 2>&1 | tee $(HANDOFF_WORK)/views_$(1)_$(2).log

handoff-views: $(HANDOFF_AFTER)
	$(call stage,$(STAMPS)/$(HANDOFF_NAME)-views,$(addprefix $(STAMPS)/,$(HANDOFF_AFTER)) $(HANDOFF_MAKEFILES) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_source_sdc,$(level),$(mode)))) \
	  flow/handoff/clock_arrivals.tcl flow/handoff/integration_sdc.tcl flow/handoff/views.tcl \
	  flow/common/pin_table.tcl -- $(HANDOFF_VIEWS),\
	  rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK) && \
	  $(foreach level,$(HANDOFF_LEVELS), \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arrivals,$(level),$(corner)) &&) \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode)) &&) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_reference_sdc,$(level),$(corner)) &&) \
	    grep -v -e '^set_driving_cell' -e '^set_case_analysis' \
	      $(HANDOFF)/$(level)_func.sdc >$(HANDOFF_WORK)/$(level)_model.sdc && \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(level),$(corner)) &&)) \
	  $(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_GDS_$(level)) $(HANDOFF)/$(level).gds && \
	    cat $(HANDOFF_NETLISTS_$(level)) >$(HANDOFF)/$(level).v &&) \
	  $(foreach level,$(HANDOFF_LEVELS),PIN_DB=$(HANDOFF_RESULTS_$(level))/6_final.odb \
	    PIN_TABLE=$(HANDOFF)/$(level)_pins.tsv $(HANDOFF_RUN) flow/common/pin_table.tcl &&) true)

# Flat port slacks of the hand-off netlist and SPEF: $(1) level, $(2) corner,
# $(3) mode. The mode reference reads the level's own functional constraints,
# with the budgets counted from the register that sign-off counts them from.
handoff_flat = FLAT_TOP=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_OUT=$(HANDOFF_WORK) \
	FLAT_LIBS="$(call handoff_cells,$(2)) $(call handoff_macro,fakeregfile_64x64,$(2)) \
	$(call handoff_macro,$(HANDOFF_STORE_MACRO),$(2))" FLAT_NETLIST=$(HANDOFF)/$(1).v FLAT_SPEF=$(HANDOFF)/$(1)_$(2).spef \
	FLAT_BLOCK_SPEF=$(HANDOFF)/sched_lane_$(2).spef FLAT_BLOCK_INSTANCES="$(HANDOFF_INSTANCES_$(1))" \
	FLAT_SDC=$(if $(filter reference,$(3)),$(HANDOFF_WORK)/$(1)_$(2)_reference.sdc,$(HANDOFF)/$(1)_$(3).sdc) \
	$(HANDOFF_RUN) flow/handoff/flat_slacks.tcl >$(HANDOFF_WORK)/flat_$(1)_$(2)_$(3).log 2>&1

# the level's LEF and Liberty with its netlist, timed against the flat run
handoff_view_timing = VIEW_TOP=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(HANDOFF_WORK) VIEW_NETLIST=$(HANDOFF)/$(1).v \
	VIEW_LEFS="$(HANDOFF_LEFS) $(HANDOFF)/$(1).lef" VIEW_LIBS="$(call handoff_cells,$(2)) $(HANDOFF)/$(1)_$(2).lib" \
	VIEW_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" VIEW_BLOCKED_LAYERS="$(HANDOFF_BLOCKED_$(1))" \
	VIEW_CLOCKS="$(HANDOFF_CLOCKS_$(1))" VIEW_UNCOMPARED="$(HANDOFF_UNCOMPARED_$(1))" \
	VIEW_SDC=$(HANDOFF)/$(1)_func.sdc VIEW_FLAT_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_func.slacks \
	VIEW_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) VIEW_REFERENCE_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_reference.slacks \
	VIEW_REFERENCE_CHECK=$(if $(filter ss,$(2)),setup,hold) VIEW_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(2).arrivals \
	$(HANDOFF_RUN) flow/handoff/view_timing.tcl >$(HANDOFF_WORK)/view_$(1)_$(2).log 2>&1

handoff_check_gds = $(KLAYOUT) -zz -rd block_gds=$(HANDOFF)/hailar_sched.gds -rd block_lef=$(HANDOFF)/hailar_sched.lef \
	-rd block_name=hailar_sched -rd partition_gds=$(HANDOFF)/sched_lane.gds -rd partition_lef=$(HANDOFF)/sched_lane.lef \
	-rd partition_name=sched_lane -rd partition_instances=$(words $(TOP_INSTANCES)) \
	-rd empty_allowed="$(HANDOFF_STORE_MACRO) fakeregfile_64x64" -rd report=$(HANDOFF_WORK)/gds.rpt \
	-r flow/handoff/check_gds.py >$(HANDOFF_WORK)/gds.log 2>&1

# MANIFEST row: $(1) file, $(2) view, $(3) source
handoff_row = printf '%-24s %-8s %s  %s\n' $(1) $(2) $$(sha256sum $(HANDOFF)/$(1) | cut -c1-16) "$(3)" >>$(HANDOFF)/MANIFEST;

handoff: handoff-views
	$(call stage,$(STAMPS)/$(HANDOFF_NAME),$(STAMPS)/$(HANDOFF_NAME)-views $(HANDOFF_MAKEFILES) flow/handoff/flat_slacks.tcl \
	  flow/handoff/view_timing.tcl flow/handoff/check_gds.py -- $(HANDOFF)/readback.rpt $(HANDOFF)/MANIFEST,\
	  $(MAKE) --no-print-directory handoff-readback)

# Each read-back runs even when one before it failed, so that the report is whole.
handoff-readback:
	@failed=0; rm -f $(HANDOFF)/readback.rpt $(HANDOFF)/MANIFEST $(HANDOFF_WORK)/*.rpt; \
	echo "handoff: reading back the views in $(HANDOFF)"; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES) reference, \
	  echo "handoff: flat timing of $(level) at $(corner) in $(mode)"; \
	  $(call handoff_flat,$(level),$(corner),$(mode)) || failed=1;))) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: LEF and Liberty of $(level) at $(corner)"; \
	  $(call handoff_view_timing,$(level),$(corner)) || failed=1;)) \
	echo "handoff: GDS of both levels"; \
	$(handoff_check_gds) || failed=1; \
	if diff -q <(tail -n +2 $(HANDOFF)/sched_lane.lef) <(tail -n +2 $(HANDOFF_ROUTED_LANE_LEF)) >/dev/null; then \
	  echo "ok   sched_lane LEF: the view that the top was placed and routed with"; \
	else \
	  failed=1; echo "FAIL sched_lane LEF: differs from $(HANDOFF_ROUTED_LANE_LEF), which the top was placed and routed with"; \
	fi >$(HANDOFF_WORK)/partition_lef.rpt; \
	{ echo "$(HANDOFF_TITLE) read-back, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "Port slacks are in ps. The views' slacks must lie within $(HANDOFF_TOLERANCE_PS) ps of the flat netlist's with its SPEF,"; \
	  echo "both timed against the hand-off constraints, whose budgets count from the clock at the pins. The runs"; \
	  echo "marked reference time the flat netlist against the level's own functional constraints, with the budgets"; \
	  echo "counted from the register that sign-off counts them from. Against those, the views' setup slacks at SS"; \
	  echo "and hold slacks at FF must differ by that register's clock derate, as each line gives it, within $(HANDOFF_TOLERANCE_PS) ps."; \
	  echo; \
	  echo "The views were written from these sources:"; \
	  $(foreach level,$(HANDOFF_LEVELS),printf '  %-13s %-9s %s\n' $(level) database $(HANDOFF_RESULTS_$(level))/6_final.odb \
	    $(level) GDS $(HANDOFF_GDS_$(level)) $(level) netlist "$(subst $(space), and ,$(strip $(HANDOFF_NETLISTS_$(level))))";) \
	  echo; \
	  cat $(HANDOFF_WORK)/gds.rpt $(HANDOFF_WORK)/partition_lef.rpt; \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	    cat $(foreach mode,$(HANDOFF_MODES) reference,$(HANDOFF_WORK)/$(level)_$(corner)_$(mode).flat.rpt) \
	      $(HANDOFF_WORK)/$(level)_$(corner).view.rpt;)) \
	  echo; \
	  if [ $$failed = 0 ] && ! grep -q '^FAIL' $(HANDOFF_WORK)/*.rpt; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; \
	} >$(HANDOFF)/readback.rpt 2>&1 || failed=1; \
	grep -q '^handoff: PASS' $(HANDOFF)/readback.rpt || failed=1; \
	{ echo "# $(HANDOFF_TITLE) views, commit $$(git rev-parse --short HEAD)"; \
	  printf '%-24s %-8s %-16s  %s\n' file view sha256 source; } >$(HANDOFF)/MANIFEST; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(call handoff_row,$(level).gds,GDS,$(HANDOFF_GDS_$(level))$(if $(filter hailar_sched,$(level)),$(comma) partitions merged$(comma) filler and decap cells,$(comma) filler and decap cells)) \
	  $(call handoff_row,$(level).lef,LEF,$(HANDOFF_RESULTS_$(level))/6_final.odb) \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_row,$(level)_$(corner).lib,Liberty,$(HANDOFF_RESULTS_$(level))/6_final.odb$(comma) extracted$(comma) at $(call handoff_corner_name,$(corner))$(if $(filter hailar_sched,$(level)),$(comma) partitions by sched_lane_$(corner).lib)) \
	    $(call handoff_row,$(level)_$(corner).spef,SPEF,$(HANDOFF_RESULTS_$(level))/6_final.odb$(comma) extracted in the $(call handoff_corner_name,$(corner)) session)) \
	  $(call handoff_row,$(level).v,netlist,$(subst $(space), and ,$(strip $(HANDOFF_NETLISTS_$(level))))) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(level)_$(mode).sdc,SDC,$(call handoff_source_sdc,$(level),$(mode))$(comma) budgets moved to the pins by the mean clock arrivals of 6_final.odb)) \
	  $(call handoff_row,$(level)_pins.tsv,pins,$(HANDOFF_RESULTS_$(level))/6_final.odb$(comma) placed pins)) \
	$(call handoff_row,readback.rpt,report,the read-back of the views above) \
	cat $(HANDOFF)/readback.rpt; \
	exit $$failed
