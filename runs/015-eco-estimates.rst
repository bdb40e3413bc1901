015: one ECO round with estimates for new nets, on run 012
==========================================================

``flow/eco.tcl`` as of commit d63036e on the routed database of run 012 (old outline, old memory grid, no scan port
buffers), then the sign-off checks that an ECO can move. Against run 013 the script reads placement estimates under
signoff's parasitics, so that nets that repair creates are timed on an estimate (run 013 had none, EST-0027); runs
repair_design twice, at 10% and 20% margins; mends clock nets whose slowest register edge exceeds 0.18 ns at slow by
a repeater at the centre of the sinks, branches first; and keeps 0.1 ns of hold margin.

Commands::

    make -f flow/flow.mk eco-stages ECO_FROM_VARIANT=base ECO_VARIANT=eco2 NUM_CORES=4
    signoff run signoff/tre.toml -D variant=eco2 --only slack,clocks,electrical,routing,antenna,lvs -j 4

The variant was renamed r015 in the build folder afterwards, when eco2 became the second round's name.

Tool lines (``6_0_eco.log``)::

    eco before slow: setup worst -1.652 ns, hold worst -0.159 ns
    eco: 12 clock buffers added
    eco: 0 slew and 1 capacitance misses left               (estimates; 2 and 10 after the first pass alone)
    [INFO RSZ-0032] Inserted 64 hold buffers.
    eco repaired slow: setup worst 0.108 ns, hold worst 0.213 ns
    eco repaired fast: setup worst 2.852 ns, hold worst 0.100 ns
    eco: 1108 cells new or resized, 0 removed; 2159 nets routed again; 177, 31 diodes
    eco_route_drc.rpt: 3 markers, the Metal5 short of net7125 to VDD over ring 5 (old grid)

Sign-off, by check::

    PASS  antenna
    slack       setup/func/slow -0.290 ns, 26 endpoints (gen_lane[3].u_lane.local_tap_sel[0] to tap[29], through
                fanout chains of buf_1 and an a221oi_1 at 1.57 ns slew); hold/fast -0.011 ns on 14 endpoints
    electrical  slew passes at every corner; capacitance 6 pins at slow, worst u_seq.speed_pin[4] 349.6 fF against 300;
                5 scan ports without a buffer (this database predates them)
    clocks      slew at typical 198.46 ps on 10 registers (u_ckpt.save_b[33]); port skew at slow 0.557 ns against 0.5,
                6 of 443 port registers (u_capture.word[38] at 3.851 ns, mean 3.294)

Diagnosis
---------

Estimates for new nets cured slew: 247 pins over in run 013, none here. The round left setup 0.4 ns short of its
own estimate and hold 0.11 ns, on paths whose nets it routed again longer than estimated, so a second round on the
extracted result is needed. The repeaters moved six read-capture registers 0.26 ns late and broke the port skew
limit, so the clock repair now resizes the driver to sg13g2_buf_16 first (commit 84e8c82): on this result that
alone mends 7 nets of 9.
