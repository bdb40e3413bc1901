source [file join [file dirname [info script]] port_registers.tcl]

proc tre_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

set block [ord::get_db_block]
set port_registers [tre_port_registers]

# CLOCK EDGES AT REGISTERS
# Sign-off holds every register's clock edge to 150 ps at the typical corner, which is about 0.2 ns at the slow
# corner. A clock net whose slowest register edge exceeds 0.16 ns at the slow corner on placement estimates gets an
# sg13g2_buf_16 driver; a clock gate that drives such registers directly gets a buffer behind it. Where the edge is
# still slow, the registers stand far from their driver: the tree builder left level-5 buffers 660 um from capture
# registers (run 020, 282 ps at typical) and the checkpoint leaves 0.43 ns slow after the resize (runs 019, 020).
# Their slow registers then get a repeater at the centre of each group within 100 um, six registers at most.
# This runs before the port registers are balanced, so that the balance counts the repeaters' delay.
set edge_limit 0.16
set group_reach 100.0
set group_size 6
set micron [expr {double([$block getDbUnitsPerMicron])}]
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
    set net [$block findNet $name]
    set slow [tre_slow_registers $net $edge_limit]
    while {[llength $slow] > 0} {
        lassign [[lindex $slow 0] getAvgXY] ok x0 y0
        set group {}
        set rest {}
        foreach iterm $slow {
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
            -buffer_name clkbuf_edge_$repeaters -net_name clknet_edge_$repeaters
        puts [format "clock edge: %s, %d slow registers repeated at %.1f %.1f" $name [llength $group] $x $y]
        incr repeaters
        set slow $rest
    }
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
