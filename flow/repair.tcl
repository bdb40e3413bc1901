source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
