031: metal-only revision on run 030, third attempt
==================================================

The metal-only stage of commit 6377c17 (``make eco-metal``, 4 threads) on run 030's base, and ``signoff run
signoff/tre_metal.toml -j 5 --record``. The stage ran again with the patch builder of commit 8b3a9c4 and wrote a
DEF and netlist identical to the first. Runs 027 and 029 were
the first two attempts. Their patches bound cells to spares up to 441 um (027) and 816 um (029) from the places
that the patch gave them, and the weakest cells then drove long wires.

Changes to the stage
--------------------

* A cell that the patch removes stands where the old logic stood, beside the loads of the new logic. Each freed cell
  now serves a new cell of its function at any drive strength, as a spare does: 41 of the 91 freed cells were reused
  and 50 are left dead and tied.
* Binding takes the nearest pairs first, then moves every new cell to the centre of its nets as bound and binds
  again, keeping the binding with the least half-perimeter wire of the patch's nets (65,124 um in round 0, 62,846 um
  in round 2).
* A changed net whose driver has the weakest drive and whose loads stand more than 150 um away gets a free spare
  buf_8, or buf_2, within 100 um of the driver in front of those loads (10 nets; 109 more found no free buffer in
  reach).
* Antenna diodes go beside the gates that ``check_antennas`` names: 0 nets over the ratio after 7 diodes, against 1
  net after 20 in run 029.

Binding, mean and largest distance from the place of each new cell::

    freed cells   41   mean  63 um   max  227 um
    lane groups   91   mean  33 to 83 um by lane, max 1,020 um (lane 3)
    seq group     24   mean  62 um   max  373 um
    regs group     8   mean 302 um   max  663 um

Results
-------

``SIGNOFF FAIL tre_metal (not signed off): 27 passed; failed: antenna; open: slack, electrical``. Antenna failed only
on the pending row that run 029 had left for it, since no net breaks the rule; with that row removed, ``signoff run
signoff/tre_metal.toml --only lock,antenna`` passes. Frozen (base layers, ports, pins, pin order, outline, clock
tree), equiv, LVS, DRC, crossings and every other check pass.

=========================  =================================  =================================
figure                     run 027 (first attempt)            run 031 (third attempt)
=========================  =================================  =================================
setup, func, slow          -10.924 ns, 23 endpoints           -2.268 ns, 4 endpoints
placement estimate         -10.224 ns                         -1.631 ns
slew over the limit        9 pins (3.164 ns against 2.507)    2 pins (2.643 ns)
capacitance over           0                                  2 pins (307.4 fF against 300)
antenna diodes, nets left  20, 0                              7, 0
hold, fast                 met                                +0.030 ns
=========================  =================================  =================================

The worst path runs from the sequencer's ``locked[5]`` through a freed nand2 and the two nand2b cells of the patch
to a spare flop of ECO B's unlocked-track flag::

     8  265.5188  1.6646  1.5241   4.8009 ^ u_seq.locked[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
     2  213.3883  2.0794  2.3815   7.1824 v _74519_/Y (sg13g2_nand2_1)
     1  274.5848  2.6344  2.3559   9.5383 v spare_lane3_nand2b_1_0/Y (sg13g2_nand2b_1)
     1  102.8684  1.2271  1.7986  11.3369 ^ spare_regs_nand2b_1_0/Y (sg13g2_nand2b_1)
     1   57.5158  0.9752  1.2355  12.5723 v _45579_/Y (sg13g2_nand3_1)
                                         -2.2677   slack (VIOLATED)

The sequencer's group holds no nand2b, so the two were bound 1,020 um (lane 3's group) and 663 um (the register
file's) from their places, and the path crosses the die twice. The other three misses (-0.82 to -0.19 ns) end at the
other flag flops on the same cells. The capacitance misses are lane 1's interpolator ``symbol[5]`` and ``symbol[6]``
registers, whose new loads in the lane group found no free spare buffer within 100 um.

This is the third attempt that misses, so the slack and electrical misses stay on the pending list with these
figures. Closing them needs a spare mix with the patch's types in the sequencer's group, which changes the base.
The own checks on this revision are in its part of ``scripts/signoff.sh`` (below).
