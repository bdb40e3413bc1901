020: clock gates for the idle power
===================================

Run 016's power table (``runs/power-016.rst``) put 12.27 of the 70.8 mW of standard-cell power into the idle window,
17.3% against a limit of 15%. The ungated sequencer took 4.1 mW of it and the ring's write holding registers
(``pending_word``, ``pending_address``, ``pending_memory``) 2.6 mW, nearly all of it clock pin and leaf power. The
sequencer's registers hold their values in IDLE once the lane clock tail has run out, and a band's holding register
changes only when the band takes a word. Commit 556b9d8 adds four clock gates:

==========================  ====================================================  ===========================
gate                        enable                                                registers
==========================  ====================================================  ===========================
``u_icg_seq``               sequencer not in IDLE, the lane clock tail, a start,  all of ``tre_seq`` but the
                            or the core in reset                                  servo pins and ``armed``
``u_icg_write[1:0]``        the band takes a word, or the core in reset           the band's holding register
``u_regs.u_icg_read_data``  a read access                                         ``rdata_hold``
==========================  ====================================================  ===========================

The bench passes all ten runs bit-exact, and sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) give 100% of lines, 99.7% of branches and 29 of 30 and 18 of 20 mutants caught.
The three survivors (bit 12 of ``read_pos`` at the start, ``local_pass_init`` in ``snap_locked``, ``local_shift``
stuck at 1) are among those that the test plan argues equivalent. The four-state reset check passes.

``make signoff`` in a clean clone at that commit, with the flow of run 019 unchanged. The sign-off process stopped
after the ``ir`` check without a verdict, so DRC, LVS, the record and our own checks did not run in it; the idle
power check was run by hand on the same netlist.

Flow
----

::

    4_1_cts   port clock round 0: mean arrival 3.380 ns, 0 leaves with port registers over 0.3 ns late
              clock edges: 23 leaf drivers resized; leaf fanout: 1 leaf split
    5_1_grt   no overflow; repair final WNS -0.184 ns on 5 endpoints (u_seq.deepest[1])
    eco       before slow: setup worst 0.126 ns; fast hold -0.003 ns
              5 clock buffers resized, 16 repeaters (five on the new write gates' branches, eight on checkpoint leaves)
              741 cells new or resized, 1,459 nets routed again
    eco2      before slow: setup worst 0.142 ns; fast hold -0.016 ns
              2 clock buffers resized; 46 cells new or resized, 92 nets routed again

Results
-------

==========================  ====================  =====================================================
figure                      run 019               run 020
==========================  ====================  =====================================================
idle power                  --                    11.0% of full-load replay (7.57 of 68.6 mW, typical)
setup, slow                 -0.094 ns, 5          +0.145 ns
hold, fast                  +0.043 ns             +0.081 ns
port skew                   0.206 ns              within 0.5 ns (pass)
clock slew, typical         110.6 ps              281.6 ps on u_capture.word[53], 28 pins over 150 ps
slew, slow                  23 pins               24 pins (memory A_DIN, worst 0.735 ns)
capacitance, slow           4 pins                10 pins (worst _73471_/Y 371 fF)
==========================  ====================  =====================================================

Idle power (``scripts/idle_power.py`` on ``eco2/6_final.v`` with the flow's parasitics)::

    run                  window (ns)  activity  sequential  combinational     clock  std cells  memories
    idle          77814.6 - 103249.9   100.0%       1.890          1.010     4.670      7.570     1.280
    workload     499748.3 - 824824.3   100.0%      32.000         11.600    25.000     68.600     1.970
    idle_power: PASS, idle standard-cell power is 11.0% of full-load replay

The gates took the idle window from 12.27 to 7.57 mW while the workload fell from 70.8 to 68.6 mW.

The clock slew miss is new. Twelve capture registers at x = 317 to 361 um hang directly on the level-5 net
``clknet_5_4_0_clk_regs``, whose buffer stands 660 um away; the tree stage saw their edge at 0.157 ns on placement
estimates, under its 0.16 ns limit, and the ECO leaves the clock of port registers alone. The slew and
capacitance misses are those of run 019, with the same cause. Run 021 adds the tree-stage repeaters and the
wider margins.
