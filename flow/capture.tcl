# READ CAPTURE
# A memory read leaves 1.5 ns of the cycle at the slow corner, so every register that a memory output feeds, and
# the gates between them, are moved in front of that output pin, 10 um beyond the halo.
set ::block [ord::get_db_block]
set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
set core [$::block getCoreArea]
set halo 12000
set depth 10000

proc sequential {inst} {
    return [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

# The cells from a memory output to the registers it reaches, three gates deep at most.
proc capture_cone {net} {
    set cells {}
    set front [list $net]
    for {set level 0} {$level < 4 && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || $inst in $cells} continue
                lappend cells $inst
                if {[sequential $inst]} continue
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

set moved 0
foreach macro [$::block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {(([$pin xMin] + [$pin xMax]) / 2) / $site_width * $site_width}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - $halo - $depth}]
        } else {
            set y [expr {[$box yMax] + $halo + $depth}]
        }
        set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        foreach cell [capture_cone $net] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "Read capture: $moved cells moved in front of the memory outputs"
