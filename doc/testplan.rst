Test plan
=========

The engine is verified at its ports by one self-checking testbench, ``tre_tb``, against a bit-exact reference model
written from the specification. The model is Python (``model/tre_model.py``). It runs the lane loop of every track
exactly as the specification writes it and the sequencer rules at sample level. A generator (``model/gen_cases.py``)
makes the stimulus of each run, runs the model on it and writes the samples and every expected symbol and handoff into
``tests/cases/NAME/`` as hex files that the bench reads with ``$readmemh``. ``make model`` rebuilds the cases and
``make bench`` builds the bench with Verilator and runs every run outside sign-off.

Reference model
---------------

The model follows the replay lane and sequencer sections of the specification step by step.

* The coefficient table holds the cubic Lagrange weights at ``m / 32``, scaled by 256 and rounded half away from
  zero, computed with exact fractions.
* Each step interpolates when ``r < 1.0``, slices, forms the Mueller and Muller error and queues it. The error of step
  ``i`` reaches the loop filter at step ``i + 5``, and the proportional and integral terms, the clamps and the phase
  recurrence are those of the specification.
* BACKWARD starts every track at ``T0`` and ``r = 0`` with base ``N - 2`` and stops at the first step that breaks the
  depth, fill or overwrite limit. At each boundary the lane snapshots ``r`` and ``T`` and the saturating error sum of
  the 128 steps before it, and records the boundary when it is locked.
* SEEK takes the largest recorded distance. Each track restores at its own boundary once, with
  ``r = max(T - r_saved, 0)`` and a cleared detector history, and presents its symbols from that step on.
* The handoff state for a last base ``S`` is the state after step ``S`` with the five errors still in flight applied
  without the phase advance.

The engine picks ``N`` and ``S`` from its cycle timing, which a sample-level model cannot know. The generator therefore
runs each turnaround for five values of ``N``, from three samples before to one sample after the speed-OK rise, and
stores the handoff for every ``S`` in a window of 171 bases around an estimate of the forward end. The overwrite limit
also depends on cycle timing, so the generator runs the backward pass at the shortest and the longest length that any
start latency up to 16 cycles allows and rejects a case whose lock outcome differs between them.

Stimulus
--------

Each track is a random binary symbol sequence through a Gaussian read-back pulse (standard deviation 0.42 symbol
periods) with a peak of 60, plus Gaussian noise of 2 LSB, quantized to 8 bits. A run sets a base period between 1.012
and 1.071 samples. The tracks spread by plus and minus 0.4% around it, and their periods drift by 0.3% over a segment
(0.8% in ``wrap``). The servo seed is the base period with an error of up to 0.8%, except in ``idle``, where
``srv_speed`` is 0x7C00 and the raised seed of 1.0 is 1.2% short. Stretches where no loop can lock
are made of samples drawn from 0, +110 and -110. They are placed behind a chosen boundary to set the depth at which a
track locks, and the generator checks that the model locks exactly there.

Samples go out two in every five ``clk`` cycles, never on consecutive edges, driven on the falling edge. In
``dr1_end`` the two slots of each five-cycle frame are drawn from an LFSR, and one frame in eight starts a gap of one
to four empty frames, for an average of 0.305 words a cycle.

Lock behaviour with the default settings
----------------------------------------

We checked with the model that the reset values ``KP = 4``, ``KI = 10`` and ``LOCK_THRESHOLD = 0x1000`` lock the
tracks in the backward pass with this stimulus. Over six seeds, 48 tracks and 1,008 checkpoint intervals every track
was locked at the first boundary that can lock (``j = 1``) and stayed locked to the depth limit. The interval error
sums were 1,600 to 3,470 against the threshold of 4,096, and stretches without a signal gave sums of 4,400 and more.

Lock depends on the signal amplitude and on the seed error, because the error sum and the loop gain both scale with
the sample values and the threshold is absolute.

.. list-table:: Interval sums against peak amplitude (six seeds, seed error up to 1%)
   :header-rows: 1

   * - Peak
     - Worst interval sum
     - Unlocked intervals
     - Latest first lock
   * - 45
     - 2,033
     - 0 of 1,008
     - ``j = 1``
   * - 60
     - 2,979
     - 0 of 1,008
     - ``j = 1``
   * - 75
     - 4,053
     - 0 of 1,008
     - ``j = 1``
   * - 90
     - 5,220
     - 60 of 1,008
     - ``j = 4``
   * - 110
     - 6,517
     - 481 of 1,008
     - ``j = 10``

.. list-table:: Frequency pull-in at a peak of 60 (24 tracks each)
   :header-rows: 1

   * - Seed error
     - Tracks on a wrong period after ``j = 3``
   * - -4%
     - 13
   * - -3%
     - 7
   * - -2%
     - 2
   * - -1% to +3%
     - 0
   * - +4%
     - 12

A track that is seeded 2% or more too short can settle on a wrong period, often the clamp at 1.0, and still report a
locked checkpoint, because the error sum stays small there. The lock detector does not catch this. With a front end
that holds the peak near half scale and a servo estimate within 1%, the defaults lock within the first checkpoint.
For peaks near full scale ``LOCK_THRESHOLD`` must be raised, or ``KP`` and ``KI`` raised by one.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` and ``reg_clk`` at 50 ns with a 3.7 ns offset, so the
two clocks take every phase against each other. Inputs change on falling edges and outputs are sampled on falling
edges. The bench reads ``LANES`` from ``ID`` and never looks inside the design.

A turnaround is checked as follows.

1. The bench programs the turnaround's registers and raises ``srv_speed_ok`` right after the sample count of the plan
   is taken. It lowers ``srv_speed_ok`` after the start, so the sequencer is rearmed for the next turnaround.
2. Forty cycles after the rise it reads ``LAST_SPAN``, and the ``N`` there selects the model candidate. An ``N``
   outside the candidates fails the run.
3. Every symbol on ``rpl_*`` is compared with the candidate's next symbol of that track. A symbol outside a turnaround,
   an extra symbol or a symbol of a track that did not lock fails.
4. On ``hnd_valid`` the bench counts ``A``, the samples taken at rising edges before that edge, and takes
   ``S = A - hnd_lag - 1``. It checks that ``hnd_valid`` is high on all eight bits for one cycle with no replay symbol
   in that cycle, ``hnd_locked``, ``hnd_lag`` at most 24, the number of symbols each track presented up to ``S``, and
   ``hnd_phase`` and ``hnd_freq`` of every track against the model's state for that ``S``. Unlocked tracks must hand
   off zero.
5. After the handoff it reads ``LAST_RESULT``, ``LAST_SPAN.S`` (unchanged when no track locked) and
   ``STATUS.TURNAROUNDS``.

After every core reset the bench sends three sample words at once, on alternate edges, while the reset synchronizer
may still hold the core, and reads ``FILL`` in the first ``reg_clk`` cycle. One or two of the three words must be
taken, and the write pointer must equal the fill. The bench then sends zero words until four are taken, so that the
plan's sample numbering holds.

Every run has a 2 ms watchdog, every register access a 20 us limit and every turnaround an 80,000-cycle limit. A run
prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line and stops after twelve errors.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Run
     - What it checks
     - Findings
     - Turnarounds
   * - ``workload``
     - Three back-to-back turnarounds at the reset values with a full ring, samples at 48 MS/s and register traffic.
       Every replay symbol and handoff bit-exact. Prints the throughput, catch-up and loop latency figures and a
       full-load window for power.
     - DR-1, R2-1
     - 3
   * - ``idle``
     - One turnaround with ``srv_speed`` below 0x8000 (seed raised to 0x8000), then 3,000 cycles of capture only with
       ``STATUS`` idle and no output activity. Prints the idle window for power.
     - power target
     - 1
   * - ``regs``
     - Reset values, read-write masks, read-only registers ignoring writes, unused addresses that alias every register
       under a narrow decode, ``SCRATCH`` patterns, ``reg_rdata`` kept across a write, ``ID`` and ``LANES``, no start
       while ``CTRL.ENABLE`` is clear, ``STATUS`` showing FORWARD, and writes to ``DEPTH``, ``LOOP_GAIN`` and
       ``LOCK_THRESHOLD`` during a turnaround that must not affect it.
     - interface
     - 1
   * - ``reset_core``
     - ``rst_n`` in mid-traffic during a forward pass with a register write in flight, then reset values and a checked
       turnaround. ``rst_n`` pulsed at 48 offsets 12.5 ns apart across a write, so at every ``reg_clk`` phase of the
       acknowledge path: one acknowledge, and the value is cleared when acknowledged before the reset and written when
       acknowledged well after it. A core reset 0 to 5 ``reg_clk`` cycles after an acknowledge with ``reg_req`` held
       high: ``reg_ack`` stays high, no second acknowledge, the write is not repeated and the next read returns
       correct data. A final checked turnaround.
     - DR-2, R2-4
     - 3
   * - ``reset_port``
     - ``reg_rst_n`` during a forward pass with a write in flight. The turnaround must complete bit-exact and the core
       registers keep their values. ``reg_rst_n`` at 72 offsets of 0.45 ``clk`` periods across a write, so at every
       ``clk`` phase of the request path: ``reg_ack`` low and ``reg_rdata`` cleared at once, no acknowledge of the cut
       write, and a read in the first ``reg_clk`` cycle after the reset that returns either the old or the new value,
       never a mix (the two differ in every bit). A final checked turnaround.
     - DR-2, R2-3
     - 2
   * - ``dr1_end``
     - Sixteen short turnarounds (``DEPTH`` 384) on a gapped stream. In the first eight the bench holds the writer at
       offset 0 to 7 of its row once the sweep comes within 40 samples, so the pass ends at each offset. Replay and
       handoff against the model, ``hnd_lag`` at most 24 and ``S + 1 = A - hnd_lag``. The run fails unless all eight
       offsets (``A`` modulo 8) were seen.
     - DR-1, R2-1
     - 16
   * - ``dr5_same``
     - All eight tracks lock down to the same boundary, once at ``j = 4`` and once at ``j = 1``, so all restores fall on
       the first forward step. Every track's first symbols and the handoff against the model.
     - DR-5
     - 2
   * - ``dr7_start``
     - Speed-OK high at reset release with the start at ``START_FILL``, and no second start while it stays high. A rise
       one sample below ``START_FILL`` and one at it, after core resets. A rise at a fill of 1,000 after a core reset
       with the ring full of lockable samples from before the reset, where the fill guard must end the backward pass.
       A turnaround where no track locks: ``hnd_locked``, ``hnd_lag``, phase and frequency zero and no replay.
     - DR-7
     - 5
   * - ``wrap``
     - ``N`` in checkpoint 10 with tracks locked back to ring checkpoints 2 and 29, so SEEK must choose by distance. A
       forward pass of about 6,400 samples, longer than the ring, with 0.8% frequency drift, where a second restore
       would show. A speed-OK pulse and a new ``srv_speed`` during each forward pass, which must change nothing.
     - R2-2
     - 2

Figures
-------

``lane_samples_per_kcycle`` is measured at the ports. For every track and turnaround of ``workload`` the bench takes
the bases of the first and last replay symbols, from the model's symbol list, and the cycles at which they appeared,
and averages ``1000 * (last base - first base) / (last cycle - first cycle)``. ``catchup_cycles`` is the mean number of
cycles from the first replay symbol to the handoff. ``load_start_ns`` and ``load_end_ns`` mark the forward pass of the
second turnaround from the cycle in which all eight lanes have presented a symbol to the handoff. ``idle_start_ns`` and
``idle_end_ns`` mark 3,000 cycles of capture only.

``loop_latency_cycles`` is printed as 6 when every turnaround matched. The sweep makes one step a cycle in FORWARD and
the model applies the error of step ``i`` at step ``i + 5``, so a match means that the phase register takes the
correction at the end of cycle ``i + 5``, six cycles after the step's samples enter the interpolator. We checked that
this is tight: cases generated with the error applied at step ``i + 4`` or ``i + 6`` fail on the first replay symbol.

Results
-------

.. list-table:: Runs on the RTL with the memories' functional models (Verilator, one thread)
   :header-rows: 1

   * - Run
     - Result
     - Simulation time
   * - ``workload``
     - pass
     - 2.2 s
   * - ``idle``
     - pass
     - 0.4 s
   * - ``regs``
     - pass
     - 0.5 s
   * - ``reset_core``
     - pass
     - 0.8 s
   * - ``reset_port``
     - pass
     - 0.6 s
   * - ``dr1_end``
     - pass
     - 1.3 s
   * - ``dr5_same``
     - pass
     - 0.9 s
   * - ``dr7_start``
     - pass
     - 1.3 s
   * - ``wrap``
     - pass
     - 1.8 s

The workload run gives 1,000.0 samples per 1,000 cycles for each lane, 6,494 catch-up cycles and a loop latency of 6
cycles. Over the 34 checked turnarounds the engine took ``N`` one sample before the rise, or ``START_FILL - 1`` when
the fill started it (511 and 699). ``S`` fell 56 to 134 bases above the low end of the model's window, and
``hnd_lag`` ranged from 2 to 19.

We saw each check fail once on a bad input: a replay symbol changed by one LSB in the workload cases, a loop gain reset
value changed in a copy of the RTL (the workload fails on the first symbol and ``regs`` on the reset value), and cases
generated with a loop delay of four or six steps.

Not covered
-----------

* DR-6. The four-lane build is not simulated. The cases are generated for eight lanes, and the bench fails when ``ID``
  reports another count.
* A register write in the same cycle as a turnaround start. The bench cannot place a write on a given ``clk`` cycle
  through the asynchronous port, so only writes during a running turnaround are checked.
* ``rpl_data`` and the handoff fields while their strobes are low, which the interface does not define.
* Scan shift, which is checked by its own simulation.
