002: placed timing with read capture and setup repair
=====================================================

Run 001 with its three fixes: read-capture registers moved in front of the memory pins after global placement,
one setup repair after detailed placement, and ``global_connect`` after every stage that adds cells. The RTL was
resynthesized from its current state (5,879 registers), LANES = 8, same outline.

Commands::

    make place
    make place-report
    make check-floorplan

Tool lines (``3_5_place_dp.log`` and ``flow/report_timing.tcl`` in func mode, slow corner, ideal clocks)::

    [INFO RSZ-0094] Found 12096 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    setup slow: worst -0.662 ns, total -20.471 ns
    hold slow: worst -0.186 ns, total -2.559 ns
    PASS read capture: 544 registers within 100 um of their memory pins
    floorplan: 8 passed, 0 failed
    placement checks: constraints matched and constrained in func and shift, supplies connected

The placement is shown in ``img/002-placement.png``: memories in grey, lanes 0 to 7 in their own colors (only
registers keep their names, so logic gates are light grey), capture red, sequencer teal, register file magenta,
output registers black.

Paths that miss
---------------

139 endpoints miss in func. Grouped by start and end register (worst slack, endpoints):

======  ====  ============================================================  ================================
slack   ends  path                                                          cause
======  ====  ============================================================  ================================
-0.66   7     ``gen_lane[3].u_lane.u_interp.product`` to ``.symbol``        4-term sum and slicer in one
                                                                            stage, 24 gates and a 1.4 ns net
-0.41   5     ``u_seq.step`` to ``gen_lane[4].u_lane.s1_weight``            sequencer control across the band
-0.36   16    ``gen_lane[6].u_lane.remainder`` to itself                    loop filter remainder loop
-0.34   11    ``u_seq.backward`` to ``gen_lane[0].u_lane.s1_weight``        sequencer control across the band
-0.33   16    ``gen_lane[1].u_lane.proportional`` to ``.remainder``          loop filter
-0.18   13    ``u_ring.gen_macro[0].memory_read`` to ``u_seq.end_pos``      read enable fanout into sequencer
======  ====  ============================================================  ================================

Only the interpolator sum of lane 3 misses the placed target of -0.42 ns. The same stage passes in the other seven
lanes with less than 0.3 ns to spare, so it needs a register in the RTL (for example between the sum and the
slicer), not placement. The sequencer's ``step``, ``backward`` and ``tap_sel`` each drive all eight lanes from
one register; a copy per band, registered near the lanes, would remove the next group.

Not checked here: hold (repaired after the clock tree) and the shift mode, whose setup has 3.4 ns to spare.
