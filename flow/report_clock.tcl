source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc constraints/tre_func.sdc
if {[regexp {^5_} $::env(TRE_STAGE_DB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# MEMORY CLOCK LEAD
# The lead of each memory is the mean arrival at the registers of clk less the arrival at its A_CLK, per corner.
set memories [::clock_arrival::macros]
set arrivals [dict get [::clock_arrival::latencies {}] clk]
set register_times {}
set memory_times {}
dict for {pin corners} $arrivals {
    set cell [[[$pin instance] cell] name]
    dict for {corner time} $corners {
        if {$cell in $memories} {
            dict set memory_times [sta::get_full_name $pin] $corner $time
        } else {
            dict lappend register_times $corner $time
        }
    }
}
foreach corner [dict keys $register_times] {
    set times [dict get $register_times $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clk registers, %s: %d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $corner [llength $times] \
        [expr {1e9 * [tcl::mathfunc::min {*}$times]}] [expr {1e9 * [tcl::mathfunc::max {*}$times]}] [expr {1e9 * $mean}]]
    dict for {pin corners} $memory_times {
        set time [dict get $corners $corner]
        puts [format "  %-45s %s: arrival %.3f ns, lead %.3f ns" $pin $corner [expr {1e9 * $time}] [expr {1e9 * ($mean - $time)}]]
    }
}
# SEQUENCER AND REGISTER FILE LEAVES
# Clock nets that reach the sequencer or the register file keep room for ECO flops (DR-9): a leaf, which drives only
# registers, clock gates and the tree's dummy loads (clkload*), has at most 6 sinks. A branch net of the tree that
# also drives some of their flops directly is listed apart, with its clock buffers counted among the sinks.
set block [ord::get_db_block]
set nets [dict create]
foreach inst [$block getInsts] {
    if {![string match u_seq.* [$inst getName]] && ![string match u_regs.* [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm CLK] getNet]
    dict set nets [$net getName] $net
}
set worst_leaf 0
dict for {name net} $nets {
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        incr sinks
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] && ![string match clkload* [$inst getName]]} { incr buffers }
    }
    if {$buffers == 0} {
        set worst_leaf [expr {max($worst_leaf, $sinks)}]
        puts [format "leaf   %-40s %d sinks" $name $sinks]
    } else {
        puts [format "branch %-40s %d sinks, %d of them clock buffers" $name $sinks $buffers]
    }
}
puts [format "sequencer and register file: %d clock nets, largest leaf fanout %d (limit 6)" [dict size $nets] $worst_leaf]

report_clock_skew -setup
