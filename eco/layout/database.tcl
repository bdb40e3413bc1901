# CONNECTIONS OF THE ROUTED DATABASE
# One line for each cell (I: name, master, place in microns, placement status), each signal pin of it (P: pin,
# direction, net) and each port (B); fill and other cells without a signal pin are left out. eco/layout/cones.py
# reads it. Returns the cells' masters and places, by name.
proc tre_dump_database {block path} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set dump [open $path w]
    set before [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} continue
        dict set before [$inst getName] [list [$master getName] [$inst getLocation]]
        lassign [$inst getLocation] x y
        puts $dump [format "I\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] [expr {$x / $micron}] \
            [expr {$y / $micron}] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            puts $dump "P\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
    close $dump
    return $before
}
