005: memory clock lead held near 1.1 ns, current RTL
====================================================

Run 004 gave the memories 1.7 to 2.3 ns of lead at the slow corner, and its global route showed that lead taken
from the memory inputs (up to -2.7 ns on ``A_ADDR``). ``flow/memory_clock.tcl`` now measures the lead after it
builds the branch and puts delay cells ahead of the branch while the smallest lead stays above 1.1 ns and never
below 0.9 ns. The RTL was resynthesized as it stood (5,903 registers), with run 004's flow otherwise.

Commands::

    make grt-report        # rebuilds synthesis to the clock tree first, because the RTL had changed
    make clock-report

Tool lines::

    Memory clock branch: 9 memories in 3 rows, 1 delay cells, smallest lead 0.979 ns at the slow corner
    [INFO RSZ-0046] Found 923 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 928 hold buffers.
    Total          2498718        768031           30.74%             5 /  3 / 1037
    FAIL global route leaves 1037 overflow

================================  ===============  ===============
figure                             004              005
================================  ===============  ===============
memory lead at slow, ns            1.74 to 2.26     1.00 to 1.53
memory lead at fast, ns            0.62 to 1.08     0.30 to 0.76
hold buffers after the tree        27               928
placed WNS / TNS func slow, ns     -0.026 / -0.052  -0.018 / -0.036
WNS / TNS after the tree, ns       -0.336 / -0.336  -0.006 / -0.009
hold after the tree, ns            +0.014 / +0.049  +0.076 / +0.030
signals crossing row M             604              740
global route overflow              162              1,037
WNS func slow at global route, ns  -2.692           -3.639
hold fast at global route, ns      -0.441           -0.796
================================  ===============  ===============

(Timing at global route is unrepaired; ``grt-report`` routes past overflow, and the detours over row M are in
these figures.)

Diagnosis
---------

- A lead of 1 ns at the slow corner shrinks to 0.3 ns at the fast corner, which leaves most of the memories'
  0.85 to 0.99 ns of input hold to delay cells: 928 of them, against 27 with the full lead. Many sit on the write
  data and address of the band-B memories and lengthen the nets that cross row M.
- The crossing count rose from 604 to 740 and the overflow from 162 to 1,037; the RTL changed between the runs as
  well, so the two effects are not separated. The picture (``img/005-row-m-congestion.png``) shows the overflow
  over ring 3 and the checkpoint memory this time.
- The worst paths at global route are lane 3's interpolator (``u_interp.carry_row`` and ``sum_row`` to
  ``symbol``, -3.64 ns): lane 3 is placed across row M, so its adder tree crosses the congested openings.

Decision
--------

The full lead is the better trade: it removes the hold cells that crowd the openings, and the memory-input
setup that it costs comes from one register (``read_pending``, merged across the bands by synthesis) that the RTL
can duplicate per memory. The flow now keeps the smallest lead between 1.2 and 1.8 ns, and row M needs one of the
changes of run 003 before the flow can route (run 006 takes the floorplan one).
