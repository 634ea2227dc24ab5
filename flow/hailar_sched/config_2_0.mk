# Hailar-SCHED top, release 2.0: layout settings
# Release 1.4's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_4.mk

# platform copy without the 256x64 and 256x128 views
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform_2_0/asap7

# synthesis and the partitions of release 1.4.1
LANE_ABSTRACT := $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/abstract
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_2_0/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/1_4_1/6_final.gds
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_flow.sdc
export BLOCK_SDC = $(SDC_FILE)
export VIEW_SINKS = $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_slow.sinks \
  $(PROJECT_ROOT)/build/eco_1_4_1/sched_lane/sinks/sched_lane_fast.sinks

# corners, with the 256x32 store macros
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32_slow.lib \
  $(LANE_ABSTRACT)/sched_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32_fast.lib \
  $(LANE_ABSTRACT)/sched_lane_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32_slow.lib $(LANE_ABSTRACT)/sched_lane_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_ABSTRACT)/sched_lane.lef

# floorplan: release 1.4's outline and pins, two store columns
# The channel carries the west column's 75 pins a macro row up from M4 to
# M6 on 75 M5 tracks, 3.6 um. It is the two columns' row halos, so that
# the strip keeps every other micrometre for its buses (the specification's
# floorplan section of release 2.0).
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline_2_0.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/macros_2_0.tcl
export TOP_DIE_WIDTH = 159.84
export TOP_DIE_HEIGHT = 341.28
export TOP_STORE_CHANNEL = 4.32
export TOP_STRIP_MIN = 12.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn_2_0.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn_2_0.tcl
export TOP_PIN_BOXES = $(TOP_FLOW_DIR)/pins_1_4.tsv

# The strip is 4.4 um narrower than release 1.4's. Its logic may use the
# first 16 um of each partition channel and is placed a little denser:
# with 10 um and 0.56 the layout kept 1,596 overflowing edges in global
# route and missed setup by 23 ps in its own timing, with 16 um it kept 495
# and met (run record of release 2.0's layouts).
export TOP_CHANNEL_LOGIC = 16.0
export PLACE_DENSITY = 0.56

# settings of the router's repair steps (see tools/)
export ROUTER_SETTINGS_TCL = $(PROJECT_ROOT)/tools/router_settings_2_0.tcl

# The lattice's count follows the placement: 49 clusters in release 2.0's
# layout, where release 1.4 had 51, and the routed top's patch adds more.
export SPARE_MIN_CLUSTERS = 49

# The routed top gets a cluster beside every logic cell that is further
# than this from a spare of each kind, half a micrometre inside the rule's
# 13 um. No cell of the patch's start moves after it.
export SPARE_PATCH_REACH = 12.5

# constraints of the repair round against the flat timing's references
export FLAT_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_mend.sdc
