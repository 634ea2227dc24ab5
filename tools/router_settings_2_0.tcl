# Router repair settings of the release 2.0 top

# Repair the ends that are within reach when others cannot meet. Without
# this the repair after the tree stopped on scan_en's path to a clock gate's
# test enable, which only the flow's constraints time at the functional clock,
# and left the reachable ends unrepaired.
set_opt_config -close_reachable 1

# more rounds of setup repair
set_opt_config -effort high
