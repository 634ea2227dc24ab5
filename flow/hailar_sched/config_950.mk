# Hailar-SCHED top, 950 MHz grade: layout settings
# The release 1.2 settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# synthesis and the grade's partitions
LANE_ABSTRACT := $(PROJECT_ROOT)/build/flow/sched_lane/abstract_950
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_950/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/950/6_final.gds
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_950_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# every threshold voltage, SLVT included, in synthesis and repair
export ASAP7_USE_VT = RVT LVT SLVT

# global placement driven by timing
export GPL_TIMING_DRIVEN = 1

# Setup is repaired before routing with the slack that the routes took away:
# the repair after the tree reached +33 ps on placement estimates, and the
# extracted routes read -53 ps before their own repair.
export SETUP_SLACK_MARGIN = 90

# The partition's clock latency behind its views, for the flow constraints'
# port budgets
export VIEW_ARRIVAL_TCL = $(COMMON_FLOW_DIR)/view_arrival.tcl
export VIEW_SINKS = $(LANE_ABSTRACT)/sched_lane_slow.sinks $(LANE_ABSTRACT)/sched_lane_fast.sinks

# after routing: repair rounds, then recovery
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_rounds.tcl
export ROUTE_REPAIR_ROUNDS = 3
export ROUTE_MEND_HOLD = 1
