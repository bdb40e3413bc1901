016: make signoff from a clean checkout, two ECO rounds
=======================================================

``make signoff`` (``scripts/signoff.sh`` with ``RECORD=1``) in the fresh clone of run 014, brought to commit 84e8c82,
which leaves the flow's inputs unchanged, with an empty home: the flow's routed database of run 014, two rounds of ``flow/eco.tcl`` (variants ``eco`` and ``eco2``), ``signoff run
signoff/tre.toml --record`` on ``eco2`` in both modes at every corner, then the timing-error stage report and our
own checks. The ECO script of this run resizes a slow clock net's driver to sg13g2_buf_16 first and repeats the
whole net where that is not enough.

Command::

    RECORD=1 NUM_CORES=8 bash scripts/signoff.sh

ECO rounds (``6_0_eco.log`` of each variant)::

    eco   before slow: setup worst -0.773 ns, hold worst -0.197 ns; fast hold -0.142 ns
          9 clock buffers resized, 3 repeaters (clknet_5_3_0_clk_regs, clknet_5_2_0_clk_regs, clknet_5_5_0_clk_ckpt)
          Inserted 111 + 98 buffers (slew and capacitance), 155 hold buffers
          repaired slow: setup worst 0.122 ns, hold worst 0.199 ns; fast hold 0.100 ns
          802 cells new or resized, 1557 nets routed again; 78, 4, 1, 0 antenna nets over four detailed routes
    eco2  before slow: setup worst -0.426 ns, hold worst 0.099 ns; fast hold -0.103 ns
          2 clock buffers resized, 1 repeater
          Inserted 38 + 35 buffers, 70 hold buffers
          repaired slow: setup worst 0.167 ns, hold worst 0.226 ns; fast hold 0.100 ns
          236 cells new or resized, 459 nets routed again; 31, 3, 0 antenna nets over three detailed routes

Sign-off, by check::

    PASS  lock, design, size, structure, placement, antenna, crossings, equiv, bench, coverage, grid, parasitics,
          corners, constrained, exceptions, macros, sdc, gatesim, power, ir, rtl, mutants, goals,
          drc (0 violations, 862 rules, 5,466 s), power (72.5 mW), ir (0.16% VDD, 0.15% VSS)
    slack       setup/func/slow -0.30212 ns, 14 of 11,805 endpoints (u_seq.lane_kp[2] to
                gen_lane[0].u_lane.proportional[26]); hold met everywhere
    electrical  slew at slow 4 pins (u_ckpt.restore_load[4] D 2.65 ns against 2.507); capacitance at slow 5 pins
                (fanout6095/X 390.3 fF against 300), 1 at typical, 1 at fast; port buffers pass
    clocks      port skew at slow 0.94525 ns against 0.5 on 21 of 443 port registers (u_capture.word[32] at 4.214 ns,
                mean 3.269), at typical 0.6464 ns on 2; slew at typical 208.81 ps on u_ckpt.save_b[33]
    routing, lvs   pass apart from the pending rows of run 013's short, which no longer fails

Own checks (``scripts/signoff.sh``)::

    stage-report   lanes 0 to 3: timing-error register 3.138 to 3.496 ns, margin over the rest of the lane 3.27 to
                   3.78 ns (at least 1.0)
    floorplan      PASS, utilization 0.465 (807,377 um2 cells, 1,294,000 um2 macros, core 2,689.9 x 1,678.3 um, 1.60)
    scan-flush     PASS, 9 chains shift 5,565 flops intact (18 port buffers in the chains)
    scan-flush-broken  the check reported chains 2, 4 and 6 as failing, but chain 2's message was a length mismatch
                   (the pattern arrives after 663 cycles) where the target expected a lost pattern, so the target
                   failed; the target now accepts either message
    idle-power     FAIL, 17.3% of full-load replay (limit 15%)
    idle-power-broken, clock-lead-broken, fourstate, fourstate-broken   pass
    clock-lead     PASS, every memory leads its registers by 1.731 ns or more, worst mean lead 2.223 ns; no delay
                   cell or hold buffer on a memory input
    script         9 passed, 3 failed: signoff, scan-flush-broken, idle-power

``make scan-flush-broken`` with the widened message passed on the same database at commit 0f85976.

Diagnosis
---------

Both rounds met their own estimates and missed on the extracted result: the first by 0.55 ns of setup and 0.20 ns of
hold, the second by 0.47 ns of setup. The nets that a round routes again take detours that placement estimates do
not see, and the second round, with fewer changes, still left 14 endpoints. Hold, slew at typical and fast, port
buffers, the Metal5 short and LVS are closed. The port skew is new: the first round's repeater on
clknet_5_3_0_clk_regs drove six leaves, and delayed the read-capture registers under one of them by 0.62 ns (an
eco_clkbuf stage of 0.27 ns and a slower leaf). The memory grid fix holds: routing and LVS find no short.

Next
----

- Repeaters for the slow registers only, never for registers at ports (513 found by tracing from the ports through
  logic, against signoff's 518), and setup repaired to a 0.3 ns margin against the estimate error. The script
  has these; it has not yet run in full.
