# Hailar-SCHED top, release 1.2: layout settings
# The release 1.0 settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis and the partitions of release 1.2
LANE_ABSTRACT := $(PROJECT_ROOT)/build/flow/sched_lane/abstract_1_2
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_1_2/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/1_2/6_final.gds

# Hold is repaired once, on the routed database with extracted parasitics, as
# in the partition of release 1.2.
export HOLD_SLACK_MARGIN = -1000
export ROUTE_HOLD_MARGIN = 8

# Setup is repaired with slack to spare, 30 ps before routing and 35 ps on
# the routes, and the recovery stage keeps 30 ps. With no margin the netlist
# of the high-effort mapping came out of the routing repair at +1.5 ps, and
# with 20 ps kept the flat timing of the top with its partitions read +4 ps
# on the scan inputs' paths into the partitions (run record of release 1.2).
export SETUP_SLACK_MARGIN = 30
export ROUTE_SETUP_MARGIN = 35

# after routing: repair, then recover hold buffers and threshold voltage by
# slack
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_recover.tcl
export RECOVER_STAGE = 1
export RECOVER_SETUP_MARGIN = 30

# The top keeps the stock clock tree settings. Clusters of 64 sinks cut its
# clock network's workload power by a tenth, but the later and wider tree left
# 468 hold buffers after recovery against 402 (run record of release 1.2).

# Global placement without timing. Driven by timing, it kept the 4,257
# buffers of its own repair of the long crossbar and store nets; the repair
# after placement then places what slew, capacitance and length ask, and the
# top ends 22 um2 smaller with fewer hold buffers and setup still met (run
# record of release 1.2).
export GPL_TIMING_DRIVEN = 0
