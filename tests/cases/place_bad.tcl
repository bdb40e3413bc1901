read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
set block [ord::get_db_block]

# one register with its data pin open, one cell off VDD
set opened 0
set unpowered 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!$opened && $master eq "sg13g2_sdfrbp_1"} {
        [$inst findITerm D] disconnect
        set opened 1
    }
    if {!$unpowered && $master eq "sg13g2_nand2_1"} {
        [$inst findITerm VDD] disconnect
        set unpowered 1
    }
}

file mkdir [file dirname $::env(TRE_DATABASE)]
write_db $::env(TRE_DATABASE)
