Test plan
=========

The engine is verified at its ports by one self-checking testbench, ``tre_tb``, against a bit-exact reference model
written from the specification. The model is Python (``model/tre_model.py``). It runs the lane loop of every track
exactly as the specification writes it and the sequencer rules at sample level. A generator (``model/gen_cases.py``)
makes the stimulus of each run for both builds, runs the model on it and writes the samples and every expected symbol
and handoff into ``tests/cases/NAME/lanes4/`` and ``tests/cases/NAME/lanes8/`` as hex files that the bench reads with
``$readmemh``. The bench reads ``LANES`` from ``ID`` after reset and loads the cases of that build. ``make model``
rebuilds the cases and ``make bench`` builds the bench with Verilator and runs every run outside sign-off.

Reference model
---------------

The model follows the replay lane and sequencer sections of the specification step by step.

* The coefficient table holds the cubic Lagrange weights at ``m / 32``, scaled by 256 and rounded half away from
  zero, computed with exact fractions.
* Each step interpolates when ``r < 1.0``, slices, forms the Mueller and Muller error and queues it. The error of step
  ``i`` reaches the loop filter at step ``i + 5`` with eight lanes and at step ``i + 3`` with four. The proportional
  and integral terms, the clamps and the phase recurrence are those of the specification.
* BACKWARD starts every track at ``T0`` and ``r = 0`` with base ``N - 2`` and stops at the first step that breaks the
  depth, fill or overwrite limit. At each boundary the lane snapshots ``r`` and ``T`` and the saturating error sum of
  the 128 steps before it, and records the boundary when it is locked.
* SEEK takes the largest recorded distance over the locked tracks. Each track restores at its own boundary once,
  with ``r = max(T - r_saved, 0)`` and a cleared detector history, and presents its symbols from that step on.
* The handoff state for a last base ``S`` is the state after step ``S`` with the errors still in flight applied
  without the phase advance, five of them with eight lanes and three with four.

Cycle timing
------------

The engine takes ``N``, the backward length and ``S`` from its cycle timing, which a sample-level model cannot know.
The bench and the generator settle them as follows.

* ``N``. The bench pauses the sample stream from the word that completes the start condition until 16 cycles later,
  and raises ``srv_speed_ok`` four cycles into the pause. ``N`` is then that word for any start latency up to about
  ten cycles, so the cases hold one ``N`` a turnaround. The pause costs about seven sample slots a turnaround.
* Backward length. With four lanes the backward pass at the default ``DEPTH`` ends at the overwrite guard, which
  depends on ``D``, the samples committed since the start in the cycle of each step. The generator runs the pass at
  the shortest and the longest length that start latencies up to 24 cycles and the stream pause allow. Lengths that
  end on either side of a boundary give different lock outcomes, and the cases hold one candidate for each. The
  generator moves a speed-OK rise by 24 samples until the outcome is unique, so every committed case has a single
  candidate. The bench still follows every candidate and keeps the one that matches.
* ``S``. The cases hold the handoff for every ``S`` in a window around an estimate of the forward end, 171 bases
  wide with eight lanes, 241 with four and 361 for the gapped stream of ``dr1_end`` with four.

Stimulus
--------

Each track is a random binary symbol sequence through a Gaussian read-back pulse (standard deviation 0.42 symbol
periods) with a peak of 60 (100 in ``lock_edge``), plus Gaussian noise of 2 LSB, quantized to 8 bits. A run sets a
base period between 1.012 and 1.071 samples. The tracks spread by plus and minus 0.4% around it, and their periods
drift by 0.3% over a segment (0.8% in ``wrap``). The servo seed is the base period with an error of up to 0.8%,
except in ``idle``, where ``srv_speed`` is 0x7C00 and the raised seed of 1.0 is 1.2% short. Stretches where no loop
can lock are made of samples drawn from 0, +110 and -110. They are placed behind a chosen boundary to set the depth at
which a track locks, or over a whole turnaround to keep a track unlocked, and the generator checks that the model
locks exactly there.

Samples go out two in every five ``clk`` cycles, never on consecutive edges, driven on the falling edge. In
``dr1_end`` the two slots of each five-cycle frame are drawn from an LFSR, and one frame in eight starts a gap of one
to four empty frames, for an average of 0.305 words a cycle.

Lock behaviour with the default settings
----------------------------------------

We checked with the model that the reset values ``KP = 4``, ``KI = 10`` and ``LOCK_THRESHOLD = 0x1000`` lock the
tracks in the backward pass with this stimulus. In every turnaround of the cases of both builds that runs at these
values, each track that sees a signal is locked at the deepest boundary that its pass reaches. The largest interval
sum of a locked checkpoint in a turnaround is 1,700 to 2,200 with four lanes and 1,750 to 3,480 with eight, against
the threshold of 4,096.

The lock detector has two weaknesses, which the tables below show.

* The threshold is a fixed number, while the error sum scales with the signal amplitude. The same loop in the same
  state sums about 1,700 at a peak of 60 and 3,400 to 4,100 at a peak of 110. Near full scale good intervals cross
  the threshold and tracks lock late or not at all. At a peak of 110 the four-lane build leaves 13% of the intervals
  unlocked and the eight-lane build half of them.
* A track seeded 2% or more away from its period can settle on a wrong period, mostly the clamp at 1.0 for a short
  seed and 1.14 to 1.26 for a long one. Its error sum stays as small as on the right period, so its checkpoints on
  the wrong period are reported locked and the replay runs from them. The detector cannot tell.

.. list-table:: Interval sums against peak amplitude (seed error up to 1%, twelve seeds of eight tracks)
   :header-rows: 1

   * - Peak
     - Mean sum, LANES = 4
     - Unlocked intervals, LANES = 4
     - Mean sum, LANES = 8
     - Unlocked intervals, LANES = 8
   * - 45
     - 1,228
     - 0 of 1,536
     - 1,262
     - 0 of 2,016
   * - 60
     - 1,662
     - 0 of 1,536
     - 1,752
     - 0 of 2,016
   * - 75
     - 2,130
     - 0 of 1,536
     - 2,325
     - 4 of 2,016
   * - 90
     - 2,649
     - 1 of 1,536
     - 2,981
     - 131 of 2,016
   * - 110
     - 3,430
     - 202 of 1,536
     - 4,081
     - 1,010 of 2,016

.. list-table:: Tracks on a wrong period after ``j = 3``, all of them reported locked (48 tracks a row, peak 60)
   :header-rows: 1

   * - Seed error
     - LANES = 4
     - LANES = 8
   * - -4%
     - 5
     - 20
   * - -3%
     - 2
     - 8
   * - -2%
     - 1
     - 1
   * - -1%
     - 0
     - 1
   * - +1%
     - 0
     - 0
   * - +2%
     - 0
     - 1
   * - +3%
     - 0
     - 5
   * - +4%
     - 3
     - 17

With a front end that holds the peak near half scale and a servo estimate within 1%, the defaults lock within the
first checkpoint. For peaks near full scale ``LOCK_THRESHOLD`` must be raised, or ``KP`` and ``KI`` raised by one.
A check of the period against the seed at each locked checkpoint would catch a wrong-period lock. The engine has none.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` and ``reg_clk`` at 50 ns with a 3.7 ns offset, so the
two clocks take every phase against each other. Inputs change on falling edges and outputs are sampled on falling
edges. The bench never looks inside the design.

At power-on the bench releases both resets, reads ``ID`` and loads the cases of the build that ``ID`` reports. It
then pulses ``rst_n`` once more, so that every later check starts from a reset that the output registers have seen.

A turnaround is checked as follows.

1. The bench programs the turnaround's registers, pauses the stream and raises ``srv_speed_ok`` when the plan's
   sample count is taken. It lowers ``srv_speed_ok`` after the start, so the sequencer is rearmed for the next
   turnaround.
2. Forty cycles after the rise it reads ``LAST_SPAN``. An ``N`` other than the plan's fails the run.
3. Every symbol on ``rpl_*`` is compared with the next symbol of that track in every live candidate. A symbol outside a
   turnaround, an extra symbol or a symbol of a track that did not lock fails.
4. On ``hnd_valid`` the bench counts ``A``, the samples taken at rising edges before that edge, and takes
   ``S = A - hnd_lag - 1``. It checks that ``hnd_valid`` is high on all eight bits for one cycle with no replay symbol
   in that cycle, ``hnd_locked``, ``hnd_lag`` at most 24, the number of symbols each track presented up to ``S``, and
   ``hnd_phase`` and ``hnd_freq`` of every track against the model's state for that ``S``. Unlocked tracks must hand
   off zero.
5. After the handoff it reads ``LAST_RESULT``, ``LAST_SPAN.S`` (unchanged when no track locked) and
   ``STATUS.TURNAROUNDS``.

In every cycle the bench also checks the hold rules of the outputs. ``rpl_data`` of a track must keep its last symbol
while its ``rpl_valid`` bit is low. ``hnd_locked``, ``hnd_lag``, ``hnd_phase`` and ``hnd_freq`` must keep the values
of the last handoff outside the handoff cycle. From the second falling edge of ``clk`` in a core reset all outputs
must be zero, and the held values restart from zero.

After every core reset the bench sends three sample words at once, on alternate edges, while the reset synchronizer
may still hold the core, and reads ``FILL`` in the first ``reg_clk`` cycle. One or two of the three words must be
taken, and the write pointer must equal the fill. The bench then sends zero words until four are taken, so that the
plan's sample numbering holds.

Every run has a 3 ms watchdog, every register access a 20 us limit and every turnaround a 120,000-cycle limit. A run
prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line and stops after twelve errors.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 11 11

   * - Run
     - What it checks
     - Findings
     - Turns, LANES = 4
     - Turns, LANES = 8
   * - ``workload``
     - Back-to-back turnarounds at the reset values with a full ring, samples at 48 MS/s and register traffic.
       Every replay symbol and handoff bit-exact. With four lanes the backward pass ends at the overwrite guard.
       Prints the throughput, catch-up and loop latency figures and a full-load window for power.
     - DR-1, DR-6, R2-1
     - 2
     - 3
   * - ``idle``
     - One turnaround with ``srv_speed`` below 0x8000 (seed raised to 0x8000), then 3,000 cycles of capture only with
       ``STATUS`` idle and no output activity. Prints the idle window for power.
     - power target
     - 1
     - 1
   * - ``regs``
     - Reset values, read-write masks, read-only registers ignoring writes, unused addresses that alias every register
       under a narrow decode, ``SCRATCH`` patterns, ``reg_rdata`` kept across a write, ``ID`` and ``LANES``, no start
       while ``CTRL.ENABLE`` is clear, ``STATUS`` showing FORWARD, and writes to ``DEPTH``, ``LOOP_GAIN`` and
       ``LOCK_THRESHOLD`` during a turnaround that must not affect it. The next turnaround runs with them. ``KP`` 2,
       ``KI`` 3, a threshold that always locks and a seed 4% short drive ``r`` and ``T`` into all four clamps in both
       passes, checked bit-exact. Then a register write in the cycle of a turnaround start and the latency of a
       turnaround that locks nothing, described below.
     - interface
     - 2, and 17 where nothing locks
     - 2, and 17 where nothing locks
   * - ``reset_core``
     - ``rst_n`` in mid-traffic during a forward pass with a register write in flight, then reset values and a checked
       turnaround. ``rst_n`` pulsed at 48 offsets 12.5 ns apart across a write, so at every ``reg_clk`` phase of the
       acknowledge path. Each gives one acknowledge, and the value is cleared when acknowledged before the reset and
       written when acknowledged well after it. A core reset 0 to 5 ``reg_clk`` cycles after an acknowledge with
       ``reg_req`` held high, where ``reg_ack`` stays high, no second acknowledge follows, the write is not repeated
       and the next read returns correct data. A read of ``FILL`` requested during a core reset, which the port may
       take only after it has seen the core leave reset. A final checked turnaround.
     - DR-2, R2-4
     - 3
     - 3
   * - ``reset_port``
     - ``reg_rst_n`` during a forward pass with a write in flight. The turnaround must complete bit-exact and the core
       registers keep their values. ``reg_rst_n`` at 72 offsets of 0.45 ``clk`` periods across a write, so at every
       ``clk`` phase of the request path. Each drops ``reg_ack`` and clears ``reg_rdata`` at once and gives no
       acknowledge of the cut write. A read in the first ``reg_clk`` cycle after the reset returns either the old or
       the new value, never a mix (the two differ in every bit). A final checked turnaround.
     - DR-2, R2-3
     - 2
     - 2
   * - ``dr1_end``
     - Short turnarounds (``DEPTH`` 256 with four lanes, 384 with eight) on a gapped stream. In the first eight the
       bench holds the writer at offset 0 to 7 of its row once the sweep comes within 40 samples, so the pass ends at
       each offset. Replay and handoff against the model, ``hnd_lag`` at most 24 and ``S + 1 = A - hnd_lag``. The run
       fails unless all eight offsets (``A`` modulo 8) were seen.
     - DR-1, R2-1
     - 8
     - 16
   * - ``dr5_same``
     - All eight tracks lock down to the same boundary at ``j = 4``, so all restores fall on the first forward step.
       Then seven tracks lock at ``j = 1`` and track 7 never locks. It must present nothing and hand off zero while
       track 6, which shares its lane with four lanes, replays. Every track's first symbols and the handoff against
       the model.
     - DR-5, DR-6
     - 2
     - 2
   * - ``dr7_start``
     - Speed-OK high at reset release with the start at ``START_FILL``, and no second start while it stays high. A rise
       one sample below ``START_FILL`` and one at it, after core resets. A rise at a fill of 1,000 after a core reset
       with the ring full of lockable samples from before the reset, where the fill guard must end the backward pass.
       A turnaround where no track locks, with ``hnd_locked``, ``hnd_lag``, phase and frequency zero and no replay.
     - DR-7
     - 5
     - 5
   * - ``wrap``
     - ``N`` in checkpoint 10 with even tracks locked back to ring checkpoint 2 and odd tracks to 29, so SEEK must
       choose by distance. A forward pass longer than the ring (about 17,400 samples with four lanes, 4,700 and 6,300
       with eight) with 0.8% frequency drift, where a second restore would show. With four lanes the two tracks of each
       lane restore at different boundaries from different checkpoint words. A speed-OK pulse and a new
       ``srv_speed`` during each forward pass, which must change nothing.
     - R2-2, DR-6
     - 1
     - 2
   * - ``lock_edge``
     - The lock compare at its edge, for every track. Short turnarounds end just past boundary 1, and each sets
       ``LOCK_THRESHOLD`` to the interval sum of one track there, the next one to that sum plus one. The track must
       stay unlocked at its sum, which leaves a handoff of zeros, and lock one above it, with replay and handoff
       bit-exact. The other seven tracks carry samples that no loop locks on. The peak of 100 gives timing errors up
       to about 120, and the generator moves each rise until the errors of each sign in the interval set and clear
       every magnitude bit from 0 to 6, so that a wrong bit in the magnitude or in the sum moves the sum across the
       threshold.
     - lock detector
     - 16
     - 16

DR-6 is covered with four lanes, where each lane serves two tracks. The generator checks that the two tracks of
every lane restore checkpoint words that differ in both ``r`` and ``T`` in ``dr5_same`` and ``wrap``, and the bench
matches both tracks bit-exact. In ``wrap`` they also restore at different boundaries, and in ``dr5_same`` one track
of lane 3 never locks while the other replays.

The start-cycle test in ``regs`` works as follows. Each trial starts a turnaround a chosen number of cycles after a
register request, with ``LOCK_THRESHOLD`` at zero so that nothing locks and ``DEPTH`` at 128. Before each trial the
bench stretches one low phase of ``reg_clk`` so that its next rising edge comes 3 ns after a ``clk`` edge, which fixes
the cycle in which the core performs the access. Reads of ``STATUS`` at rising offsets find the first offset at which
the read is not after the start. That read falls in the start cycle and still sees IDLE and ``ARMED``. Writes of
``DEPTH`` to 256 one cycle after, in and one cycle before the start must then run 128, 128 and 256 steps, which the
bench tells from the time to the handoff.

The read trials also check the latency of the sequencer's schedule. A trial that locks nothing must raise
``hnd_valid`` exactly ``C + s (DEPTH - ((N - 1) mod 8))`` cycles after the falling edge at which the bench raises
``srv_speed_ok``, where ``s`` is the number of cycles per step (2 with four lanes, 1 with eight) and ``N`` is read
from ``LAST_SPAN`` after the handoff. The term in ``N`` is the sweep's wait for its first row read, which is one
step shorter for every sample by which ``N - 1`` lies past the start of its row. The specification leaves this
latency free, so ``C`` is the figure that we measured on the RTL, 68 cycles with four lanes and 58 with eight. The
check finds a change of the schedule by a single cycle, which no comparison with the sample-level model can see.

Figures
-------

``lane_samples_per_kcycle`` is measured at the ports. For every track and turnaround of ``workload`` the bench takes
the bases of the first and last replay symbols, from the model's symbol list, and the cycles at which they appeared,
and averages ``1000 * (last base - first base) / (last cycle - first cycle)``. A lane serves ``8 / LANES`` tracks, so
the figure is that average times ``8 / LANES``. ``catchup_cycles`` is the mean number of cycles from the first replay
symbol to the handoff. ``load_start_ns`` and ``load_end_ns`` mark the forward pass of the second turnaround from the
cycle in which all eight tracks have presented a symbol to the handoff. ``idle_start_ns`` and ``idle_end_ns`` mark
3,000 cycles of capture only.

``loop_latency_cycles`` is printed when every turnaround matched. With eight lanes the sweep makes one step a cycle
and the model applies the error of step ``i`` at step ``i + 5``, so a match means that the phase register takes the
correction at the end of cycle ``i + 5``, six cycles after the step's samples enter the interpolator. With four lanes
the steps of one track are two cycles apart and the model applies the error three steps later, so the correction
enters the phase register at the end of the track's cycle six cycles after the step, and the figure is 7, the
specification's limit. We checked that the delay is tight in both builds. Cases generated with a delay one step
shorter or longer fail on the first replay symbols.

Results
-------

.. list-table:: Runs on the RTL with the memories' functional models (Verilator, one thread)
   :header-rows: 1

   * - Run
     - LANES = 4
     - Time
     - LANES = 8
     - Time
   * - ``workload``
     - pass
     - 4.9 s
     - pass
     - 2.4 s
   * - ``idle``
     - pass
     - 0.6 s
     - pass
     - 0.3 s
   * - ``regs``
     - pass
     - 1.8 s
     - pass
     - 0.9 s
   * - ``reset_core``
     - pass
     - 1.7 s
     - pass
     - 1.3 s
   * - ``reset_port``
     - pass
     - 1.3 s
     - pass
     - 0.9 s
   * - ``dr1_end``
     - pass
     - 1.3 s
     - pass
     - 1.3 s
   * - ``dr5_same``
     - pass
     - 1.4 s
     - pass
     - 1.1 s
   * - ``dr7_start``
     - pass
     - 2.5 s
     - pass
     - 1.3 s
   * - ``wrap``
     - pass
     - 2.7 s
     - pass
     - 1.9 s
   * - ``lock_edge``
     - pass
     - 2.2 s
     - pass
     - 0.9 s
   * - all
     -
     - 20.3 s
     -
     - 12.3 s

.. list-table:: Figures of ``workload``
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 8
   * - ``lane_samples_per_kcycle``
     - 1,000.0
     - 1,000.0
   * - ``catchup_cycles``
     - 39,311
     - 6,478
   * - ``loop_latency_cycles``
     - 7
     - 6

With four lanes each track advances 500 samples per 1,000 cycles and each lane 1,000. A full-depth turnaround takes
about 44,000 cycles. The bench checked 41 turnarounds against the model with four lanes and 51 with eight. The
engine took the planned ``N`` in every one, and ``hnd_lag`` ranged from 2 to 19 in both builds. In the start-cycle
test the access met the start at offset 11 in both builds, and every read trial handed off at the latency above.

We saw each new check fail once on a bad input, in copies of the RTL outside the repository. The bad inputs were
``rpl_data`` loaded in every cycle (the hold check fails in ``workload``), ``hnd_locked`` without its reset (the reset
check fails in ``reset_core``), the handoff fields loaded in every cycle (``idle``), a ``DEPTH`` write visible to a
start in the same cycle (``regs``), and a port that takes requests while the core is in reset (``reset_core``).
For the checks added against the survivors at ``LANES = 4`` the bad inputs were the error magnitude of lane 0 taken
with bit 5 of a negative error forced to 1, for either track of the lane (``lock_edge`` fails at the first
turnaround of that track, where it locks at its own sum), and the backward pass started one cycle late (the latency
check fails in the first read trial of ``regs``, 325 cycles instead of 324).

Coverage and mutants
--------------------

Sign-off measures coverage and mutants on the default build of the RTL. We measured both first at ``LANES = 8`` and
again at ``LANES = 4``, the default now, because code that a parameter switches off is not counted and the mutants are
drawn from the build as elaborated.

.. list-table:: Sign-off coverage and mutants, all nine runs, ``LANES = 8``
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (763 of 763)
     - 90%
   * - Branches
     - 99.7% (327 of 328)
     - 90%
   * - Mutants over all modules
     - 29 of 30 caught, 1 proved equivalent, 1 set aside
     - 26 of 30
   * - Mutants in control logic
     - 16 of 20 caught, 5 proved equivalent
     - 14 of 20

The one branch not reached is the ``scan_mode`` arm of the reset synchronizer, which the bench holds low.

The first sign-off run left six survivors. We answered the one that the ports can show with a new test and checked
the others by hand, with copies of the RTL outside the repository where that helped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``meta`` of the port's copy of the core reset stuck at 1, so the port never sees a core reset
     - New test in ``reset_core``. A ``FILL`` read requested during a core reset must count the words taken up to the
       point where the port can first have seen the core leave reset. Caught in the second run.
   * - ``recorded_j`` of a track set to 16 instead of 0 at the pass start
     - A track's ``j`` is used only together with its locked flag. We added a turnaround in ``dr5_same`` where track
       7 never locks, and a copy of the RTL with this change still passes it. It cannot be seen at the ports.
   * - ``step_index`` of the sequencer without reset
     - It is loaded at every start before it is used. It cannot be seen at the ports.
   * - ``snap_locked`` never set
     - It is only bit 48 of the checkpoint word, which the restore does not read. It cannot be seen at the ports.
   * - ``convert`` of lane 2 stuck at 1
     - The restore conversion then repeats in every cycle and alternates between ``T - r`` and ``r``. The restore
       step always comes an odd number of cycles after the load, because SEEK keeps a fixed schedule and restores
       fall 128 steps apart, so the restored value is unchanged. A copy with this change passes every run, including
       the turnaround with seven locked tracks. It cannot be seen at the ports.
   * - ``!backward`` stuck at 1 in the restore match
     - A restore match in BACKWARD needs a recorded ``j`` equal to the boundary's ``j``, and every later boundary of
       the pass has a larger ``j``. It cannot be seen at the ports.

At ``LANES = 4`` the mutants check of the full sign-off run (run 012) passed both bars and left seven survivors. We
answered the two that the ports can show with new checks and wrote the argument for the five that they cannot show.
Sign-off with all ten runs then gave the figures below (``--only lock,design,bench,coverage,mutants``, four cores).

.. list-table:: Sign-off coverage and mutants, all ten runs, ``LANES = 4``
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (787 of 787)
     - 90%
   * - Branches
     - 99.7% (337 of 338)
     - 90%
   * - Mutants over all modules
     - 28 of 30 caught, 1 set aside
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught, 5 proved equivalent
     - 14 of 20

The branch not reached is again the ``scan_mode`` arm of the reset synchronizer. The bench step took 162 s with its
build (19 s of simulation over the ten runs) and the mutants step 566 s.

.. list-table:: Survivors of run 012 at ``LANES = 4``
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``gen_lane[0].u_lane.magnitude``: bit 5 of ``aligned_error`` stuck at 1 in its negation (``tre_lane.sv`` line
       397)
     - Caught by ``lock_edge``. A negative error with bit 5 of its code clear, such as -33 to -64, enters the sum of
       its track 32 too small, so the interval sum of track 0 or 1 falls below a threshold set at its true value. The
       track locks in the turnaround where the model leaves it unlocked, and the bench fails on its first replay
       symbol. With a copy of the RTL the bench failed at turnaround 0 for track 0 and at turnaround 2 for track 1,
       and sign-off reports the mutant caught by ``lock_edge``.
   * - ``u_seq.half``: bit 0 of the value loaded at the start inverted (``tre_seq.sv`` line 242)
     - Caught by the latency check in ``regs``. The backward pass starts one cycle later, so every later event of the
       turnaround comes one cycle late. Symbols, handoff state and ``S`` stay as the model has them, except where the
       cycle moves a race with the writer, which the bench accepts either way. A trial that locks nothing now hands
       off one cycle later than the schedule that the bench holds the RTL to.
   * - ``gen_lane[0].u_lane.recorded_j``: bit 4 of the value loaded at the pass start inverted (line 507)
     - Equivalent. The lane clears ``recorded_j`` and ``ecp_valid`` of a track in the same cycle at the pass start
       and sets them in the same cycle at a locked boundary, so ``recorded_j`` holds its start value only while
       ``ecp_valid`` is low. Every reader is qualified by ``ecp_valid``. In the lane that is the restore match. In the
       sequencer ``ecp_valid`` and ``ecp_j`` are latched together, the deepest checkpoint is chosen over locked tracks
       only, and the restore address reaches the checkpoint memory only with the restore strobe, which is the same
       locked bit.
   * - ``u_seq.read_pos``: bit 12 of the value loaded at the start inverted (line 242)
     - Equivalent. In BACKWARD the sequencer uses only bits 2 to 0 (row start) and 11 to 3 (row address) of
       ``read_pos``, and bits 11 to 0 of its decrement do not depend on bit 12. The compares that read all 16 bits
       act only in FORWARD, and SEEK reloads the whole register from the forward start before FORWARD, also when
       nothing locked.
   * - ``u_seq.step_index`` never reset (line 228)
     - Equivalent. ``step_index`` is read only by the depth and fill limits, which act only in BACKWARD, because the
       sweep runs only in BACKWARD and FORWARD and FORWARD ignores them. BACKWARD is entered only at a start, and the
       start loads zero at the same edge. While the core is in reset the sequencer is held in IDLE and the register
       cannot count. A second turnaround without a reset, which seven runs have, shows nothing either.
   * - ``gen_lane[0].u_lane.snap_locked``: the condition ``local_pass_init`` inverted (line 507)
     - Equivalent. The flag then never changes from its reset value. It is bit 48 of the checkpoint word, which is
       written to the checkpoint memory and read back into the restore word, of which the lanes use only bits 31 to 0
       (``r`` and ``T``).
   * - ``gen_lane[2].u_lane.local_shift`` stuck at 1 (line 63)
     - Equivalent. With two tracks a lane the sequencer presents each shift twice, for track 0 and then track 1, and
       the sweep makes one step every two cycles, so ``shift`` is high in every cycle from the first priming shift of
       a pass to its last step. The stuck copy differs only outside the sweeps, where it shifts unused samples into
       the windows. Every pass begins with three priming shifts per track, which refill the three newest samples of
       each track, and the first step's own shift loads the fourth tap, so no step sees a sample shifted in outside
       a sweep. The interpolator's output between steps reaches ``rpl_data`` only with ``rpl_valid``, which the
       mutant does not change.

The five equivalent mutants passed all ten runs in copies of the RTL, as sign-off also found. Sign-off's proof of
equivalence did not finish within its time for any of them, so they remain listed as survivors.

Two RTL changes came after run 016, each with its own report as the reason: a registered copy of the loop gains in
every lane (commit 0df1589) and the clock gates of the sequencer, the ring's write holding registers and the read
data hold (commit 556b9d8, run 020). No test was changed for them. With the gates, the bench passes all ten runs and
sign-off's function checks (``--only lock,design,bench,coverage,mutants``, two cores) give:

.. list-table:: Sign-off coverage and mutants with the idle clock gates, ``LANES = 4``
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100%
     - 90%
   * - Branches
     - 99.7%
     - 90%
   * - Mutants over all modules
     - 29 of 30 caught, 2 set aside
     - 26 of 30
   * - Mutants in control logic
     - 18 of 20 caught, 5 proved equivalent, 1 set aside
     - 14 of 20

The draw changes with the RTL and between runs. Its three survivors are bit 12 of ``read_pos`` at the start,
``local_pass_init`` inverted in ``snap_locked`` and ``local_shift`` stuck at 1 in lane 2. The full sign-off of run
021 on the same RTL caught 28 of 30 (1 set aside) and 18 of 20 (5 proved equivalent, 1 set aside); its survivors
are those three and bit 4 of ``recorded_j`` at the pass start. All four are argued equivalent in the table above. A
gate that stayed shut when a register had to change would show as a wrong symbol or handoff in every run that has a
turnaround, since the gated registers include the sequencer's state and step counters.

Not covered
-----------

* The lock detector's weaknesses above are reported, not tested, because the specification defines the detector as
  it is.
* The ``scan_mode`` path of the reset synchronizers and scan shift, which are checked by their own simulation.
* Latency beyond the figures printed and the start trials of ``regs``. The bench checks the order and values of
  symbols and the handoff, not the cycle of each symbol.
* A register write in the start cycle is checked for ``DEPTH`` only. The other settings are taken by the same start,
  and writes to them during a turnaround are checked in ``regs``.

ECO revision
------------

The two ECOs are verified on patched copies of the RTL, bench, model and cases, which ``make eco-rtl`` builds in
``build/eco_rtl/a`` (ECO A) and ``build/eco_rtl/ab`` (ECO A and B). Each copy's ``design.json`` names its own
sources, cases and runs from the project's root. ``make eco-bench`` builds the bench with Verilator (four jobs) and
runs every run of the base, of ``a`` and of ``ab``, and ``make eco-signoff-a`` and ``make eco-signoff-ab`` run
sign-off's lock, design, bench, coverage and mutants checks on each copy.

Model, cases and bench
~~~~~~~~~~~~~~~~~~~~~~

* The model zeroes the error of every symbol with ``|y| < 16``, as the ECO A section of the specification states,
  and the generator writes every case again with it. The turnarounds keep their ``N``, backward lengths and lock
  depths, while the symbols, handoff states and interval sums change (the worst locked sum of the first
  ``workload`` turnaround at ``LANES = 4`` goes from 2,150 to 2,032).
* The stretches that must not lock are drawn from 127 and 30 instead of 0 and plus and minus 110. With the
  zeroing, the old stretches locked in ``dr5_same``, ``dr7_start`` and ``wrap`` at both builds, against the cases'
  expectations. A stretch without small samples keeps its errors.
* The plan gives for each candidate the ``ECO_FLAG`` value that its pass leaves in a clear register, from the
  model's flag. In the ``ab`` copy the bench applies it at every handoff, sets the flag to track 0 at every handoff
  where nothing can lock, and reads ``ECO_FLAG`` after every checked handoff of every run, so all twelve runs check
  the flag.
* ``+cases=FOLDER`` tells the bench where the cases are, because it runs from the project's root.

.. list-table:: New runs
   :header-rows: 1
   :widths: 12 52 14 11 11

   * - Run
     - What it checks
     - Change
     - Turns, LANES = 4
     - Turns, LANES = 8
   * - ``dropout``
     - A dropout at the reversal on every track, with the largest slicer input of the dropout at 15, 16 or 17.
       Every replay symbol and handoff bit-exact.
     - ECO A
     - 2
     - 2
   * - ``eco_flag``
     - Set, keep, read and clear of ``ECO_FLAG``, a read in the cycle of the set, each reset alone, an access in
       the first cycle after each reset, and reads cut by each reset.
     - ECO B
     - 5, and 67 where nothing locks
     - 5, and 66 where nothing locks

The ``dropout`` run works as follows. In each turnaround the newest 192 samples of every track before the speed-OK
rise are a read-back signal at a low peak, so the backward pass starts in the dropout. The generator raises each
track's peak in steps of 1/8 until the largest slicer input over the backward steps of the dropout is exactly the
track's target and one symbol at the target has a nonzero error before the zeroing. The targets are 15 (under the
level), 16 (at it) and 17 (just above it), and they rotate over the tracks between the two turnarounds. The
generator then checks with the model that every dropout symbol under 16 gives a zero error and every other one its
Mueller and Muller error, that the period of a track whose target is 15 stays at the seed through the dropout, and
that every track locks. It also generates the run with the level at 15 and at 17, and both give other replay symbols
or handoff states in each turnaround. A bit-exact match therefore holds the RTL to a zero error under 16 and the
normal error at 16 and at 17. Without the zeroing the period of a track under the level moves by up to 488 LSB
(1.43%) over the dropout at ``LANES = 4`` and 216 LSB (0.64%) at ``LANES = 8``, and by nothing with it (model, first
turnaround).

The ``eco_flag`` run checks the flag in this order.

1. The reset value, and a write of all ones that neither sets nor clears it.
2. A pass with tracks 5 and 6 unlocked sets ``0x51``. A write to 0x0A and reads of ``LAST_RESULT`` and ``SCRATCH``
   leave it, the next read returns it and the one after returns zero.
3. A pass with track 3 unlocked sets ``0x31``, and a pass with tracks 4 and 6 unlocked leaves it. A pass with every
   track locked leaves the register clear, and a pass with tracks 4 and 7 unlocked sets ``0x41``.
4. A port reset with the flag set and no access open. The port must drop ``reg_ack`` and ``reg_rdata`` at once, and
   a read in the first ``reg_clk`` cycle after the reset still returns ``0x41``.
5. The rest of the run stops the sample stream, so that every bare turnaround (``LOCK_THRESHOLD`` 0, ``DEPTH`` 128)
   starts from the same ``N`` and sets the flag a fixed number of cycles after its rise. Each trial realigns
   ``reg_clk`` as the start trials of ``regs`` do, requests a read of ``ECO_FLAG`` a fixed number of ``reg_clk``
   cycles later and raises speed-OK a chosen number of ``clk`` cycles after the realignment, and a second read
   follows the handoff. A read after the set returns ``0x01`` and the second read zero, and a read before it returns
   zero and the second read ``0x01``. The first offset whose read comes before the set puts the read in the cycle of
   the set, where the second read must still find ``0x01``. Exactly one of the two reads of every trial returns the
   flag, so a lost or doubled pass fails. The three offsets around that one are run again with the flag already set
   by an unread pass, where the second read must return ``0x01`` at and after the meeting offset and zero before it.
   Every trial must hand off at the latency of the first.
6. 24 reads of ``ECO_FLAG`` cut by a port reset at offsets 0.9 ``clk`` periods apart, each with the flag set. The
   first read after the reset, in its first ``reg_clk`` cycle, must return ``0x01`` (the cut read was dropped) or
   zero (it was performed), never a mix, and both outcomes must occur.
7. A core reset with the flag set and a read of ``ECO_FLAG`` requested during the reset. The port takes it only
   after the core leaves reset, so it is the first access and must return zero. A pass after the reset sets the flag
   again.
8. 24 reads of ``ECO_FLAG`` with a core reset 12.5 ns apart after the request, each with the flag set. The read is
   acknowledged once with ``0x01`` (performed before the reset) or zero (after), both must occur, and the next read
   returns zero.

We saw each new check fail on a bad input, in copies of the patched RTL outside the repository. The base RTL and the
zeroing level moved to 15 or to 17 fail ``dropout`` on the first replay symbols of turnaround 0. A flag on which the
clear wins over a set fails ``eco_flag`` at the meeting offset, with the flag clear after the pass and with it set
before. A flag that takes every pass in place of the first fails at the kept value of step 3.

Results of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``make eco-bench`` at ``LANES = 4`` (Verilator, one thread a run, on a loaded machine)
   :header-rows: 1

   * - Run
     - Base
     - ECO A
     - ECO A and B
   * - ``workload``
     - pass, 5.7 s
     - pass, 6.1 s
     - pass, 5.0 s
   * - ``idle``
     - pass, 0.8 s
     - pass, 0.9 s
     - pass, 0.6 s
   * - ``regs``
     - pass, 1.3 s
     - pass, 1.2 s
     - pass, 2.1 s
   * - ``reset_core``
     - pass, 1.5 s
     - pass, 1.7 s
     - pass, 1.4 s
   * - ``reset_port``
     - pass, 1.7 s
     - pass, 1.4 s
     - pass, 1.2 s
   * - ``dr1_end``
     - pass, 1.5 s
     - pass, 1.6 s
     - pass, 1.3 s
   * - ``dr5_same``
     - pass, 2.0 s
     - pass, 1.6 s
     - pass, 2.1 s
   * - ``dr7_start``
     - pass, 3.0 s
     - pass, 3.2 s
     - pass, 3.2 s
   * - ``wrap``
     - pass, 2.7 s
     - pass, 3.3 s
     - pass, 3.0 s
   * - ``lock_edge``
     - pass, 2.4 s
     - pass, 2.3 s
     - pass, 2.0 s
   * - ``dropout``
     -
     - pass, 1.5 s
     - pass, 1.5 s
   * - ``eco_flag``
     -
     -
     - pass, 4.5 s

We also ran all twelve runs of the ``ab`` copy at ``LANES = 8``, with ``LANES`` set to 8 in a copy outside the
repository, and every run passed. In ``eco_flag`` a read meets the set at offset 7, 312 cycles after the rise, with
four lanes, and at offset 6, 186 cycles after the rise, with eight.

.. list-table:: Sign-off of the ``ab`` copy at ``LANES = 4`` (``make eco-signoff-ab``: lock, design, bench, coverage, mutants, four cores)
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Bench
     - 12 of 12 runs pass
     - all
   * - Lines
     - 100% (810 of 810)
     - 90%
   * - Branches
     - 99.7% (349 of 350)
     - 90%
   * - Mutants over all modules
     - 29 of 30 caught, 1 set aside
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught, 5 proved equivalent
     - 14 of 20

.. list-table:: Sign-off of the ``a`` copy at ``LANES = 4`` (``make eco-signoff-a``, the same checks)
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Bench
     - 11 of 11 runs pass
     - all
   * - Lines
     - 100% (795 of 795)
     - 90%
   * - Branches
     - 99.7% (343 of 344)
     - 90%
   * - Mutants over all modules
     - 28 of 30 caught, 1 set aside
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught, 5 proved equivalent
     - 14 of 20

In both copies the branch not reached is again the ``scan_mode`` arm of the reset synchronizer. In the ``ab`` copy
two of the drawn mutants lie in the new logic, ``u_seq.unlocked_track[0]`` stuck at 0 (caught by ``dr5_same``, whose
track 7 sets the flag) and a bit of the error adder inverted in front of the zeroing (caught by ``idle``). Its four
survivors are among the five that the base's survivors table argues equivalent: bit 4 of ``recorded_j`` at the pass start, ``u_seq.step_index``
without reset, ``snap_locked`` under an inverted ``local_pass_init`` and ``local_shift`` of lane 2 stuck at 1. The
lock and design checks passed and the bench step took 1,078 s and the mutants step 1,636 s, on a machine shared with
other jobs. The ``a`` copy leaves the same five survivors as the base, the four above and bit 12 of ``read_pos`` at
the start, and its mutant in the new logic (the error adder bit in front of the zeroing) is caught by ``idle``. Its
bench step took 165 s and its mutants step 527 s.

The copy step stops when a patch does not apply cleanly, without fuzz. ``make eco-patch-broken`` runs it on ECO B's
patches without ECO A's and passes only because ECO B's model patch is refused.

Not covered in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Gate-level simulation, equivalence, the frozen layout, timing and the layout checks of the ECO revision, which need
  its resynthesized netlist and routed database. ``signoff/tre_eco.toml`` names them.
* Coverage and mutants at ``LANES = 8``. The bench runs of that build passed, as above.
* A dropout in the middle of a pass. The zeroing does not depend on where the symbol lies, and ``dropout`` places the
  dropout where the requirement puts it, at the reversal.
