source [file join [file dirname [info script]] slots.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set slots [tre_slots]

# MACRO HALOS
set halo [dict get $slots halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

# PIN CHANNELS
# The strip in front of each macro's pin edge is kept half empty, so that its 140 signals reach the logic.
set channel 40.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] / $micron}]
    set x_high [expr {[$box xMax] / $micron}]
    if {[$inst getOrient] eq "R0"} {
        set y_high [expr {[$box yMin] / $micron - $halo}]
        set y_low [expr {$y_high - $channel}]
    } else {
        set y_low [expr {[$box yMax] / $micron + $halo}]
        set y_high [expr {$y_low + $channel}]
    }
    create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density 50
}

# ROW-M OPENINGS
# A narrow opening of row M carries the crossing buses between the bands, so the placer keeps it mostly free.
set middle [dict get $slots rows middle]
set height [dict get $slots height]
foreach opening [dict get $slots openings] {
    lassign $opening x_low x_high
    if {$x_high - $x_low > 400.0} continue
    create_blockage -region [list [expr {$x_low + $halo}] [expr {$middle - $halo}] \
        [expr {$x_high - $halo}] [expr {$middle + $height + $halo}]] -max_density 30
}
