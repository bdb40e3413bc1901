source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] database.tcl]
source [file join [file dirname [info script]] .. .. flow spare_mix.tcl]

set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
set_propagated_clock [all_clocks]

set eco metal
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set work [file join $::env(OBJECTS_DIR) $eco]
file mkdir $work
set started [clock seconds]
set fanout_limit 8

proc stop {text} {
    error "metal: STOP, $text"
}

# Every cell with its master, place, orientation and status, fill included.
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set layout_before [snapshot]

# PATCH
# The A+B netlist holds only spare logic types; cones.py binds each new register to a free spare flop of its clock.
set before [tre_dump_database $block $work/database.txt]
set cone_args [list --database $work/database.txt --netlist $::env(TRE_ECO_NETLIST) \
    --liberty $::env(TRE_ECO_LIBERTY) --prefix $eco --plan $work/plan.txt --spare-registers]
if {[catch {exec python3 $::env(TRE_ECO_CONES) {*}$cone_args 2>@1} report]} {
    puts $report
    error "metal: the patch could not be built"
}
puts $report

set plan [open $work/plan.txt]
set lines {}
foreach line [split [read $plan] "\n"] {
    if {$line ne ""} { lappend lines [split $line "\t"] }
}
close $plan

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}
proc distance {inst x y} {
    lassign [centre_of $inst] cx cy
    return [expr {hypot($cx - $x, $cy - $y)}]
}

# FREE SPARES
# A spare logic cell is free while its output is open; a diode while its pin is.
set free [dict create]
foreach inst [$block getInsts] {
    if {![tre_is_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master] || $master eq "sg13g2_sdfrbp_1"} continue
    set open 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {$master eq "sg13g2_antennanp" || [$mterm getIoType] eq "OUTPUT"} {
            if {[$iterm getNet] ne "NULL"} { set open 0 }
        }
    }
    if {$open} { dict lappend free $master $inst }
}
set used [dict create]
# The nearest free spare of any of the masters.
proc take_spare {masters x y why} {
    set best ""
    set best_distance 1e12
    foreach master $masters {
        if {![dict exists $::free $master]} continue
        foreach inst [dict get $::free $master] {
            set d [distance $inst $x $y]
            if {$d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { stop "no free spare [join $masters { or }] for $why; it would need a new cell" }
    set master [[$best getMaster] getName]
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    dict lappend ::used $master [list [$best getName] $why $best_distance]
    $best setDoNotTouch 0
    return $best
}

# The tie nets of the spare groups, with their loads.
proc tie_nets {polarity} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![tre_is_spare $inst] || [[$inst getMaster] getName] ne "sg13g2_tie$polarity"} continue
        set net [[$inst findITerm [expr {$polarity eq "lo" ? "L_LO" : "L_HI"}]] getNet]
        if {$net ne "NULL"} { lappend nets [list $net $inst] }
    }
    return $nets
}
proc tie_input {iterm polarity} {
    lassign [centre_of [$iterm getInst]] x y
    set best ""
    set best_distance 1e12
    foreach item [tie_nets $polarity] {
        lassign $item net tie
        if {[llength [$net getITerms]] - 1 >= $::fanout_limit} continue
        set d [distance $tie $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { stop "no spare tie cell has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    $iterm connect $best
    touch $best
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

global_route -start_incremental

# BINDING
# New cells to spares: registers as the patch bound them, logic to the nearest free spare of its type; the Q net of
# a bound register is the spare's own, and a new tie's net is a spare tie's net.
set binding [dict create]
set alias [dict create]
foreach fields $lines {
    if {[lindex $fields 0] eq "spare"} { dict set binding [lindex $fields 1] [find_inst [lindex $fields 2]] }
}
foreach fields $lines {
    if {[lindex $fields 0] ne "connect"} continue
    lassign [lrange $fields 1 end] name pin net
    if {[dict exists $binding $name] && $pin eq "Q"} {
        set spare [dict get $binding $name]
        dict set alias $net [[[$spare findITerm Q] getNet] getName]
        dict lappend used sg13g2_sdfrbp_1 [list [$spare getName] $name 0.0]
        $spare setDoNotTouch 0
    }
}
set tie_cells [dict create]
set wanted [dict create]
foreach fields $lines {
    if {[lindex $fields 0] ne "cell"} continue
    lassign [lrange $fields 1 end] name master x y
    if {$master eq "sg13g2_sdfrbp_1"} {
        if {![dict exists $binding $name]} { stop "new register $name has no spare flop" }
        continue
    }
    if {[string match sg13g2_tie* $master]} {
        dict set tie_cells $name [string range $master 10 end]
        continue
    }
    if {$master ni $::tre_spare_logic_types} { stop "new cell $name is a $master, which is no spare type" }
    dict lappend wanted $master [list $name $x $y]
}

# Of all pairs of a new cell and a free spare of its type, the nearest pair is bound first, so that a cell taken
# early cannot claim the spare that a later cell stands beside.
dict for {master cells} $wanted {
    set pairs {}
    set spares [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
    if {[llength $spares] < [llength $cells]} {
        stop "[llength $cells] new $master cells against [llength $spares] free spares; it would need new cells"
    }
    foreach cell $cells {
        lassign $cell name x y
        foreach spare $spares {
            lappend pairs [list $name $spare [distance $spare $x $y]]
        }
    }
    set taken [dict create]
    foreach pair [lsort -real -index 2 $pairs] {
        lassign $pair name spare d
        if {[dict exists $binding $name] || [dict exists $taken $spare]} continue
        dict set binding $name $spare
        dict set taken $spare 1
        dict lappend used $master [list [$spare getName] $name $d]
        $spare setDoNotTouch 0
        # Its inputs leave their ties; the patch connects each of them.
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    dict set free $master [lmap spare $spares { expr {[dict exists $taken $spare] ? [continue] : $spare} }]
}

proc bound {name} {
    if {[dict exists $::binding $name]} { return [dict get $::binding $name] }
    return [find_inst $name]
}
proc net_named {name} {
    if {[dict exists $::alias $name]} { set name [dict get $::alias $name] }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# EDITS
set dead {}
foreach fields $lines {
    switch -- [lindex $fields 0] {
        disconnect {
            set iterm [[bound [lindex $fields 1]] findITerm [lindex $fields 2]]
            touch [$iterm getNet]
            $iterm disconnect
        }
        remove {
            # A cell that the patch leaves dead stays where it is, with its pins open; its inputs are tied below.
            set inst [find_inst [lindex $fields 1]]
            if {[tre_is_spare $inst]} { stop "the patch removes spare cell [$inst getName]" }
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                touch [$iterm getNet]
                $iterm disconnect
            }
            lappend dead $inst
        }
    }
}
foreach fields $lines {
    if {[lindex $fields 0] ne "connect"} continue
    lassign [lrange $fields 1 end] name pin net_name
    if {[dict exists $tie_cells $name]} {
        # A constant from the patch: its loads go on a spare tie below.
        dict set alias $net_name "tie:[dict get $tie_cells $name]"
        continue
    }
    if {[dict exists $binding $name] && $pin eq "Q" && [[[dict get $binding $name] getMaster] getName] eq "sg13g2_sdfrbp_1"} {
        continue
    }
    set iterm [[bound $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: no pin $name/$pin" }
    if {[dict exists $alias $net_name] && [string match tie:* [dict get $alias $net_name]]} {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
        tie_input $iterm [string range [dict get $alias $net_name] 4 end]
        continue
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    set net [net_named $net_name]
    $iterm connect $net
    touch $net
}

# Dead cells become spares: their inputs on the nearest spare ties with room, low. A dead diode stays open.
foreach inst $dead {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { tie_input $iterm lo }
    }
}

# Nets that the edits left without pins go.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}

# FANOUT
# A changed net over the kit's fanout limit of 8 moves loads behind spare buffers, 8 a buffer, nearest first.
set fanout_buffers 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    set ports [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {[llength $loads] + $ports <= $fanout_limit} continue
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] < [lindex [[$b getInst] getLocation] 0] ? -1 : 1}
    }}} $loads]
    while {[llength $loads] + $ports > $fanout_limit} {
        set count [expr {min($fanout_limit, [llength $loads] + $ports - $fanout_limit + 1)}]
        set group [lrange $loads 0 [expr {$count - 1}]]
        set loads [lrange $loads $count end]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [centre_of [$iterm getInst]] lx ly
            set x [expr {$x + $lx / [llength $group]}]
            set y [expr {$y + $ly / [llength $group]}]
        }
        set buffer [take_spare {sg13g2_buf_2 sg13g2_buf_8} $x $y "fanout of $name"]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
        }
        set output [odb::dbNet_create $block ${eco}_fanout_${fanout_buffers}_X]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        touch $output
        lappend loads [$buffer findITerm A]
        incr fanout_buffers
    }
    puts "metal: $name over the fanout limit, [expr {$fanout_buffers}] spare buffers so far"
}

# NO CELL ADDED OR MOVED
# A metal-only change keeps every cell of the base, fill included, with its master, place and orientation.
proc check_layout {when} {
    set after [snapshot]
    if {[dict size $after] != [dict size $::layout_before]} {
        stop "$when, the database holds [dict size $after] cells against [dict size $::layout_before] in the base"
    }
    dict for {name value} $::layout_before {
        if {![dict exists $after $name]} { stop "$when, cell $name is gone" }
        if {[dict get $after $name] ne $value} { stop "$when, cell $name changed from $value to [dict get $after $name]" }
    }
}
check_layout "after the edits"

set used_count 0
dict for {master items} $used {
    foreach item $items {
        lassign $item spare why d
        puts [format "metal: spare %s (%s) for %s, %.0f um from its place" $spare $master $why $d]
        incr used_count
    }
}
puts "metal: [llength $dead] cells left dead and tied, $used_count spares in use, $fanout_buffers fanout buffers,\
    $emptied nets emptied"
foreach inst $dead {
    puts "metal: dead [$inst getName] ([[$inst getMaster] getName])"
}

if {[info exists ::env(TRE_METAL_EDITS_ONLY)] && $::env(TRE_METAL_EDITS_ONLY) ne ""} {
    ord::write_db_cmd $::env(TRE_METAL_EDITS_ONLY)
    puts "metal: edited database written to $::env(TRE_METAL_EDITS_ONLY), not routed"
    exit
}

# ROUTING
proc reroute {label} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "metal: $label, [dict size $::touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion_$label.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
}
reroute patch

# ANTENNAS
# A net over the antenna ratio gets the nearest free spare diode, at the centre of its gates.
proc antenna_nets {} {
    set path $::env(REPORTS_DIR)/metal_antennas.log
    set count [check_antennas -report_file $path]
    set nets {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $stream
    set nets [lsort -unique $nets]
    if {$count > 0 && [llength $nets] == 0} { error "metal: $count antenna violations, but no net read from $path" }
    return $nets
}
set diodes 0
for {set round 0} {$round < 3} {incr round} {
    set nets [antenna_nets]
    if {[llength $nets] == 0} break
    set ::touched [dict create]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "metal: antenna net $name not found" }
        set x 0.0
        set y 0.0
        set gates 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre_of [$iterm getInst]] gx gy
            set x [expr {$x + $gx}]
            set y [expr {$y + $gy}]
            incr gates
        }
        if {$gates == 0} { error "metal: antenna net $name has no gate" }
        set diode [take_spare sg13g2_antennanp [expr {$x / $gates}] [expr {$y / $gates}] "antenna of $name"]
        [$diode findITerm A] connect $net
        touch $net
        incr diodes
    }
    puts "metal: antenna round $round, [llength $nets] nets, $diodes spare diodes in use"
    reroute antenna$round
}
set left [antenna_nets]
puts "metal: [llength $left] nets over the antenna ratio after $diodes spare diodes"

check_layout "after routing"

# TIMING OF THE CHANGED REGISTERS, on placement estimates; sign-off times the extracted layout.
estimate_parasitics -placement
set endpoints {}
set setup_worst 1e9
set hold_worst 1e9
foreach fields $lines {
    if {[lindex $fields 0] ne "connect" || [lindex $fields 2] ne "D"} continue
    set inst [bound [lindex $fields 1]]
    if {![[$inst getMaster] isSequential]} continue
    set pin [get_pins [[$inst findITerm D] getName]]
    set setup_worst [expr {min($setup_worst, [get_property $pin slack_max])}]
    set hold_worst [expr {min($hold_worst, [get_property $pin slack_min])}]
    lappend endpoints $pin
}
puts [format "metal: changed registers, worst setup slack %.3f ns, worst hold slack %.3f ns (placement estimates)" \
    $setup_worst $hold_worst]

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
ord::write_db_cmd $database
if {![file exists $database]} { error "metal: $database was not written" }
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal: done in [expr {[clock seconds] - $started}] s"
