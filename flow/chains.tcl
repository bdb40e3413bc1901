# SCAN CHAINS
# Chains 0 to 7 take the clk registers of eight placement regions, chain 8 the reg_clk registers, so that no
# chain crosses a clock domain. A chain never ends on the first stage of a synchronizer.
set ::block [ord::get_db_block]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port found for [$flop getName]"
}

set flops {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} { lappend flops $inst }
}
set ::domain [dict create]
foreach flop $flops {
    dict set ::domain [$flop getName] [clock_port $flop]
}

# A first stage takes its data from another clock domain or, in a reset synchronizer, a constant.
proc first_stage {flop} {
    set driver [driver_of [[$flop findITerm D] getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return 1 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {$master eq "sg13g2_sdfrbp_1"} {
        return [expr {[dict get $::domain [$source getName]] ne [dict get $::domain [$flop getName]]}]
    }
    return 0
}

proc location {flop} {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
    return [list $x $y]
}

# Flops sorted along one axis, 0 for x and 1 for y.
proc sorted_along {flops axis} {
    set keyed [lmap flop $flops { list $flop [lindex [location $flop] $axis] }]
    return [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
}

# Rows 40 um high, walked east and west in turn.
proc snake {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / 40.0)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

proc split_even {items count} {
    set groups {}
    set size [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [lrange $items [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    }
    return $groups
}

proc q_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "scan_q_[$flop getName]"]
    }
    return [$q getNet]
}

proc stitch {chain flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [q_net $flop]
    }

    set output [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    puts "Scan chain $chain: [llength $flops] registers"
}

set core_flops {}
set port_flops {}
foreach flop $flops {
    switch [dict get $::domain [$flop getName]] {
        clk { lappend core_flops $flop }
        reg_clk { lappend port_flops $flop }
        default { error "[$flop getName] is clocked from [dict get $::domain [$flop getName]]" }
    }
}

# Eight regions, four across each half of the core.
lassign [split_even [sorted_along $core_flops 1] 2] south_half north_half
set regions {}
foreach half [list $north_half $south_half] {
    lappend regions {*}[split_even [sorted_along $half 0] 4]
}

set chain 0
foreach region $regions {
    stitch $chain [snake $region]
    incr chain
}
stitch 8 [snake $port_flops]
