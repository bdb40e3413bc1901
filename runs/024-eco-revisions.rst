024: ECO A and ECO B on run 023's signed-off base
=================================================

The ECO part of ``make signoff`` (``RECORD=1 PART=eco NUM_CORES=8 bash scripts/signoff.sh``, commit 9a880e4) in
the checkout of run 023, started once run 023's routed database (variant ``eco2``) was written and run beside its
sign-off. It builds ECO A and then ECO B on that database (``make eco-ab``), signs off the revision with both
(``signoff/tre_eco.toml``), and runs the own checks on it with the patched copy's bench or RTL where a check
simulates. ECO A alone was signed off afterwards in the same checkout with its own configuration
(``signoff run signoff/tre_eco_a.toml -j 4 --record``; the file was copied into the checkout and is committed with
this record), which the script now runs too.

Layout
------

::

    eco_a: 36 register inputs change, 0 registers new
           148 cells added (0 fanout buffers), 77 removed; moved 0, resized 0; legalized within 13.8 um
           changed registers, worst setup slack 2.190 ns, hold 0.286 ns (placement estimates); 308 nets routed
           again; 537 s at 8 threads
    eco_b: 4 register inputs change (u_regs.rdata_hold[0], [4] to [6]), 4 registers new (u_seq.unlocked_flag,
           u_seq.unlocked_track[0] to [2]) on existing ungated core-clock leaves
           59 cells added (6 fanout buffers on 6 nets), 21 removed; moved 0, resized 0; legalized within 10.3 um
           changed registers, worst setup slack 0.968 ns, hold 0.161 ns; 139 nets routed again; 382 s

.. image:: img/024-eco-ab-layout.png

The final layout of the ECO revision shows no change from run 023's at this scale: ECO A's cells stand in the
lanes' timing-error stages and ECO B's beside the sequencer and register file. Each stage ends with the router
clean, antennas repaired and fill restored. The cell counts are those of run 022 on
run 021's base, whose placement before the clock tree is the same.

Sign-off
--------

``SIGNOFF PASS tre_eco: 30 passed; not applicable: rebuilt, levels, faults, record``, 35 minutes beside run 023's
own checks (DRC 35 minutes). ECO A alone: ``SIGNOFF PASS tre_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record``.

==========================  ============================  ============================  ============================
figure                      base (run 023)                ECO A alone                   ECO A and B
==========================  ============================  ============================  ============================
frozen                      --                            pass: ports, pins, pin        pass: ports, pins, pin
                                                          order, outline, clock tree    order, outline, clock tree
                                                                                        (4 new flops excepted)
cells added, moved          --                            148, 0 of 47,429 placed       207, 0 of 47,476 placed
                                                          (0.31%, goal 1%)              (0.44%, goal 1%)
cells resized, removed      --                            0, 77                         0, 98
equiv, rtl                  pass, to the base RTL         pass, to the A RTL            pass, to the A+B RTL
bench                       10 runs                       11 runs (dropout)             12 runs (dropout, eco_flag)
setup, slow                 +0.119 ns                     +0.116 ns                     +0.112 ns
hold, fast                  +0.061 ns                     +0.060 ns                     +0.058 ns
clock slew, typical         105.4 ps (5,597 registers)    105.4 ps (5,597 registers)    105.4 ps (5,601 registers)
port skew, slow             0.310 ns                      0.310 ns                      0.312 ns
slew, capacitance at slow   0 pins over; worst 0.532 ns,  0 pins over; worst 0.532 ns,  0 pins over; worst 0.532 ns,
                            268.7 fF                      274 fF                        274 fF
power, typical              70.7 mW                       70.5 mW                       70.5 mW
DRC, LVS                    clean (862 rules)             clean (862 rules)             clean (862 rules)
mutants                     29 of 30, 18 of 20            29 of 30, 18 of 20            29 of 30, 18 of 20
==========================  ============================  ============================  ============================

Own checks on the ECO revision
------------------------------

``9 passed, 0 failed`` from the ECO part of the script::

    floorplan   8 passed, 0 failed
    scan_flush  PASS, 9 chains shift 5601 flops intact
    idle_power  PASS, idle standard-cell power is 11.4% of full-load replay (bench of build/eco_rtl/ab)
    clock_lead  PASS, every memory leads its registers by 0.9 ns or more (worst 1.210 ns)
    port_clock  PASS, port register offsets -0.190 to +0.327 ns against 0.5
    leaf_fanout PASS, 0 of 1204 leaves over 6 registers
    fourstate   FOURSTATE PASS on build/eco_rtl/ab
    views       views_check PASS, every timed port arc of the model within 20 ps of the flat block
                (largest 6.5, 6.3 and 5.9 ps at slow, typical and fast); read-back within 1 ps

Each check's failing case ran on a spoiled copy of the ECO revision afterwards, in the same checkout at commit
4c0dd98 (``PART=eco-broken NUM_CORES=8 bash scripts/signoff.sh``), and ended ``6 passed, 0 failed``: the scan
flush failed on chains 2, 4 and 6, idle power on the netlist with 2,000 registers toggling between turnarounds (with
the patched bench), clock lead on the delayed memory clock, port clock and leaf fanout on the delayed port register
and crowded leaf, four-state with the resets skipped on the patched RTL (``FOURSTATE FAIL``), and the model check
on the spoiled model (four arcs 100 to 424 ps off), the cut table and the missing table.
