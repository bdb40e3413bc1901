read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
set block [ord::get_db_block]

# ring 5 turned on its side, ring 3 with its pins toward band B
foreach inst [$block getInsts] {
    if {[string match {u_ring.gen_macro*5*.u_sram.u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
    if {[string match {u_ring.gen_macro*3*.u_sram.u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
    if {[string match {u_ring.gen_macro*0*.u_sram.u_macro} [$inst getName]]} { set ring [$inst getBBox] }
}

# sample valid pin on the east edge
set pin [lindex [[$block findBTerm smp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 1000}] 800000 [$die xMax] 800200

# one cell in the halo of ring 0, one register off scan_en
set moved 0
set unhooked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!$moved && [string match sg13g2_nand2_1 $master]} {
        $inst setLocation [expr {[$ring xMin] + 100000}] [expr {[$ring yMin] - 4000}]
        set moved 1
    }
    if {!$unhooked && $master eq "sg13g2_sdfrbp_1"} {
        [$inst findITerm SCE] disconnect
        set unhooked 1
    }
}

file mkdir [file dirname $::env(TRE_DATABASE)]
write_db $::env(TRE_DATABASE)
