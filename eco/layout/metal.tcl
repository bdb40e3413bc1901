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

# Cells that the patch removes stand where the old logic stood, beside the loads of the new logic, so each serves a
# new cell of its function at any drive strength, as a spare does.
proc function_of {master} {
    return [regsub {_[0-9]+$} $master ""]
}
set freed [dict create]
set reused [dict create]
foreach fields $lines {
    if {[lindex $fields 0] ne "remove"} continue
    set inst [find_inst [lindex $fields 1]]
    if {[tre_is_spare $inst]} { stop "the patch removes spare cell [$inst getName]" }
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match sg13g2_antenna* $master]} continue
    dict lappend freed [function_of $master] $inst
}

# Of all pairs of a new cell and a free spare or freed cell of its function, the nearest pair is bound first, so that
# a cell taken early cannot claim the one that a later cell stands beside.
proc candidates_of {master} {
    set spares [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}]
    set function [function_of $master]
    return [concat $spares [expr {[dict exists $::freed $function] ? [dict get $::freed $function] : {}}]]
}
proc bind_nearest {targets} {
    set result [dict create]
    dict for {master cells} $::wanted {
        set candidates [candidates_of $master]
        if {[llength $candidates] < [llength $cells]} {
            stop "[llength $cells] new $master cells against [llength $candidates] free spares and freed cells; it\
                would need new cells"
        }
        set pairs {}
        foreach cell $cells {
            lassign [dict get $targets [lindex $cell 0]] x y
            foreach candidate $candidates {
                lappend pairs [list [lindex $cell 0] $candidate [distance $candidate $x $y]]
            }
        }
        set taken [dict create]
        foreach pair [lsort -real -index 2 $pairs] {
            lassign $pair name candidate d
            if {[dict exists $result $name] || [dict exists $taken $candidate]} continue
            dict set result $name $candidate
            dict set taken $candidate 1
        }
    }
    return $result
}

# The patch places each new cell among its neighbours before any is bound, so a cell's neighbours may then be bound
# far from where it was placed. Each round moves every new cell to the centre of its nets as bound, and binds again;
# the binding with the least half-perimeter wire length of the patch's nets is kept.
set constant_nets [dict create]
foreach fields $lines {
    if {[lindex $fields 0] eq "connect" && [dict exists $tie_cells [lindex $fields 1]]} {
        dict set constant_nets [lindex $fields 3] 1
    }
}
set net_members [dict create]
foreach fields $lines {
    if {[lindex $fields 0] eq "connect" && ![dict exists $constant_nets [lindex $fields 3]]} {
        dict lappend net_members [lindex $fields 3] [lindex $fields 1]
    }
}
set removed [dict create]
foreach fields $lines {
    if {[lindex $fields 0] eq "remove"} { dict set removed [lindex $fields 1] 1 }
}
set base_points [dict create]
dict for {net_name members} $net_members {
    set name [expr {[dict exists $alias $net_name] ? [dict get $alias $net_name] : $net_name}]
    set net [$block findNet $name]
    set points {}
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $removed [$inst getName]] || [lsearch -exact $members [$inst getName]] >= 0} continue
            lappend points [centre_of $inst]
        }
    }
    dict set base_points $net_name $points
}
proc position_in {bind targets name} {
    if {[dict exists $bind $name]} { return [centre_of [dict get $bind $name]] }
    if {[dict exists $targets $name]} { return [dict get $targets $name] }
    if {[dict exists $::binding $name]} { return [centre_of [dict get $::binding $name]] }
    return [centre_of [find_inst $name]]
}
proc net_points {bind targets net_name skip} {
    set points [dict get $::base_points $net_name]
    foreach member [lsort -unique [dict get $::net_members $net_name]] {
        if {$member ne $skip} { lappend points [position_in $bind $targets $member] }
    }
    return $points
}
proc wire_length {bind targets} {
    set total 0.0
    dict for {net_name members} $::net_members {
        set points [net_points $bind $targets $net_name ""]
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $total
}
set cell_nets [dict create]
dict for {net_name members} $net_members {
    foreach member [lsort -unique $members] { dict lappend cell_nets $member $net_name }
}
set targets [dict create]
dict for {master cells} $wanted {
    foreach cell $cells { dict set targets [lindex $cell 0] [lrange $cell 1 2] }
}
set best_bind [bind_nearest $targets]
set best_length [wire_length $best_bind $targets]
puts [format "metal: binding round 0, %.0f um of patch wire" $best_length]
for {set round 1} {$round <= 8} {incr round} {
    set moved [dict create]
    dict for {name place} $targets {
        set x 0.0
        set y 0.0
        set count 0
        foreach net_name [dict get $cell_nets $name] {
            set points [net_points $best_bind $targets $net_name $name]
            if {[llength $points] == 0} continue
            set x [expr {$x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {$y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            incr count
        }
        dict set moved $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : $place}]
    }
    set bind [bind_nearest $moved]
    set length [wire_length $bind $moved]
    puts [format "metal: binding round %d, %.0f um of patch wire" $round $length]
    set targets $moved
    if {$length < $best_length} {
        set best_bind $bind
        set best_length $length
    }
}

dict for {name candidate} $best_bind {
    dict set binding $name $candidate
    set master [[$candidate getMaster] getName]
    lassign [dict get $targets $name] x y
    set d [distance $candidate $x $y]
    $candidate setDoNotTouch 0
    if {![tre_is_spare $candidate]} {
        # A freed cell loses its old pins with the patch's removals below.
        dict set reused [$candidate getName] $name
        dict lappend used $master [list [$candidate getName] "$name, freed cell" $d]
        set function [function_of $master]
        dict set freed $function [lsearch -all -inline -not -exact [dict get $freed $function] $candidate]
        continue
    }
    dict lappend used $master [list [$candidate getName] $name $d]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $candidate]
    # Its inputs leave their ties; the patch connects each of them.
    foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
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
            # A cell that the patch leaves dead stays where it is, with its pins open; its inputs are tied below
            # unless a new cell took it.
            set inst [find_inst [lindex $fields 1]]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                touch [$iterm getNet]
                $iterm disconnect
            }
            if {![dict exists $reused [$inst getName]]} { lappend dead $inst }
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

# LONG NETS
# A changed net driven by a cell of the weakest drive whose loads stand far from it would charge the whole wire
# through that cell (0.25 pF took 2.2 ns at slow). A free spare buffer beside the driver, buf_8 where one is in
# reach, takes the far loads.
set long_limit 150.0
set buffer_reach 100.0
set long_buffers 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {_1$} [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre_of [$driver getInst]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        if {[distance [$iterm getInst] $dx $dy] > $long_limit} { lappend far $iterm }
    }
    if {[llength $far] == 0} continue
    set buffer ""
    foreach master {sg13g2_buf_8 sg13g2_buf_2} {
        set nearest $buffer_reach
        foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
            set d [distance $inst $dx $dy]
            if {$d < $nearest} {
                set buffer $inst
                set nearest $d
            }
        }
        if {$buffer ne ""} break
    }
    if {$buffer eq ""} {
        puts "metal: $name reaches [llength $far] loads beyond $long_limit um, no free spare buffer within $buffer_reach um"
        continue
    }
    set buffer [take_spare [[$buffer getMaster] getName] $dx $dy "long net $name"]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    set output [odb::dbNet_create $block ${eco}_long_${long_buffers}_X]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    touch $output
    incr long_buffers
    puts [format "metal: %s drives %d loads beyond %.0f um through %s, %.0f um from the driver" $name [llength $far] \
        $long_limit [$buffer getName] $nearest]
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
puts "metal: [llength $dead] cells left dead and tied, [dict size $reused] freed cells reused,\
    [expr {$used_count - [dict size $reused]}] spares in use, $fanout_buffers fanout buffers, $long_buffers long-net\
    buffers, $emptied nets emptied"
foreach inst $dead {
    puts "metal: dead [$inst getName] ([[$inst getMaster] getName])"
}

# TIMING OF THE CHANGED REGISTERS, on placement estimates; sign-off times the extracted layout.
proc report_changed {} {
    estimate_parasitics -placement
    set endpoints {}
    set setup_worst 1e9
    set hold_worst 1e9
    foreach fields $::lines {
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
    if {[llength $endpoints] > 0} {
        report_checks -to $endpoints -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
        report_checks -to $endpoints -path_delay max -group_path_count 2 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3
    }
}

if {[info exists ::env(TRE_METAL_EDITS_ONLY)] && $::env(TRE_METAL_EDITS_ONLY) ne ""} {
    report_changed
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
# A net over the antenna ratio gets the nearest free spare diode beside the gates that the report names under it, or
# at the centre of its gates where it names none.
proc antenna_nets {} {
    set path $::env(REPORTS_DIR)/metal_antennas.log
    set count [check_antennas -report_file $path]
    set nets {}
    set ::antenna_gates [dict create]
    set name ""
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            lappend nets $name
            continue
        }
        if {$name eq ""} continue
        foreach token [regexp -all -inline {\S+/\S+} $line] {
            set inst [$::block findInst [string range $token 0 [expr {[string last / $token] - 1}]]]
            if {$inst ne "NULL"} { dict lappend ::antenna_gates $name $inst }
        }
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
        set named [expr {[dict exists $::antenna_gates $name] ? [lsort -unique [dict get $::antenna_gates $name]] : {}}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[llength $named] > 0 && [$iterm getInst] ni $named} continue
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

report_changed

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
ord::write_db_cmd $database
if {![file exists $database]} { error "metal: $database was not written" }
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal: done in [expr {[clock seconds] - $started}] s"
