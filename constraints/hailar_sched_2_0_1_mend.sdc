# Hailar-SCHED top, constraints of the repair round against the flat
# timing's references, release 2.0.1
# Release 2.0's constraints of that round (TOP_BASE_MEND_SDC) hold, with
# scan enable's setup budget taken off for the reason given in the layout
# constraints of release 2.0.1.
source $::env(TOP_BASE_MEND_SDC)

set_input_delay {*}$core_side -max 0 [get_ports scan_en]
