# Scheduler lane partition, 950 MHz grade: layout settings
# The release 1.2 settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# synthesis of the release 1.1 RTL at the grade's clock
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/sched_lane/synth_950/sched_lane.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/sched_lane_950_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# setup repair with slack to spare before and after routing
export SETUP_SLACK_MARGIN = 20
export ROUTE_SETUP_MARGIN = 20

# after routing: repair rounds, then recovery
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_rounds.tcl
export ROUTE_REPAIR_ROUNDS = 3

# Each chain starts and ends beside its scan ports, whose functional budgets
# leave the partition short paths.
export SCAN_ENDS_AT_PORTS = 1
export ROUTE_MEND_HOLD = 1
