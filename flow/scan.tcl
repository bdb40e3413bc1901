# SCAN FLOP SWAP
# Every register becomes sg13g2_sdfrbp_1 with its scan enable on scan_en. This runs before the power grid,
# because scan_replace stops on this kit once the grid exists; the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_dfrbp_1"} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master] && $master ne "sg13g2_sdfrbp_1"} {
        error "[$inst getName] is a $master, which has no scan twin in this flow"
    }
}

foreach flop $flops {
    set name [$flop getName]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "Scan swap: [llength $flops] registers now sg13g2_sdfrbp_1"
