# SPARE GROUPS
# Placed and fixed before global placement, so that a later change can be laid on metal and vias alone. Groups stand
# beside each lane's timing-error registers (ECO A), beside the sequencer and beside the register file (ECO B), and
# on a uniform grid over the rest of the standard-cell rows, whose pitch follows from the budget left by the targeted
# groups. The targets are the centres of their registers after a first global placement without timing, made here
# because the pins are placed with the floorplan and the cells come to this stage unplaced; the flow's own global
# placement then starts again from the centre with the groups fixed.
source [file join [file dirname [info script]] spare_mix.tcl]
source [file join [file dirname [info script]] slots.tcl]

set ::block [ord::get_db_block]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]
set ::site_width [expr {[[[lindex [$::block getRows] 0] getSite] getWidth] / $::micron}]
set ::row_height [expr {[[[lindex [$::block getRows] 0] getSite] getHeight] / $::micron}]
# A group's rows are at most this wide; groups keep this much room around them.
set ::group_width 26.0
set ::group_clearance 4.0

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

# Row segments by row bottom, in microns.
set ::rows [dict create]
foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [format %.3f [expr {[$box yMin] / $::micron}]]
    dict lappend ::rows $y [list [expr {[$box xMin] / $::micron}] [expr {[$box xMax] / $::micron}] [$row getOrient]]
}
set ::row_bottoms [lsort -real [dict keys $::rows]]

# Areas that a group keeps out of: every placement blockage (the pin channels and the row-M openings).
set ::keepouts {}
foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend ::keepouts [list [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}] \
        [expr {[$box xMax] / $::micron}] [expr {[$box yMax] / $::micron}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The orientation of the row at y whose segment holds x0 to x1, or "" when none does.
proc row_orient {y x0 x1} {
    set key [format %.3f $y]
    if {![dict exists $::rows $key]} { return "" }
    foreach segment [dict get $::rows $key] {
        lassign $segment low high orient
        if {$x0 >= $low - 1e-6 && $x1 <= $high + 1e-6} { return $orient }
    }
    return ""
}

# Cells of a group in rows of at most ::group_width, widest first.
proc pack {masters} {
    set keyed [lmap master $masters { list $master [expr {[$master getWidth] / $::micron}] }]
    set lines {}
    set widths {}
    foreach item [lsort -real -decreasing -index 1 $keyed] {
        lassign $item master width
        set placed 0
        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {[lindex $widths $index] + $width <= $::group_width + 1e-6} {
                lset lines $index [concat [lindex $lines $index] [list $master]]
                lset widths $index [expr {[lindex $widths $index] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend lines [list $master]
            lappend widths $width
        }
    }
    return [list $lines [tcl::mathfunc::max {*}$widths]]
}

# The free spot nearest the target where every row of the group has a segment and nothing else stands.
set ::taken {}
proc find_spot {x y count width} {
    set height [expr {$count * $::row_height}]
    set candidates {}
    set step [expr {10 * $::site_width}]
    for {set dy -40} {$dy <= 40} {incr dy} {
        for {set dx -40} {$dx <= 40} {incr dx} {
            set cx [expr {round(($x + $dx * $step - $width / 2) / $::site_width) * $::site_width}]
            set cy [expr {$y + $dy * $::row_height - $height / 2}]
            lappend candidates [list $cx $cy [expr {hypot($cx + $width / 2 - $x, $cy + $height / 2 - $y)}]]
        }
    }
    foreach candidate [lsort -real -index 2 $candidates] {
        lassign $candidate cx cy
        # Snap to the row grid.
        set index [lsearch -sorted -real -bisect $::row_bottoms $cy]
        if {$index < 0 || $index + $count > [llength $::row_bottoms]} continue
        set bottom [lindex $::row_bottoms $index]
        set box [list $cx $bottom [expr {$cx + $width}] [expr {$bottom + $height}]]
        set ok 1
        set orients {}
        for {set line 0} {$line < $count} {incr line} {
            set row_y [lindex $::row_bottoms [expr {$index + $line}]]
            if {abs($row_y - $bottom - $line * $::row_height) > 1e-3} { set ok 0; break }
            set orient [row_orient $row_y $cx [expr {$cx + $width}]]
            if {$orient eq ""} { set ok 0; break }
            lappend orients $orient
        }
        if {!$ok} continue
        set margin [list [expr {$cx - $::group_clearance}] [expr {$bottom - $::group_clearance}] \
            [expr {$cx + $width + $::group_clearance}] [expr {$bottom + $height + $::group_clearance}]]
        foreach other [concat $::keepouts $::taken] {
            if {[overlaps $margin $other]} { set ok 0; break }
        }
        if {!$ok} continue
        lappend ::taken $box
        return [list $cx $bottom $orients]
    }
    return ""
}

proc connect_ties {group pins polarity} {
    set master [spare_master [expr {$polarity eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    set output [expr {$polarity eq "lo" ? "L_LO" : "L_HI"}]
    set ties {}
    for {set start 0} {$start < [llength $pins]} {incr start 8} {
        set n [llength $ties]
        set tie [odb::dbInst_create $::block $master "${::tre_spare_prefix}${group}_tie${polarity}_$n"]
        set net [odb::dbNet_create $::block "${::tre_spare_prefix}${group}_${polarity}_$n"]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $start [expr {$start + 7}]] { $iterm connect $net }
        lappend ties $tie
    }
    return $ties
}

# Creates, ties, clocks and places one group; returns its cells, or "" where no spot was found.
proc place_group {group mix x y clock} {
    set counts [dict create]
    foreach {name count} [concat $::tre_spare_common $mix] { dict incr counts $name $count }
    set cells {}
    set low {}
    set high {}
    set scan_enable [[$::block findBTerm scan_en] getNet]
    foreach name [lsort [dict keys $counts]] {
        set master [spare_master $name]
        set short [string range $name 7 end]
        for {set n 0} {$n < [dict get $counts $name]} {incr n} {
            set inst [odb::dbInst_create $::block $master "${::tre_spare_prefix}${group}_${short}_$n"]
            lappend cells $inst
            if {$name eq "sg13g2_sdfrbp_1"} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $scan_enable
                lappend low [$inst findITerm D]
                lappend high [$inst findITerm RESET_B]
                continue
            }
            if {$name eq "sg13g2_antennanp"} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend low $iterm }
            }
        }
    }
    lappend cells {*}[connect_ties $group $low lo] {*}[connect_ties $group $high hi]

    lassign [pack [lmap inst $cells { $inst getMaster }]] lines width
    set spot [find_spot $x $y [llength $lines] $width]
    if {$spot eq ""} {
        foreach inst $cells { odb::dbInst_destroy $inst }
        foreach net [$::block getNets] {
            if {[string match "${::tre_spare_prefix}${group}_*" [$net getName]]} { odb::dbNet_destroy $net }
        }
        return ""
    }
    lassign $spot x0 y0 orients
    # Cells go into the rows in the order of the packing, each master's instances in turn.
    set pool [dict create]
    foreach inst $cells { dict lappend pool [[$inst getMaster] getName] $inst }
    for {set line 0} {$line < [llength $lines]} {incr line} {
        set cx $x0
        set cy [expr {$y0 + $line * $::row_height}]
        foreach master [lindex $lines $line] {
            set name [$master getName]
            set inst [lindex [dict get $pool $name] 0]
            dict set pool $name [lrange [dict get $pool $name] 1 end]
            $inst setOrient [lindex $orients $line]
            $inst setLocation [expr {round($cx * $::micron)}] [expr {round($cy * $::micron)}]
            $inst setPlacementStatus FIRM
            set cx [expr {$cx + [$master getWidth] / $::micron}]
        }
    }
    return $cells
}

proc centre {pattern} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach inst $::logic {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x / $::micron}]
        set sy [expr {$sy + $y / $::micron}]
        incr n
    }
    if {$n == 0} { error "spares: no placed cell matches $pattern" }
    return [list [expr {$sx / $n}] [expr {$sy / $n}] $n]
}

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.4}]
global_placement -density $density
set ::logic {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[tre_is_spare $inst]} { error "spares: the database already holds [$inst getName]" }
    lappend ::logic $inst
}
set budget [expr {int($::tre_spare_budget * $::tre_spare_growth * [llength $::logic])}]
set clk [[$::block findBTerm clk] getNet]

# TARGETED GROUPS
set ::spares 0
set groups {}
proc report_group {group cells x y} {
    if {$cells eq ""} { error "spares: no room for group $group near [format {%.0f %.0f} $x $y]" }
    lassign [[lindex $cells 0] getLocation] gx gy
    puts [format "Spare group %s: %d cells at %.1f %.1f, target %.1f %.1f" $group [llength $cells] \
        [expr {$gx / $::micron}] [expr {$gy / $::micron}] $x $y]
    incr ::spares [llength $cells]
}
set lanes 0
foreach inst $::logic {
    if {[regexp {^gen_lane\\\[(\d+)\\\]\.u_lane\.error} [$inst getName] -> lane]} { set lanes [expr {max($lanes, $lane + 1)}] }
}
if {$lanes == 0} { error "spares: no lane timing-error register found" }
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pattern "^gen_lane\\\\\\\[$lane\\\\\\\]\\.u_lane\\.error\\\\\\\["
    lassign [centre $pattern] x y
    # The lane's gated clock is the clock of its timing-error registers.
    set clock ""
    foreach inst $::logic {
        if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set clock [[$inst findITerm CLK] getNet]
            break
        }
    }
    if {$clock eq "" || $clock eq "NULL"} { error "spares: no clock found for lane $lane" }
    set cells [place_group lane$lane $::tre_spare_mix_lane $x $y $clock]
    report_group lane$lane $cells $x $y
    lappend groups [list lane$lane $x $y]
}
# ECO B's flags sit in the sequencer, and its read of them changes the register file's read data registers.
foreach {group pattern mix} [list seq {^u_seq\.} $::tre_spare_mix_seq regs {^u_regs\.rdata_hold} $::tre_spare_mix_regs] {
    lassign [centre $pattern] x y
    set cells [place_group $group $mix $x $y $clk]
    report_group $group $cells $x $y
    lappend groups [list $group $x $y]
}
set targeted $::spares

# GRID
# One group's cells, ties included, and the pitch at which the rest of the budget covers the rows' area.
set per_group 0
foreach {name count} [concat $::tre_spare_common $::tre_spare_mix_grid] { incr per_group $count }
set inputs 0
foreach {name count} $::tre_spare_mix_grid {
    set master [spare_master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs $count }
    }
}
# Logic inputs, the buffer's input and each flop's D on low ties, the flops' resets on high ties.
set per_group [expr {$per_group + int(ceil(($inputs + 1 + 2) / 8.0)) + 1}]
set row_area 0.0
foreach y $::row_bottoms {
    foreach segment [dict get $::rows $y] {
        lassign $segment low high
        set row_area [expr {$row_area + ($high - $low) * $::row_height}]
    }
}
set grid_groups [expr {($budget - $targeted) / $per_group}]
if {$grid_groups < 1} { error "spares: the targeted groups take $targeted of $budget cells" }
set pitch [expr {sqrt($row_area / $grid_groups)}]
lassign [dict get [tre_slots] core] left bottom right top
while 1 {
    set points {}
    for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
            # A point within half a pitch of a targeted group is served by it.
            set near 0
            foreach group $groups {
                if {hypot([lindex $group 1] - $x, [lindex $group 2] - $y) < $pitch / 2} { set near 1 }
            }
            if {$near} continue
            # A point with no row within a quarter pitch lies on a memory.
            set covered 0
            foreach row_y $::row_bottoms {
                if {abs($row_y - $y) > $pitch / 4} continue
                foreach segment [dict get $::rows $row_y] {
                    lassign $segment low high
                    if {$x > $low - $pitch / 4 && $x < $high + $pitch / 4} { set covered 1; break }
                }
                if {$covered} break
            }
            if {$covered} { lappend points [list $x $y] }
        }
    }
    if {$targeted + [llength $points] * $per_group <= $budget} break
    set pitch [expr {$pitch * 1.02}]
}
set placed 0
foreach point $points {
    lassign $point x y
    set group [format "g%02d" $placed]
    set cells [place_group $group $::tre_spare_mix_grid $x $y $clk]
    if {$cells eq ""} {
        puts [format "Spare grid: no room near %.0f %.0f" $x $y]
        continue
    }
    if {[llength $cells] != $per_group} { error "spares: group $group has [llength $cells] cells, not $per_group" }
    incr ::spares [llength $cells]
    incr placed
}
puts [format "Spare grid: %d groups of %d cells at a pitch of %.0f um over %.2f mm2 of rows" $placed $per_group \
    $pitch [expr {$row_area / 1e6}]]
puts [format "Spare cells: %d (%d in targeted groups), budget %d (%.0f%% of %.2f times %d logic cells)" $::spares \
    $targeted $budget [expr {100 * $::tre_spare_budget}] $::tre_spare_growth [llength $::logic]]
if {$::spares > $budget} { error "spares: $::spares cells exceed the budget of $budget" }
# Supplies first: global_connect skips a dont_touch cell (ODB-0383). Spare flops stay free for the tree builder.
global_connect
set counted 0
foreach inst [$::block getInsts] {
    if {![tre_is_spare $inst]} continue
    incr counted
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} { $inst setDoNotTouch 1 }
}
if {$counted != $::spares} { error "spares: $counted spare instances in the database, $::spares placed" }
