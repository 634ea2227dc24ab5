# Scan chains of the routed levels, and the project's checks on release 1.1

.PHONY: final-chains-lane final-chains-top final-chains-lane-eco scan-lane-eco scan-top-eco reset-x-eco \
	slvt-final-lane-eco check-floorplan-partition-eco clocks-lane-eco fault-database fault-gds netlist-cone-lane-eco

# Trace every chain of a routed database against the flow's chain table:
# $(1) results folder, $(2) chain table, $(3) config.mk, $(4) output folder
final_chains = mkdir -p $(CHECKS_DIR)/$(4) && \
	CHAINS_DB=$(1)/6_final.odb CHAINS_TABLE=$(2) CHAINS_CONFIG=$(3) \
	taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) flow/common/final_chains.tcl 2>&1 | tee $(CHECKS_DIR)/$(4)/final_chains.log

final-chains-lane:
	$(call final_chains,$(LANE_RESULTS),$(LANE_SCAN_REPORT),$(LANE_CONFIG),final_chains_lane)

# The top's stitch has no settings of its own. It puts the clk flops on
# chains 16 to 19 and the ring node on chain 20, under the partition's length
# limit, and passes the partitions' chains through.
TOP_CHAIN_GROUPS := clk:16,17,18,19 ring_clk:20
TOP_CHAIN_MAX_LENGTH = $(shell sed -nE 's/^export SCAN_MAX_LENGTH = ([0-9]+)$$/\1/p' $(LANE_CONFIG))
TOP_CHAIN_BLOCKS := u_lane0:0 u_lane1:4 u_lane2:8 u_lane3:12
TOP_SYNCHRONIZERS := u_core_reset u_ring_reset u_ring_reset_core u_ring_port.u_request_sync \
	u_ring_node.u_acknowledge_sync

# The ECO leaves the top's database as released, so this serves release 1.1 too.
final-chains-top: export CHAINS_GROUPS = $(TOP_CHAIN_GROUPS)
final-chains-top: export CHAINS_MAX_LENGTH = $(TOP_CHAIN_MAX_LENGTH)
final-chains-top: export CHAINS_BLOCKS = $(TOP_CHAIN_BLOCKS)
final-chains-top: export CHAINS_SYNCHRONIZERS = $(TOP_SYNCHRONIZERS)
final-chains-top:
	$(call final_chains,$(TOP_RESULTS),$(TOP_SCAN_REPORT),$(TOP_CONFIG),final_chains_top)

# ECO partition database
# Set LANE_ECO_CHECK_RESULTS=$(LANE_RESULTS) to run the ECO's checks on the
# release 1.0 partition.
LANE_ECO_CHECK_RESULTS ?= $(LANE_ECO_RESULTS)

# The ECO adds no flop and keeps the chains in order, so the release's chain
# table must hold for its database too.
LANE_ECO_SCAN_REPORT ?= $(LANE_SCAN_REPORT)

final-chains-lane-eco:
	$(call final_chains,$(LANE_ECO_CHECK_RESULTS),$(LANE_ECO_SCAN_REPORT),$(LANE_CONFIG),final_chains_lane_eco)

# the release's checks with the ECO partition's netlist and parasitics
LANE_ECO_CHECKS := scan-lane-eco scan-top-eco slvt-final-lane-eco clocks-lane-eco
$(LANE_ECO_CHECKS): LANE_FINAL_NETLIST = $(LANE_ECO_CHECK_RESULTS)/6_final.v
$(LANE_ECO_CHECKS): LANE_FINAL_SPEF = $(LANE_ECO_CHECK_RESULTS)/6_final.spef

# shift through every chain, with the patched copy's memory models
scan-lane-eco: $(CELL_MODELS) eco-sources
	SCAN_TOP=sched_lane SCAN_NETLISTS=$(LANE_FINAL_NETLIST) SCAN_MODELS=$(ECO_SRC)/sim/macros/fakeregfile_64x64.sv \
	  SCAN_TABLES="0:$(LANE_ECO_SCAN_REPORT)" SCAN_PORT_COUNT=$(LANE_SCAN_PORTS) SCAN_OUT=$(CHECKS_DIR)/scan_lane_eco \
	  $(scan_run)

scan-top-eco: $(CELL_MODELS) eco-sources
	SCAN_TOP=hailar_sched SCAN_NETLISTS="$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	  SCAN_MODELS="$(ECO_SRC)/sim/macros/fakeram_256x64.sv $(ECO_SRC)/sim/macros/fakeregfile_64x64.sv" \
	  SCAN_TABLES="$(foreach port,0 4 8 12,$(port):$(LANE_ECO_SCAN_REPORT)) 0:$(TOP_SCAN_REPORT)" \
	  SCAN_PORT_COUNT=$(TOP_SCAN_PORTS) SCAN_RING_CLOCK=1 SCAN_OUT=$(CHECKS_DIR)/scan_top_eco \
	  $(scan_run)

# control outputs after reset, on the patched RTL in four states
RESET_X_ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hailar_sched_eco.json"))["files"]))') \
	$(ECO_SRC)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/sim/macros/fakeram_256x64.sv \
	$(ECO_SRC)/sim/macros/fakeregfile_64x64.sv tests/reset_x_tb.sv
reset-x-eco: eco-sources
	@rm -rf $(CHECKS_DIR)/reset_x_eco
	SIM_CMD="$(SIM_CMD)" SIM_TOP=reset_x_tb SIM_FILES="$(RESET_X_ECO_FILES)" SIM_LOG=$(CHECKS_DIR)/reset_x_eco/reset_x.log \
	  taskset -c $(SIGNOFF_CPUS) tools/simulate.sh
	@grep -q '^reset_x: PASS' $(CHECKS_DIR)/reset_x_eco/reset_x.log || { echo "reset_x: no pass line in the log"; exit 1; }

slvt-final-lane-eco:
	flow/common/vt_share.sh $(LANE_FINAL_NETLIST) 25

# The floorplan check reads a placed database, and the ECO has only a routed
# one. Its fill and decap cells are taken out of a copy first, so that the
# utilization counts the placed cells, the tree's and repair's buffers and the
# ECO's own cells.
LANE_ECO_UNFILLED := $(CHECKS_DIR)/check_floorplan_partition_eco/6_final_unfilled.odb
check-floorplan-partition-eco:
	@test -f $(LANE_ECO_CHECK_RESULTS)/6_final.odb || \
	  { echo "check_floorplan: FAIL, no ECO database $(LANE_ECO_CHECK_RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(dir $(LANE_ECO_UNFILLED)) && rm -f $(LANE_ECO_UNFILLED)
	printf '%s\n' 'read_db $(LANE_ECO_CHECK_RESULTS)/6_final.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $$inst } }' \
	  'write_db $(LANE_ECO_UNFILLED)' | taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) /dev/stdin
	CHECK_LEVEL=partition CHECK_DB=$(LANE_ECO_UNFILLED) CHECK_CONFIG=$(LANE_CONFIG) \
	  taskset -c $(LANE_CPUS) $(PNR_TCL_CMD) flow/check_floorplan.tcl

clocks-lane-eco:
	@failed=0; export FLAT_OUT=$(CHECKS_DIR)/clocks_lane_eco CLOCK_LEVEL_PCT=$(CLOCK_LEVEL_PCT); \
	$(call flat_lane,func,SS,$(FLAT_SLOW_LIBS)) $(call flat_script,clock_tree) \
	$(call flat_lane,func,FF,$(FLAT_FAST_LIBS)) $(call flat_script,clock_tree) \
	exit $$failed

# Plant a fault of tests/faults in a copy's routed database: FAULT_SCRIPT
# edits FAULT_DB in place.
fault-database:
	@test -f "$(FAULT_SCRIPT)" && test -f "$(FAULT_DB)" || { echo "fault-database: no FAULT_SCRIPT or FAULT_DB"; exit 1; }
	FAULT_DB=$(FAULT_DB) FAULT_FLOP="$(FAULT_FLOP)" taskset -c $(SIGNOFF_CPUS) $(PNR_TCL_CMD) $(FAULT_SCRIPT)

# move one cell of the top in a GDS, for the fault of the GDS comparison
fault-gds:
	@test -f "$(FAULT_GDS)" || { echo "fault-gds: no FAULT_GDS"; exit 1; }
	$(PYTHON_EXE) tests/faults/move_gds_instance.py $(FAULT_GDS) hailar_sched sched_lane

# The ECO netlist may differ from the release's only in the cone of the
# moved pins, besides the added and repair cells.
netlist-cone-lane-eco:
	@mkdir -p $(CHECKS_DIR)/netlist_cone
	$(PYTHON_EXE) flow/common/netlist_cone.py $(LANE_RESULTS)/6_final.v $(LANE_ECO_CHECK_RESULTS)/6_final.v \
	  $(CHECKS_DIR)/netlist_cone 2>&1 | tee $(CHECKS_DIR)/netlist_cone/netlist_cone.log
