source [file join [file dirname [info script]] port_registers.tcl]

proc tre_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

set block [ord::get_db_block]
set port_registers [tre_port_registers]

# REPEATERS FOR GROUPS OF CLOCK SINKS
# The sinks of a clock net are gathered into groups within group_reach of the first, group_size at most; each group
# gets an sg13g2_buf_8 at its centre, named with the prefix.
proc tre_repeat_groups {name sinks prefix count_name micron group_reach group_size} {
    upvar 1 $count_name count
    while {[llength $sinks] > 0} {
        lassign [[lindex $sinks 0] getAvgXY] ok x0 y0
        set group {}
        set rest {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $micron}]
            if {$distance <= $group_reach && [llength $group] < $group_size} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [get_pins [$iterm getName]]
        }
        set x [expr {$sx / [llength $group] / $micron}]
        set y [expr {$sy / [llength $group] / $micron}]
        estimate_parasitics -placement
        insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_${prefix}_$count -net_name clknet_${prefix}_$count
        puts [format "clock %s: %s, %d registers repeated at %.1f %.1f" $prefix $name [llength $group] $x $y]
        incr count
        set sinks $rest
    }
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set group_reach 100.0
set group_size 6

# CLOCK SINKS BEHIND A MEMORY
# Routing ends at Metal5, so no wire crosses a memory, while the placement estimate of a net draws its wires straight
# across. The tree builder hung capture registers at the west edge on level-5 buffers on the far side of the
# checkpoint and ring memories: their wires went round the memories, 1,300 to 1,700 um where the estimate drew 540 to
# 800 um, and their edges came out at 0.25 to 0.27 ns at slow where the estimate read 0.13 to 0.15 ns (run 021,
# 217 ps at typical). Every clock net sink that a memory separates from its driver on both L-shaped paths goes behind
# a repeater among its group; the long wire then drives one buffer input. In run 021's tree this rule finds 60
# registers on 14 nets, the 16 capture registers that missed sign-off's limit among them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc tre_segment_crosses {x1 y1 x2 y2 macros} {
    set xa [expr {min($x1, $x2)}]
    set xb [expr {max($x1, $x2)}]
    set ya [expr {min($y1, $y2)}]
    set yb [expr {max($y1, $y2)}]
    foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        if {$xa < $mx1 && $xb > $mx0 && $ya < $my1 && $yb > $my0} { return 1 }
    }
    return 0
}
proc tre_behind_macro {driver iterm macros} {
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok x y
    set first [expr {[tre_segment_crosses $dx $dy $x $dy $macros] || [tre_segment_crosses $x $dy $x $y $macros]}]
    set second [expr {[tre_segment_crosses $dx $dy $dx $y $macros] || [tre_segment_crosses $dx $y $x $y $macros]}]
    return [expr {$first && $second}]
}
set crossings 0
set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tre_driver $net]
    if {$driver eq ""} continue
    set behind {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {[tre_behind_macro $driver $iterm $macros]} { lappend behind $iterm }
    }
    if {[llength $behind] > 0} { lappend crossing_nets [list [$net getName] $behind] }
}
foreach entry $crossing_nets {
    lassign $entry name behind
    tre_repeat_groups $name $behind cross crossings $micron $group_reach $group_size
}
puts "clock sinks behind a memory: $crossings repeaters on [llength $crossing_nets] nets"

# CLOCK EDGES AT REGISTERS
# Sign-off holds every register's clock edge to 150 ps at the typical corner, which is about 0.18 ns at the slow
# corner (0.217 against 0.266 ns in run 021). A clock net whose slowest register edge exceeds 0.13 ns at the slow
# corner on placement estimates gets an sg13g2_buf_16 driver; a clock gate that drives such registers directly gets
# a buffer behind it. Where no memory stands in the way, routing made edges up to 1.31 times slower than this
# estimate (run 021), so 0.13 ns keeps them near 0.17 ns at slow; 0.16 ns would allow 0.21. Where the edge is still
# slow, the registers stand far from their driver: the tree builder left level-5 buffers 660 um from capture
# registers (run 020, 282 ps at typical) and the checkpoint leaves 0.43 ns slow after the resize (runs 019, 020).
# Their slow registers then get a repeater at the centre of each group within 100 um, six registers at most.
# This runs before the port registers are balanced, so that the balance counts the repeaters' delay.
set edge_limit 0.13
proc tre_slow_registers {net limit} {
    set slow {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {[get_property [get_pins [$iterm getName]] slew_max] > $limit} { lappend slow $iterm }
    }
    return $slow
}
estimate_parasitics -placement
set resized 0
set gated 0
set repeaters 0
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tre_driver $net]
    if {$driver eq ""} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lappend loads [get_pins [$iterm getName]]
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    if {$worst <= $edge_limit} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr resized
        lappend slow_nets [$net getName]
    } elseif {$master eq "sg13g2_buf_16"} {
        lappend slow_nets [$net getName]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        # Parasitics are estimated again before each insertion: after a resize it stopped with EST-0104.
        estimate_parasitics -placement
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
            -buffer_name clkbuf_gate_$gated -net_name clknet_gate_$gated
        lappend slow_nets clknet_gate_$gated
        incr gated
    }
    puts [format "clock edge: %s, slowest register edge %.3f ns, driver %s (%s)" [$net getName] $worst \
        [$cell getName] $master]
}

estimate_parasitics -placement
foreach name $slow_nets {
    set slow [tre_slow_registers [$block findNet $name] $edge_limit]
    tre_repeat_groups $name $slow edge repeaters $micron $group_reach $group_size
}
estimate_parasitics -placement
puts "clock edges: $resized leaf drivers resized, $gated gates buffered, $repeaters repeaters"

# PORT REGISTER CLOCK
# The port budgets count from the mean clock arrival of all registers, and sign-off holds the registers at ports
# within 0.5 ns of it. The tree builder balances them with the rest only coarsely: the capture registers along the
# west edge and the servo registers came 0.52 to 0.62 ns late on sign-off's parasitics (run 014), behind trunk nets
# of up to 320 fF. A leaf buffer that drives a port register more than 0.3 ns late is fed from the net one level
# up instead, which skips one buffer; a leaf more than 0.3 ns early is left alone, since none was (run 014).
set late_limit 0.3
set skipped 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [tre_register_arrivals clk]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # The leaves of late port registers, each with its latest offset.
    set late [dict create]
    dict for {name arrival} $arrivals {
        if {![dict exists $port_registers $name]} continue
        set offset [expr {$arrival - $mean}]
        if {$offset <= $late_limit} continue
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        if {![dict exists $late [$leaf getName]] || [dict get $late [$leaf getName]] < $offset} {
            dict set late [$leaf getName] $offset
        }
    }
    puts [format "port clock round %d: mean arrival %.3f ns, %d leaves with port registers over %.1f ns late" \
        $round $mean [dict size $late] $late_limit]
    if {[dict size $late] == 0} break

    # Every sg13g2_buf_8 of the tree between a late leaf and the root becomes an sg13g2_buf_16, which adds no stage.
    set moved 0
    dict for {name offset} $late {
        set driver [tre_driver [$block findNet $name]]
        while {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] eq "sg13g2_buf_8"} {
                $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
                incr moved
                incr skipped
            }
            set driver [tre_driver [[$cell findITerm A] getNet]]
        }
    }
    if {$moved == 0} break
}
puts "port clock: $skipped tree buffers resized"

# LEAF FANOUT
# The kit's fanout limit is 8 and the leaves near the sequencer and register file keep 6 or fewer registers, so
# that ECO flops can join them. A clock gate that drives more registers than that gets two buffers, each driving
# half of them.
set leaf_limit 6
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]} {
            lappend registers [get_pins [$iterm getName]]
        }
    }
    if {[llength $registers] <= $leaf_limit} continue
    set half [expr {[llength $registers] / 2}]
    set name [$net getName]
    estimate_parasitics -placement
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins [lrange $registers 0 [expr {$half - 1}]] \
        -buffer_name clkbuf_split_${split}_a -net_name clknet_split_${split}_a
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins [lrange $registers $half end] \
        -buffer_name clkbuf_split_${split}_b -net_name clknet_split_${split}_b
    puts "leaf fanout: $name with [llength $registers] registers split in two"
    incr split
}
puts "leaf fanout: $split leaves split"
