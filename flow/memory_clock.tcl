# MEMORY CLOCK BRANCH
# The memories must be clocked at least 0.9 ns ahead of the registers, which adds that time to the read path and
# covers most of their input hold. The tree gives them no lead, so after it is built their clock pins move to a
# branch of their own: a buffer beside the clk pin, one for each macro row and one in front of each clock pin.
# Delay cells ahead of the branch then keep the smallest lead at the slow corner between 1.2 and 1.8 ns: lead is
# taken from the setup of the memory inputs, and less of it leaves their hold to hundreds of delay cells.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo 12000

proc clock_buffer {name master input location} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

# The spot in front of a memory's clock pin, beyond its halo.
proc clock_spot {memory halo row_height} {
    set box [$memory getBBox]
    set pin [[$memory findITerm A_CLK] getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        return [list [$pin xMin] [expr {[$box yMin] - $halo - 2 * $row_height}]]
    }
    return [list [$pin xMin] [expr {[$box yMax] + $halo + $row_height}]]
}

set rows [dict create]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    dict lappend rows [expr {round(([$box yMin] + [$box yMax]) / 2 / 400000.0)}] $memory
}

set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [clock_buffer clk_memory sg13g2_buf_16 $clock_net \
    [list [$pin xMin] [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]]]

set count 0
dict for {row memories} $rows {
    set middle [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories] \
        [expr {[llength $memories] / 2}]]
    set row_net [clock_buffer clk_memory_row$row sg13g2_buf_16 $trunk [clock_spot $middle $halo $row_height]]
    foreach memory $memories {
        set clock_pin [$memory findITerm A_CLK]
        $clock_pin disconnect
        $clock_pin connect [clock_buffer clk_memory_$count sg13g2_buf_8 $row_net [clock_spot $memory $halo $row_height]]
        incr count
    }
}
# LEAD
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc smallest_lead {} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
            lappend memories [arrival $pin]
        } else {
            lappend registers [arrival $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    return [expr {$mean - [tcl::mathfunc::max {*}$memories]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead [smallest_lead]
set delays 0
set trunk_input [[[$block findInst clkbuf_clk_memory] findITerm A] getNet]
while {$lead > 1.8} {
    set delayed [odb::dbNet_create $block clk_memory_delay$delays]
    $delayed setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clkdly_memory_$delays]
    [$delay findITerm A] connect $trunk_input
    [$delay findITerm X] connect $delayed
    $delay setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
    $delay setPlacementStatus PLACED
    set root [[$block findInst clkbuf_clk_memory] findITerm A]
    $root disconnect
    $root connect $delayed
    estimate_parasitics -placement
    set shorter [smallest_lead]
    if {$shorter < 1.2} {
        $root disconnect
        $root connect $trunk_input
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        break
    }
    set trunk_input $delayed
    set lead $shorter
    incr delays
}
puts [format "Memory clock branch: %d memories in %d rows, %d delay cells, smallest lead %.3f ns at the slow corner" \
    $count [dict size $rows] $delays $lead]
