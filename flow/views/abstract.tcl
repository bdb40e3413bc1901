read_db $::env(TRE_VIEW_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(TRE_VIEW_DIR)
file mkdir $out/lef $out/netlist $out/pins

proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

# NETLISTS
# Fill cells have no signal pin and no function, so both netlists leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/netlist/tre.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/tre_pg.v

# SIGNALS ABOVE METAL5
# The abstract below frees TopMetal1 and TopMetal2 outside the supply straps, which is right only while no signal
# is routed there. The routed nets of the DEF are searched, which is quicker than decoding every wire in Tcl.
set def [open $::env(TRE_VIEW_DEF)]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {TopMetal|TopVia} $line]} { incr high }
}
close $def
if {!$in_nets} { error "no NETS section in $::env(TRE_VIEW_DEF)" }
if {$high} { error "$high signal wire segments use TopMetal1 or TopMetal2, which the abstract would hide" }

# ABSTRACT
set raw $out/lef/tre.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Strap shapes on TopMetal1, and via enclosures that stand outside them.
set straps {}
set enclosures {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
                    lappend enclosures [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                        [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set outside {}
foreach enclosure [lsort -unique $enclosures] {
    lassign $enclosure x0 y0 x1 y1
    set inside 0
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} { set inside 1; break }
    }
    if {!$inside} { lappend outside $enclosure }
}
if {![llength $straps]} { error "no TopMetal1 supply straps in the database" }

# The stock abstract obstructs TopMetal1 and TopMetal2 over the whole block. Only the straps are kept as
# obstructions on TopMetal1, and TopMetal2 holds only the supply pins, so that the chip grid can join them there.
set handle [open $raw]
set text [read $handle]
close $handle
set obstruction "    LAYER TopMetal1 ;\n"
foreach rect [concat $straps $outside] {
    lassign $rect x0 y0 x1 y1
    append obstruction "     RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
}
set count [regsub {    LAYER TopMetal1 ;\n     RECT [^\n]*\n} $text $obstruction text]
if {$count != 1} { error "the abstract has no single TopMetal1 obstruction to replace" }
set count [regsub {    LAYER TopMetal2 ;\n     RECT [^\n]*\n(  END\n)} $text {\1} text]
if {$count != 1} { error "the abstract has no single TopMetal2 obstruction to remove" }
set handle [open $out/lef/tre.lef w]
puts -nonewline $handle $text
close $handle
file delete $raw
puts "abstract: [llength $straps] TopMetal1 straps and [llength $outside] enclosures outside them as obstructions"

# PIN ORDER
# One row a pin, edge by edge, in order of position along the edge from the die's lower left corner.
set die [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] != 1} { error "[$term getName] has [llength $pins] pin shapes" }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} { error "[$term getName] has [llength $boxes] boxes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } else {
        error "[$term getName] does not touch the die edge"
    }
    lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] [[$box getTechLayer] getName]]
}
set handle [open $out/pins/tre_pins.csv w]
puts $handle "edge,order,pin,direction,position_um,layer"
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer
        puts $handle "$edge,[incr order],$name,$direction,[um $along],$layer"
    }
}
close $handle
puts "pins: [llength $rows] signal pins in $out/pins/tre_pins.csv"
