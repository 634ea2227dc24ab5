# Scheduler lane partition, release 1.2: layout settings
# The release 1.0 settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis: the release 1.1 RTL
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eco/sched_lane/synth/sched_lane.v

# floorplan: the released outline
export FIXED_DIE_AREA = 0 0 101.52 67.5
export FIXED_CORE_AREA = 1.08 1.08 100.44 66.42
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/outline_fixed.tcl

# pins: the released places, since the pin placer puts free pins where the
# placement leads it
export PINS_TABLE = $(LANE_FLOW_DIR)/pins_released.tsv
export PRE_IO_PLACEMENT_TCL = $(COMMON_FLOW_DIR)/pins_from_table.tcl

# Hold is repaired once, on the routed database with extracted parasitics.
# Release 1.1.1 repaired it after the tree, at global route and after routing,
# each on its own estimate, and the two estimates asked 20 to 40 ps more than
# the extracted timing on the input-port and macro paths (run record of the
# release 1.2 baseline). A margin far below zero leaves the first two repairs
# to setup alone.
export HOLD_SLACK_MARGIN = -1000
export ROUTE_HOLD_MARGIN = 8

# Clock tree: clusters of up to 64 sinks within 60 um, built of three buffer
# sizes. Against the stock settings this cut the clock network's workload
# power by a tenth at the same insertion delay (run record of release 1.2).
export CTS_ARGS = -sink_clustering_size 64 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# after routing: repair, then recover hold buffers and threshold voltage by
# slack, keeping 20 ps of setup slack in the flow's timing
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_recover.tcl
export RECOVER_STAGE = 1
export RECOVER_SETUP_MARGIN = 20

