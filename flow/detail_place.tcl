# CLOCK GATES
# Each clock gate stands at the centre of the registers it drives, so that the tree under it stays short. Placed by
# its connections alone, the checkpoint controller's gate stood about 1,400 um from its registers (run 012), and
# their clock edges broke the limit.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set count 0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr count
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    if {$count == 0} continue
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    lassign [$inst getLocation] gx gy
    if {abs($gx - $x) + abs($gy - $y) < 30 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $x $y
    incr moved_gates
}
puts "clock gates: $moved_gates moved to the centre of their registers"

# SETUP REPAIR
# Placement is repaired for setup once, so that the placed timing shows the paths that the logic itself misses.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
report_worst_slack -max
report_tns
