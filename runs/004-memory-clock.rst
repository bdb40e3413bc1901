004: memory clock branch and a lower placement density
======================================================

Two changes to the flow of run 003, and the RTL as it stood (6,000 registers on clk):

- ``PLACE_DENSITY`` from 0.60 to 0.40. Cells and memories fill 48% of the core, but at 0.60 the placer packed the
  logic into the east half of both bands and left their west ends empty.
- ``flow/memory_clock.tcl`` after the clock tree: the nine memory clock pins leave the tree for a branch of their
  own, one buffer beside the clk pin, one per macro row and one in front of each clock pin. The tree had clocked
  the memories 0.2 to 0.6 ns after the registers at the slow corner, where the plan asks for a lead of 0.9 ns.

Commands::

    make cts
    make clock-report
    make grt                # stopped, see below
    make grt-report

Tool lines::

    Memory clock branch: 9 memories in 3 rows on clk_memory
    clk registers, slow: 6000 sinks, arrival 3.252 to 3.811 ns, mean 3.525 ns
      u_ring.gen_macro[1].u_sram.u_macro/A_CLK      slow: arrival 1.261 ns, lead 2.264 ns
      u_ring.gen_macro[4].u_sram.u_macro/A_CLK      slow: arrival 1.789 ns, lead 1.737 ns
    [INFO RSZ-0046] Found 962 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    Total          2498718        740295           29.63%             0 /  2 / 162

Results
-------

================================  ===============  ===============
figure                             003              004
================================  ===============  ===============
placed WNS func slow, ns           -0.662 (002)     -0.026
placed TNS func slow, ns           -20.5 (002)      -0.052
memory clock lead at slow, ns      -0.6 to -0.2     1.74 to 2.26
memory clock lead at fast, ns      -0.3 to 0.0      0.62 to 1.08
hold buffers after the tree        1,370            27
WNS func slow after the tree, ns   --               -0.336 (one endpoint)
hold after the tree, ns            --               +0.014 slow, +0.049 fast
shift mode after the tree          --               met (setup +3.42 ns)
WNS func slow at global route, ns  -1.719           -2.692 (unrepaired)
hold fast at global route, ns      -0.455           -0.441 (unrepaired)
signals crossing row M             728              604
use of usable opening tracks       88 to 94%        65 to 81%
global route overflow              2,969            162 (108 in the stage run)
================================  ===============  ===============

The lead more than covers the memories' input hold, so hold repair dropped from 1,370 buffers to 27, and the
memory read path, which had failed by 0.3 ns after the tree, now has time to spare. The lead is larger than the
plan's 0.9 ns because the register tree itself is 3.5 ns deep at the slow corner (clock gates near the root and
140 delay buffers that balance the gated branches against the ungated ones). The memory inputs keep positive
setup with it.

The lower density spread the lanes along both bands (``img/004-placement.png``), took 124 signals out of the
row-M openings and cut the overflow from 2,969 to 162. What is left lies over ring 4 at the east end of row M
(``img/004-row-m-congestion.png``): a few nets from the east ends of the bands that the router drove straight
over the memory instead of 700 um west to the east opening.

Still open
----------

- Overflow of 162 over ring 4. Taking the link's send mux into the source band (a send register in the RTL,
  run 003) removes most of the remaining crossings; otherwise the checkpoint memory leaves row M.
- The stock repair after global routing ran for more than 45 minutes on the incremental reroute of the
  congested nets and was stopped, so the flow now skips it (``SKIP_INCREMENTAL_REPAIR``) until the overflow is
  gone. Timing at global route is therefore unrepaired.
- The lead costs the memory inputs the same time. The two bands' ``read_pending`` registers in ``tre_ring`` load
  the same value, so synthesis merged them into one (``u_ring.gen_macro[0].memory_read``), which selects the
  address and enable of all eight ring memories across the die. At global route its paths to ``A_ADDR`` and
  ``A_MEN`` miss by up to 2.69 ns. Either the RTL keeps one such register per memory, next to it (a keep
  attribute stops the merge), or the branch starts lower in the tree, for a lead nearer 1.1 ns.
- One func endpoint after the tree: ``gen_lane[5].u_lane.remainder[2]`` to ``remainder[9]``, -0.336 ns, the
  loop filter's remainder loop that also missed in run 002.
- Leaf fanout near the sequencer: the tree was built with ``CTS_CLUSTER_SIZE = 6``, and the clock report lists
  the 105 leaves that clock ``u_seq`` registers. 100 have 6 sinks or fewer, 5 have 7, against the plan's 6 for
  the leaf that takes the ECO B flops (the kit's limit is 8).
