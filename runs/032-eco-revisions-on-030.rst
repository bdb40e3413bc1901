032: ECO A and ECO B on run 030's base
======================================

ECO A and then ECO B laid on run 030's routed base (``make eco-ab``, 8 threads, commit 215c0de), and the sign-off
of both together (``signoff/tre_eco.toml``) and of ECO A alone (``signoff/tre_eco_a.toml``).

Scan enable of the new flops
----------------------------

The first layout of ECO B hung its four new flag flops on the ``scan_en`` port net, and sign-off failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

On this base the flow's hold repair put a delay cell right behind the port, and the patch builder avoids nets that
a hold cell drives, so the port's own net was the only candidate left. Commit 8b3a9c4 takes a port's net only where
no buffered net of the same signal exists, and gives each new flop the nearest buffered scan enable net that stays
within the fanout limit of 8. The four flops now sit on three nets of the enable tree. ECO A alone was laid again
with it, and its sign-off figures (setup, cell area, placed cells) came out the same as before.

Clock leaves of the new flops
-----------------------------

The own checks of the second layout then failed the leaf fanout of DR-9::

    leaf_fanout: FAIL, 1 of 1236 leaves over 6 registers
    clock leaf clknet_leaf_48_clk_regs                  7 registers

The spare flops of the sequencer's group fill the leaves beside it, no leaf within 300 um had room for all four
flags within 6 sinks, and the patch builder then took a leaf of 4 sinks within the kit's limit of 8. Commit 215c0de
tries leaves within 6 one register at a time, near and then at any distance, before the limit of 8. The flags now
go two each to two leaves of 4 sinks.

Results
-------

``signoff run signoff/tre_eco_a.toml -j 5 --record``: ``SIGNOFF PASS tre_eco_a: 30 passed``. On the second layout
``signoff run signoff/tre_eco.toml -j 5 --record`` passed every check but ``record``, which failed only because the
pending row of release 1.0's figures had nothing left under it. With the row removed, ``signoff run
signoff/tre_eco.toml -j 6 --record`` on the final layout gave ``SIGNOFF PASS tre_eco: 30 passed``, and ECO A alone,
laid again with it, ``SIGNOFF PASS tre_eco_a: 30 passed`` with the same figures as before.

===============================  =====================  =====================  =====================
figure                           base (run 030)         ECO A alone            ECO A and B
===============================  =====================  =====================  =====================
setup, func, slow                +0.196 ns              +0.196 ns              +0.199 ns
setup, shift, slow               +3.415 ns              +3.415 ns              +2.555 ns
hold, fast                       +0.030 ns              +0.030 ns              +0.030 ns
cells added or removed           --                     0.31%                  0.43%
placed cells, cell area          48,413, 804,726 um2    48,494, 805,113 um2    48,535, 805,704 um2
power at typical                 71.8 mW                71.6 mW                71.6 mW
spare cells                      890                    890, none used         890, none used
DRC                              0                      0                      0
===============================  =====================  =====================  =====================

Frozen ports, pins, pin order, outline and clock tree pass for both. ``make test-input-report`` on the A+B revision
reads ``scan_en`` at 5,716 enable pins (hold +0.632 ns at fast), ``rst_n`` at 5,450 reset and gate pins (removal
+0.172 ns) and ``reg_rst_n`` at 86 (+0.326 ns).

``CHECKS_ONLY=1 PART=eco bash scripts/signoff.sh`` ran the own checks on the A+B revision with the patched copy's
bench or RTL: scan flush (9 chains shift 5,701 flops), idle power (13.3%, 9.26 of 69.8 mW), clock lead (1.220 ns),
port clock (offsets -0.148 to +0.144 ns) and leaf fanout (0 of 1,236 leaves over 6), four-state (``LANES = 4``, on the A+B and on the ECO A copy), the views
(every model arc within 6.1 ps of the flat block, read-back within 1 ps), the spare report of both revisions, and
each check's failing case: 18 passed, 0 failed.
