019: make signoff with the calibrated flow
=========================================

``make signoff`` (``RECORD=1 NUM_CORES=8 bash scripts/signoff.sh``) in a clean clone at commit 20d1466, whose flow
inputs are those of commit 2020981: the fitted layer RC of run 018, timing-driven placement, 0.2 ns setup margin at
global route, 10% slew and capacitance margins, clock gates at the centroid of their registers, the port-register
clock step and the 7-register leaf split. The run repeated the CTS and ECO figures of an earlier run of the same
commit exactly, so the flow is reproducible at 8 threads. The sign-off run was stopped during DRC to free the cores
for runs 020 and 021, so DRC, the record and our own checks did not run on it.

Stage times (8 threads): synthesis 40 s, placement 4 min 30 s, clock tree 2 min, global route 5 min 49 s, detailed
route 26 min 23 s with no violation and no antenna net, final report 3 min.

Flow
----

::

    4_1_cts   port clock round 0: mean arrival 3.429 ns, 14 leaves with port registers over 0.3 ns late
              port clock: 36 tree buffers resized
              clock edges: 16 leaf drivers resized, 0 gates buffered
              leaf fanout: clknet_1_0__leaf_u_regs.clk_start_fill with 7 registers split in two
    5_1_grt   no overflow; repair final WNS -0.242 ns on 5 endpoints (u_seq.deepest[2])
    eco       before slow: setup worst 0.073 ns, hold worst 0.136 ns; fast hold -0.001 ns
              1 clock buffer resized, 10 repeaters (nine on checkpoint leaves, edges up to 0.747 ns)
              repaired slow: setup worst 0.352 ns (estimate); 693 cells new or resized, 1,355 nets routed again
    eco2      before slow: setup worst -0.103 ns; fast hold 0.017 ns
              1 clock buffer resized, 1 repeater; 59 cells new or resized, 114 nets routed again
              repaired slow: setup worst 0.370 ns (estimate)

The flow's own result met setup on sign-off's parasitics (+0.073 ns) before any ECO round, against -0.773 ns in run
014, and the port registers' clock spread is inside the limit without an ECO on it.

Sign-off (variant eco2)
-----------------------

=================================  ==================  ====================================================
check                              run 016             run 019
=================================  ==================  ====================================================
setup, func slow                   -0.302 ns, 14       -0.094 ns, 5 endpoints (u_ring.read_stage[0] to
                                                       u_ring.gen_macro[7].read_capture[8])
hold                               met                 met (fast +0.043 ns)
port skew, slow                    0.945 ns            0.206 ns (limit 0.5)
clock slew, typical                208.8 ps            110.6 ps (limit 150)
slew, slow                         4 pins              23 pins (memory A_DIN, worst 0.748 ns against 0.595)
capacitance, slow                  5 pins              4 pins (worst place17734/X 326.4 fF against 300)
routing, antenna, LVS              pass                pass
power, typical                     72.5 mW             71.0 mW
mutants                            28/30, 17/20        28/30, 17/20
=================================  ==================  ====================================================

Every other check that ran passed: lock, design, size, structure, bench, equiv, crossings, placement, coverage,
grid, parasitics, corners, exceptions, constrained, sdc, macros, gatesim, power, ir (0.14%) and rtl.

The ECO rounds report slack on placement estimates after repair (``eco repaired``), and those figures were 0.46 ns
better than sign-off's on the worst path in both rounds. A timing session that loads eco2's final database with
sign-off's slow SPEF reads -0.0942 ns, exactly sign-off's figure, and the same session on the first round's output
with the parasitics that the second round read gives -0.1028 ns on the same path, so the second round left that path
unchanged and its estimate was wrong about it.

Causes
------

* Memory input slew. Each miss is on a long net from one buffer to memory data pins: ``place18281`` (buf_4) drives
  A_DIN[36] of rings 1 and 2, 950 um apart, with 294 fF; the checkpoint memory's A_DIN[27] is 1,280 um from its
  buf_8. On the flow's own database the global-route estimate gave these pins 0.36 to 0.56 ns, and sign-off's
  extraction 1.3 to 1.75 times as much (34 pins over 0.595 ns). The 10% margin covered the average error (the
  ratio is 0.95 over the 406 memory pins above 0.3 ns) but not this tail.
* Setup. The worst paths run from ``u_ring.read_stage[0]`` through a fanout tree of buf_1 and buf_2 with slews of
  up to 1.2 ns to the read-capture registers of ring 7. Their slew was within the cells' own limit of about 2.5 ns,
  so slew repair did not touch them.
* Checkpoint clock edges. Nine checkpoint leaves kept register edges of 0.27 to 0.75 ns after the tree; the first
  ECO round repaired them with repeaters, which is the stage's job only for a few nets.

Run 021 takes up all three in the flow: 40% slew and 25% capacitance margins, and the clock-edge repeaters in the
tree stage.
