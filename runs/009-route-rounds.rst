009: global route of run 008 with more rounds and steered layers
================================================================

Run 008 left 297 overflows over ring 4. Its congestion report names only 11 nets, each counted on the 27 gcells of
the memory's height: two-pin nets of the checkpoint save multiplexer (lane snapshot words into ``u_ckpt.save_a``)
whose ends the placer put at the same x in band A and band B, at x = 2,450 to 2,490 um, straight across ring 4.
Metal2 and Metal4 have no capacity over the memory, and the router stopped after its 10 rounds before it had
detoured them through the opening. The rest of the design routed clean.

This run routes the clock-tree database of run 008 again, first with up to 60 rounds and the flat 0.3 adjustment,
then with up to 30 rounds and adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, set for the
global router only (``flow/global_route_layers.tcl``), so that Metal2, which carries the pin access and slows
detailed routing most, is left freer. Placement keeps the flat 0.3.

Commands (the probe script with the round limit raised; the second is now the committed ``make grt-report``)::

    make grt-report FLOW_VARIANT=l4_ckptb TRE_CHECKPOINT=band_b NUM_CORES=4

Tool lines::

    flat 0.3, 60 rounds allowed:
    [INFO GRT-0102] Start extra iteration 12/60
    Total          2498787        674868           27.01%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:50

    0.65 / 0.5 / 0.15 / 0.15, 30 rounds allowed:
    Metal2          284002        144507           50.88%             0 /  0 /  0
    Metal3          494133        214320           43.37%             0 /  0 /  0
    Metal4          699985        181172           25.88%             0 /  0 /  0
    Metal5          839573        137923           16.43%             0 /  0 /  0
    Total          2317693        677922           29.25%             0 /  0 /  0
    opening 1     1070.7 Metal2     2231     780       582  74.6%
    opening 1     1070.7 Metal4     2231    1896       654  34.5%
    signals crossing row M: 1162, vertical tracks in the openings: 4462 (2676 after the global router's adjustments)
    [INFO GRT-0303] Global routing runtime = 00:02:17

    timing of the first route, unrepaired (flow/report_timing.tcl, func):
    setup slow: worst -3.050 ns, total -278.217 ns
    hold fast: worst -0.310 ns, total -5.301 ns

Diagnosis
---------

The overflow of run 008 was a round limit, not a shortage of tracks: 12 rounds cleared it with the flat adjustment and
14 with the steered one, which moves a third of the Metal2 demand to Metal4 and Metal5 (Metal2 demand 252,148 to
144,507). The opening carries 1,162 crossing signals at 37% of its raw vertical tracks.

The unrepaired setup misses at global route are two broadcasts across the core: the checkpoint drain select
(``u_ckpt.drain_cycle``) through the save multiplexer, whose band-A inputs now detour around ring 4 (-3.05 ns), and
the loop gain ``u_seq.lane_kp`` into every lane's proportional product (-2.80 ns). Both are for repair at global
route, which run 008 skipped.

Decision
--------

The build takes the checkpoint memory under ring 3 (``TRE_CHECKPOINT = band_b``), the steered adjustments and a limit
of 30 rounds, and goes on to repair at global route and detailed routing (run 010). No RTL change is needed for
routing.
