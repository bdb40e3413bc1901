018: the flow's parasitics against sign-off's extraction
========================================================

Run 014's routed database (commit 102569e) was timed three ways on the same netlist: with sign-off's slow-corner
extraction (``parasitics/slow_1p08V_125C.spef`` of ``signoff run --only parasitics``), with the flow's own
estimate at global route (``5_1_grt.odb``, ``estimate_parasitics -global_routing``), and with the flow's own
extraction after routing (``6_final.spef``). Each session wrote the setup slack of its 3,000 worst endpoints at
the slow corner (``flow/correlate.tcl``), and the worst 100 endpoints of sign-off were compared.

Commands::

    make -f $FLOW_HOME/Makefile -f flow/hooks.mk DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base \
        run RUN_SCRIPT=flow/correlate.tcl TRE_STAGE_DB=5_1_grt.odb TRE_LAYER_RC=flow/layer_rc.tcl TRE_SPEF= \
        TRE_SLACKS=build/corr/grt_fit1.txt

Per layer
---------

Sign-off extracts with the kit's OpenRCX rules, gives every via cut of Via1 to Via4 20 ohm, and scales the
capacitance of the slow corner by 1.12 (``*C_UNIT 1.12 PF``) and of the fast one by 0.88. A least-squares fit of
each signal net's extracted capacitance and resistance against its routed length per layer (17,348 nets over
20 um, parsed from the DEF) gave:

=========  ======================  ======================  =================  =================
layer      kit's flow C (fF/um)    sign-off slow C         kit's flow R       sign-off R
=========  ======================  ======================  =================  =================
Metal2     0.169                   0.155                   2.54 ohm/um        0.43 ohm/um
Metal3     0.183                   0.166                   1.54 ohm/um        0.44 ohm/um
Metal4     0.166                   0.173                   0.63 ohm/um        0.43 ohm/um
Metal5     0.086                   0.193                   0.68 ohm/um        0.44 ohm/um
via cut    --                      --                      2 ohm              20 ohm
=========  ======================  ======================  =================  =================

Metal5 carries 22% of the signal wiring (666 of 3,072 mm) and the kit's setting gives it less than half of its
extracted capacitance, so long repeated nets, which global routing puts on Metal5, were sized for half their load.
The fitted values are in ``flow/layer_rc.tcl``, read by every stage through ``LAYER_PARASITICS_FILE``, with the fast
corner at 0.88/1.12 of the slow capacitance.

Timing
------

=====================================  ===============  =======================================
flow timing, run 014 database          worst setup      flow minus sign-off, worst 100 endpoints
=====================================  ===============  =======================================
sign-off extraction (reference)        -0.773 ns        --
global route, kit's layer RC           -0.240 ns        mean +0.664 ns, from -0.075 to +1.335
global route, fitted layer RC          -0.801 ns        mean -0.049 ns, from -0.434 to +0.391
flow's extraction after routing        -0.236 ns        mean +0.497 ns, from +0.314 to +0.688
=====================================  ===============  =======================================

With the fitted values the global-route timing agrees with sign-off's on average to 49 ps, but single endpoints
still scatter by 0.22 ns (one standard deviation), from the detours that detailed routing adds and the clock tree's
own wiring. The flow's repair therefore keeps a setup margin of 0.2 ns (``SETUP_SLACK_MARGIN``) and 10% on slew and
capacitance. After routing the flow's own extraction reads 0.50 ns better than sign-off, since it lacks the via
resistance and the corner scaling; no decision uses it, because the timing ECO times the routed database on
sign-off's own parasitics of each round.

Second database
---------------

The same comparison on run 019's base database, built with the fitted values, timing-driven placement and the
0.2 ns margin: the per-layer fit came out within 10% of the values above (Metal2 0.137, Metal3 0.166, Metal4 0.156,
Metal5 0.191 fF/um; 0.44 ohm/um; 20 ohm a cut), but the global-route estimate read -0.299 ns where sign-off read
+0.073 ns, a mean of -0.276 ns on sign-off's worst 100 endpoints (from -0.522 to +0.320). The worst paths there
are long logic chains inside the sequencer (``u_seq.locked`` to ``u_seq.deepest``, about 60 gates), which run 014
did not have among its worst. The estimate is now pessimistic rather than optimistic, so the 0.2 ns margin acted
as about 0.48 ns on this run. The 50 ps agreement holds for run 014 only.

Not done: the placement-stage estimate was not compared (the placed database has no tree, so its endpoints do not
match), and the cause of run 019's offset (global-route layer assignment against detailed routing, or the clock
wiring of the tree) was not found.
