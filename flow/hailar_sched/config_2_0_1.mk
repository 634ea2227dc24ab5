# Hailar-SCHED top, release 2.0.1: layout settings
# Release 2.0's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_2_0.mk

# synthesis of the mended sources with the derivative's bank
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/hailar_sched/synth_2_0_1/hailar_sched.v

# release 2.0's layout constraints and those of its repair round against the
# flat timing's references, with scan enable's setup budget taken off (the
# constraints say why)
export TOP_BASE_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_flow.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_1_flow.sdc
export BLOCK_SDC = $(SDC_FILE)
export TOP_BASE_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_mend.sdc
export FLAT_MEND_SDC = $(PROJECT_ROOT)/constraints/hailar_sched_2_0_1_mend.sdc

# The mended netlist's strip logic at release 2.0's density of 0.56 kept the
# error flags' cone from the barrier at +2 ps in the flat timing, against
# its bound of +10 ps. It is placed at 0.70, nearer release 3.0.1's 0.79, at
# which the same RTL but for the bank kept +21 ps flat (run record of
# release 2.0.1).
export PLACE_DENSITY = 0.70

# spares: the lattice, less the clusters that another covers within one
# pitch, as in release 3.0.1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spares_3_0_1.tcl
export SPARE_PRUNE_REACH = 11
# the lattice keeps 41 clusters after the drop in release 2.0.1's layout
export SPARE_MIN_CLUSTERS = 41
