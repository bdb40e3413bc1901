# Registers at ports: the first registers after each input and the last before each output, through any logic.
# The port budgets count from the tree's mean arrival, so these registers must stay near it.
proc tre_port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[dict exists $seen $outward,[$net getName]]} continue
            dict set seen $outward,[$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || $outward != ([[$iterm getMTerm] getIoType] eq "OUTPUT")} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] in {D Q}} { dict set registers [$inst getName] 1 }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] == $outward && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $registers
}

# Clock arrival in ns of every register on a clock (slow corner, rising edge), by database name; memories aside.
proc tre_register_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
        dict set arrivals [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}
