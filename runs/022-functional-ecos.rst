022: ECO A and ECO B on run 021's routed database
=================================================

``make eco-rtl eco-bench eco-a eco-ab ECO_THREADS=4`` on the final database of run 021 (variant ``eco2``), at commit
0880b18, then a sign-off of the ECO revision limited to the checks that the layout moves::

    signoff run signoff/tre_eco.toml --only lock,design,size,structure,frozen,equiv,routing,antenna,parasitics,\
        slack,electrical,clocks,placement -j 4 --out build/signoff/eco-partial

DRC, LVS, the bench, coverage, mutants, power, IR and the record were not run on the ECO revision, and it is not
signed off.

Bench
-----

The base's bench passes all ten runs on the base RTL with the idle clock gates, the ECO A copy passes eleven
(``dropout`` added) and the A+B copy twelve (``eco_flag`` added), each bit-exact against its own model.

Layout
------

::

    eco_a: 148 cells added (0 fanout buffers), 77 removed; moved 0, resized 0; new cells legalized within 13.8 um
           changed registers, worst setup slack 2.193 ns, hold 0.286 ns (placement estimates); 308 nets routed again
    eco_b: register u_seq.unlocked_flag, unlocked_track[0]: clock leaf clknet_5_12_0_clk_regs (6 sinks before)
           register unlocked_track[1], unlocked_track[2]: clock leaf clknet_5_14_0_clk_regs (6 sinks before)
           59 cells added (6 fanout buffers on 6 nets), 21 removed; moved 0, resized 0; legalized within 17.5 um
           changed registers, worst setup slack 0.930 ns, hold 0.161 ns; 140 nets routed again

Each stage ends with the router clean, antennas repaired and fill restored; ECO A took 941 s and ECO B 1,440 s at
four threads.

Two faults of the scripts were found on the way and fixed before this run:

* On run 019's base the cone import piled new loads onto the nearest copy of a signal, which left 11 pins over the
  fanout limit of 8 (worst 15). The stage now moves the added loads of such a net behind ``sg13g2_buf_2`` buffers,
  at most 8 each, and counts them.
* On run 021's base ECO B stopped with ``no clock leaf of ('port', 'clk') has room``. With the sequencer's engine
  clock gated, its ungated registers are the servo pins and ``armed``, and the only leaf of sequencer registers alone
  had two free places. ECO B now joins ungated leaves that drive sequencer, register file or core reset synchronizer
  registers; two of them took two flops each, up to 8 sinks.

Sign-off of the ECO revision (partial)
--------------------------------------

============================  ============================  ============================
figure                        base (run 021)                A+B
============================  ============================  ============================
frozen                        --                            pass: ports, pins, pin order, outline and clock
                                                            tree unchanged
cells added, moved            --                            207, 0 of 47,396 placed (0.44%, goal 1%)
cells resized, removed        --                            0, 98
equivalence                   to the base RTL               pass, to the A+B RTL
setup, slow                   +0.145 ns                     +0.122 ns
hold                          +0.059 ns                     +0.066 ns
clock slew, typical           217.3 ps, 16 pins             217.3 ps, 16 pins (5,601 pins)
slew, capacitance at slow     1 and 3 pins                  1 and 3 pins, the same
routing, antenna              pass                          pass
============================  ============================  ============================

``SIGNOFF FAIL tre_eco: 11 passed; failed: clocks, electrical``. Both failures are the base's own misses, on the
same pins and figures; the ECOs add none. ECO A alone was not signed off.
