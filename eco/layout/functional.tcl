source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set eco $::env(TRE_ECO_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set work [file join $::env(OBJECTS_DIR) $eco]
file mkdir $work

# CONNECTIONS OF THE ROUTED DATABASE
source [file join [file dirname [info script]] database.tcl]
set started [clock seconds]
set before [tre_dump_database $block $work/database.txt]

# Spare cells stay as they are: the patch never removes one (flow/spare_mix.tcl).
proc spare_names {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend names [$inst getName] }
    }
    return [lsort $names]
}
set spares_before [spare_names]

# PATCH FROM THE NEW NETLIST
set cone_args [list --database $work/database.txt --netlist $::env(TRE_ECO_NETLIST) \
    --liberty $::env(TRE_ECO_LIBERTY) --prefix $eco --plan $work/plan.txt]
if {[info exists ::env(TRE_ECO_LEAF_REGISTERS)] && $::env(TRE_ECO_LEAF_REGISTERS) ne ""} {
    lappend cone_args --leaf-registers $::env(TRE_ECO_LEAF_REGISTERS)
}
if {[catch {exec python3 $::env(TRE_ECO_CONES) {*}$cone_args 2>@1} report]} {
    puts $report
    error "$eco: the patch could not be built"
}
puts $report
puts "$eco: patch built in [expr {[clock seconds] - $started}] s"

# Fill comes out, and the global router records every net changed from here on.
remove_fillers
global_route -start_incremental

# EDITS
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "$::eco: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "$::eco: no net $name" }
    return $net
}

set plan [open $work/plan.txt]
set lines [split [read $plan] "\n"]
close $plan
set added {}
set new_names [dict create]
set removed 0
set diodes 0
set gained [dict create]
foreach line $lines {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        disconnect {
            set iterm [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
            touch [$iterm getNet]
            $iterm disconnect
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            if {[string match spare_* [$inst getName]]} { error "$eco: the plan removes spare cell [$inst getName]" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                touch $net
            }
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} { incr diodes }
            odb::dbInst_destroy $inst
            incr removed
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign [lrange $fields 1 end] name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "$eco: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            set half [expr {[$master getWidth] / 2}]
            $inst setLocation [expr {round($x * $micron) - $half}] [expr {round($y * $micron)}]
            $inst setPlacementStatus PLACED
            lappend added $inst
            dict set new_names $name 1
        }
        connect {
            set iterm [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
            if {$iterm eq "NULL"} { error "$eco: no pin [lindex $fields 1]/[lindex $fields 2]" }
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
            set net [find_net [lindex $fields 3]]
            $iterm connect $net
            touch $net
            if {[$iterm isInputSignal]} { dict lappend gained [$net getName] [join [lrange $fields 1 2] /] }
        }
    }
}

# Nets left without any pin by the removals go too.
set empty 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr empty
    }
}

# FANOUT OF THE TOUCHED NETS
# The patch takes the nearest copy of each signal, so the new cells of one cone can pile onto a single net past the
# kit's fanout limit of 8. Such a net keeps its own loads, and the loads that the patch added move to buffers placed
# among them. A load of the database moves too only where the driver would still be over the limit. Clock nets are
# left alone, because their leaves are already held to the limit when the new registers join them.
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set buffers 0
set buffered 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set ports [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    set new_loads {}
    if {[dict exists $gained $name]} { set new_loads [dict get $gained $name] }
    set kept {}
    set moving {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {$pin eq "CLK"} { set clock 1 }
        if {"[$inst getName]/$pin" in $new_loads} {
            lappend moving $iterm
        } else {
            lappend kept $iterm
        }
    }
    set loads [expr {[llength $kept] + [llength $moving] + $ports}]
    if {$clock || $loads <= $fanout_limit} continue

    # Loads of the database nearest the new ones go first.
    set points [lmap iterm [expr {[llength $moving] ? $moving : $kept}] {[$iterm getInst] getLocation}]
    set x0 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y0 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set kept [lsort -command [list apply {{x0 y0 a b} {
        lassign [[$a getInst] getLocation] xa ya
        lassign [[$b getInst] getLocation] xb yb
        set distance [expr {(abs($xa - $x0) + abs($ya - $y0)) - (abs($xb - $x0) + abs($yb - $y0))}]
        expr {$distance < 0 ? -1 : $distance > 0}
    }} $x0 $y0] $kept]
    while {[llength $kept] + $ports + ([llength $moving] + $fanout_limit - 1) / $fanout_limit > $fanout_limit} {
        lappend moving [lindex $kept 0]
        set kept [lrange $kept 1 end]
    }

    # Groups of at most 8 in order of x, each behind a buffer at its centre.
    set groups [expr {([llength $moving] + $fanout_limit - 1) / $fanout_limit}]
    set moving [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $moving]
    set size [expr {([llength $moving] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $moving]} {incr start $size} {
        set group [lrange $moving $start [expr {$start + $size - 1}]]
        set buffer_name ${eco}_fanout_$buffers
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_X]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x / double([llength $group])}]
            set y [expr {$y + $load_y / double([llength $group])}]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        touch $output
        lappend added $buffer
        dict set new_names $buffer_name 1
        incr buffers
    }
    puts [format "%s: %s had %d loads, %d moved behind %d buffers" $eco $name $loads [llength $moving] $groups]
    incr buffered
}

global_connect
puts "$eco: [llength $added] cells added ($buffers fanout buffers on $buffered nets), $removed removed\
    ($diodes antenna diodes), $empty nets emptied"

# PLACEMENT
# Only the new cells are placed; every other cell is locked where it stands.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted [dict create]
foreach inst $added {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set resized 0
set displacement 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $wanted $name]} {
        lassign [dict get $wanted $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set displacement [expr {max($displacement, (abs($x1 - $x0) + abs($y1 - $y0)) / $micron)}]
        continue
    }
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
puts [format "%s: cells added %d, removed %d, moved %d, resized %d; new cells legalized within %.1f um" \
    $eco [llength $added] $removed $moved $resized $displacement]

# A dry run stops here with the placed patch, for a quick look at its logic.
if {[info exists ::env(TRE_ECO_PLACED_ONLY)] && $::env(TRE_ECO_PLACED_ONLY) ne ""} {
    ord::write_db_cmd $::env(TRE_ECO_PLACED_ONLY)
    puts "$eco: placed patch written to $::env(TRE_ECO_PLACED_ONLY), not routed"
    exit
}

# TIMING OF THE NEW LOGIC
# The new nets are timed on placement estimates; the rest keeps the estimates too, since sign-off extracts again.
estimate_parasitics -placement
set setup_worst 1e9
set hold_worst 1e9
foreach line $lines {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "connect" || [lindex $fields 2] ne "D"} continue
    set pin [get_pins [[[find_inst [lindex $fields 1]] findITerm D] getName]]
    set setup_worst [expr {min($setup_worst, [get_property $pin slack_max])}]
    set hold_worst [expr {min($hold_worst, [get_property $pin slack_min])}]
    lappend endpoints $pin
}
puts [format "%s: changed registers, worst setup slack %.3f ns, worst hold slack %.3f ns" $eco $setup_worst $hold_worst]
report_checks -path_delay max -to $endpoints -format full_clock_expanded

# ROUTING
# The wires of every net whose pins changed are destroyed, so that the router connects its new pins.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
puts "$eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco}_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco}_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco}_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set spares_after [spare_names]
if {$spares_after ne $spares_before} {
    error "$eco: [llength $spares_before] spare cells before the patch, [llength $spares_after] after"
}
puts "$eco: spare cells [llength $spares_before] before the patch, [llength $spares_after] after, the same instances"

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
ord::write_db_cmd $database
if {![file exists $database]} {
    error "$eco: $database was not written"
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "$eco: done in [expr {[clock seconds] - $started}] s"
