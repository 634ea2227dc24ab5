# Hailar-SCHED top, release 3.0: layout settings
# Release 1.4's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_4.mk

# synthesis and the partitions of release 1.4.1
LANE_ABSTRACT := $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/abstract
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_3_0/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds
export VIEW_SINKS = $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_slow.sinks \
  $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_fast.sinks

# floorplan: a lower outline, two store columns of four
# The outline is the largest on the row and site grids within the die's
# limits. The channel between the columns is their row halos: each of the
# west column's pins rises from M4 to M6 beside its own y, so it needs no M5
# track of its own. With 140 tracks (6.75 um) the strip kept 16.8 um and
# global routing left 5,943 edges over capacity, with the halos 244 (run
# record of release 3.0's layouts).
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline_3_0.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/macros_3_0.tcl
export TOP_DIE_WIDTH_MAX = 176.0
export TOP_DIE_HEIGHT_MAX = 300.0
export TOP_STORE_CHANNEL = 2.16
export TOP_STRIP_MIN = 12.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn_3_0.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn_3_0.tcl

# release 1.4's pins, read from its routed top, with its die, the
# partitions' y (u_lane0 to u_lane3) and the strip's x
export TOP_PIN_BOXES = $(TOP_FLOW_DIR)/pins_1_4.tsv
export TOP_1_4_DIE = 159.84 341.28
export TOP_1_4_LANE_Y = 254.88 177.12 99.36 21.6
export TOP_1_4_STRIP = 21.04 45.36

# The strip's logic may use the first 16 um of each partition channel, as in
# release 2.0. It is placed densely, because the rows north and south of the
# store would otherwise hold its cells thinly and each of their spare clusters
# would serve a few: at 0.56 the spares took 2.16% of the other cells'
# area against the rule's 2%, at 0.75 1.9% (run record of release 3.0's
# layouts).
export TOP_CHANNEL_LOGIC = 16.0
export PLACE_DENSITY = 0.75

# settings of the router's repair steps, release 2.0's (see tools/)
export ROUTER_SETTINGS_TCL = $(PROJECT_ROOT)/tools/router_settings_2_0.tcl

# spares: the lattice's count follows the placement, 46 clusters in release
# 3.0's layout, and the routed top gets a cluster beside every logic cell
# further than 12.5 um from a spare of each kind, as in release 2.0
export SPARE_MIN_CLUSTERS = 46
export SPARE_PATCH_REACH = 12.5

# constraints of the repair round against the flat timing's references
export FLAT_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_3_0_mend.sdc
