set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lead_limit 0.9
set mouth_depth 20.0

# SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TRE_DATABASE)

set ::clock_tree_built 1
source constraints/tre_func.sdc
set_propagated_clock [all_clocks]

if {$::env(TRE_SPEF) ne ""} {
    read_spef $::env(TRE_SPEF)
    set parasitics "extracted ($::env(TRE_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc is_memory {cell} {
    return [string match RM_IHPSG13_1P_* [get_property $cell ref_name]]
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock pin of every edge-triggered standard cell that a pin list reaches.
proc register_clock_pins {pins} {
    set clock_pins {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[is_memory $cell]} continue
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins [get_full_name $pin]
        } elseif {[get_property $pin direction] eq "input"} {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
            if {[llength $clock_pin]} { lappend clock_pins [get_full_name $clock_pin] }
        }
    }
    return [lsort -unique $clock_pins]
}

# CLOCK TREE
set core_clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![is_memory [get_cells -of_objects $pin]]} {
        lappend core_clock_pins $pin
    }
}
set leaf_fanout [dict create]
foreach pin $core_clock_pins {
    dict incr leaf_fanout [get_full_name [get_nets -of_objects $pin]]
}
set largest_leaf [tcl::mathfunc::max {*}[dict values $leaf_fanout]]
puts "Clock tree: [llength $core_clock_pins] register clock pins on clk, [dict size $leaf_fanout] leaf nets,\
      largest leaf $largest_leaf"
if {$largest_leaf > 64} {
    puts "clock_lead: FAIL, the database has no clock tree (a clock net drives $largest_leaf registers)"
    exit 1
}
set all_arrivals [lmap pin $core_clock_pins { arrival $pin }]
set all_mean [mean $all_arrivals]

# LEAD PER MEMORY
set memories [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] { get_full_name $cell }]]
if {[llength $memories] != 9} {
    puts "clock_lead: FAIL, [llength $memories] memories found, not 9"
    exit 1
}

puts ""
puts "Clock arrivals at the slow corner (late, rising), parasitics $parasitics"
puts [format "%-36s %8s %6s %9s %9s %10s %10s %10s  %s" memory clock flops "flop mean" "flop min" \
    "lead mean" "lead min" "lead all" result]
set misses {}
set worst_lead 1e9
foreach memory $memories {
    set clock_pin [get_pins $memory/A_CLK]
    set memory_arrival [arrival $clock_pin]
    set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(A_CLK|A_BIST_\w+)(\[\d+\])?$}]
    set outputs [get_pins -of_objects [get_cells $memory] -filter "direction == output"]
    set launch [register_clock_pins [get_fanin -to [get_pins $inputs] -startpoints_only -flat]]
    set capture [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
    set flops [lsort -unique [concat $launch $capture]]
    if {[llength $flops] == 0} {
        puts "clock_lead: FAIL, $memory exchanges data with no register"
        exit 1
    }
    set arrivals [lmap pin $flops { arrival [get_pins $pin] }]
    set flop_mean [mean $arrivals]
    set flop_min [tcl::mathfunc::min {*}$arrivals]
    set lead [expr {$flop_mean - $memory_arrival}]
    set lead_min [expr {$flop_min - $memory_arrival}]
    set lead_all [expr {$all_mean - $memory_arrival}]
    set worst_lead [expr {min($worst_lead, $lead)}]
    if {$lead < $lead_limit} {
        set result "miss"
        lappend misses $memory
    } else {
        set result "pass"
    }
    puts [format "%-36s %8.3f %6d %9.3f %9.3f %10.3f %10.3f %10.3f  %s" $memory $memory_arrival [llength $flops] \
        $flop_mean $flop_min $lead $lead_min $lead_all $result]
}
puts [format "%-36s %8s %6d %9.3f %9.3f" "all clk registers" "" [llength $core_clock_pins] $all_mean \
    [tcl::mathfunc::min {*}$all_arrivals]]

# HOLD CELLS ON MEMORY INPUTS
# The cone of each memory input is walked back to the launching registers, so clock tree buffers stay out of it.
proc input_cone {net} {
    set cells {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
            }
        }
    }
    return $cells
}

proc center {box} {
    global micron
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# A mouth is the strip in front of a memory's pin edge, as wide as the memory.
set mouths {}
set pin_edge [dict create]
foreach memory $memories {
    set inst [sta::sta_to_db_inst [get_cells $memory]]
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend pin_y [lindex [center [$iterm getBBox]] 1] }
    }
    set bottom [expr {[$box yMin] / $micron}]
    set top [expr {[$box yMax] / $micron}]
    if {[mean $pin_y] < ($bottom + $top) / 2.0} {
        set edge bottom
        set mouth [list [expr {[$box xMin] / $micron}] [expr {$bottom - $mouth_depth}] [expr {[$box xMax] / $micron}] $bottom]
    } else {
        set edge top
        set mouth [list [expr {[$box xMin] / $micron}] $top [expr {[$box xMax] / $micron}] [expr {$top + $mouth_depth}]]
    }
    lappend mouths $memory $mouth
    dict set pin_edge $memory $edge
}

proc mouth_of {x y} {
    global mouths
    foreach {memory mouth} $mouths {
        lassign $mouth x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $memory }
    }
    return "-"
}

set mouth_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    set mouth [mouth_of {*}[center [$inst getBBox]]]
    if {$mouth ne "-"} { dict incr mouth_cells $mouth }
}

set hold_file [open $::env(TRE_OUT)/hold_cells.tsv w]
puts $hold_file "memory\tcell\tmaster\tx_um\ty_um\tmouth"
puts ""
puts "Delay cells and buffers on memory inputs (report only)"
puts [format "%-36s %8s %13s %11s %12s %13s %14s" memory "pin edge" "mouth cells" "delay cells" "hold buffers" \
    "other buffers" "in any mouth"]
set counted [dict create]
set total_delay 0
set total_hold 0
set total_buffers 0
set total_mouth 0
foreach memory $memories {
    set inst [sta::sta_to_db_inst [get_cells $memory]]
    set cone {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [regexp {^A_(CLK|BIST_)} $pin] || [$iterm getNet] eq "NULL"} continue
        lappend cone {*}[input_cone [$iterm getNet]]
    }
    set delay 0
    set hold 0
    set buffers 0
    set in_mouth 0
    foreach cell [lsort -unique $cone] {
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
            incr delay
        } elseif {[string match sg13g2_buf_* $master] && [string match hold* [$cell getName]]} {
            incr hold
        } elseif {[string match sg13g2_buf_* $master]} {
            incr buffers
        } else {
            continue
        }
        lassign [center [$cell getBBox]] x y
        set mouth [mouth_of $x $y]
        if {$mouth ne "-"} { incr in_mouth }
        dict set counted [$cell getName] 1
        puts $hold_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $memory [$cell getName] $master $x $y $mouth]
    }
    incr total_delay $delay
    incr total_hold $hold
    incr total_buffers $buffers
    incr total_mouth $in_mouth
    set crowd [expr {[dict exists $mouth_cells $memory] ? [dict get $mouth_cells $memory] : 0}]
    puts [format "%-36s %8s %13d %11d %12d %13d %14d" $memory [dict get $pin_edge $memory] $crowd $delay $hold \
        $buffers $in_mouth]
}
puts [format "%-36s %8s %13s %11d %12d %13d %14d" total "" "" $total_delay $total_hold $total_buffers $total_mouth]

set other_delay 0
set other_mouth 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [dict exists $counted [$inst getName]]} continue
    incr other_delay
    lassign [center [$inst getBBox]] x y
    set mouth [mouth_of $x $y]
    if {$mouth ne "-"} { incr other_mouth }
    puts $hold_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" - [$inst getName] [[$inst getMaster] getName] $x $y $mouth]
}
close $hold_file
puts "Delay cells elsewhere: $other_delay, of which $other_mouth in a mouth. Every cell is listed in $::env(TRE_OUT)/hold_cells.tsv"

# VERDICT
puts ""
if {[llength $misses]} {
    puts [format "clock_lead: FAIL, %d of 9 memories lead their registers by less than %.1f ns (worst %.3f ns): %s" \
        [llength $misses] $lead_limit $worst_lead [join $misses ", "]]
    exit 1
}
puts [format "clock_lead: PASS, every memory leads its registers by %.1f ns or more (worst %.3f ns)" $lead_limit $worst_lead]
