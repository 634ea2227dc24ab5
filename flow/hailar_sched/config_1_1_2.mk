# Hailar-SCHED top, release 1.1.2: layout settings
# Release 1.0's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis of the mended sources, and the partitions of release 1.1, which
# release 1.1.1 keeps
LANE_ABSTRACT := $(PROJECT_ROOT)/build/eco/sched_lane/abstract
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_1_1_2/hailar_sched.v
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/eco/6_final.gds
