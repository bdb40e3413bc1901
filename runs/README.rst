Runs
====

Each run below was made with the flow in ``flow/`` on the IHP SG13G2 kit, LANES = 8 up to run 006 and LANES = 4,
the build, from run 007 on. Timing is the
func mode at the slow corner (hold at the fast corner), with 5% derates and 250 ps setup uncertainty; before the
clock tree it is read with ideal clocks. Overflow is the global router's total, area the standard-cell area
without fill. A dash marks a figure the run did not reach. The records beside this file hold the tool's lines,
the diagnosis and the fix of each run that decided something.

=====================  ============  ======  =======  =======  ========  ===  =============
run                    stage         WNS ns  TNS ns   hold ns  overflow  DRC  area um2
=====================  ============  ======  =======  =======  ========  ===  =============
000 trial synthesis    synthesis     --      --       --       --        --   631,785
001 first placement    placement     -3.128  -1006.2  --       --        --   808,976
002 placed timing      placement     -0.662  -20.5    --       --        --   811,133
003 row-M congestion   global route  -1.719  -425.9   -0.455   2,969     --   about 952,000
004 memory clock       global route  -2.692  -211.6   -0.441   162       --   about 947,000
005 lead near 1.1 ns   global route  -3.639  -188.6   -0.796   1,037     --   about 934,000
006 checkpoint band B  global route  -1.513  -192.4   -0.481   2         --   about 939,000
007 LANES = 4 placed   placement     -0.027  -0.058   --       --        --   718,305
008 L4, ckpt band B    global route  -2.748  -315.6   -0.313   297       --   --
009 more route rounds  global route  -3.050  -278.2   -0.310   0         --   --
010 first full pass    signoff       -1.680  -17.73   -0.136   0         0    832,620
011 clock buffers      clock tree    +0.003  0.0      --       --        --   --
012 buf_8 tree, full   signoff       -1.652  -43.64   -0.133   0         0    784,889
013 timing ECO         signoff       -0.473  -6.04    -0.125   0         0    796,157
014 clean checkout     extracted     -0.773  --       -0.142   0         --   --
015 ECO, estimates     signoff       -0.290  -3.12    -0.011   --        --   --
016 two ECO rounds     signoff       -0.302  -2.80    met      0         0    810,370
017 ECO, port regs     signoff       -0.219  -1.29    met      --        --   --
018 RC correlation     global route  -0.801  --       --       --        --   --
019 calibrated flow    signoff       -0.094  -0.38    met      0         --   785,976
020 idle clock gates   signoff       +0.145  0.0      met      0         --   --
021 margins, edges     signoff       +0.145  0.0      met      0         0    786,406
022 ECO A and B        signoff       +0.122  0.0      met      0         --   787,490
023 memory crossings   signoff       +0.119  0.0      met      0         0    788,235
024 ECO revisions      signoff       +0.112  0.0      met      0         0    789,322
025 release 1.0        signoff       +0.112  0.0      met      0         0    789,322
026 spare cells        signoff       +0.104  0.0      met      0         0    807,306
027 metal-only on 026  signoff       -10.92  -71.76   met      --        0    807,306
028 ECO A, B on 026    signoff       +0.096  0.0      met      0         0    808,333
029 groups at ECOs     signoff       +0.273  0.0      met      0         0    804,500
030 shift-mode timing  signoff       +0.196  0.0      met      0         0    804,726
031 metal-only, third  signoff       -2.268  -4.10    met      --        0    804,726
032 ECO A, B on 030    signoff       +0.199  0.0      met      0         0    805,704
=====================  ============  ======  =======  =======  ========  ===  =============

Timing at global route is unrepaired and includes the router's detours around the row-M overflow. From run 010 on,
timing is signoff's (slack check, worst of both modes; TNS summed over the missing endpoints), DRC is the kit's
deck in signoff, and area is signoff's cell area without fill. After the clock tree, runs 004 and 005 had a func WNS
of -0.336 and -0.006 ns with hold met at both corners; their records give the figures of every stage.

Run 014's figures are those of signoff's parasitics read by the first ECO round (the flow's own database was not
judged in full), and its global route had no overflow. Runs 015 and 017 ran only the checks that an ECO moves. The
sign-off runs of 019 and 020 ended before DRC (019 was stopped to free the cores, 020's process ended without a
verdict), so their rows come from the checks that had finished. Run 022 is the ECO revision's sign-off limited to
the checks that its layout moves. Runs 023 (the base) and 024 (the ECO revision with ECO A and B, whose row is
given; ECO A alone read +0.116 ns and 788,694 um2, see its record) are the first with SIGNOFF PASS, and run 025 holds the
release runs of both, whose row is the ECO revision's.

Run 026 is the base of release 1.1 with its spare cells, and the first build of its flow failed grid and ir on the
spares' open supply pins (see its record). Run 027 is the metal-only revision on run 026's base, whose setup miss
comes from the place of the lane groups; commit aadf2b3 moves them. Run 028 holds the full-layer revisions laid
again on run 026's base. Run 029 is the base of commit aadf2b3's flow, with the groups beside the ECO logic.
Run 030 is that base laid again with shift mode timing ``scan_en`` and both resets; its first sign-off failed
shift-mode slack and crossings, which commit c43cb45 mended in the constraints alone (see its record). Run 031 is
the third attempt of the metal-only revision, and run 032 holds the full-layer revisions on run 030's base.

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote for ``tre`` in run 030, for
``tre_metal`` in run 031 and for ``tre_eco`` and ``tre_eco_a`` in run 032; that command generates it.

Commands, from the project's root (``NUM_CORES`` defaults to 8; ``FLOW_VARIANT`` to ``base``)::

    make synth                  # or floorplan, place, cts, grt, route, final; each restarts from the stage that changed
    make place-report           # func and shift timing of the placement, and its picture
    make clock-report           # clock arrival and memory clock lead after the tree
    make grt-report             # row-M track count, congestion picture; fails while overflow remains
    make check-floorplan        # floorplan and scan targets on the placed database
    make ci-place               # CI: synthesis to placement in variant ci, then both checks
    make check-floorplan-bad    # both checks must fail on spoiled copies of the placement
    make check-place-bad
