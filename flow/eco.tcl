# TIMING ECO ON THE ROUTED DATABASE
# One round of setup and hold repair on the final database of the flow, with the parasitics extracted from it.
# Only new and resized cells move; only their nets are routed again. The result is written as 6_1_fill.odb of the
# ECO variant, from which the flow's final report and GDS stages take over.
#   TRE_ECO_START  the routed database (6_final.odb of the flow)
#   TRE_ECO_SPEF   its extracted parasitics (6_final.spef)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRE_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TRE_ECO_SPEF)
}

proc eco_slack {label} {
    foreach scene {slow fast} {
        set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        puts [format "eco %s %s: setup worst %.3f ns, hold worst %.3f ns" $label $scene $setup $hold]
    }
}
eco_slack before

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Hold first, then setup with hold kept; the margins are the flow's.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose

# Only new and resized cells are placed; every other cell is locked where it stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
set removed 0
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are destroyed, so that the router connects its new pins.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTING, ANTENNAS, FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack on parasitics extracted afresh from the patched wiring.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slack after
