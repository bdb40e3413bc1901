source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
source $::env(TRE_LAYER_RC)

set ::clock_tree_built 1
read_sdc constraints/tre_func.sdc

# PARASITICS
# The sign-off extraction is read for the slow corner only; the flow's estimate covers both corners.
if {$::env(TRE_SPEF) ne ""} {
    read_spef -corner slow $::env(TRE_SPEF)
} elseif {[regexp {^[56]_} $::env(TRE_STAGE_DB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ENDPOINT SLACK
set stream [open $::env(TRE_SLACKS) w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 3000 -endpoint_path_count 1 \
                  -scenes slow] {
    puts $stream "[get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
}
close $stream
puts "worst setup slack slow: [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ns"
