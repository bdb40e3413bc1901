021: memory-input margins and clock-edge repeaters in the tree stage
====================================================================

``make signoff`` (``RECORD=1 NUM_CORES=8 bash scripts/signoff.sh``) in a clean clone at commit 4a4cf0f: the RTL of run
020 with the idle clock gates, and two flow changes taken from runs 019 and 020.

* Slew and capacitance margins. Memory inputs, held to 0.595 ns at slow, came out of routing with up to 1.45 times
  their global-route slew on the ring and 1.75 times on the checkpoint memory (run 019, 34 pins over), and
  capacitance missed by up to 24%. Repair now keeps 40% on slew and 25% on capacitance in the flow, and the timing
  ECO's two repair passes keep 20% and then 40% and 25%.
* Clock edges at the tree stage. The step that resizes slow leaf drivers now runs before the port registers are
  balanced, and where the edge is still over 0.16 ns at slow on placement estimates, the slow registers get an
  sg13g2_buf_8 repeater for each group of up to six within 100 um. Port registers are included, since the ECO
  leaves their clock alone.

A first start stopped in the tree stage on a Tcl scope error of an uncommitted edit to ``flow/port_clock.tcl``
that was read while the stage ran; the file was restored to the commit and the run restarted from the tree stage.

Stage times (8 threads): placement 2 min 23 s of global placement, clock tree 3 min 17 s, global route 10 min 9 s,
detailed route 26 min 39 s with no violation and no antenna net.

Flow
----

::

    4_1_cts   clock edges: 20 leaf drivers resized, 0 gates buffered, 14 repeaters (checkpoint leaves)
              port clock round 0: mean arrival 3.418 ns, 0 leaves with port registers over 0.3 ns late
              leaf fanout: 1 leaf split (start_fill group, 7 registers)
    5_1_grt   no overflow; repair final WNS -0.151 ns on 5 endpoints (u_seq.deepest[0])
    eco       before slow: setup worst 0.154 ns, hold worst 0.085 ns; fast hold -0.064 ns
              repair found 1 slew, 6 fanout and 4 capacitance misses (31, 19 and 32 in run 019)
              6 clock buffers resized, 7 repeaters (write-gate branches and one register-file leaf)
              653 cells new or resized, 1,297 nets routed again
    eco2      before slow: setup worst 0.145 ns, hold worst 0.119 ns; fast hold 0.003 ns
              no clock change; 53 cells new or resized, 105 nets routed again

Sign-off (variant eco2)
-----------------------

=================================  ===================  ===================  ====================================
check                              run 019              run 020              run 021
=================================  ===================  ===================  ====================================
setup, slow                        -0.094 ns, 5         +0.145 ns            met
hold                               met                  met                  met
port skew, slow                    0.206 ns             pass                 pass
clock slew, typical                110.6 ps             281.6 ps, 28 pins    217.3 ps, 16 pins (u_capture.word)
slew, slow                         23 pins              24 pins              1 pin (checkpoint A_DIN[2], 0.620 ns
                                                                             against 0.595)
capacitance, slow                  4 pins               10 pins              3 pins (place15180/X 327.8 fF
                                                                             against 300)
idle power                         --                   11.0%                11.0%
=================================  ===================  ===================  ====================================

Capture-register clock edges
----------------------------

The 16 registers over 150 ps at typical are capture word registers on level-5 nets of the register tree whose
buffer stands 260 to 525 um away (``clknet_5_1_0_clk_regs``, driven from x = 428, y = 1,011 um). The tree stage
resized that driver to buf_16 (0.221 ns before) and then read 0.16 ns or less, so no repeater went in. Comparing
every register's clock pin slew on the tree-stage estimate (``4_cts.odb``) with sign-off's extraction of the final
database: the mean ratio is 1.04 over the 702 pins above 50 ps, but the 16 pins over 0.2 ns at slow after routing
read only 0.120 to 0.154 ns on the estimate, up to 2.05 times less. The tree stage's limit of 0.16 ns is therefore
above the estimate that these long nets need. At 0.11 ns it would take 113 registers; that is the next attempt.

The slew and capacitance misses fell from 23 and 4 pins (run 019) to 1 and 3, and setup and hold are met.

Sign-off
--------

``SIGNOFF FAIL tre: 27 passed; failed: clocks, electrical``. Every other check passed: lock, design, size,
structure, bench, equiv, crossings, placement, coverage, grid, parasitics, slack, corners, antenna (0 nets),
exceptions, constrained, sdc, macros, gatesim, routing (0 violations), power (70.4 mW at typical), ir (0.12% and
0.14%), rtl, mutants (28 of 30 and 18 of 20), lvs and drc (862 rules, 0 violations, 2,669 s). ``--record`` wrote
``runs/signoff.csv``. Worst slack, func and shift::

    func  slow  setup +0.145 ns  hold +0.279 ns      shift slow  setup +3.148 ns  hold +0.279 ns
    func  typ   setup +2.280 ns  hold +0.129 ns      shift typ   setup +5.299 ns  hold +0.129 ns
    func  fast  setup +2.773 ns  hold +0.059 ns      shift fast  setup +6.498 ns  hold +0.059 ns

Own checks on ``eco2``. ``scripts/signoff.sh`` ended with ``13 passed, 1 failed``, the failure being the sign-off
run; each check's failing case failed as it must. The power table by unit and cell class is ``runs/power-021.rst``
(idle 7.53 mW against 12.27 in run 016, the clock tree 4.59 against 6.78 and registers 1.77 against 4.06)::

    idle_power: PASS, idle standard-cell power is 11.0% of full-load replay
    scan_flush: PASS, 9 chains shift 5597 flops intact
    clock_lead: PASS, every memory leads its registers by 0.9 ns or more (worst 1.186 ns)
    port_clock: PASS, port register offsets -0.165 to +0.233 ns against 0.5
    leaf_fanout: PASS, 0 of 1195 leaves over 6 registers
    stage-report: the timing-error register keeps 2.775 to 3.344 ns more slack than the rest of each lane
    check-floorplan: PASS, utilization 0.460, aspect 1.60, 9 scan chains of 683, 684 and 127 registers

The three misses are in ``signoff/pending``; with those rows a sign-off run of the clocks and electrical checks
alone on the same database reads ``OPEN`` for both.
