# Hailar-SCHED top, constraints of the repair round against the flat
# timing's references, release 1.4.2
# Release 3.0's constraints of that round (TOP_BASE_MEND_SDC), which time the
# same store macros against the same layout constraints, hold, with scan
# enable's setup budget taken off for the reason given in the layout
# constraints of release 1.4.2.
source $::env(TOP_BASE_MEND_SDC)

set_input_delay {*}$core_side -max 0 [get_ports scan_en]
