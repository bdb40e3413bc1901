Turnaround reacquisition engine
===============================

The engine sits in the read channel of a serpentine tape drive. It keeps the last 4,096 samples of each of the eight
tracks of the head in a ring of SRAMs. After a reversal, when the servo reports speed-OK, eight replay lanes run timing
recovery backward through the ring from the newest sample, save their loop state every 128 samples, and then replay
forward from their earliest locked checkpoint at 2.5 times the tape rate. When the replay reaches the live stream, each
lane hands phase and frequency to the forward loop of its track in the detector. Between turnarounds only capture
runs, and the lanes are clock-gated.

The block is one level, ``tre``, in IHP SG13G2 at 120 MHz. Ports, registers and the register protocol are in the
interface document. Review findings and their fixes are in the design review document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``tre_capture``
     - 1
     - registers the sample bus at the west pins, keeps the write pointer, the committed sample count and the fill count
   * - ``tre_ring``
     - 1
     - eight ring memories (``tre_sram_ring``), write steering with a one-word holding register, read-capture registers at
       each memory's pin edge, serial links across row M, row delivery to the lanes
   * - ``tre_lane``
     - LANES
     - window and prefetch, interpolator, slicer and timing error detector, loop filter, phase recurrence, lock detector,
       checkpoint pack and unpack
   * - ``tre_ckpt``
     - 1
     - checkpoint memory (``tre_sram_ckpt``), draining of save snapshots, restore reads in SEEK
   * - ``tre_seq``
     - 1
     - turnaround sequencer, sweep control, row read schedule, pass limits, handoff
   * - ``tre_regs``
     - 1
     - register file on ``clk``
   * - ``tre_regport``
     - 1
     - request and acknowledge port on ``reg_clk``
   * - ``tre_outreg``
     - 1
     - replay and handoff registers at the east pins, gated with the lanes
   * - ``tre_icg``, ``tre_sync``, ``tre_rstsync``
     -
     - clock gate (``sg13g2_slgcp_1``), two-flop synchronizer, reset synchronizer
   * - ``tre_sram_ring``, ``tre_sram_ckpt``
     -
     - wrappers of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x64_c2_bm_bist``

Instance names are fixed because the floorplan finds cells by them: ``u_capture``, ``u_ring`` (memories
``u_ring.gen_macro[k].u_sram.u_macro``), ``gen_lane[k].u_lane``, ``u_ckpt`` (memory ``u_ckpt.u_sram.u_macro``),
``u_seq``, ``u_regs``, ``u_regport``, ``u_outreg``.

Sample ring
-----------

Samples are numbered ``t = 0, 1, 2, ...`` from the first sample after a core reset. The sequencer works with ``t``
modulo 65,536, which is far longer than any turnaround. Sample ``t`` of every track is stored in ring memory
``t[2:0]`` at address ``t[11:3]``. One 64-bit word holds byte ``k`` for track ``k``. Row ``r`` (address ``r`` in all
eight memories) holds samples ``8r`` to ``8r + 7``.

The capture unit counts committed samples. ``W`` is the index of the newest committed sample and the fill count is
``min(W + 1, 4096)``. A word is committed when it is written to its memory. A word that waits in the holding register
is not committed.

All lanes sweep the ring together. A row read of all eight memories at one address gives every lane eight samples of
its track, so the sweep uses one memory cycle in eight. Capture writes one memory at a time, 0.4 writes a cycle. A
write that falls on a row read waits one cycle in the holding register. Row reads are at least four cycles apart, so
the holding register never overflows. A row is read only when all eight of its samples are committed.

Lane ``k`` takes byte ``k`` of every ring memory. Band A (lanes 0 to 3) faces memories 0, 1, 2 and 3. Band B (lanes 4
to 7) faces memories 4, 5, 6 and 7. The four bytes that a memory sends to the other band cross row M on a serial link,
32 bits wide in each direction, four cycles per row. The ring delivers each row to all lanes of both bands in the same
cycle, a fixed number of cycles after the read, so the directly fed half waits for the link half.

Sequencer
---------

The sequencer has five states: IDLE, BACKWARD, SEEK, FORWARD and HANDOFF.

**IDLE.** Only capture runs. The sequencer is armed after reset and rearmed in every cycle, in any state, in which
``srv_speed_ok`` is low. It starts a turnaround when it is armed, ``CTRL.ENABLE`` is set, ``srv_speed_ok`` is high
and the fill count is at least ``START_FILL``. On the start it disarms and takes:

* ``N``, the newest committed sample (0xFFFF when none is committed),
* ``FILL``, the fill count,
* ``T0``, the seed period, which is ``srv_speed`` raised to 0x8000 if it is lower,
* ``DEPTH``, ``KP``, ``KI`` and ``LOCK_THRESHOLD`` from the registers.

Let ``B0`` be the largest multiple of 128 that is at most ``N - 2``. The boundaries of the turnaround are
``Bj = B0 - 128 j`` for ``j = 0, 1, 2, ...``. The distance index ``j`` is what a lane stores as its checkpoint.

**BACKWARD.** Every track loads ``T = T0``, ``r = 0`` and a cleared detector history. The window base of step ``i`` is
``N - 2 - i``. Step ``i`` is made only while all three limits hold:

* ``i < DEPTH``,
* ``i + 4 + GUARD <= FILL``,
* ``i + 4 + GUARD + D <= 4096``, where ``D`` is the number of samples committed since the start, counted in the cycle
  of step ``i``, and ``GUARD`` is 128.

The first row read of the pass may hold samples newer than ``N`` that are not yet committed. They never enter a
window. The second limit keeps the window inside the data written since reset. The third keeps it ahead of the overwrite
front. At the window base ``Bj`` each track's state is saved to the checkpoint memory at address ``{track, Bj[11:7]}``.
The saves of one boundary drain over the next eight cycles. Each track records the largest ``j`` at which it was
locked.

**SEEK.** The forward start is ``S0 = B0 - 128 jmax``, where ``jmax`` is the largest recorded ``j`` over all tracks.
The restore words of the locked tracks are read into the lanes' checkpoint registers, one read a cycle. If no track
locked, the sequencer goes to HANDOFF with every ``hnd_locked`` bit low.

**FORWARD.** The window base of step ``i`` is ``S0 + i``. The sweep makes one step a cycle. A track whose recorded
``j`` is ``jk`` restores its state at the step whose base is ``Bjk``, once per turnaround, and from then on presents
its symbols on ``rpl_*``. A row is read only when all its samples are committed. The pass ends at the last window
base ``S`` whose four samples lie in rows that were read. The read of each row is due a fixed number of cycles before
its first sample enters the window, so the pass ends at the first row that is incomplete when its read is due.

**HANDOFF.** After the last step the lanes apply the corrections still in their pipelines and present ``r`` and
``T`` for base ``S + 1``. The sequencer raises ``hnd_valid`` for one cycle with ``hnd_lag`` as the interface
document defines it, counts the turnaround and returns to IDLE.

.. list-table:: Ring limits by build
   :header-rows: 1

   * - Build
     - Sweep
     - Depth reached
     - Forward pass
     - Turnaround
   * - LANES = 8
     - 1 sample a cycle
     - 2,816 (programmed)
     - about 6,570 cycles
     - about 9,400 cycles (78 us)
   * - LANES = 4
     - 0.5 sample a cycle
     - about 2,176 (overwrite guard)
     - about 39,000 cycles
     - about 43,500 cycles (363 us)

Replay lane
-----------

Each lane runs the same loop on its track, in the direction of the pass. In the formulas below ``s[i]`` is the sample
at the window base of step ``i`` and ``s[i + 1]`` is the next sample in the direction of the pass, which is an older
sample in BACKWARD. The window of step ``i`` is ``s[i - 1]``, ``s[i]``, ``s[i + 1]`` and ``s[i + 2]``.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - sample ``s``, symbol ``y``
     - signed 8 bits
     - -128 to 127
   * - period ``T``
     - UQ1.15
     - 0x8000 to 0xFFFF (1.0 to just under 2.0 samples)
   * - remainder ``r``
     - UQ1.15
     - 0x0000 to 0xFFFF
   * - coefficient ``c``
     - signed 10 bits, 8 fraction bits
     - -512 to 511
   * - timing error ``e``
     - signed 10 bits
     - -256 to 256
   * - error sum
     - unsigned 16 bits
     - 0 to 32,768, which 128 errors cannot exceed

``T`` is the symbol period in samples. ``r`` is the distance from the window base to the next symbol instant, in the
direction of the pass.

Interpolator
~~~~~~~~~~~~

A step produces a symbol when ``r < 1.0`` (``r[15] = 0``). The phase index is ``m = r[14:10]``. The symbol is

``y = sat8((c0[m] s[i-1] + c1[m] s[i] + c2[m] s[i+1] + c3[m] s[i+2] + 128) >>> 8)``

where ``>>>`` is an arithmetic shift and ``sat8`` clamps to -128 and 127. The coefficients are the cubic Lagrange
weights for the nodes -1, 0, 1 and 2 at ``u = m / 32``, each multiplied by 256 and rounded half away from zero:

* ``c0 = -u (u - 1) (u - 2) / 6``
* ``c1 = (u + 1) (u - 1) (u - 2) / 2``
* ``c2 = -(u + 1) u (u - 2) / 2``
* ``c3 = (u + 1) u (u - 1) / 6``

Slicer and timing error
~~~~~~~~~~~~~~~~~~~~~~~

The decision ``d`` is +1 when ``y >= 0`` and -1 otherwise. With ``yp`` and ``dp`` the symbol and decision of the
previous symbol of the same pass, the Mueller and Muller error is

``e = dp * y - d * yp``

After a pass start or a restore, ``yp = 0`` and ``dp = +1``. A step that produces no symbol has ``e = 0``.

Loop filter and phase recurrence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error of step ``i`` reaches the loop filter at step ``i + 5``. Let ``a`` be the error that arrives at step ``i``
(zero when step ``i - 5`` lies before the pass start or the lane's restore). Then

* ``p = (a * 1024) >>> KP`` and ``q = (a * 1024) >>> KI``,
* ``T' = clamp(T + q, 0x8000, 0xFFFF)``,
* ``r' = clamp(r - 0x8000 + (r < 0x8000 ? T : 0) + p, 0, 0xFFFF)``.

``T'`` and ``r'`` are the state of step ``i + 1``. The new ``r`` depends only on the old ``r``, so the choice of the
next window is made in one cycle.

Each lane keeps its own registered copy of ``KP`` and ``KI``, loaded every cycle from the sequencer's values. The
sequencer stands apart from the lanes, and its gain registers fed every lane's shifters directly, which made the
worst setup paths of runs 016 and 017. The copy lags by one cycle, and the first error of a pass reaches the loop
filter many cycles after the start, so the extra cycle is never seen.

After the last step of the forward pass the lane applies the errors still in flight (five at LANES = 8, three at
LANES = 4), one a cycle, with the
same formulas but without the ``- 0x8000 + T`` part. The result is the handoff state for base ``S + 1``.

The loop latency is six cycles: the samples of step ``i`` enter the interpolator in cycle ``i``, and the phase
register takes the correction at the end of cycle ``i + 5``. The limit is seven cycles.

Lock detector and checkpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In BACKWARD each track sums ``|a|`` over the steps since the last boundary. At a boundary step ``i`` the lane takes a
snapshot of ``r`` and ``T`` as they are at the start of step ``i``, and the error sum over the 128 steps before it. The
snapshot is locked when ``j >= 1`` and the sum is below ``LOCK_THRESHOLD``. The sum then restarts at ``|a|`` of step
``i``. A lane records ``jk = j`` at every locked boundary, so ``jk`` ends as the oldest locked checkpoint.

.. list-table:: Checkpoint word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``r``
   * - 31:16
     - ``T``
   * - 47:32
     - error sum
   * - 48
     - locked
   * - 63:49
     - zero

A restore in FORWARD sets ``T = T_saved`` and ``r = max(T_saved - r_saved, 0)``, which turns the backward distance to
the next symbol into the forward one. The detector history is cleared.

LANES = 4
~~~~~~~~~

With four lanes, lane ``k`` serves tracks ``2k`` and ``2k + 1`` in alternate cycles and keeps all state per track.
The sweep makes one step every two cycles, and the error of a step arrives three steps later. Band A then holds lanes 0
and 1 and band B lanes 2 and 3, so the ring and its links are the same in both builds.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 8.333 ns
     - everything but the register port
   * - ``reg_clk``
     - ``reg_clk``
     - 50 ns, asynchronous
     - ``tre_regport``

* Modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 25 MHz shift clock and ``scan_mode = 1``.
  ``scan_en`` is left free, so shift and capture are both timed at 40 ns, and ``scan_en`` is timed to the scan-enable
  and test-enable pins with the test ports' 10 ns budget and a hold check.
* In ``func`` each reset port is bounded to one period of its clock with ``set_max_delay -ignore_clock_latency`` and
  ``set_false_path -hold``, because it is released through a synchronizer. In ``shift`` the synchronizers are
  bypassed, and recovery and removal from both reset ports are timed against the propagated clocks with the test
  ports' budget. Each reset port still reaches the other domain only at that domain's synchronizer of it, which is
  bounded to the 40 ns shift cycle.
* Setup uncertainty is 250 ps and hold uncertainty 50 ps, with 5% OCV on cells and nets. Setup is timed at slow (1.08
  V, 125 C), hold at slow and fast.
* The crossings between the domains are the register port's request, done and read-data paths and the two
  cross-domain resets. Each has ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path
  -hold``. In ``shift`` these bounds start at the registers and the data and scan inputs of each domain, so that
  ``scan_en``, which reaches the scan flops of both domains, is timed into both.

Floorplan
---------

The memories are 784.48 um wide and 191.34 um (ring) or 118.78 um (checkpoint) high, with all signal pins on one long
edge, and they block Metal1 to Metal4. The ring memories stand in three rows with two logic bands between them; the
checkpoint memory stands under ring 3, at the west end of band B.

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - Middle
     - East
     - Pins face
   * - N
     - ring 0
     - ring 1
     - ring 2
     - down, band A
   * - M
     - ring 3 (up), checkpoint under it (down)
     - opening
     - ring 4 (down)
     - band A, band B, band B
   * - S
     - ring 5
     - ring 6
     - ring 7
     - up, band B

Memories are placed R0 or MX only, with a 12 um halo and a partial placement blockage (50%) in front of each pin
edge, so that the placer leaves routing room where the read data leave the memory. The read-capture registers are
moved in front of their memory's pins after global placement and stay within 100 um of them. The sample bus enters at
the west edge, the replay and handoff outputs leave at the east edge, the servo and register ports and the clocks and
resets enter on the north edge in the gaps between the row-N memories, and the scan ports are on the south edge.

Signals use Metal1 to Metal5. The core is 2,690 x 1,678 um (1.60 : 1), the outline for 46% utilization at the
routed area of the first full runs: there the standard cells took 782,832 um2 without fill after the clock tree,
repair and routing (run 012, ``scripts/check_floorplan.py`` on the routed database), which with the memories'
1,294,000 um2 called for 4.52 mm2. Built at this outline from a clean checkout (run 014), the placed standard cells
take 719,834 um2 (44.6%), and the routed ones 789,344 um2 (46.1%) before the timing ECO.

Row M leaves one opening of 1,121 um between ring 3 and ring 4 (2,334 tracks on Metal2 and on Metal4; 1,070 um and
2,231 tracks at the first outline). The
plan's first floorplan had the checkpoint memory in the middle of row M, which leaves two openings of about 143 um
with about 300 vertical tracks each; the trial global routes at LANES = 8 counted 604 to 740 signals crossing row M
against 834 usable tracks there and overflowed over the row-M memories (runs 003 to 005). The plan's fallback, taken
here, moves the checkpoint memory under ring 3, facing band B. At LANES = 4, 1,162 signals cross the opening, at 37%
of its raw vertical tracks, and the global route has no overflow (run 009). The global router steers demand off
Metal2 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5; placement sees a flat 0.3.

Power grid
----------

Standard-cell rails run on Metal1. Vertical TopMetal1 and horizontal TopMetal2 straps, 2.2 um wide at a 75.6 um
pitch, cover the whole core, and the supply pins are the TopMetal2 straps, which the chip grid joins. Each memory
brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up as Metal4 columns, crossed by Metal5 straps (2.4 um at a 16 um pitch)
that tie up to TopMetal1. The straps alternate between the supplies every 8 um, starting 8 um from the memory's
lower edge, so that every strap ends at least 5.5 um short of either long edge, where the signal pins are. With a
start of 6 um the last strap over a mirrored ring memory ended 0.14 um below its pin edge, and the router shorted a
pin's net to it there (run 013).

The straps follow from the measured power. The sign-off run of run 012 gives 72.3 mW at the typical corner on the
full-load workload, 60 mA at 1.2 V over the 4.36 mm2 core, a density J of 13.8 mA/mm2 (1.38e-8 A/um2).

* Drop on the straps. A TopMetal1 strap of width w between two TopMetal2 straps a pitch p apart collects the
  current of a p x p tile and is fed at both ends, so its worst drop is J R p^3 / (8 w), with R = 0.021 ohm per
  square (the technology LEF). At w = 2.2 um and p = 75.6 um that is 7 uV; TopMetal2 (0.0145 ohm per square) gives
  less. A pitch of 900 um would still keep the straps under 12 mV, a third of the 3% limit (36 mV).
* Drop on the rails. A Metal1 rail (0.135 ohm per square, 0.44 um) between via stacks a pitch apart carries the
  current of one 3.78 um row: J x 3.78 um x p x R x p / (8 x 0.44 um) = 11 uV at 75.6 um.
* Current density. The 35 TopMetal1 straps across the core share the 60 mA, 1.7 mA each against 33 mA that 2.2 um
  carries at the LEF's 15 mA/um.
* Measured. Sign-off reads a worst static drop of 0.13% (1.50 mV) on VDD and 0.24% (2.92 mV) on VSS, fed over the TopMetal2
  pins (run 012), and 0.16% (1.93 mV) and 0.15% (1.78 mV) at the refixed outline (run 016, 72.5 mW). The drop is local, at clusters of clock and repair buffers, not along the straps, which the estimates
  above put in microvolts.

The width and pitch are kept at 2.2 um and 75.6 um although the power alone would allow a far sparser grid: the
pitch sets how often the TopMetal1 straps cross each 784 um memory, ten times, to tie its Metal5 straps up, and the
TopMetal2 straps are the pins that the chip grid joins.

Sizes and margins
-----------------

* Ring. 4,096 samples a track at one 64-bit word a sample need 4,096 words, which eight 512-word memories hold. With
  the sample index interleaved over the memories, one row read gives every lane eight samples, so the sweep needs one
  memory cycle in eight and capture 0.4 writes a cycle.
* Catch-up. At LANES = 8 a lane sweeps one sample a cycle (120 MS/s) while the writer adds 0.4 (48 MS/s), so the
  sweep closes at 0.6 samples a cycle, 4,096 / 0.6 = 6,827 cycles from a full buffer. At LANES = 4 the sweep makes 0.5
  samples a cycle and closes at 0.1, so the forward pass is about ten times longer.
* Overwrite front. Going backward the sweep and the writer separate at 1.4 samples a cycle at LANES = 8, so a full
  buffer is used up after 4,096 / 1.4 = 2,926 cycles. The default depth of 2,816 samples (22 checkpoints) keeps the
  128-sample guard. At LANES = 4 they separate at 0.9 samples a cycle, and the guard ends the pass after about
  2,190 steps.
* SEEK. Eight restore reads and the first row read take at most 40 cycles, in which the writer advances 16 samples,
  well inside the 128-sample guard (320 cycles).
* Handoff lag. The pass ends when a row is incomplete as its read falls due. With the read-ahead of the sequencer and
  the eight-cycle drain, ``hnd_lag`` is at least 2 and at most 22 at any legal arrival pattern, which the bound of 24
  covers.
* Loop latency. The six stages of the lane (window and coefficient select, products, sum and slicer, timing error,
  loop filter, phase update) give six cycles at LANES = 8. At LANES = 4 one more register aligns the two track
  contexts, which gives seven, the limit.
* Memory clock lead. The memories' clock-to-output is 6.4 to 6.7 ns at slow, which leaves about 1.2 ns of an 8.08 ns
  budget for the read-capture register. Their input hold is 0.85 ns (address) and 0.99 ns (data) at slow. A branch
  that clocks the memories at least 0.9 ns before the register leaves adds that time to the read path and covers
  most of the hold, so few delay cells are needed on the memory inputs.

* Parasitics. The flow times every stage with layer resistance and capacitance fitted to sign-off's slow-corner
  extraction (``flow/layer_rc.tcl``, run 018). On run 014's routed database the global-route timing then agrees with
  sign-off's on the worst 100 endpoints to 49 ps on average, with a spread of 0.22 ns (one standard deviation).
  Setup is repaired to a margin of 0.2 ns, which covers one standard deviation. Slew is repaired to 40% and
  capacitance to 25%, since long nets to memory inputs came out of routing with up to 1.75 times their global-route
  slew (run 019).
* Port registers. Sign-off holds the registers at ports within 0.5 ns of the mean clock arrival at slow. After the
  tree, every buffer between a port register more than 0.3 ns late and the root becomes an ``sg13g2_buf_16``, which
  leaves 0.2 ns for routing. None was more than 0.3 ns early on runs 014 and 019.
* Clock edges. The limit of 150 ps at typical is about 0.18 ns at slow. Routing ends at Metal5, so no wire crosses
  a memory, while the placement estimate draws straight across: after the tree, every clock sink that a memory
  separates from its driver on both L-shaped paths goes behind a repeater among its group (up to six within
  100 um). Then a leaf whose slowest register edge exceeds 0.13 ns at slow on placement estimates gets a stronger
  driver, and registers still over it get such a repeater. Where no memory stands in the way, routing made edges
  at most 1.31 times slower than the estimate (run 021). Run 023's slowest edge was 105 ps at typical.
* Slew and capacitance in the timing ECO. The ECO reads the pins within 10% of their limit from sign-off's
  extraction before it changes anything, and gives each of their nets a repeater halfway between driver and loads,
  since the resizer's own repair estimates every net again from placement.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Leaves
   * - one per lane
     - sequencer not in IDLE
     - the lane and its output registers in ``tre_outreg``
   * - ring read
     - a row read or link transfer in flight
     - read-capture registers and serial links
   * - checkpoint
     - a save or restore in flight
     - checkpoint controller
   * - sequencer engine
     - sequencer not in IDLE, the lane clock tail, or a start
     - every sequencer register but the servo pin registers and ``armed``
   * - ring write, one per band
     - the band takes a word
     - the band's holding register (word, address, memory)
   * - register groups
     - write to the group
     - read-write registers of ``tre_regs``
   * - register read data
     - a read access
     - the read data hold of ``tre_regs``

Capture, the ring's write and read control, the servo pin registers, ``armed``, the ring memories and the
checkpoint memory are ungated. In IDLE the sequencer's gated registers hold their values once the lane clock tail
has run out, so only a start opens their gate there. The sequencer, ring write and register group gates are also
open while the core is in reset. Every gate is opened by ``scan_en`` through its test-enable pin.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``). Synthesis maps registers to the plain twin and the flow
swaps them before the power grid is built. Chains 0 to 7 run on ``clk`` and are stitched by placement. Chain 8 runs
on ``reg_clk``, so no chain crosses a clock domain. No chain ends on the first stage of a synchronizer. In shift mode
``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens every clock gate through its test-enable pin.
The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

ECO provisions
--------------

ECOs are made on the routed database, with the memories, pins, power grid and clock tree frozen, and each adds or
moves at most 1% of the standard cells. The base design leaves room for the two planned changes.

* The timing-error stage of each lane keeps about 1 ns more setup slack than the rest of the lane, because the first
  change adds a compare of the slicer input against an eighth of full scale and a zeroing of the error there.
* The register address 0x0A (``ECO_FLAG``) reads zero in the base design. The second change puts a sticky flag with a
  lane number there, set when a backward pass ends with a track unlocked and cleared by a register read. Its four
  flip-flops must see both the set and the clear, so they go on the sequencer's ungated clock leaf. The clock tree
  keeps the leaves near the sequencer and the register file at a fanout of 6 or less, below the kit's limit of 8,
  and a scan insertion point is left on that leaf. A set wins over a clear in the same cycle.
* Free sites are left beside each lane's timing-error logic.

Spare cells
-----------

From release 1.1 the base carries spare cells, so that a change after the masks are cut can be laid on metal and
via masks alone. A spare group is a small set of cells placed together with every input on the group's own tie cells
and every output open. Groups are placed and fixed by ``flow/spares.tcl`` before global placement, and every spare
instance is named ``spare_<group>_<type>_<n>``.

* Each group holds two scan flip-flops (``sg13g2_sdfrbp_1``), a strong buffer (``sg13g2_buf_8``) and two antenna
  diodes (``sg13g2_antennanp``), besides its logic cells. The diodes stay unconnected until a change needs one.
* A tie cell drives at most 8 inputs, the kit's fanout limit. Logic inputs, the buffer's input and each flip-flop's
  ``D`` are tied low, and each flip-flop's ``RESET_B`` is tied high.
* A spare flip-flop is clocked when its group is placed: from its lane's gated clock in the lane groups and from
  ``clk`` elsewhere. The scan stitching sees its domain, the tree builder clusters it with its neighbours within 6
  sinks a leaf, and it sits in a scan chain with its ``Q`` read only by the next scan input.

The logic types are those of the patches that the cone import builds for ECO A and ECO B on the 1.0 placement, and
six more that the base's mapping relies on. The metal-only revision maps its whole netlist to the spare types, and
with the sixteen types of the patches alone that netlist shared so few nets with the base that the patch of both
changes grew from 202 cells to 1,132. With all 22 types it is 169 cells, 4 of them registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Place
     - Logic cells
   * - ``lane0`` to ``lane3``
     - beside the centre of the lane's nine timing-error registers (``error``)
     - 39 a lane: 5 inv, 4 nand2, 3 nor2, 3 and3, 3 or2, 2 nor3, 2 nor4, and one each of nand2b, nand3, a21oi,
       a21o, a22oi, o21ai, nor2b, and2, and4, xnor2, mux2 and buf_2
   * - ``seq``
     - beside the sequencer's registers, with two more flip-flops for ECO B's four
     - 25: 8 nand2, 3 o21ai, 2 nor4, 2 nor2, 2 a21oi, 2 inv, and one each of a21o, nor2b, nand3, nor3, xnor2, buf_2
   * - ``regs``
     - beside the register file's read data registers
     - 59: 10 a22oi, 9 nand2, 8 inv, 4 nor2, 4 a221oi, 3 nor3, 3 and3, 3 or2, 3 nand4, 2 nor2b, and one each of
       and2, and4, a21oi, a21o, nor4, nand2b, o21ai, nand3, mux2, buf_2
   * - ``g00`` and on
     - on a uniform grid over the standard-cell rows, away from the targeted groups, the memory channels and the
       row-M opening
     - 5: inv, nand2, nor2, a21oi, o21ai

On the 1.0 placement ECO A's patch on the restricted netlist needs 93 cells over the four lanes, about 23 a lane,
against 39 in each lane group. ECO B's needs its four flip-flops and about 18 logic cells beside the sequencer and
54 beside the register file, by the nearest register centre.

Spare cells, ties included, take at most 2% of the placed standard cells of the final database. They are placed
when the netlist holds only its logic, 37,272 cells in release 1.0 against 47,334 placed at the end, so the budget
at placement is 2% of 1.25 times the cells there. The targeted groups take 331 cells and the grid takes the rest in
groups of 13, at the pitch at which they cover the 3.06 mm2 of rows. The spare report (``make spare-report``) gives
the count, area and share, checks every group against its mix, and gives the largest distance from a logic cell to
a group. The cell figure of the mission is the logic count.

A later change uses the spares as follows. Its RTL is synthesized with only the spare logic types allowed and
registers mapped to ``sg13g2_dfrbp_1``. The cone import builds the patch, binding each new register to the nearest
free spare flip-flop on the same clock and gating, whose clock, scan pins and ``Q`` net stay. Each new cell then
takes a free spare or a cell that the patch frees, of its function at any drive strength, nearest pairs first and
again once its neighbours are bound. A net over the fanout limit gets spare buffers, a weak driver of loads more than
150 um away gets a spare buffer beside it, an antenna gets a spare diode beside the gate, and each cell that the
patch leaves dead is disconnected, tied and kept as a spare. No cell is added, moved or resized and fill stays in
place, so only metal and via masks change. Scripts that change a routed database leave
spare cells out of their registers, sweeps and leaf tests and never remove one.

ECO revision
------------

The ECO revision is the base design with two functional changes. They are kept as patches to copies of the frozen
RTL, model, bench and cases (``eco/a`` and ``eco/b``), which ``make eco-rtl`` applies in ``build/eco_rtl/a`` (ECO A
alone) and ``build/eco_rtl/ab`` (ECO B on top of ECO A), and the layout change is a script on the base's routed
database. The base design stays exactly as the sections above describe it, with ``ECO_FLAG`` reading zero.

Dropout zeroing (ECO A)
~~~~~~~~~~~~~~~~~~~~~~~

A media dropout at the reversal gives the lanes samples near zero. Their Mueller and Muller errors are noise, and
in the base they pull ``T`` and ``r`` away from the seed before the signal returns. In the ECO revision the timing
error of a step is zero while its slicer input is under an eighth of full scale:

``e = 0`` when ``|y| < 16`` (``-15 <= y <= 15``), and ``e = dp * y - d * yp`` otherwise.

A symbol of exactly 16 or -16 is at the level and gives its error as in the base. The decision and the history
``yp`` and ``dp`` are taken from every symbol as before, so the symbol after a dropout forms its error from the last
dropout symbol. The zeroed error is the error of the step everywhere it is used: the loop filter receives zero, and
the lock detector adds zero to the interval sum.

We note one consequence for the lock detector. A stretch whose symbols stay under the level adds nothing to the
error sum, so an interval that is mostly dropout can be reported locked. An all-zero input already behaves so in the
base, because it gives ``e = 0`` for every symbol. Stretches of samples drawn from 0 and plus and minus 110, which
never lock in the base, lock often in the ECO revision, so the cases of the ECO revision draw such stretches from 30
and 127.

The compare reads the symbol register at the end of stage 3 (``|y| < 16`` is ``y[7:4] = 0000``, or ``y[7:4] = 1111``
with ``y[3:0]`` not zero) and runs beside the error adder of stage 4. The error register of stage 4 loads zero while
it holds. Each lane gains the compare (about six gates, three levels) and one zeroing gate on each of the ten error
bits. Only the zeroing gate joins the adder's path, which stays within the 1 ns kept on that stage. No register is
added, so the loop latency and the lane's pipeline are unchanged.

In the ``dropout`` cases the period of a track whose dropout stays under the level moves by up to 1.43% over the
dropout without the zeroing (model, turnaround 0 at ``LANES = 4``) and by nothing with it.

Unlocked-track flag (ECO B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision reports in ``ECO_FLAG`` that a backward pass ended with a track unlocked, and which track. The
register fields, resets and access rules are in the interface document.

* Set. In SEEK the sequencer latches the lanes' locked flags in cycle 8 (cycles counted from 0). When any of the
  eight tracks has no locked checkpoint, the flag is set at the end of cycle 9, together with the number of the
  lowest-numbered such track. Cycle 9 is also the cycle in which the forward start is chosen. The unlocked tracks are
  exactly those whose ``hnd_locked`` bit the following handoff leaves low.
* Sticky. While the flag is set, later passes change neither the flag nor the track number, so the register holds the
  first such pass since the last read.
* Clear. A read of ``ECO_FLAG`` returns the register as it stands in the cycle in which the core performs the read
  and clears it at the end of that cycle. Writes and reads of other registers leave it.
* Set and clear in one cycle. The set wins: the read returns the old value, and the register then holds the new
  pass with its track number, so no pass is lost.
* Track number. It is the track, 0 to 7, which is also the lane at ``LANES = 8``. At ``LANES = 4`` track ``k`` is
  served by lane ``k / 2``.

The four flip-flops (``u_seq.unlocked_flag`` and ``u_seq.unlocked_track[2:0]``) are in the sequencer, on its ungated
clock leaf and on the core reset, so that they see the set from the sequencer and the clear from the register file.
The register file makes the clear strobe from the performed read and the address (``u_regs.flag_clear``) and adds
the two fields to its read multiplexer, which already carries every register to the port's read data. The set
decode shares the SEEK cycle decode of the forward start, and the lowest unlocked track is a priority encoder over the
latched flags. The change is about 40 gates with the four flip-flops, and it adds no clock-domain crossing.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

The metal-only revision lays ECO A and ECO B a second time, on the base's spare cells and with metal and via masks
alone (``eco/layout/metal.tcl``, configuration ``signoff/tre_metal.toml``). Its function, registers and bench are
those of the ECO revision. ECO B's four flip-flops are the four spare flip-flops of the ``seq`` group, on the
ungated ``clk`` leaves beside the sequencer, so the clock tree and the scan chains stay as in the base. The frozen
check compares every cell and its place with the base, fill included.
