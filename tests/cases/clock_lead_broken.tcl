# A database after clock tree synthesis with ring 5's clock pin delayed, which the clock lead check must report.
read_db $::env(TRE_DESIGN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match {u_ring.gen_macro*5*.u_sram.u_macro} [$inst getName]]} { set memory $inst }
}
set clock_pin [$memory findITerm A_CLK]
set box [$clock_pin getBBox]
set micron [$block getDbUnitsPerMicron]
set outline [$memory getBBox]
set x [$box xMin]
if {[$box yMin] + [$box yMax] < [$outline yMin] + [$outline yMax]} {
    set y [expr {[$outline yMin] - 9 * $micron}]
} else {
    set y [expr {[$outline yMax] + 5 * $micron}]
}

# eight delay cells in front of the clock pin, in the channel mouth
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $delay_master clock_lead_broken_delay$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_lead_broken_net$index]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net

file mkdir [file dirname $::env(TRE_BROKEN)]
write_db $::env(TRE_BROKEN)
