# SPARE CELL MIX
# Every spare instance is named spare_<group>_<type>_<n>. A group is a set of cells placed together before global
# placement and fixed there: its inputs are tied by the group's own tie cells, at most 8 loads a tie cell as the
# kit's fanout limit asks, and its outputs are open. Its flops are clocked from the group's clock, reset inactive,
# D tied low and Q read only by the next scan input.
#
# The combinational types are those of the patches that the cone import builds for ECO A and ECO B on the 1.0
# placement (sixteen types), and six more that the base's mapping relies on (xnor2, xor2, mux2, or2, and2, nand3b):
# the metal-only revision synthesizes its RTL with the spare types alone, and with the sixteen types alone that
# netlist shares so few nets with the base that the ECO A and B patch grew from 202 cells to 1,132; with all 22
# it was 169 cells. The specification's spare-cell section gives the counts behind each mix.
set ::tre_spare_prefix spare_

# The types that the metal-only revision's synthesis may use, besides sg13g2_dfrbp_1 for registers and the ties.
set ::tre_spare_logic_types {
    sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2b_1 sg13g2_nand3_1 sg13g2_nand3b_1 sg13g2_nand4_1 sg13g2_nor2_1
    sg13g2_nor2b_1 sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1 sg13g2_or2_1 sg13g2_a21o_1
    sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1
    sg13g2_buf_2 sg13g2_buf_8
}

# Every group holds two scan flops, a strong buffer and two antenna diodes besides its logic. The diodes stay
# unconnected until a change needs one.
set ::tre_spare_common {sg13g2_sdfrbp_1 2 sg13g2_buf_8 1 sg13g2_antennanp 2}

# Lanes: ECO A's patch on the restricted netlist took 93 cells over the four lanes, 23 a lane, mostly inv, nand2,
# nor2, and3, or2 and nor3; each lane's group holds about a third more.
set ::tre_spare_mix_lane {
    sg13g2_inv_1 5 sg13g2_nand2_1 4 sg13g2_nor2_1 3 sg13g2_and3_1 3 sg13g2_or2_1 3 sg13g2_nor3_1 2 sg13g2_nor4_1 2
    sg13g2_nand2b_1 1 sg13g2_nand3_1 1 sg13g2_a21oi_1 1 sg13g2_a21o_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1
    sg13g2_nor2b_1 1 sg13g2_and2_1 1 sg13g2_and4_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
}

# Sequencer: ECO B's four flags and the set logic beside them (22 cells of the patch, 18 of them logic).
set ::tre_spare_mix_seq {
    sg13g2_sdfrbp_1 2 sg13g2_nand2_1 8 sg13g2_o21ai_1 3 sg13g2_nor4_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 2
    sg13g2_inv_1 2 sg13g2_a21o_1 1 sg13g2_nor2b_1 1 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_xnor2_1 1 sg13g2_buf_2 1
}

# Register file: ECO B's read of the flags (54 cells of the patch, mostly a22oi, nand2, inv and a221oi).
set ::tre_spare_mix_regs {
    sg13g2_a22oi_1 10 sg13g2_nand2_1 9 sg13g2_inv_1 8 sg13g2_nor2_1 4 sg13g2_a221oi_1 4 sg13g2_nor3_1 3
    sg13g2_and3_1 3 sg13g2_or2_1 3 sg13g2_nand4_1 3 sg13g2_nor2b_1 2 sg13g2_and2_1 1 sg13g2_and4_1 1 sg13g2_a21oi_1 1
    sg13g2_a21o_1 1 sg13g2_nor4_1 1 sg13g2_nand2b_1 1 sg13g2_o21ai_1 1 sg13g2_nand3_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
}

# Grid: the commonest types of both patches.
set ::tre_spare_mix_grid {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1}

# Spare cells, ties included, take at most this share of the placed standard cells of the final database. They are
# placed when the netlist has only its logic: release 1.0 had 37,272 cells there and 47,334 placed at the end (run
# 025), 1.27 times as many, so the budget at placement counts 1.25 times the cells there. The spare report reads
# the share on the final database.
set ::tre_spare_budget 0.02
set ::tre_spare_growth 1.25

proc tre_is_spare {inst} {
    return [string match "${::tre_spare_prefix}*" [$inst getName]]
}
