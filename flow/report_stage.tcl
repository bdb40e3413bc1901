source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
set ::clock_tree_built 1
read_sdc constraints/tre_func.sdc
read_spef -corner slow $::env(TRE_STAGE_SPEF)

# TIMING-ERROR STAGE
# The error register of each lane against every other register of the lane, setup at the slow corner on extracted
# parasitics. The first planned change adds logic in front of the error register, which needs 1.0 ns more slack.
set scene [sta::find_scene slow]
set short 0
set error_slack [dict create]
set rest_slack [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^gen_lane\\\[(\d+)\\\]\.u_lane\.(.*)$} [$inst getName] -> lane register]} continue
    if {![[$inst getMaster] isSequential]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set slack [get_property [get_pins [$data getName]] slack_max]
    set kind [expr {[regexp {^error\\\[} $register] ? "error_slack" : "rest_slack"}]
    if {![dict exists [set $kind] $lane] || $slack < [dict get [set $kind] $lane]} {
        dict set $kind $lane $slack
    }
}
if {[dict size $error_slack] == 0} {
    error "no lane error registers found"
}
foreach lane [lsort -integer [dict keys $error_slack]] {
    set margin [expr {[dict get $error_slack $lane] - [dict get $rest_slack $lane]}]
    puts [format "lane %d: error register worst slack %.3f ns, rest of the lane %.3f ns, margin %.3f ns" \
        $lane [dict get $error_slack $lane] [dict get $rest_slack $lane] $margin]
    if {$margin < 1.0} { incr short }
}
puts "timing-error stage: [dict size $error_slack] lanes, $short with less than 1.0 ns more slack than the rest of the lane"
