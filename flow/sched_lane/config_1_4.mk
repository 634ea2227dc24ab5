# Scheduler lane partition, release 1.4: layout settings
# The 950 MHz grade's settings hold unless set again below.

include $(dir $(lastword $(MAKEFILE_LIST)))config_950.mk

# spare cells after global placement, behind the scan stitch
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/stitch_and_spares.tcl

# Spare cells: a cluster of each kind within 13 um of every logic cell, on a
# lattice 9 um apart (the specification's spare-cell section)
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_HIGH_INPUTS = NAND2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
export SPARE_CLOCK_NET = clk
export SPARE_IGNORED_NAMES = input* output* rebuffer* split* wire* max_cap* max_length* load_slew* place* hold* \
  clkbuf* clkload* scan_port_buffer_* spare_*
export SPARE_CLUSTER_PITCH = 9
export SPARE_MAX_DISTANCE = 13
export SPARE_MIN_CLUSTERS = 49
export SPARE_AREA_SHARE = 1 2

# Hold is repaired only where an end misses the margin. The grade's later
# repair rounds and the recovery's repair padded ends that met it narrowly,
# which left 19 hold buffers on the decoder's register paths (run record of
# release 1.4). Ends that the recovery's routes leave under the margin get a
# delay cell each, and a removal guard of 1 ps lets the extracted timing
# decide which buffers go.
export ROUTE_HOLD_MISSED_ONLY = 1
export RECOVER_REPAIR_MISSED_ONLY = 1
export RECOVER_MEND_HOLD = 1
export RECOVER_ROUTE_GUARD = 1
