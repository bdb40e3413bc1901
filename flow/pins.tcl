source [file join [file dirname [info script]] slots.tcl]

proc bits {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pins are spread evenly over the middle of a span of one die edge, each on a routing track.
proc spread_pins {names edge from to} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set span [expr {$to - $from}]
    set start [expr {$from + 0.2 * $span}]
    set step [expr {0.6 * $span / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            north { set location [list [expr {round($along / 0.48) * 0.48}] [expr {[$die yMax] / $micron}]] }
            south { set location [list [expr {round($along / 0.48) * 0.48}] [expr {[$die yMin] / $micron}]] }
            east { set location [list [expr {[$die xMax] / $micron}] [expr {round($along / 0.42) * 0.42}]] }
            west { set location [list [expr {[$die xMin] / $micron}] [expr {round($along / 0.42) * 0.42}]] }
        }
        if {$edge in {north south}} {
            place_pin -pin_name $name -layer Metal4 -location $location -pin_size {0.2 1.0} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer Metal3 -location $location -pin_size {1.0 0.2} -force_to_die_boundary
        }
        incr index
    }
}

set slots [tre_slots]
lassign [dict get $slots gaps] west_gap east_gap
set band_a [dict get $slots band_a]
set band_b [dict get $slots band_b]

# NORTH: SERVO, CLOCKS, RESETS AND REGISTER PORT
spread_pins [concat srv_speed_ok [bits srv_speed 15 0] clk rst_n] north {*}$west_gap
spread_pins [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr 7 0] [bits reg_wdata 31 0] reg_ack \
    [bits reg_rdata 31 0]] north {*}$east_gap

# WEST: SAMPLE BUS
spread_pins [concat [bits smp_data 63 32]] west {*}$band_b
spread_pins [concat [bits smp_data 31 0] smp_valid] west {*}$band_a

# EAST: REPLAY AND HANDOFF, TRACKS 0 TO 3 IN BAND A AND 4 TO 7 IN BAND B
proc track_outputs {track} {
    return [concat rpl_valid\[$track\] [bits rpl_data [expr {8 * $track}] [expr {8 * $track + 7}]] \
        hnd_valid\[$track\] hnd_locked\[$track\] \
        [bits hnd_phase [expr {16 * $track}] [expr {16 * $track + 15}]] \
        [bits hnd_freq [expr {16 * $track}] [expr {16 * $track + 15}]]]
}
spread_pins [concat [bits hnd_lag 0 5] [track_outputs 3] [track_outputs 2] [track_outputs 1] [track_outputs 0]] \
    east {*}$band_a
spread_pins [concat [track_outputs 7] [track_outputs 6] [track_outputs 5] [track_outputs 4]] east {*}$band_b

# SOUTH: TEST
spread_pins [concat scan_mode scan_en [bits scan_in 0 3] [bits scan_out 0 3]] south {*}$west_gap
spread_pins [concat [bits scan_in 4 8] [bits scan_out 4 8]] south {*}$east_gap
