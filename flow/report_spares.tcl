source [file join [file dirname [info script]] spare_mix.tcl]
read_db $::env(TRE_DESIGN)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
# In a base every spare is free and tied as placed; after a metal-only change some are in use.
set mode [expr {[info exists ::env(TRE_SPARES_MODE)] ? $::env(TRE_SPARES_MODE) : "base"}]
if {$mode ni {base metal}} { error "report_spares: TRE_SPARES_MODE is base or metal, not $mode" }
set report [open $::env(TRE_REPORT) w]
set failures {}
# SPARE REPORT
proc say {text} {
    puts $text
    puts $::report $text
}
proc fail {text} {
    lappend ::failures $text
    say "FAIL: $text"
}

# FAILING CASE
# One spare flop is deleted and one spare input untied, in memory only.
if {[info exists ::env(TRE_SPARES_BROKEN)] && $::env(TRE_SPARES_BROKEN) ne ""} {
    set flop [lindex [lsort [lmap inst [$block getInsts] {
        expr {[tre_is_spare $inst] && [[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" ? [$inst getName] : [continue]}
    }]] 0]
    odb::dbInst_destroy [$block findInst $flop]
    set gate [$block findInst spare_lane0_nand2_1_0]
    if {$gate ne "NULL"} {
        $gate setDoNotTouch 0
        [$gate findITerm A] disconnect
    }
    say "broken case: $flop deleted, spare_lane0_nand2_1_0/A untied"
}

# CELLS
set logic {}
set spares {}
set logic_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fail "[$inst getName] is not placed" }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[tre_is_spare $inst]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend logic $inst
        set logic_area [expr {$logic_area + $area}]
    }
}
set placed [expr {[llength $logic] + [llength $spares]}]
set share [expr {double([llength $spares]) / $placed}]
say [format "placed standard cells %d: logic %d, spare %d (%.2f%% of the placed cells, budget %.0f%%)" $placed \
    [llength $logic] [llength $spares] [expr {100 * $share}] [expr {100 * $::tre_spare_budget}]]
say [format "area: logic %.0f um2, spare %.0f um2 (%.2f%%)" $logic_area $spare_area \
    [expr {100 * $spare_area / ($logic_area + $spare_area)}]]
if {$share > $::tre_spare_budget} { fail [format "spare cells are %.2f%% of the placed cells" [expr {100 * $share}]] }

# GROUPS
proc group_of {name} {
    if {![regexp "^${::tre_spare_prefix}(\[a-z0-9\]+)_" $name -> group]} { error "report_spares: $name names no group" }
    return $group
}
proc mix_of {group} {
    if {[regexp {^lane\d+$} $group]} { return $::tre_spare_mix_lane }
    if {$group eq "seq"} { return $::tre_spare_mix_seq }
    if {$group eq "regs"} { return $::tre_spare_mix_regs }
    if {[regexp {^g\d+$} $group]} { return $::tre_spare_mix_grid }
    error "report_spares: unknown group $group"
}
# The cells a group was placed with: its mix, the common cells, and a tie for every 8 low or high inputs.
proc expected {group} {
    set counts [dict create]
    set low 0
    set high 0
    foreach {name count} [concat $::tre_spare_common [mix_of $group]] {
        dict incr counts $name $count
        if {$name eq "sg13g2_sdfrbp_1"} {
            incr low $count
            incr high $count
            continue
        }
        if {$name eq "sg13g2_antennanp"} continue
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr low $count }
        }
    }
    dict set counts sg13g2_tielo [expr {($low + 7) / 8}]
    dict set counts sg13g2_tiehi [expr {($high + 7) / 8}]
    return $counts
}
set groups [dict create]
foreach inst $spares {
    dict lappend groups [group_of [$inst getName]] $inst
}
set centres {}
set counted_total 0
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set counts [dict create]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach inst $cells {
        dict incr counts [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        # The router's repair has left a spare flop PLACED where it stood; fixed or placed, it must not be unplaced.
        if {[$inst getPlacementStatus] ni {FIRM PLACED LOCKED}} {
            fail "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2 / $micron}] [expr {($y0 + $y1) / 2 / $micron}]]
    set want [expected $group]
    foreach name [lsort -unique [concat [dict keys $want] [dict keys $counts]]] {
        set have [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        set need [expr {[dict exists $want $name] ? [dict get $want $name] : 0}]
        if {$have != $need} { fail "group $group holds $have $name, placed with $need" }
    }
    incr counted_total [llength $cells]
}
say "groups: [dict size $groups] ([llength [lsearch -all -regexp [dict keys $groups] {^g\d+$}]] on the grid)"

# CONNECTIONS
# A free spare has every input on a tie cell of its own group and every output open, but a flop's Q, which feeds the
# next scan input. A flop has its clock, its scan enable on the scan enable's tree, D low and its reset high.
proc tie_group {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[$inst getMaster] getName]]
            && [tre_is_spare $inst]} {
            return [list [group_of [$inst getName]] [[$inst getMaster] getName]]
        }
    }
    return ""
}
# A flop's Q is read by the next scan input, through the hold buffers of shift mode where it has them; antenna
# diodes on the net are no loads.
proc scan_only {net} {
    foreach bterm [$net getBTerms] { return 0 }
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] eq "OUTPUT"} continue
        set pin [[$load getMTerm] getName]
        set inst [$load getInst]
        if {$pin eq "SCD" || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$pin eq "A" && $output ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
            && [$output getNet] ne "NULL" && [scan_only [$output getNet]]} continue
        return 0
    }
    return 1
}
set used [dict create]
set free_flops 0
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "$name: supply pin [[$iterm getMTerm] getName] on no net"
        }
    }
    if {[string match sg13g2_tie* $master] || $master eq "sg13g2_antennanp"} {
        if {$master eq "sg13g2_antennanp" && [[$inst findITerm A] getNet] ne "NULL"} { dict lappend used $master $name }
        continue
    }
    set group [group_of $name]
    set in_use 0
    set problems {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL" || ($master eq "sg13g2_sdfrbp_1" && $pin eq "Q_N")} continue
            if {$master eq "sg13g2_sdfrbp_1" && $pin eq "Q"} {
                if {![scan_only $net]} { set in_use 1 }
                continue
            }
            set in_use 1
            continue
        }
        if {$master eq "sg13g2_sdfrbp_1" && $pin in {CLK SCE SCD}} {
            if {$net eq "NULL"} { lappend problems "$pin open" }
            continue
        }
        if {$net eq "NULL"} { lappend problems "$pin open"; continue }
        set tie [tie_group $net]
        set want [expr {$master eq "sg13g2_sdfrbp_1" && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        if {$tie eq ""} {
            set in_use 1
        } elseif {[lindex $tie 0] ne $group || [lindex $tie 1] ne $want} {
            lappend problems "$pin on [lindex $tie 1] of group [lindex $tie 0]"
        }
    }
    if {$in_use} {
        dict lappend used $master $name
        if {$mode eq "base"} { fail "$name is in use in a base database" }
    } elseif {[llength $problems]} {
        fail "$name: [join $problems {, }]"
    } elseif {$master eq "sg13g2_sdfrbp_1"} {
        incr free_flops
    }
}
set used_count 0
dict for {master names} $used {
    say [format "in use: %3d %s (%s)" [llength $names] $master [join [lsort $names] " "]]
    incr used_count [llength $names]
}
say "spares in use: $used_count; free scan flops: $free_flops"

# Cells that a change left dead, with every output open and every input on a spare tie, serve as spares too.
set dead {}
foreach inst $logic {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set outputs 0
    set open 1
    set tied 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
            if {[$iterm getNet] ne "NULL"} { set open 0 }
        } elseif {[$iterm getNet] eq "NULL" || [tie_group [$iterm getNet]] eq ""} {
            set tied 0
        }
    }
    if {$outputs && $open && $tied} { lappend dead $inst }
}
set dead_types [dict create]
foreach inst $dead { dict incr dead_types [[$inst getMaster] getName] }
say "cells left dead and tied: [llength $dead] ([join [lmap {master count} $dead_types {format "%d %s" $count [string range $master 7 end]}] {, }])"
if {$mode eq "base" && [llength $dead]} { fail "[llength $dead] dead logic cells in a base database" }

# DISTANCES
set worst 0.0
set worst_cell ""
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
say [format "largest distance from a logic cell to a group: %.0f um (%s)" $worst $worst_cell]
foreach {group pattern} {lane0 {^gen_lane\\\[0\\\]\.u_lane\.error\\\[} lane1 {^gen_lane\\\[1\\\]\.u_lane\.error\\\[}
    lane2 {^gen_lane\\\[2\\\]\.u_lane\.error\\\[} lane3 {^gen_lane\\\[3\\\]\.u_lane\.error\\\[}
    seq {^u_seq\.} regs {^u_regs\.rdata_hold}} {
    set sx 0.0; set sy 0.0; set n 0
    foreach inst $logic {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x / $micron}]
        set sy [expr {$sy + $y / $micron}]
        incr n
    }
    set index [lsearch -index 0 $centres $group]
    if {$n == 0 || $index < 0} {
        fail "group $group or its registers ($pattern) not found"
        continue
    }
    lassign [lindex $centres $index] - gx gy
    say [format "group %s: %.0f um from the centre of its %d registers" $group         [expr {hypot($gx - $sx / $n, $gy - $sy / $n)}] $n]
}

if {[llength $failures]} {
    say "spares: FAIL, [llength $failures] problems"
    close $report
    exit 1
}
say "spares: PASS"
close $report
