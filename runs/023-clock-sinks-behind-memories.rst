023: clock sinks behind memories, and electrical repair on extracted parasitics
===============================================================================

``make signoff`` (``RECORD=1 NUM_CORES=8 bash scripts/signoff.sh``) in a clean clone at commit 166bad1, with the
pending list emptied by commit 98fce24 before sign-off started (the rows name faults that 166bad1 mends, and
sign-off fails a row under which nothing fails). The RTL is that of runs 020 and 021. Two flow changes, each taken
from a reading of run 021's database:

* Clock sinks behind a memory (``flow/port_clock.tcl``). The 16 capture registers that missed the clock slew limit
  in run 021 hung on level-5 buffers of the register tree on the far side of the checkpoint memory and ring
  memory 3, for example ``clkbuf_5_1_0_clk_regs`` at (428, 1,011) um driving capture registers at y = 485 to 500 um.
  Routing ends at Metal5, so no wire crosses a memory: the routed net had 539 um of Metal2 and 1,145 um of Metal3
  and 28 vias (20 ohm each), where the placement estimate drew a straight Steiner tree. Per layer, the estimate's
  resistance and capacitance agreed with sign-off's extraction of run 021 (least-squares fit over 17,426 nets:
  0.433 to 0.441 ohm/um against 0.44, via 20.1 ohm against 20); the length did not. A register that a memory
  separates from its driver on both L-shaped paths now goes behind an sg13g2_buf_8 in its group (within 100 um,
  six at most). On run 021's tree the rule takes 60 sinks on 14 nets, the 16 among them, and every register above
  0.1 ns on the estimate that routing made more than 1.31 times slower. The tree-stage edge limit on estimates falls from
  0.16 to 0.13 ns, so that the worst ratio seen without a memory in the way, 1.31, keeps a register near 0.17 ns at
  slow (about 0.14 ns at typical).
* Electrical repair on extracted parasitics (``flow/eco.tcl``). ``repair_design`` estimates every net again from
  placement before it starts, so both ECO rounds judged slew and capacitance on estimates, not on sign-off's
  parasitics: in a session on run 021's final database with its extraction, net15175 read 0.32 pF before
  ``repair_design`` and 0.19 pF after it, its wiring untouched. The misses of run 021 were long nets on Metal5 beside
  others (0.27 to 0.29 fF/um where the estimate gives 0.19) with up to 17 vias, for example the checkpoint memory's
  ``A_DIN[2]`` behind 1,280 um of Metal5. The ECO now lists every pin within 10% of its limit from the extracted
  parasitics before any edit, and gives each of their nets an sg13g2_buf_8 halfway between driver and loads (moved
  out of a memory to its nearest edge), kept out of the later repairs.

A trial of the ECO change alone, as a third round (variant ``eco3``) on run 021's final database in a scratch clone,
repeated 25 nets and ended with 0 slew and 0 capacitance pins over on sign-off's extraction (``--only
parasitics,slack,electrical,clocks``), setup +0.146 ns and hold +0.069 ns; the capture-register clock edges stayed
at 217.3 ps, as that change leaves the tree alone.

Stage times (8 threads): global placement 3 min, clock tree 6 min, global route 8 min, detailed route 20 min with no
violation, the two ECO rounds 39 min with their extractions; sign-off 36 min (DRC 36 min, the other checks beside
it); the whole script 2 h 24 min.

Flow
----

::

    4_1_cts   clock sinks behind a memory: 18 repeaters on 15 nets (u_capture.word[32] to [63] on 6 nets,
              u_ring.pending_word[64] to [95] on 8 gated nets, the clock gate u_icg_write[0])
              clock edges: 25 leaf drivers resized, 0 gates buffered, 20 repeaters (checkpoint leaves and far
              registers of the register tree)
              port clock round 0: mean arrival 3.420 ns, 1 leaf with port registers over 0.3 ns late; 12 tree
              buffers resized; round 1: none
              leaf fanout: 1 leaf split (start_fill group, 7 registers)
    eco       before slow: setup worst 0.145 ns, hold worst 0.072 ns; fast hold -0.038 ns
              21 nets within 10% of a slew or capacitance limit, 21 repeaters
              1 clock buffer resized (a write-gate branch, 0.227 ns at slow, 0.117 ns as buf_16)
              689 cells new or resized, 1,374 nets routed again
    eco2      before slow: setup worst 0.132 ns, hold worst 0.205 ns; fast hold 0.057 ns
              1 net within 10% of a limit (0.289 pF against 0.3), 1 repeater; 38 cells new or resized, 76 nets
              routed again

On the base database with its extraction (before the ECO rounds), the slowest register clock edge at slow was
0.227 ns on three ring write-holding registers of a gated branch, which the first round resized; no capture
register was among the first 15.

Sign-off (variant eco2)
-----------------------

=================================  ===================  ====================================  ======================
check                              run 019              run 021                               run 023
=================================  ===================  ====================================  ======================
setup, slow                        -0.094 ns, 5         +0.145 ns                             +0.119 ns
hold, fast                         met                  +0.059 ns                             +0.061 ns
port skew, slow                    0.206 ns             0.222 ns                              0.310 ns
clock slew, typical                110.6 ps             217.3 ps, 16 pins                     105.4 ps
slew, slow                         23 pins              1 pin (0.620 ns against 0.595)        0 pins; worst 0.532 ns
capacitance, slow                  4 pins               3 pins (327.8 fF against 300)         0 pins; worst 268.7 fF
=================================  ===================  ====================================  ======================

Port skew rose by 88 ps, since the capture registers behind the checkpoint and ring memories now have a repeater
stage: the latest port register is ``u_capture.word[57]``, 3.63 ns against the mean of 3.32 ns at slow (0.5 ns
allowed), 0.214 ns at typical and 0.180 ns at fast.

Sign-off
--------

``SIGNOFF PASS tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The checks: lock, design,
bench, coverage (100% lines, 99.7% branches), mutants (29 of 30 and 18 of 20), gatesim, size (35,307 cells),
equiv, rtl, structure, crossings, placement, macros, grid, routing (0 violations), antenna (0 nets), power
(70.7 mW at typical), ir (0.12% and 0.14%), drc (862 rules, 0 violations), lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals (die 4,646,736 um2). ``--record`` wrote
``runs/signoff.csv``. Worst slack, func and shift::

    func  slow  setup +0.119 ns  hold +0.221 ns      shift slow  setup +2.719 ns  hold +0.221 ns
    func  typ   setup +2.302 ns  hold +0.132 ns      shift typ   setup +5.084 ns  hold +0.132 ns
    func  fast  setup +2.783 ns  hold +0.061 ns      shift fast  setup +6.403 ns  hold +0.061 ns

The worst setup path runs from ``u_seq.locked[0]`` to ``u_seq.deepest[2]`` inside the sequencer. The worst
electrical pins::

    slew         slow  u_ckpt.u_sram.u_macro/A_DIN[14]  0.5319 ns (at most 0.5952)
    capacitance  slow  _77558_/Y                        268.7 fF (at most 300)
    fanout             _44994_/Y                        8 (at most 8)
    clock slew   typ   u_ckpt.memory_address[1] CLK     105.42 ps (at most 150), 0 of 5,597 pins over
