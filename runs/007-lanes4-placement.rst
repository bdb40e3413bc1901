007: LANES = 4 through placement with the CI settings
=====================================================

The trial synthesis of run 000 put LANES = 4 nearest the plan's 32,000 cells, so this run takes the current RTL at
LANES = 4 (lane and sequencer timing changes included) through synthesis, the floorplan of run 005, global placement
without the routability passes, detailed placement and one setup repair, as ``make ci-place`` does. The outline is
unchanged at 2,640 x 1,652 um of core.

Commands::

    make -f flow/flow.mk FLOW_VARIANT=lead4 LANES=4 NUM_CORES=6 ci-placement ci-place-checks
    make -f flow/flow.mk FLOW_VARIANT=lead4 LANES=4 NUM_CORES=6 place-report

Tool lines::

    45689 cells (35,615 without buffers and ties), 5,565 registers
    [INFO RSZ-0094] Found 451 endpoints with setup violations.
    setup slow: worst -0.027 ns, total -0.058 ns
    setup fast: worst 2.859 ns, total 0.000 ns
    PASS utilization: 0.461 (718305 um2 cells, 1294000 um2 macros, core 2640.0 x 1651.9 um, aspect 1.60)
    PASS scan chains: 9 chains of 679, 680, 680, 680, 679, 680, 680, 680, 127 registers
    floorplan: 8 passed, 0 failed
    real 11m46.855s

Results
-------

===============================  ===========================
figure                           007
===============================  ===========================
placed WNS / TNS func slow, ns   -0.027 / -0.058
worst endpoints                  ``u_seq.boundary_j``, ``u_seq.step_index``, -0.03 ns
timing-error stage, worst slack  2.93 ns (``gen_lane[2].u_lane.error``)
utilization                      46.1%
synthesis to placement           11 min 47 s at 6 threads
===============================  ===========================

Placed timing is within the 5% target (-0.42 ns) and the timing-error stage keeps 2.9 ns for the compare of the
first ECO. Hold is not judged before the clock tree. The placement (``img/007-lanes4-placement.png``) still leaves
the west ends of both bands empty and puts lanes across row M, as in run 002, so the row-M congestion of runs 003 to
005 is expected here too. Global route was not run on this placement.
