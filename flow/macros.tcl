source [file join [file dirname [info script]] slots.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set slots [tre_slots]

# Every signal pin of both memories sits on one long edge. A macro whose pins must face up is mirrored
# about the x axis when its pins are on the bottom edge of its view.
proc pins_at_bottom {master} {
    set below 0
    set above 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] < [$master getHeight] / 2} { incr below } else { incr above }
    }
    return [expr {$below > $above}]
}

proc orientation {master facing} {
    set bottom [pins_at_bottom $master]
    if {($facing eq "down") == $bottom} { return R0 }
    return MX
}

# RING AND CHECKPOINT SLOTS
# ring k: row, column, side the pins face
set ring_slots {
    0 {north 0 down}
    1 {north 1 down}
    2 {north 2 down}
    3 {middle 0 up}
    4 {middle 2 down}
    5 {south 0 up}
    6 {south 1 up}
    7 {south 2 up}
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_ring\.gen_macro\\?\[(\d+)\\?\]\.u_sram\.u_macro$} $name -> ring]} {
        lassign [dict get $ring_slots $ring] row column facing
        set x [lindex [dict get $slots columns] $column]
        set y [dict get $slots rows $row]
    } elseif {[regexp {^u_ckpt\.u_sram\.u_macro$} $name]} {
        lassign [dict get $slots checkpoint] x y facing
    } else {
        error "macro $name has no slot in the floorplan"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation [orientation $master $facing] -exact
    $inst setPlacementStatus LOCKED
    incr placed
}
if {$placed != 9} {
    error "placed $placed macros, the floorplan has nine"
}
