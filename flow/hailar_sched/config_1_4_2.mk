# Hailar-SCHED top, release 1.4.2: layout settings
# Release 1.4's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_4.mk

# release 3.0.1's synthesis of the mended sources, which are release
# 1.4.1's with the mend's patches, and the partitions of release 1.4.1
LANE_ABSTRACT := $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/abstract
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_3_0_1/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds
export VIEW_SINKS = $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_slow.sinks \
  $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_fast.sinks

# release 1.4's layout constraints with scan enable's setup budget taken off
# (the constraints say why)
export TOP_BASE_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_1_4_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_1_4_2_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# The mended netlist's strip logic spread at release 1.4's density of 0.55
# put long wires on the top's own register paths (fan-outs of the return
# selects and the error flags' cone), which missed setup by 35 to 55 ps at
# sign-off. It is placed at 0.70, nearer release 3.0.1's 0.79, at which the
# same netlist kept +39 ps (run record of release 1.4.2).
export PLACE_DENSITY = 0.70

# spares: the lattice, less the clusters that another covers within one
# pitch, as in release 3.0.1, and a cluster beside every logic cell further
# than 12.5 um from a spare of each kind on the routed top, as in release 2.0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spares_3_0_1.tcl
export SPARE_PRUNE_REACH = 11
export SPARE_PATCH_REACH = 12.5

# one repair round under the flat timing's references, as in releases 2.0
# and 3.0
export TOP_BASE_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_3_0_mend.sdc
export FLAT_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_1_4_2_mend.sdc

# The repair after the tree and after routing stopped on the partitions' scan
# outputs, which the layout constraints time 30 ps harder than sign-off, and
# left the reachable ends unrepaired (run record of release 1.4.2). The
# router's repair settings of releases 2.0 and 3.0 repair the ends within
# reach when others cannot meet (see tools/).
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn_1_4_2.tcl
export ROUTER_SETTINGS_TCL = $(PROJECT_ROOT)/tools/router_settings_2_0.tcl
