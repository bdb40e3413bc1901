source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)

set mode [expr {[info exists ::env(TRE_MODE)] ? $::env(TRE_MODE) : "func"}]
set built [regexp {^[4-6]_} $::env(TRE_STAGE_DB)]
set ::clock_tree_built $built
read_sdc constraints/tre_$mode.sdc

if {[regexp {^5_} $::env(TRE_STAGE_DB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SUMMARY
puts "mode $mode, database $::env(TRE_STAGE_DB), clock tree built $built"
foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
        set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
        set total [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
        puts [format "%s %s: worst %.3f ns, total %.3f ns" $check $scene $worst $total]
    }
}
check_setup -verbose

# FAILING ENDPOINTS
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format summary
report_checks -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
