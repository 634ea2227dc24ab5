# Hailar-SCHED top, release 3.0.1: layout settings
# Release 3.0's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_3_0.mk

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_3_0_1/hailar_sched.v

# The mended netlist has 5.7% more standard-cell area than release 3.0's in
# the same strip. At release 3.0's density the placer spread it over 55
# lattice points, and with the routed top's patch the spares took 2.13% of
# the other cells' area against the rule's 2%. The density is raised by the
# same 5.7% (0.75 x 1.057), so that the strip's spread stays release 3.0's,
# and the clusters that the lattice does not need are dropped (run record of
# release 3.0.1).
export PLACE_DENSITY = 0.79
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spares_3_0_1.tcl
export SPARE_PRUNE_REACH = 11

# the lattice keeps 40 clusters after the drop in release 3.0.1's layout
export SPARE_MIN_CLUSTERS = 40
