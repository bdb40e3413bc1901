# Clock arrival of the registers at ports against the mean of all core registers, clock edges at the registers, and
# the register count of each clock leaf. Ends with one verdict line each for the spread and for the leaves.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRE_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] port_registers.tcl]

set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TRE_SPEF)] && $::env(TRE_SPEF) ne ""} {
    read_spef -corner slow $::env(TRE_SPEF)
    set parasitics "extracted"
} elseif {[regexp {^[56]_} [file tail $::env(TRE_DATABASE)]]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# PORT REGISTERS
set spread_limit 0.5
set arrivals [tre_register_arrivals clk]
if {[dict size $arrivals] == 0} {
    error "no registers on clk"
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set ports [tre_port_registers]
set outside 0
set low 1e9
set high -1e9
set counted 0
foreach name [lsort [dict keys $ports]] {
    if {![dict exists $arrivals $name]} continue
    incr counted
    set offset [expr {[dict get $arrivals $name] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > $spread_limit} {
        incr outside
        set leaf [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
        puts [format "port register %-60s %+.3f ns  leaf %s" $name $offset [$leaf getName]]
    }
}
if {$counted == 0} {
    error "no registers at ports on clk"
}
puts [format "port registers: %d on clk, mean arrival of %d registers %.3f ns (%s parasitics, slow corner)" \
    $counted [llength $values] $mean $parasitics]
puts [format "port registers: offsets from %+.3f to %+.3f ns, %d beyond %.1f ns" $low $high $outside $spread_limit]

# CLOCK EDGES
set edge_limit 0.18
set slow_edges 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set edge [get_property $pin slew_max]
    if {$edge > $edge_limit} {
        incr slow_edges
        puts [format "clock edge %-60s %.3f ns" [get_full_name $pin] $edge]
    }
}
puts [format "clock edges: %d register clock pins slower than %.2f ns at the slow corner" $slow_edges $edge_limit]

# LEAVES
set leaf_limit 6
set crowded 0
set leaves 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getIoType] eq "INPUT"} { incr registers }
    }
    if {$registers == 0} continue
    incr leaves
    if {$registers > $leaf_limit} {
        incr crowded
        puts [format "clock leaf %-40s %d registers" [$net getName] $registers]
    }
}
puts [format "clock leaves: %d, %d with more than %d registers" $leaves $crowded $leaf_limit]

puts [format "port_clock: %s, port register offsets %+.3f to %+.3f ns against %.1f" \
    [expr {$outside == 0 ? "PASS" : "FAIL"}] $low $high $spread_limit]
puts [format "leaf_fanout: %s, %d of %d leaves over %d registers" \
    [expr {$crowded == 0 ? "PASS" : "FAIL"}] $crowded $leaves $leaf_limit]
if {$outside > 0 || $crowded > 0} {
    exit 1
}
