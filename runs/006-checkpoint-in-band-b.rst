006: checkpoint memory out of row M
===================================

Runs 003 to 005 left 600 to 740 signals crossing row M through its two 143 um openings and an overflow of 162
to 2,969 over the row-M memories. This run takes the plan's fallback: the checkpoint memory leaves row M and sits
under ring 3 with its pins facing band B (``TRE_CHECKPOINT = band_b``), so row M keeps ring 3 and ring 4 at the
core's ends and one opening of 1,071 um between them. The west end of band B, where the checkpoint now sits, was
empty in every earlier placement. The RTL and the rest of the flow are those of run 005, with the memory lead
kept between 1.2 and 1.8 ns.

Commands::

    make grt-report FLOW_VARIANT=ckpt_b TRE_CHECKPOINT=band_b
    make clock-report FLOW_VARIANT=ckpt_b TRE_CHECKPOINT=band_b

Tool lines::

    [INFO MPL-0035] Macro u_ckpt.u_sram.u_macro placed. Bounding box (14.880um, 601.020um), (799.360um, 719.800um). Orientation R0
    Memory clock branch: 9 memories in 3 rows, 0 delay cells, smallest lead 1.234 ns at the slow corner
    [INFO RSZ-0032] Inserted 189 hold buffers.
    Total          2498787        784566           31.40%             1 /  0 /  2
    opening 1     1070.7 Metal2     2231    1561      1051  67.3%
    opening 1     1070.7 Metal4     2231    1561       545  34.9%
    FAIL global route leaves 2 overflow

==================================  ================  ================
figure                               005 (row M)       006 (band B)
==================================  ================  ================
placed WNS / TNS func slow, ns       -0.018 / -0.036   -0.240 / -0.329
WNS / TNS after the tree, ns         -0.006 / -0.009   -0.513 / -0.864
hold after the tree, ns              +0.076 / +0.030   -0.005 / +0.005
hold buffers after the tree          928               189
memory lead at slow, ns              1.00 to 1.53      1.17 to 2.09
signals crossing row M               740               1,571
use of usable opening tracks         94 to 96%         35 to 67%
global route overflow                1,037             2
WNS / TNS func at global route, ns   -3.639 / -188.6   -1.513 / -192.4
hold fast at global route, ns        -0.796            -0.481
==================================  ================  ================

With one wide opening the placer no longer treats row M as a wall: lanes spread across it
(``img/006-placement.png``), more signals cross, and they fit, at a third to two thirds of the tracks. The
overflow falls from 1,037 to 2, and the worst path at global route is now the loop filter
(``gen_lane[5].u_lane.period`` to ``remainder``, -1.51 ns unrepaired), no longer a detour around row M. The
congestion picture (``img/006-row-m-congestion.png``) shows the two remaining overflows at the corners of the
opening. Global routing itself still fails, on those two.

Placed and post-tree WNS are a little worse than in run 005 (-0.24 and -0.51 ns) because the lanes now stretch
over the opening; the tree-stage figure is before routing repair, which the flow can run again once the
overflow is gone.

Still open
----------

- Two overflows at the opening's corners; more router iterations, or a layer adjustment below 0.3 on Metal4
  (15% used), should clear them.
- The memory clock branch groups the checkpoint with ring 3 and ring 4 and puts the row buffer beside ring 3, so
  ring 4 has the smallest lead (1.17 ns at slow, 0.23 ns at fast). A row buffer for ring 4 of its own would even
  it out.
- The change of floorplan is the plan's fallback for a core narrower than 2,600 um; taking it at 2,640 um is a
  decision for the floorplan notes. ``TRE_CHECKPOINT`` in ``flow/config.mk`` selects it, and the checks follow.
