# Hailar-SCHED top, constraints for layout, release 2.0.1
# Release 2.0's layout constraints (TOP_BASE_SDC) hold, with scan enable's
# setup budget taken off below.
source $::env(TOP_BASE_SDC)

# Scan enable has no setup path in sign-off: the func constraints hold it at
# 0 and the shift constraints at 1. Layout times it as a plain input at the
# functional clock only so that the shift paths get hold repair, and its
# -max budget there makes the clock gates' enable checks of the barrier's
# mask registers fail by 40 to 50 ps in release 2.0.1's layout, paths that
# never switch at that clock. The setup repair stops on them and leaves the
# paths that sign-off times unrepaired (run record of release 2.0.1). Scan
# enable keeps its hold budget of 0 and gets no setup budget.
set_input_delay {*}$core_side -max 0 [get_ports scan_en]
