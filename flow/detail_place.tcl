# SETUP REPAIR
# Placement is repaired for setup once, so that the placed timing shows the paths that the logic itself misses.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
report_worst_slack -max
report_tns
