# A scan-stitched database spoiled on three chains, which the scan shift simulation must report.
read_db $::env(TRE_DESIGN)
set block [ord::get_db_block]

# The walk passes buffers that repair put into a link.
proc chain_flop {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step <= $position} {incr step} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SCD"} {
                    set next [$iterm getInst]
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend nets [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} { error "chain $chain has fewer than [expr {$position + 1}] flops" }
        set net [[$next findITerm Q] getNet]
    }
    return $next
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set low [[$inst findITerm L_LO] getNet]
        break
    }
}

# chain 2: one flop with its scan enable tied low
set enable [[chain_flop 2 100] findITerm SCE]
$enable disconnect
$enable connect $low

# chain 4: an inverter between two flops
set flop [chain_flop 4 200]
set link [[$flop findITerm Q] getNet]
set after [chain_flop 4 201]
set inverted [odb::dbNet_create $block scan_broken_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_broken_inverter]
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $inverted
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $inverted

# chain 6: a link cut and its scan input tied low
set scan_data [[chain_flop 6 300] findITerm SCD]
$scan_data disconnect
$scan_data connect $low

file mkdir [file dirname $::env(TRE_BROKEN)]
write_db $::env(TRE_BROKEN)
