# SCAN PORT BUFFERS
# The flow buffers the ports before placement, when scan_in and scan_out are still unconnected; the chains are
# stitched to them afterwards. Each scan port here gets a buffer of its own beside its pin, as every other port has:
# an input's buffer drives the first register of its chain, an output's buffer is driven by the last.
proc port_location {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    set core [$::block getCoreArea]
    # The buffer stands on the core's edge nearest the pin; detailed placement legalises it.
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $::micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $::micron)}]
    return [list [expr {int($x)}] [expr {int($y)}]]
}

proc buffer_scan_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan port $name is unconnected" }
    set tag [string map {[ _ ] {}} $name]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $::block $master "port_buffer_$tag"]
    set inner [odb::dbNet_create $::block "port_net_$tag"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set scan_ports 0
for {set chain 0} {$chain <= 8} {incr chain} {
    buffer_scan_port "scan_in\[$chain\]"
    buffer_scan_port "scan_out\[$chain\]"
    incr scan_ports 2
}
puts "Scan ports buffered: $scan_ports"
