012: the sg13g2_buf_8 clock tree to GDS, and the first full sign-off
====================================================================

The build with the clock tree of run 011 (``flow/clock_tree.mk``) and the antenna margin at global route, from the
placement of run 010, to GDS; then ``signoff run`` in full on its final database, and our own checks on it. The
flow ran in the variant ``ctsbuf``, whose settings are those committed for ``base``.

Commands::

    make cts grt route final FLOW_VARIANT=ctsbuf NUM_CORES=8       # tree to GDS, 95 minutes after the tree
    signoff run signoff/tre.toml -D variant=ctsbuf --record -j 6
    python3 scripts/idle_power.py .../ctsbuf/6_final.v --spef .../ctsbuf/6_final.spef
    python3 scripts/clock_lead.py .../ctsbuf/6_final.odb --spef .../ctsbuf/6_final.spef
    python3 scripts/scan_flush.py .../ctsbuf/6_final.odb
    make check-floorplan FLOW_VARIANT=ctsbuf FLOORPLAN_STAGE=6_final.odb

Tool lines::

    [INFO RSZ-0032] Inserted 362 hold buffers.                                   (tree)
        final |  7 |  62 |  76 |  0 |  48 | +0.0% |  -0.138 | ... u_seq.deepest\[0\]$_DFFE_PN0P_/D (global route)
    [INFO GRT-0012] Found 73 antenna violations.  ... 14 ... 1 ... 1           (four detailed routes)
    [INFO DRT-0199]   Number of violations = 1.                                  (a Metal5 short to VDD over ring 5)

Sign-off, by check::

    PASS  lock, design, size, structure, placement, crossings, antenna, equiv, grid, bench, parasitics, corners,
          coverage, macros, exceptions, constrained, sdc, routing, gatesim, power, ir, rtl, lvs
    FAIL  electrical   slew at slow: 100 pins (worst 3.14 ns against 2.51); capacitance: 90 pins at slow (782 fF
                       against 600), 45 at typical, 17 at fast; port_buffers: 7 scan ports without a buffer
    FAIL  slack        setup/func/slow: -1.6523 ns, 142 of 11,805 endpoints (u_ckpt.drain_cycle[0] to
                       u_ckpt.save_a[2]); hold: -0.133 ns slow, -0.098 typical, -0.102 fast
    FAIL  clocks       slew/typ: 399.61 ps against 150, 23 registers of the checkpoint controller
    PASS  drc          3 of 3 items, 0 violations, 4,526 s
    SIGNOFF FAIL tre: 26 passed; failed: slack, clocks, electrical (signoff/pending was written during the run)
    figures: cell_area_um2 784,889; utilisation 47.67%; 47,651 placed cells; 35,589 logic cells, 5,565 registers
    power 72.33 mW at typical (clock tree cells 25.49 mW; 88.00 and 40.99 in run 010)
    ir    VDD 0.13% (1.50 mV), VSS 0.24% (2.92 mV)

Own checks::

    idle_power: idle 12.46 mW, workload 70.60 mW (standard cells, typical, parasitics) -> 17.6%, FAIL (limit 15%)
    clock_lead: PASS, every memory leads its registers by 0.9 ns or more (worst 1.904 ns; smallest single lead 1.581)
                7 delay cells on memory inputs, none in a channel mouth
    scan_flush: PASS, 9 chains shift 5565 flops intact
    floorplan:  PASS utilization: 0.476 (782832 um2 cells, 1294000 um2 macros, core 2640.0 x 1651.9 um, aspect 1.60)
    clock report: 119 leaves on the sequencer and register file, largest 7 (the gated start_fill group, two leaves)

Diagnosis
---------

The clock tree of ``sg13g2_buf_8`` took power from 88.0 to 72.3 mW. The misses are those of run 010, which the flow's
repair on global-route estimates leaves: setup on the checkpoint save multiplexer, hold on scan shift paths, slew and
capacitance on repair buffers at 1.12 times the extracted capacitance, and the clock slew of the checkpoint
controller's gated registers, whose branch buffer stands about 1,400 um from them. The scan-in and scan-out ports
were stitched after the flow buffered the ports and have no buffer. Idle power is 17.6% with parasitics.

The outline for 46% at this routed area is 2,690 x 1,680 um, which leaves a row-M opening of about 1,120 um
(specification, Floorplan).

Next
----

The timing ECO on this database (run 013), and buffers on the scan ports.
