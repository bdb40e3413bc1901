Interface
=========

The engine has two clock domains. Everything but the register port runs on ``clk`` (120 MHz). The register port runs
on ``reg_clk`` (20 MHz), which is asynchronous to ``clk``. Every input is registered at its pin on its own clock, and
every output leaves a flip-flop of its own clock. Times below are at the slow corner unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - north
     -
     -
     - core clock, 8.333 ns
   * - ``rst_n``
     - in
     - 1
     - north
     - async, shift clock in shift mode
     - in 10 ns in shift mode
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     -
     - register port clock, 50 ns
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - async, shift clock in shift mode
     - in 10 ns in shift mode
     - register port reset, active low
   * - ``smp_valid``
     - in
     - 1
     - west
     - clk
     - in 3.3 ns
     - a sample word is on ``smp_data``
   * - ``smp_data``
     - in
     - 64
     - west
     - clk
     - in 3.3 ns
     - byte ``k`` is the sample of track ``k``, two's complement
   * - ``srv_speed_ok``
     - in
     - 1
     - north
     - clk
     - in 4.5 ns
     - the servo reports the tape at speed
   * - ``srv_speed``
     - in
     - 16
     - north
     - clk
     - in 4.5 ns
     - symbol period in samples, UQ1.15
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - north
     - reg_clk
     - in 20 ns
     - request level and write select
   * - ``reg_addr``
     - in
     - 8
     - north
     - reg_clk
     - in 20 ns
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - reg_clk
     - in 20 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - reg_clk
     - out 20 ns
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - north
     - reg_clk
     - out 20 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``rpl_valid``
     - out
     - 8
     - east
     - clk
     - out 3.75 ns
     - bit ``k``: byte ``k`` holds a replay symbol of track ``k``
   * - ``rpl_data``
     - out
     - 64
     - east
     - clk
     - out 3.75 ns
     - byte ``k``: replay symbol of track ``k``
   * - ``hnd_valid``
     - out
     - 8
     - east
     - clk
     - out 3.75 ns
     - bit ``k``: one-cycle handoff strobe of track ``k``
   * - ``hnd_locked``
     - out
     - 8
     - east
     - clk
     - out 3.75 ns
     - bit ``k``: track ``k`` was replayed from a locked checkpoint
   * - ``hnd_lag``
     - out
     - 6
     - east
     - clk
     - out 3.75 ns
     - samples between the handoff point and the live stream
   * - ``hnd_phase``
     - out
     - 128
     - east
     - clk
     - out 3.75 ns
     - bits ``16k+15:16k``: remainder ``r`` of track ``k``, UQ1.15
   * - ``hnd_freq``
     - out
     - 128
     - east
     - clk
     - out 3.75 ns
     - bits ``16k+15:16k``: period ``T`` of track ``k``, UQ1.15
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - shift clock
     - in 10 ns
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - south
     - shift clock
     - in 10 ns
     - chain inputs, 0 to 7 on ``clk``, 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - south
     - shift clock
     - out 10 ns
     - chain outputs, tied low until scan is inserted

Input and output budgets count from the mean clock arrival at the registers. Inputs are driven by ``sg13g2_buf_4``.
Outputs see 25 fF on the east edge and 50 fF elsewhere.

Sample bus
----------

A sample word is accepted at every rising edge of ``clk`` at which ``smp_valid`` is high. The front end delivers 48
MS/s, which is 0.4 words a cycle. Two words must not be accepted at consecutive edges, because the capture path holds
at most one word while a ring row is read. Within that rule, words may come in any pattern, as long as the average
stays at 0.4 words a cycle. A forward pass ends only once the sweep has caught up with the writer. A sample accepted
at edge ``e`` is committed to the ring by edge ``e + 4``.

While ``rst_n`` is low, and at the first two rising edges of ``clk`` after it rises (three when the rise falls close
to an edge), sample words are not accepted. Sample 0 is the first word accepted after that.

Replay and handoff
------------------

During the forward pass, each cycle with ``rpl_valid[k]`` high presents one interpolated symbol of track ``k``.
Symbols appear in sample order. A track presents nothing until the sweep reaches its own checkpoint, and a track that
never locked presents nothing during the whole turnaround.

The handoff is one cycle with ``hnd_valid`` high on all eight bits. ``hnd_locked[k]`` is high when track ``k`` was
replayed. The replay of every locked track ends at the same window base ``S``, and its last symbol appears on
``rpl_*`` before the handoff cycle. The handoff fields give the loop state for the window base ``S + 1``, after every
correction from windows up to ``S`` has been applied.

``hnd_lag`` tells the detector where ``S + 1`` lies in the live stream. Let ``A`` be the number of samples accepted at
the pins at rising edges before the edge that raises ``hnd_valid``. Then ``S + 1 = A - hnd_lag``. The forward loop
starts its own window at sample ``S + 1``, so every sample of a locked track is used by exactly one of the two loops.
``hnd_lag`` is at most 24, so a forward loop that keeps the last 27 samples of its track joins without a gap.

``rpl_data`` keeps the last symbol of each track while its ``rpl_valid`` bit is low. ``hnd_locked``, ``hnd_lag``,
``hnd_phase`` and ``hnd_freq`` change only in the handoff cycle and keep the values of the last handoff until the
next one. All of them are zero after a core reset.

For a track that did not lock, ``hnd_phase`` and ``hnd_freq`` are zero. When no track locked, the handoff follows the
backward pass directly, with ``hnd_locked`` and ``hnd_lag`` zero.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``reg_clk``.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They must stay stable until
   ``reg_ack`` is high.
2. The port takes the request when it is idle, the synchronized done level from the core is low, and the port is out
   of reset. It holds address, write select and data in its own registers and raises its request level to the core.
3. The core performs the access exactly once, on the first ``clk`` cycle in which the synchronized request is high, and
   raises its done level. Read data is held in a core register until the next access.
4. When the done level arrives through the synchronizer, the port loads ``reg_rdata`` from the held read data if the
   access was a read, and withdraws its request level. ``reg_ack`` rises one ``reg_clk`` cycle later.
5. The host lowers ``reg_req``. The core lowers its done level after the request level falls. ``reg_ack`` falls once
   ``reg_req`` and the synchronized done level are both low.

An access takes about eight ``reg_clk`` cycles at the nominal clocks. ``reg_rdata`` holds its value until the next
read completes. A write leaves ``reg_rdata`` unchanged, also after a port reset has cleared it.

Resets
------

Each reset is asserted asynchronously and released through a two-flip-flop synchronizer of its own clock. In scan
mode the synchronizers are bypassed. Each domain also sees the other domain's reset as a synchronous clear, taken
through a synchronizer of its own clock on both assertion and release.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - All core state is cleared: registers to their reset values, sequencer to IDLE and armed, write pointer and fill
       count to zero, lanes, outputs and checkpoint controller cleared. Ring and checkpoint memories keep their
       contents, which are never read before they are written again. The port keeps ``reg_ack`` and its own state.
       A request that the core had not performed waits and is performed once after the core leaves reset, and only
       then acknowledged. A request that the core had performed before the reset is acknowledged with the read data
       held before the reset, and a write is then undone by the reset. An access is never repeated.
   * - ``reg_rst_n`` alone
     - The port returns to idle with ``reg_ack`` low. ``reg_rdata`` is cleared. The core clears its request
       synchronizer and done level through its synchronous clear. A core access is never torn. An access cut by a
       port reset is either performed whole or dropped, and is never acknowledged. The host lowers ``reg_req`` while
       ``reg_rst_n`` is low. A request that is high after the release is a new access. Core registers keep their
       values.
   * - both
     - As both rows above.

Each reset pulse must last at least two ``reg_clk`` cycles (100 ns), so that the other domain sees it. The port's
address, write-select and write-data holds and the core's read-data hold are not reset. They are loaded before they
are used, and a reset of the other domain never changes them in the middle of an access.

No port accepts a transfer while the logic behind it is in reset. The sample bus section gives the edges at which
sample words are refused around a core reset. While ``rst_n`` is low the sequencer does not start, and while
``reg_rst_n`` is low requests are not taken.

When requests meet
------------------

* A register write and a turnaround start in the same cycle: the start takes the register values from before the
  write. Writes to ``START_FILL``, ``DEPTH``, ``LOOP_GAIN`` and ``LOCK_THRESHOLD`` during a turnaround take effect at the
  next one.
* A sample word and a ring row read in the same cycle: the row read goes first and the word is written in the next
  cycle. A word waiting in the holding register is not committed.
* A checkpoint save and a checkpoint restore never overlap, because saves happen only in BACKWARD and restores only in
  SEEK.
* ``srv_speed_ok`` rising while a turnaround runs: the rise does not change the turnaround. A turnaround in which
  ``srv_speed_ok`` was low is followed by another as soon as ``srv_speed_ok`` is high after the handoff.
* A backward pass that ends with a track unlocked and a read of ``ECO_FLAG`` in the same cycle (ECO revision only):
  the set wins. The read returns the register as it was before that cycle, and the register then holds the new
  pass.

Register map
------------

Addresses are word addresses on ``reg_addr``. Reserved bits read zero. Writes to read-only registers and to unused
addresses are ignored, and unused addresses read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 31:8, 7:0
     - 0x545201, LANES
     - design code and version, number of replay lanes
   * - 0x01
     - ``CTRL``
     - RW
     - 0 ``ENABLE``
     - 1
     - turnarounds may start. A turnaround that runs finishes
   * - 0x02
     - ``START_FILL``
     - RW
     - 12:0
     - 512
     - least fill count for a start, in samples
   * - 0x03
     - ``DEPTH``
     - RW
     - 11:0
     - 2816
     - longest backward pass, in samples
   * - 0x04
     - ``LOOP_GAIN``
     - RW
     - 3:0 ``KP``, 11:8 ``KI``
     - 4, 10
     - loop filter shifts
   * - 0x05
     - ``LOCK_THRESHOLD``
     - RW
     - 15:0
     - 0x1000
     - a checkpoint is locked when the error sum of its interval is below this
   * - 0x06
     - ``STATUS``
     - RO
     - 2:0 ``STATE``, 4 ``ARMED``, 31:16 ``TURNAROUNDS``
     - 0, 1, 0
     - sequencer state (0 IDLE, 1 BACKWARD, 2 SEEK, 3 FORWARD, 4 HANDOFF), armed flag, completed turnarounds,
       modulo 65,536
   * - 0x07
     - ``LAST_RESULT``
     - RO
     - 7:0 ``LOCKED``, 13:8 ``LAG``
     - 0
     - ``hnd_locked`` and ``hnd_lag`` of the last handoff
   * - 0x08
     - ``FILL``
     - RO
     - 12:0 ``FILL``, 27:16 ``WRITE_POINTER``
     - 0
     - fill count and index of the next ring word
   * - 0x09
     - ``LAST_SPAN``
     - RO
     - 15:0 ``N``, 31:16 ``S``
     - 0
     - newest sample at the last start and last window base of the last forward pass, both modulo 65,536. ``N`` is
       loaded at the start, ``S`` at the handoff. ``S`` keeps its value when no track locked
   * - 0x0A
     - ``ECO_FLAG``
     - RO
     - 31:0
     - 0
     - reads zero in the base. In the ECO revision, the unlocked-track flag below, which a read clears
   * - 0x0B
     - ``SCRATCH``
     - RW
     - 31:0
     - 0
     - no function, for port tests

ECO revision
------------

The ECO revision changes the ports in two ways. The replay symbols and handoff state follow the loop with the
dropout zeroing of the specification's ECO revision section, and ``ECO_FLAG`` holds the unlocked-track flag. Every
other port, register and rule above is unchanged.

.. list-table:: ``ECO_FLAG`` (0x0A) in the ECO revision, read-only, read clears
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``UNLOCKED``
     - 0
     - a backward pass ended with at least one track unlocked since the register was last read
   * - 6:4
     - ``TRACK``
     - 0
     - the lowest-numbered track that was unlocked at the end of that pass, which is the lane at ``LANES = 8``
   * - 31:7, 3:1
     -
     - 0
     - reserved

* A track is unlocked at the end of a backward pass when it has no locked checkpoint. The following handoff leaves
  its ``hnd_locked`` bit low. When several tracks are unlocked, ``TRACK`` is the lowest of them.
* The register is set at the end of the tenth cycle of SEEK, before the forward pass or the handoff. It then keeps
  the first pass that set it. Later passes change neither field until a read clears the register.
* A read of 0x0A returns the register and clears it. The core performs every request exactly once, so each set is
  returned by exactly one read, unless a core reset clears it first or a port reset cuts that read (table below).
  The core performs the read in the first ``clk`` cycle in which its synchronized request is high, loads the value
  of that cycle into its read-data hold and clears the register at the end of the cycle. The value then crosses to
  ``reg_rdata`` through the done level, as for every register. A pass that sets the register after the core has
  performed the read and before ``reg_ack`` rises is kept for the next read.
* Writes to 0x0A are ignored and do not clear the register. Reads of other addresses leave it.

.. list-table:: ``ECO_FLAG`` and the resets
   :header-rows: 1

   * - Event
     - Effect on ``ECO_FLAG``
   * - ``rst_n`` alone
     - Cleared. A read that the core had performed before the reset is acknowledged with the value it returned. A
       read that the core had not performed waits and is performed after the core leaves reset, so the first access
       after the reset reads zero.
   * - ``reg_rst_n`` alone
     - Kept. A read in the first ``reg_clk`` cycle after the reset finds the register as the core holds it. A read cut
       by the port reset is performed whole or dropped and is never acknowledged. When the core had performed it, the
       register is cleared and its value is lost.
   * - both
     - Cleared, as for ``rst_n``.
