008: LANES = 4 with the checkpoint memory in band B, to global route
====================================================================

Run 006 cleared most of the row-M overflow at LANES = 8 by moving the checkpoint memory under ring 3. This run takes
the LANES = 4 build of run 007 through the same floorplan, the placement with routability passes, the clock tree with
the memory clock branch, and a global route that keeps going past overflow.

Commands::

    make grt-report FLOW_VARIANT=l4_ckptb TRE_CHECKPOINT=band_b NUM_CORES=4

Tool lines::

    Memory clock branch: 9 memories in 3 rows, 0 delay cells, smallest lead 1.267 ns at the slow corner
    [INFO RSZ-0032] Inserted 544 hold buffers.
    Metal2          575574        252148           43.81%             0 /  1 / 270
    Metal4          578074         72057           12.47%             0 /  1 / 27
    Total          2498787        673457           26.95%             0 /  2 / 297
    opening 1     1070.7 Metal2     2231    1561       889  57.0%
    signals crossing row M: 1138, vertical tracks in the openings: 4462 (3122 after the 30% adjustment)
    overflow from the router's report: 286 in row M, 11 elsewhere
    setup slow: worst -2.748 ns, total -315.610 ns
    hold fast: worst -0.313 ns, total -5.503 ns
    real 22m26.974s

Diagnosis
---------

The opening is wide enough: 1,138 signals cross it at 57% of its usable Metal2 tracks (run 006 passed 1,571 at
LANES = 8). The overflow is not in the opening. It sits over ring 4 at the east end of row M
(``img/008-row-m-congestion.png``): nets from the east ends of the bands that the router drove straight over the
memory instead of west to the opening. The two-track lanes are larger and unfenced, so lanes 1 and 3 reach the east
ends of both bands and exchange nets there. The timing at global route (-2.75 ns, unrepaired) comes from the same
detours.

Next
----

- Keep each lane in its band: lane placement guides need every gate assigned to its lane, so synthesis must keep the
  lane names on the gates.
- A send register on each side of the serial links, so that 32 wires cross each way instead of the capture bits.
- Then the clock tree, repair at global route and detailed routing.

===============================  ======================  ======================
figure                           006 (LANES = 8)         008 (LANES = 4)
===============================  ======================  ======================
signals crossing row M           1,571                   1,138
global route overflow            2                       297
memory clock lead at slow, ns    1.23 and more           1.27 and more
hold buffers after the tree      189                     544
WNS func slow at global route    -1.513                  -2.748
===============================  ======================  ======================
