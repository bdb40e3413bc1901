set platform $::env(TRE_VIEW_PLATFORM)
set mode $::env(TRE_VIEW_MODE)

# NETLIST WITH SUPPLIES
# The cells' Liberty has no supply pins, so the netlist is linked against the LEF alone and timed after.
read_lef $platform/lef/sg13g2_tech.lef
foreach lef $::env(TRE_VIEW_LEFS) { read_lef $lef }
read_verilog $::env(TRE_VIEW_NETLIST)
link_design tre
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr open }
    }
}
if {$open} { error "$open supply pins are not on VDD or VSS" }
puts "netlist: [llength [$block getInsts]] instances, every supply pin on VDD or VSS"

# TIMING
foreach lib $::env(TRE_VIEW_LIBS) { read_liberty $lib }
read_spef $::env(TRE_VIEW_SPEF)
report_parasitic_annotation

# CONSTRAINTS
read_sdc $::env(TRE_VIEW_SDC)
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "read-back $mode: worst setup [format %.4f $setup] ns, worst hold [format %.4f $hold] ns"

# The session that wrote the constraints timed the database itself.
set handle [open $::env(TRE_VIEW_SLACK)]
set written [dict create {*}[read $handle]]
close $handle
set tolerance [expr {$::env(TRE_VIEW_TOLERANCE_PS) / 1000.0}]
foreach {check found} [list setup $setup hold $hold] {
    set difference [expr {abs($found - [dict get $written $check])}]
    if {$difference > $tolerance} {
        error "worst $check slack [format %.4f $found] ns read back, [dict get $written $check] ns on the database"
    }
}
puts "read-back $mode: PASS, within $::env(TRE_VIEW_TOLERANCE_PS) ps of the database's worst slack"
