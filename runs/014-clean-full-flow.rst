014: full flow from a clean checkout at the refixed outline
===========================================================

The whole flow, synthesis to GDS, in a fresh clone of commit 102569e with an empty build folder and an empty home,
at 8 threads. Three changes against run 012: the core at the outline derived for 46% utilization (2,690 x 1,680 um,
core 2,689.9 x 1,678.3 um), a buffer at each of the 18 scan ports after the chains are stitched
(``flow/scan_ports.tcl``), and the memory grid's Metal5 straps starting 8 um from the macro edge instead of 6, so
that the last strap over a mirrored ring memory ends 6.1 um below its pin edge instead of 0.14 um.

Command::

    make -f flow/flow.mk final NUM_CORES=8

Tool lines::

    Scan chain 0: 679 registers ... Scan chain 8: 127 registers
    Scan ports buffered: 18
    PASS utilization: 0.446 (719834 um2 cells, 1294000 um2 macros, core 2689.9 x 1678.3 um, aspect 1.60)
    4_1_cts.log     [INFO RSZ-0032] Inserted 670 hold buffers.
    5_1_grt.log     Total overflow 0 on every layer; Metal2 49.83%, Metal3 43.32%, Metal4 24.99%, Metal5 14.76%
                    [INFO GRT-0018] Total wirelength: 5926946 um
                    repair_timing final: WNS -0.247 ns (4 endpoints), hold -0.084 ns (u_ring.pending_word[77] SCD)
    5_2_route.log   three detailed routes: 0 violations, then 93 and 10 antenna diodes, 0 violations, 0 antenna nets
    Memory grid straps over ring 5 (15.12 to 206.46 um): first 21.92 to 24.32, last 197.92 to 200.32 um

Stage times: synthesis 49 s, floorplan 20 s, placement 5 min 26 s, clock tree 1 min 59 s, global route 11 min 11 s,
detailed route 33 min 6 s, final report 3 min 51 s; 57 min in all.

Signoff's parasitics of the routed database, read by the first ECO round (``6_0_eco.log``)::

    eco before slow: setup worst -0.773 ns, hold worst -0.197 ns
    eco before fast: setup worst 2.862 ns, hold worst -0.142 ns

Diagnosis
---------

The wider core halves detailed routing (33 min against 72 in run 012) and needs one antenna round less. Setup on
extracted parasitics is -0.77 ns against -1.65 ns in run 012, and global route repair ends at -0.25 ns. The flow's
routed database goes on to the two ECO rounds of run 016. ``img/014-flow-layout.png`` is the routed block.
