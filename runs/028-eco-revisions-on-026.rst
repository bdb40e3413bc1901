028: the full-layer ECO revisions over run 026's spares
=======================================================

ECO A and then ECO B laid again by their scripts (``make eco-ab``, 3 threads, commit be1aa59) on run 026's base,
which carries the spare cells, and ``signoff run signoff/tre_eco.toml -j 3``. The cone import now leaves spare
instances out of its registers, its sweep and its leaf test; on the 1.1 base it would otherwise count the 102 spare
flops as registers that the new netlist lacks and remove them (DR-10).

::

    eco_a: cells added 148, removed 77, moved 0, resized 0; new cells legalized within 6.9 um
    eco_a: spare cells 903 before the patch, 903 after, the same instances
    eco_b: cells added 59, removed 23, moved 0, resized 0; new cells legalized within 23.1 um
    eco_b: spare cells 903 before the patch, 903 after, the same instances

The patches are those of run 024 on release 1.0 (ECO A 148 added and 77 removed, both 207 and 98 with the five
fanout buffers). ECO B's four flip-flops again joined ungated ``clk`` leaves beside the sequencer. The spare report
passes on both revisions: 903 spare cells, none in use, none removed, 102 free scan flops, 1.86% of 48,620 (ECO A)
and 48,667 (ECO A and B) placed cells.

Sign-off of ``tre_eco``: ``SIGNOFF FAIL tre_eco (not signed off): 30 passed; failed: record``. Every check of
the layout passed, frozen (ports, pins, pin order, outline, clock tree) among them, with setup +0.096 ns, hold
+0.066 ns, 71.9 mW, DRC 0 and 207 cells added, 100 removed (0.43% changed). The record check compares with the
figures that run 024 recorded for release 1.0::

    fail cell_area_um2: 8.0833e+05, recorded as 7.8932e+05 (within 1.58e+04)
    fail eco_changed_cells_pct: 0.42534, recorded as 0.43601 (within 0.00872)

The area is that of the base plus its 14,007 um2 of spare cells, and the ECO's share falls as the placed cells
grow, so both misses come from the base's change. The record of ``tre_eco`` is renewed once its revision on the 1.1
base is signed off; this run was made without ``--record``.

``tre_eco_a`` was not signed off again on this base, and the own checks and views of ``tre_eco`` were not run on it.
The base these revisions stand on is superseded by commit aadf2b3 (run 027), so both are to be laid and signed off
again on the new base.
