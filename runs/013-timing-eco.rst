013: timing ECO on the routed database
======================================

The ECO stage (``flow/eco.tcl``) on the final database of run 012, timed on the slow and fast parasitics that signoff
extracts from it, then the flow's final report and GDS, and ``signoff run`` in full on the result.

Commands::

    make eco-stages ECO_FROM_VARIANT=ctsbuf ECO_VARIANT=ecobuf NUM_CORES=8
    signoff run signoff/tre.toml -D variant=ecobuf -j 8

Tool lines (``6_0_eco.log``)::

    eco before slow: setup worst -1.652 ns, hold worst -0.159 ns          (as signoff read run 012)
    eco: clock net clknet_5_3_0_clk_ckpt, 4 registers, buffered at 630.0 577.0
    eco: clock net clknet_5_2_0_clk_ckpt, 4 registers, buffered at 230.0 544.0
    [INFO RSZ-0038] Inserted 153 buffers in 161 nets.                      (slew and capacitance, 10% margin)
    [INFO RSZ-0032] Inserted 546 hold buffers.
    eco repaired slow: setup worst 0.108 ns, hold worst 0.113 ns
    eco repaired fast: setup worst 2.800 ns, hold worst 0.050 ns
    eco: 737 cells new or resized, 0 removed
    eco: 1448 nets routed again
    [INFO GRT-0012] Found 83 antenna violations.  ... 5 ... 1              (four detailed routes, 182 + 11 + 3 diodes)
    eco_route_drc.rpt: 4 markers, all one short of net7125 to VDD on Metal5 over ring 5's pin edge

The script's last lines then printed the same slack again, from the same annotated parasitics; they measured
nothing new and are gone from the script.

Sign-off, by check::

    PASS  lock, design, size, structure, bench, crossings, equiv, coverage, placement, parasitics, antenna,
          corners, exceptions, constrained, sdc, grid, gatesim, macros, power (72.50 mW), ir (0.24%), rtl,
          mutants, drc (0 violations, 4,387 s), goals
    lvs         shorts: VDD with net7125 (load_slew7135/X)
    record      setup_slack_ns -0.47318 against the recorded -1.6523; excepted_endpoints 11,646 against 11,644
    SIGNOFF FAIL tre: 24 passed; failed: routing, lvs, electrical, record; open: slack, clocks
    slack       setup/func/slow: -0.47318 ns, 29 of 11,805 endpoints (u_ckpt.restore_data[26] to
                gen_lane[0].u_lane.restore_period[10]); hold: -0.125 ns slow, -0.092 typical, -0.088 fast on 2
                endpoints (read_capture to pending_word, scan shift)
    electrical  port_buffers: 6 scan ports; slew at slow 247 pins (worst 4.857 ns against 2.507), at typical 66, memory A_REN of rings 4 and 7
                at fast; capacitance up to 750 fF against 300 on new fanout buffers (43, 32, 24 pins)
    clocks      slew at typical 264.85 ps against 150, 12 registers of the ring's pending word
    routing     rules/Short/Metal5 and shorts: VDD to net7125 on Metal5 at 623.900 205.120 um

Diagnosis
---------

One round took setup from -1.652 to -0.473 ns and the failing endpoints from 142 to 29, and hold from hundreds of
endpoints to 2. It made slew and capacitance worse: repair_design sized the new fanout buffers with no parasitics for
their own nets (EST-0027, wire load models), and the router then gave them long wires. The two clock buffers cured
the checkpoint controller's clock slew; other registers, whose far branch buffer also drives clock buffers, are left.
The short is the marker that the flow's router left in run 012 (where signoff's checker found no short), made real
when the ECO routed net7125 again: the memory grid's top Metal5 strap over ring 5 (203.92 to 206.32 um) ends 0.14 um
below the memory's pin edge, where the router reaches the pins.

Next
----

- A second ECO round on the parasitics of this result, with repair_design restricted to the nets that fail and
  estimates for the new nets (estimate_parasitics on the global route of the ECO), before detailed routing.
- The memory grid's Metal5 straps kept clear of the pin edges (a full run from the floorplan).
- Buffers at the scan ports; clock buffers at every register group far from its branch buffer, whatever else the
  branch drives.
