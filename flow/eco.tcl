# TIMING ECO ON THE ROUTED DATABASE
# One round of slew, capacitance, hold and setup repair on the final database of the flow, timed with the parasitics
# that the sign-off command extracted from it for its slow and fast corners.
# Only new and resized cells move; only their nets are routed again. The result is written as 6_1_fill.odb of the
# ECO variant, from which the flow's final report and GDS stages take over.
#   TRE_ECO_START  the routed database (6_final.odb of the flow)
#   TRE_ECO_DRC    the flow's detailed-route violation report: its signal nets are routed again too
#   TRE_ECO_SPEF_SLOW, TRE_ECO_SPEF_FAST   its parasitics at the slow and fast corners (parasitics/CORNER.spef of a
#                                         sign-off run on it)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRE_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(TRE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_slack {label} {
    foreach scene {slow fast} {
        set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        puts [format "eco %s %s: setup worst %.3f ns, hold worst %.3f ns" $label $scene $setup $hold]
    }
}

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Fill comes out, and the global router records every net changed from here on.
remove_fillers
global_route -start_incremental

# PARASITICS
# Placement estimates first, then the extracted parasitics over them, so that a net that repair creates or changes
# is timed on its estimate. Without the estimates such nets had none (EST-0027), and repair sized new fanout buffers
# for loads of up to 750 fF against 300 (run 013). Both are read after the router starts recording: read before
# it, the first inserted buffer stopped with EST-0104.
estimate_parasitics -placement
read_spef -corner slow $::env(TRE_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TRE_ECO_SPEF_FAST)
eco_slack before

# NETS NEAR THEIR SLEW OR CAPACITANCE LIMIT
# repair_design estimates every net again from placement before it starts, so it judges slew and capacitance on the
# estimate, not on the parasitics read above: on run 021's final database with its extracted parasitics, net15175
# read 0.32 pF before repair_design and 0.19 pF after it, its wiring untouched. Long nets that run beside others on
# Metal5 carry 0.27 to 0.29 fF/um where the estimate gives 0.19, and 20 ohm for each via, which the placement
# estimate leaves out; the one slew and three capacitance misses of run 021 stood through both of its rounds so.
# The pins within 10% of their limit are read here from the extracted parasitics, before any edit, and each of
# their nets gets a repeater after the clock step (below).
set electrical_margin 0.1
set electrical_report [file join $::env(REPORTS_DIR) eco_electrical.rpt]
report_check_types -max_slew -max_capacitance -max_count 200 -scenes slow -digits 4 -no_line_splits \
    > $electrical_report
set electrical_nets [dict create]
set stream [open $electrical_report]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] \
            || ![string is double -strict [lindex $line 2]]} continue
    lassign $line pin limit value
    if {$value <= (1.0 - $electrical_margin) * $limit} continue
    # The report writes instance names without the database's escapes; the terminal is the text after the last '/'.
    set split [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin, from $electrical_report" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin, from $electrical_report" }
    set db_net [$iterm getNet]
    set name [$db_net getName]
    if {[$db_net getSigType] eq "CLOCK"} continue
    puts [format "eco: %s at %.4f against %.4f on net %s" $pin $value $limit $name]
    dict set electrical_nets $name $db_net
}
close $stream
puts "eco: [dict size $electrical_nets] nets within [expr {int(100 * $electrical_margin)}]% of a slew or capacitance limit"

# CLOCK NETS WITH SLOW EDGES
# A clock net of the tree is mended when the slowest clock edge at a register on it exceeds 0.18 ns at the slow
# corner, which is about 140 ps at the typical corner where the limit is 150. Its sg13g2_buf_8 driver becomes an
# sg13g2_buf_16 first, which adds no stage; where that is not enough, a buf_8 at the centre of the slow registers
# repeats the edge for them. The tree builder left such nets where a buffer stands far from its sinks: the
# checkpoint controller's gated registers 1,400 um from their leaf (run 010), and a branch 450 um south of the
# ring's pending-word registers (265 ps at typical, run 013). A repeater on every such net, with no resizing,
# delayed six read-capture registers by 0.26 ns and broke the port skew limit (run 015). Nets that drive other
# clock buffers come first, so that the leaves below them are judged on the mended edge.
set slew_limit 0.18
# Spare flops are left out of the registers judged and repeated here: a change that uses one takes its clock as the
# tree gave it (flow/spare_mix.tcl).
source [file join [file dirname [info script]] spare_mix.tcl]
set micron [$block getDbUnitsPerMicron]
proc clock_driver {name} {
    return [expr {[string match clkbuf_* $name] || [string match eco_clkbuf_* $name]}]
}
proc worst_register_edge {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[tre_is_spare [$iterm getInst]]} continue
        if {[$master isSequential] && ![$master isBlock]} {
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
    }
    return $worst
}
set branches {}
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![clock_driver [[$driver getInst] getName]]} continue
    set branch 0
    foreach sink $sinks {
        if {[clock_driver [[$sink getInst] getName]]} { set branch 1 }
    }
    if {$branch} { lappend branches [list $net $driver] } else { lappend leaves [list $net $driver] }
}
# Registers at ports keep their clock arrival, since the port budgets count from the tree's mean: no clock net
# above them is changed.
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [tre_port_registers]
puts "eco: [dict size $port_registers] registers at ports"
proc feeds_port_register {net port_registers} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $port_registers [$inst getName]]} { return 1 }
        if {[clock_driver [$inst getName]]} {
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [feeds_port_register [$output getNet] $port_registers]} {
                return 1
            }
        }
    }
    return 0
}
set clock_resized 0
foreach candidate [concat $branches $leaves] {
    lassign $candidate net driver
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ne "sg13g2_buf_8"} continue
    if {[feeds_port_register $net $port_registers]} continue
    set worst [worst_register_edge $net]
    if {$worst <= $slew_limit} continue
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts [format "eco: clock net %s, slowest register edge %.3f ns, %.3f ns with %s as buf_16" \
        [$net getName] $worst [worst_register_edge $net] [$cell getName]]
    incr clock_resized
}

# A buffer inserted after a resize stopped with EST-0104, so the parasitics are read again between the two steps.
estimate_parasitics -placement
read_spef -corner slow $::env(TRE_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TRE_ECO_SPEF_FAST)

# The repeater drives only the registers over the limit that are not at ports; the net's other sinks, leaf buffers
# among them, keep their arrival. A repeater on a whole branch delayed read-capture registers by 0.62 ns and broke
# the port skew limit (run 016).
set clock_buffers 0
foreach candidate [concat $branches $leaves] {
    lassign $candidate net driver
    set name [$net getName]
    set slow_pins {}
    set worst 0.0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[tre_is_spare $inst]} continue
        if {[dict exists $port_registers [$inst getName]]} continue
        set edge [get_property [get_pins [$iterm getName]] slew_max]
        if {$edge <= $slew_limit} continue
        set worst [expr {max($worst, $edge)}]
        lappend slow_pins [get_pins [$iterm getName]]
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    if {[llength $slow_pins] == 0} continue
    set x [expr {$sx / [llength $slow_pins] / $micron}]
    set y [expr {$sy / [llength $slow_pins] / $micron}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $slow_pins \
        -location [list $x $y] -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
    puts [format "eco: clock net %s, %d registers with edges up to %.3f ns repeated at %.1f %.1f" \
        $name [llength $slow_pins] $worst $x $y]
    incr clock_buffers
}
puts "eco: $clock_resized clock buffers resized, $clock_buffers added"

# Each listed net gets an sg13g2_buf_8 that drives all of its loads, halfway between its driver and their centre;
# a point inside a memory moves to the memory's nearest edge and 3 um beyond. It halves the wire behind each pin: the
# checkpoint memory input of run 021 had 1,280 um of Metal5 behind an sg13g2_buf_8 along the memory's pin edge, and
# a capacitance miss 1,100 um behind an sg13g2_buf_1. The repeaters stay untouched by the repairs below, which time
# them on estimates.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set wire_buffers {}
dict for {name net} $electrical_nets {
    set driver ""
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        } else {
            lappend loads [get_pins [$iterm getName]]
            lassign [$iterm getAvgXY] ok x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        puts "eco: net $name has no driving cell or no load, left alone"
        continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set lx [expr {$sx / [llength $loads]}]
    set ly [expr {$sy / [llength $loads]}]
    set x [expr {($dx + $lx) / 2.0}]
    set y [expr {($dy + $ly) / 2.0}]
    set step [expr {3.0 * $micron}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set sides [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
        lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    }
    set place [list [expr {$x / $micron}] [expr {$y / $micron}]]
    set index [llength $wire_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads -location $place \
        -buffer_name eco_wirebuf_$index -net_name eco_wirenet_$index
    lappend wire_buffers eco_wirebuf_$index
    puts [format "eco: net %s, %d loads, repeater at %.1f %.1f" $name [llength $loads] {*}$place]
}
puts "eco: [llength $wire_buffers] repeaters on nets near their slew or capacitance limit"
foreach name $wire_buffers {
    set_dont_touch [get_cells $name]
}

# REPAIR
# Slew and capacitance twice, with margins of 20% and then the flow's 40% and 25%: one pass left 2 slew and 10
# capacitance misses on the parasitics of run 012, and with 10% and 20% the memory inputs that a round repaired came
# out of its routing up to 1.26 times over the limit again (run 019). Then hold, then setup with hold kept. New and
# rerouted nets are timed on estimates until signoff extracts again. Setup keeps 0.3 ns, since the routed wires of
# each round came out 0.4 to 0.55 ns worse than their estimates (runs 015, 016); hold keeps 0.1 ns.
set setup_margin 0.3
set hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_design -slew_margin 40 -cap_margin 25 -verbose
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"
eco_slack repaired
foreach name $wire_buffers {
    unset_dont_touch [get_cells $name]
}

# Only new and resized cells are placed; every other cell is locked where it stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
set removed 0
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* $master]} { incr removed }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are destroyed, so that the router connects its new pins.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
# Signal nets that the flow's detailed route left in a violation are routed again from their guides.
set drc_nets 0
set report [open $::env(TRE_ECO_DRC)]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} continue
        dict set nets $name $net
        incr drc_nets
    }
}
close $report
puts "eco: $drc_nets nets from the flow's routing violations"
puts "eco: [dict size $nets] nets routed again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTING, ANTENNAS, FILL
# The routing layers are those of flow/fastroute.tcl.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# In a session that has routed, the write_db command stopped once with STA-0565 ("requires one positional argument")
# on a single path, so the database is written through the call beneath it, and checked.
set database [file nativename [file join $::env(RESULTS_DIR) 6_1_fill.odb]]
ord::write_db_cmd $database
if {![file exists $database]} {
    error "eco: $database was not written"
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The slack of the patched wiring is read by the final report's extraction and by signoff.
