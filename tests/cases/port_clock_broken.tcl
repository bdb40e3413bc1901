# Spoils a copy of the final database for the port clock and leaf fanout checks: a chain of four delay cells ahead
# of one capture register's clock pin, and three more registers on one clock leaf.
read_db $::env(TRE_DESIGN)
set block [ord::get_db_block]

set register [$block findInst {u_capture.word\[0\]$_DFFE_PN0P_}]
if {$register eq "NULL"} {
    error "no register u_capture.word\[0\]"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set location [$register getLocation]
for {set stage 0} {$stage < 4} {incr stage} {
    set delayed [odb::dbNet_create $block broken_clock_$stage]
    $delayed setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] broken_delay_$stage]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    set net $delayed
}
$clock_pin disconnect
$clock_pin connect $net

# Three registers from other leaves join the leaf of u_capture.word[1].
set leaf [[[$block findInst {u_capture.word\[1\]$_DFFE_PN0P_}] findITerm CLK] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 3} break
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq $leaf || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
    $pin disconnect
    $pin connect $leaf
    incr moved
}
write_db $::env(TRE_BROKEN)
