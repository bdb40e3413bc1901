Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time
by reading the plan against the requirements. Each row gives the failing case, its severity, the fix and the test or
run that covers it. The test names are runs of the top-level testbench (``+test=NAME``), described in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rows are read whole about eight samples ahead of the window, so near the writer the rest of a row is one lap
       old, and a backward pass that starts at ``N`` uses ``N + 1`` and ``N + 2``.
     - high
     - A row is read only when all eight samples are committed. FORWARD ends at the last window whose taps lie in
       rows read. BACKWARD starts its window at ``N - 2``. ``hnd_lag`` places the handoff in the live stream.
     - ``dr1_end``, ``workload``
   * - DR-2
     - A register transfer completes or starts while the other side is in reset, so ``reg_ack`` rises on cleared data
       or the core performs an access that the host never issued.
     - high
     - Each domain's reset reaches the other as a synchronized clear of the request and done paths. An access that
       meets a core reset is performed once after the reset and then acknowledged.
     - ``reset_core``, ``reset_port``
   * - DR-3
     - ``reg_rdata`` launched on ``clk`` cannot meet 20 ns against ``reg_clk``.
     - high
     - Every register port output is a ``reg_clk`` flop at the pin, loaded when the done level arrives.
     - placed timing of ``reg_*`` in ``func`` at slow
   * - DR-4
     - About 448 signals cross row M on Metal2 and Metal4 through gaps of 51 to 69 um at a four-lane outline.
     - high
     - Bytes for the other band cross on serial links, 32 wires each way. The row-M openings are checked by a track
       count before RTL freeze.
     - global route of the trial placement, floorplan notes; runs 003 to 009: with the checkpoint memory under ring 3,
       one opening of 1,070 um carries 1,162 crossing signals at 37% of its tracks, with no overflow; at the
       refixed outline the opening is 1,121 um and global route has no overflow (run 014)
   * - DR-5
     - All lanes lock early at one checkpoint, so eight restores meet one read port in the first forward cycle.
     - medium
     - Snapshots drain over eight cycles, and SEEK reads the restore words into the lanes' registers before the
       forward sweep starts.
     - ``dr5_same``
   * - DR-6
     - With four lanes two tracks share a checkpoint word, and the ring limits fit one build only.
     - medium
     - Checkpoints are addressed ``{track, t[11:7]}`` in both builds, and the specification gives limits per build.
     - ``dr5_same``, ``wrap``, ``workload`` at LANES = 4, the build that the trial synthesis chose
   * - DR-7
     - After a core reset a speed-OK edge is lost, the backward pass runs into samples from before the reset, or SEEK
       has no start when no lane locks.
     - medium
     - The sequencer is armed and starts on a level once the fill reaches ``START_FILL``. The backward pass stops at the
       fill less a guard. SEEK with no lock goes to HANDOFF with ``hnd_locked`` low.
     - ``dr7_start``
   * - DR-8
     - A 0.3 ns lead of the memory clock leaves -0.43 ns of hold on the memory data inputs, about 680 delay cells.
     - medium
     - The memory clock branch leads the register leaves by at least 0.9 ns at slow, measured per memory after the
       tree. The rest is repaired with counted delay cells kept out of the channel mouths.
     - clock tree run, macro clock lead script; run 012 after routing: every memory leads by 1.58 ns or more at slow,
       with 7 delay cells on memory inputs, none in a channel mouth
   * - DR-9
     - The ECO status flag has no clock leaf that sees both its set and its clear.
     - medium
     - The flag goes on the sequencer's ungated leaf, kept at a fanout of 6 or less, with free sites and a scan
       insertion point.
     - clock tree report of that leaf; run 012: 117 of the 119 leaves that clock the sequencer and register file
       have 6 sinks or fewer; the two leaves of the gated start_fill register group have 7. Since run 019 the tree
       stage splits any leaf over 6, and run 021 has none of 1,195 (``make port-clock``). With the sequencer's
       engine clock gated (run 020), its ungated registers share three leaves with the core reset synchronizer, and
       ECO B's four flops take two free places on each of two of them

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The replay ends eight or more samples before the newest sample, and a forward loop that only advances its phase
       by ``hnd_lag`` periods never processes those samples.
     - high
     - The handoff names the window base ``S + 1`` at which the forward loop starts, with the state for that base.
       The forward loop starts there from its own short history, so every sample is processed by one of the two
       loops. ``hnd_lag`` is bounded at 24.
     - ``dr1_end``, ``workload``
   * - R2-2
     - The forward pass covers more than 4,096 samples, so a restore keyed on the ring address fires twice, and a
       priority encode of ring indices picks the wrong oldest checkpoint after a wrap.
     - high
     - Checkpoints are kept as distances ``j`` back from ``N``, SEEK takes the largest distance, and each track
       restores once per turnaround.
     - ``wrap``
   * - R2-3
     - An asynchronous clear of a synchronizer by the other domain's reset changes a write enable inside the setup
       window of registers that are not in reset.
     - high
     - The other domain's reset is synchronized on assertion and release and used only as a synchronous clear. The
       port's address and data holds are unreset and stay stable until the access is done.
     - ``reset_port``
   * - R2-4
     - A core reset after an acknowledge clears ``reg_ack`` while ``reg_req`` is high, the request is performed again
       and its late done acknowledges the next request.
     - high
     - ``rst_n`` does not clear ``reg_ack``. The request to the core is withdrawn once done arrives, and ``reg_ack``
       stays high until ``reg_req`` and the synchronized done are both low. A new request waits for done to be low.
     - ``reset_core``

Release 1.1 review
------------------

The plan for spare cells and a metal-only revision was reviewed before the spare stage was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - On the 1.1 base the cone import counts every spare scan flop as a register that the patched netlist lacks,
       removes it and closes the scan chain over it, so the frozen clock tree fails on both full-layer revisions and
       ECO B finds no leaf beside the sequencer whose sinks all match its patterns.
     - high
     - Spare instances carry the prefix ``spare_``. The timing ECO, the cone import and the full-layer ECO stage
       leave them out of their registers, sweeps and leaf tests, and the ECO stage stops if its plan removes one.
     - run 028 on run 026's base: ECO A and ECO B each report 903 spare cells before and after the patch, the
       same instances, and the spare report passes on both revisions
   * - DR-11
     - An ECO net rerouted to a spare group breaks the antenna ratio, and the ECO stage's diode insertion and refill
       add cells, which a metal-only change cannot have.
     - high
     - Each group holds two unconnected ``sg13g2_antennanp``. The metal-only stage runs no diode insertion and no
       refill, mends an antenna with a spare diode, and stops if a cell would be added or moved.
     - run 027: 20 spare diodes mended 20 nets in two rounds, and ``antenna`` and ``frozen`` (``base_layers``)
       pass together
   * - DR-12
     - With only the spare types allowed, the one flop type is the scan flop, which synthesis does not map, so ECO
       B's registers stay generic.
     - medium
     - Only the logic types are restricted. Registers map to ``sg13g2_dfrbp_1`` as in the base, and each new
       register is bound to a spare scan flop on the same clock and gating, its scan pins left on the chain.
     - run 027: ECO B's four flags took the four spare flops of the ``seq`` group, the scan flush shifts all
       5,699 flops with them, and ``equiv`` passes against the A+B netlist
   * - DR-13
     - A grid of 150 to 212 um needs 860 to 1,720 spare cells besides the targeted groups, 2.3 to 4.1% of the
       placed cells.
     - medium
     - The grid pitch follows from the budget left by the targeted groups.
     - run 026: 903 spare cells, 1.86% of 48,532 placed cells, 14,007 um2; grid pitch 263 um; every logic cell
       within 271 um of a group (``make spare-report``)
   * - DR-14
     - Spare flops placed before global placement without a clock stop the scan stitching, which traces each scan
       flop's clock to a port, and hung on leaves after the tree they push leaves near the sequencer past 6.
     - medium
     - Each spare flop is clocked when its group is placed, from its lane's gated clock in the lanes and from
       ``clk`` elsewhere, so the stitching sees its domain and the tree builder clusters it.
     - run 026: the scan flush shifts all 5,699 scan flops, 102 of them spare, and no clock leaf has more than
       6 registers with the spare flops counted (``make port-clock``, 1,256 leaves)
