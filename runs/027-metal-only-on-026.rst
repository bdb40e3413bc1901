027: ECO A and B on metal alone, over run 026's spares
======================================================

The metal-only stage (``make eco-metal``, ``eco/layout/metal.tcl`` at 4 threads, commit be1aa59) on run 026's base,
and ``signoff run signoff/tre_metal.toml -j 8 --record``. The A+B RTL was synthesized with the 22 spare logic types
and ``sg13g2_dfrbp_1`` alone (``make eco-metal-synth``).

Patch and binding
-----------------

::

    cones: 169 cells to add (4 registers, 0 ties), 90 to remove, 172 database nets reused
    cones: register u_seq.unlocked_flag$_DFFE_PN0P_: spare flop spare_seq_sdfrbp_1_2, 20 um from its place
    metal: 92 cells left dead and tied, 175 spares in use, 6 fanout buffers, 92 nets emptied
    metal: antenna round 0, 18 nets, 18 spare diodes in use
    metal: antenna round 1, 2 nets, 20 spare diodes in use
    metal: 0 nets over the antenna ratio after 20 spare diodes

ECO B's four flip-flops took the four spare flops of the ``seq`` group on the ungated ``clk`` leaves. The 165 logic
cells and 6 fanout buffers took spares in ``regs`` (42), ``lane0`` (30), ``lane3`` (28), the grid (28), ``seq`` (26),
``lane2`` (16) and ``lane1`` (5), on average 168 um from the place that the patch gave each cell and at most
441 um; 31 were within 100 um. Of the 195 spares in use, by type: 28 nand2, 23 inv, 20 antenna diodes, 15 nor2, 12
each of or2, and3 and a22oi, 11 nor3, 8 nor4, 6 each of a21oi, o21ai and nor2b, 5 each of nand2b and a21o, 4 each of
and2, a221oi and sdfrbp, 3 each of nand3, nand4, buf_2 and buf_8, and 2 and4. The 92 cells left dead and tied
(``make spare-report SPARE_VARIANT=metal SPARE_MODE=metal``): 15 xnor2, 15 xor2, 13 nand2, 11 nor2, 7 a21oi,
6 each of nand3, a221oi and a22oi, 4 each of o21ai and nor2b, 2 each of nand4 and dlygate4sd3, and 1 a21o.

The stage compared every cell of the database with the base after the edits and after routing, fill included, and
found none added, moved or resized.

Sign-off
--------

Passed: lock, design, size, structure, placement, crossings, antenna, frozen (``base_layers``, ports, pins, pin
order, outline, clock tree), parasitics, corners, coverage, bench, exceptions, clocks, constrained, sdc, routing,
lvs, grid, macros, equiv, power, gatesim, rtl, ir, mutants and drc (0 violations). The verdict was ``SIGNOFF FAIL
tre_metal (not signed off): 28 passed; failed: slack, electrical``. Frozen reads 0 cells added, removed, moved or
resized and 739 nets routed again; hold is +0.064 ns at fast, power 72.3 mW at typical, and the wire grew from
4.678 to 4.762 m.

Failed::

    FAIL  slack        setup/func/slow_1p08V_125C: -10.924 ns, gen_lane[3].u_lane.s3_track$_DFF_PN0_/Q to
                       gen_lane[3].u_lane.error[6]$_DFF_PN0_/D; 23 of 11979 endpoints miss, by 71.76 ns in all
                       setup/func/typ_1p20V_25C: -2.6123 ns, the same path; 4 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst gen_lane[3].u_lane.error[8]$_DFF_PN0_/D
                       3.164 ns (at most 2.507)

The failing path runs through 14 cells of the base and the patch whose nets were stretched to spares far away: base
cells such as ``_45237_`` (nand2_1) drive 134 fF, and the last two stages are ``spare_g01_nor2_1_0`` (207 fF,
2.65 ns) and ``spare_g15_nor2_1_0``, grid spares about 350 um from lane 3's error registers. The cause is the place
of the lane groups, not the binding: run 026's lane pattern took the loop filter's ``error_sum`` registers too, so
the lane groups stood 158 to 362 um from the nine ``error`` registers of their lane. A binding of the nearest pairs
first, tried on this base, kept 67 cells beyond 150 um against 74, since the spares near the stage are only the
grid's five types. Commit aadf2b3 places the lane groups beside the ``error`` registers and the register-file group
beside the read data registers.

Own checks
----------

On the revision, with the A+B copy's bench where a check simulates: the scan flush shifts all 5,699 scan flops,
ECO B's four flags among them, through the 9 chains of the base; idle power is 12.9% of full load (9.10 of
70.4 mW); every memory leads its registers by 1.129 ns or more; port registers sit -0.328 to +0.175 ns from the mean
arrival; no clock leaf has more than 6 registers (1,256 leaves); the floorplan check passes; and the spare report in
metal mode passes, with the counts above. The four-state check, the views and the failing cases were not run on this
revision.

Masks
-----

``eco/layout/mask_layers.py`` on the GDS of run 026's base and of the revision (the check of ``make
metal-masks``)::

       8/0    Metal1.drawing     15899405     15899512          3.438  CHANGED
      10/0    Metal2.drawing      7078429      7080348       5270.582  CHANGED
      19/0    Via1.drawing        5937845      5937952         28.400  CHANGED
      29/0    Via2.drawing        2795175      2796132        143.705  CHANGED
      30/0    Metal3.drawing      2756744      2759932      11362.221  CHANGED
      49/0    Via3.drawing        1430901      1431617         48.735  CHANGED
      50/0    Metal4.drawing       294242       296255       9405.456  CHANGED
      66/0    Via4.drawing         464229       464665         24.404  CHANGED
      67/0    Metal5.drawing        59663        60435       4589.493  CHANGED
    mask_layers: 9 of 36 layers differ
    mask_layers: PASS, only layers matching (Metal[1-5]|Via[1-4])\..* differ

Metal1 to Metal5 and Via1 to Via4 change; Activ, GatPoly, Cont, the implants, the cell pins and TopMetal1 and 2 are
the same. The check failed as it must on the base before and after its timing ECO, whose new cells change Activ,
GatPoly and Metal1's pins (14 of 36 layers, on the first build of run 026).
