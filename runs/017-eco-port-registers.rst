017: two ECO rounds that spare the registers at ports
====================================================

The ECO script of commit 8fb5861 (whose commands the committed one keeps; only comments changed) in two rounds on run 014's routed database, variants v4a and
v4b, then the sign-off checks that an ECO moves. Against run 016 the clock step traces the 513 registers at ports
(the first registers after each input and the last before each output, through any logic; signoff counts 518) and
repeats only slow registers that are not among them, and setup is repaired to a 0.3 ns margin.

Commands::

    make -f flow/flow.mk eco-stages ECO_FROM_VARIANT=base ECO_VARIANT=v4a NUM_CORES=4
    make -f flow/flow.mk eco-stages ECO_FROM_VARIANT=v4a ECO_VARIANT=v4b NUM_CORES=8
    signoff run signoff/tre.toml -D variant=v4b --only slack,clocks,electrical,routing,antenna -j 8

Tool lines (``6_0_eco.log``)::

    v4a  before slow: setup worst -0.773 ns; 9 clock buffers resized, 2 repeaters (1 and 4 registers)
         repaired slow: setup worst 0.122 ns, hold worst 0.199 ns; 804 cells new or resized, 1562 nets routed again
    v4b  before slow: setup worst -0.253 ns, hold worst 0.203 ns; fast hold 0.020 ns
         1 clock buffer resized, 1 repeater (3 registers); repaired slow: setup worst 0.410 ns
         68 cells new or resized, 115 nets routed again; no antenna net left after the detailed routes

Sign-off, by check::

    PASS  antenna, routing
    slack       setup/func/slow -0.21901 ns, 17 endpoints, 1.286 ns in all (gen_lane[2].u_lane.restore_remainder[15]
                to remainder[1]); hold met
    electrical  slew passes at every corner; capacitance 16 pins at slow (fanout6095/X 386.6 fF,
                u_seq.seed_period[14] Q 383.1 fF), 5 at typical, 3 at fast
    clocks      port skew at slow 0.55139 ns against 0.5, 18 of 443 port registers (u_capture.word[44] at 3.824 ns,
                mean 3.272); slew at typical 213.42 ps on u_capture.word[27], a register at a port that the ECO
                leaves alone

Diagnosis
---------

Against run 016, setup improves from -0.302 to -0.219 ns (TNS from -2.80 to -1.29 ns), slew passes and the port
skew falls from 0.945 to 0.551 ns, but capacitance rises from 5 to 16 pins and one read-capture register keeps a
slow clock edge, which the script does not mend because the register is at a port. The second round's estimate
was +0.41 ns of setup and the extracted result -0.22 ns, the same error as before. The read-capture registers sit
at the west edge on the register-file tree; their spread of clock arrival is the tree's, and a repair of both port
skew and clock slew there has to move their leaf buffers, not add stages. The full sign-off of this script, with
DRC and LVS, has not run.
