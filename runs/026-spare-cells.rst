026: spare cells in the base
============================

The base of release 1.1 carries 903 spare cells in 50 groups, placed and fixed by ``flow/spares.tcl`` before global
placement (specification, section Spare cells). The RTL, outline, memories, pins, grid and every other flow setting
are those of run 023. The flow ran with ``make eco`` at 8 threads, on a fresh machine with an empty build folder, with the flow of commit
be1aa59, and sign-off (``signoff run signoff/tre.toml -j 8 --record``) and the own checks of ``scripts/signoff.sh``'s
base part ran on its variant ``eco2``. Commit aadf2b3 then moved the lane and register-file groups (below and run
027), so this base is not the one that main's flow builds.

Spare groups
------------

.. image:: img/026-final-layout.png

The final layout of variant ``eco2``: the spare groups in gold, the four lane groups and the sequencer's and register
file's groups larger, east of the centre.

::

    Spare group lane0: 51 cells at 1764.0 1016.8, target 1769.2 1024.3
    Spare group lane1: 51 cells at 1778.9 892.1, target 1784.2 896.1
    Spare group lane2: 51 cells at 1875.8 684.2, target 1881.0 688.9
    Spare group lane3: 51 cells at 1805.3 612.4, target 1810.8 618.3
    Spare group seq: 41 cells at 1726.6 1228.5, target 1717.5 1238.0
    Spare group regs: 86 cells at 1804.3 1425.1, target 1798.1 1436.9
    Spare grid: 44 groups of 13 cells at a pitch of 263 um over 3.06 mm2 of rows
    Spare cells: 903 (331 in targeted groups), budget 931 (2% of 1.25 times 37272 logic cells)

The targets are the centres of each group's registers after a first global placement without timing, run inside the
stage, since the cells reach it unplaced. The lane pattern of this run, ``u_lane.error``, also took the 34
``error_sum`` registers of each lane's loop filter, so the lane groups stood beside the centre of 43 registers and
158 to 362 um from the nine ``error`` registers that ECO A changes. The spare report read the same pattern and gave
16 to 81 um. The metal-only revision found the fault (run 027), and commit aadf2b3 takes the ``error[]`` registers
alone; on this run's first placement they come out 30 to 130 um from their final centres.

The tie cells make the groups larger than the plan's estimate: the kit's fanout limit of 8 holds for tie outputs
too, so a lane group with 80 tied inputs needs 11 low ties. The targeted groups take 331 cells against about 220
planned, which leaves the grid 44 groups of 13 at a 263 um pitch, against the plan's 230 um.

A first build of this run marked the spare logic cells dont_touch before their supply pins were connected. The
flow's ``global_connect`` skips dont_touch cells (ODB-0383), so 801 spare cells reached sign-off with 1,602 supply
pins on no net: ``grid`` failed (``1602 supply pins are on no net of their kind``) and ``ir`` could not count their
current. The layout itself was sound, as the rails join the pins, but the netlist was not. The stage now connects
the supplies first, and the spare report fails on an open supply pin (it reports all 1,602 on that build's
database). The flow was run again from placement.

Sign-off
--------

``SIGNOFF PASS tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. ``--record`` renewed the
``tre`` rows of ``runs/signoff.csv``. Against run 023, the base of release 1.0:

=================================  ======================  ======================
figure                             run 023                 run 026
=================================  ======================  ======================
setup, slow (func)                 +0.119 ns               +0.104 ns
hold, fast                         +0.061 ns               +0.064 ns
port skew, slow                    0.310 ns                0.311 ns
clock slew, typical                105.4 ps                125.7 ps
power, typical, full load          70.7 mW                 72.1 mW
idle power (own check)             11.3% (7.79 of 68.9)    12.9% (9.09 of 70.3)
standard-cell area                 788,235 um2 (46.1%)     807,306 um2 (46.5%)
placed cells                       47,334                  48,532 (903 spare)
wire length                        4.620 m                 4.678 m
static IR drop                     0.14%                   0.17%
DRC                                0                       0
=================================  ======================  ======================

The spare cells take 14,007 um2. Idle power rose by 1.3 mW, most of it clock power of the 94 spare flops on ``clk``
and their leaves, which no gate stops between turnarounds; it stays inside the 15% limit.

Own checks
----------

On ``eco2``: the timing-error stage keeps 2.60 to 3.25 ns more setup slack than the rest of each lane
(``make stage-report``); the floorplan check passes (8 of 8); the scan flush shifts all 5,699 scan flops, 102 of them
spare, through 9 chains of 696 or 697 on ``clk`` and 127 on ``reg_clk``; idle power is 12.9% of full load. The spare
report::

    placed standard cells 48532: logic 47629, spare 903 (1.86% of the placed cells, budget 2%)
    area: logic 793299 um2, spare 14007 um2 (1.74%)
    groups: 50 (44 on the grid)
    spares in use: 0; free scan flops: 102
    largest distance from a logic cell to a group: 271 um (output2404)

The clock lead is 1.124 ns at the least (0.9 ns asked), no clock leaf has more than 6 registers with the spare
flops counted (1,256 leaves), port registers sit -0.326 to +0.176 ns from the mean arrival, and four-state passes.
The views were built and read back: 1,050 port arcs of the models within 5.3 ps of the flat block, read-back within
1 ps in both modes. Every own check and every failing case passed (16 of 16, as ``scripts/signoff.sh`` runs them for
the base).
