# Hailar-SCHED top, release 1.4: layout settings
# The 950 MHz grade's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_950.mk

# the partitions of release 1.4
LANE_ABSTRACT := $(PROJECT_ROOT)/build/flow/sched_lane/abstract_1_4
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/sched_lane/results/asap7/sched_lane/1_4/6_final.gds
export SDC_FILE = $(PROJECT_ROOT)/constraints/hailar_sched_1_4_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# spare cells after global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl

# Spare cells: a cluster of each kind within 13 um of every logic cell, on a
# lattice 11 um apart (the specification's spare-cell section)
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_HIGH_INPUTS = NAND2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
export SPARE_CLOCK_NET = clk
export SPARE_IGNORED_NAMES = input* output* rebuffer* split* wire* max_cap* max_length* load_slew* place* hold* \
  clkbuf* clkload* scan_port_buffer_* spare_*
export SPARE_CLUSTER_PITCH = 11
export SPARE_MAX_DISTANCE = 13
# The lattice's count follows the placement: 51 and 52 clusters in the runs
# of release 1.4. The check asks the 51 that the distance rule was met with.
export SPARE_MIN_CLUSTERS = 51
export SPARE_AREA_SHARE = 1 2

# The top's own registers clock later than the flat mean in this layout
# (367.8 ps against 361.6 ps at SS), so the flow's correction would move the
# input budgets 6.4 ps earlier than the views' sign-off counts them, and the
# scan inputs' paths into the partitions read +31 ps in the flow and +14 to
# +18 ps in sign-off (run record of release 1.4). The correction is held at
# no less than 0, which keeps the stricter of the two references.
export VIEW_SHIFT_FLOOR = 0
