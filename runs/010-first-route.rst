010: first full pass to GDS
===========================

The build of run 009's settings (checkpoint under ring 3, steered global-route adjustments, up to 30 rounds) from a
clean variant through synthesis, placement, the clock tree, global route with repair, detailed route, fill and GDS,
then ``signoff run`` on its final database (all groups but the function checks, which CI runs).

Commands::

    make final NUM_CORES=8                              # variant base, 82 minutes
    signoff run signoff/tre.toml -D variant=base --only gatesim,size,equiv,rtl,structure,crossings,placement,\
        macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,\
        exceptions,goals -j 6

Stage times (8 threads)::

    3_3_place_gp 3:18   4_1_cts 2:08   5_1_grt 13:57   5_2_route 44:21   6_report 4:10

Tool lines::

    [INFO RSZ-0032] Inserted 544 hold buffers.                                   (clock tree)
    Total          2317693        677762           29.24%             0 /  0 /  0 (global route, 14 rounds)
        final |  8 |  65 |  72 |  0 |  42 | +0.0% |  -0.136 | ... | u_seq.deepest\[0\]$_DFFE_PN0P_/D (repair at global route)
    [INFO GRT-0015] Inserted 34 diodes.                                          (second antenna round)
    [INFO DRT-0199]   Number of violations = 0.
    Design area 2126621 um^2 49% utilization.

Sign-off (SIGNOFF FAIL, by item)::

    PASS  size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing, antenna, power, ir, lvs,
          corners, parasitics, constrained, sdc, exceptions
    FAIL  slack        setup/func/slow_1p08V_125C: -1.6796 ns, u_ckpt.drain_cycle[0] to u_ckpt.save_a[19];
                       94 of 11805 endpoints miss
                       hold/func/slow_1p08V_125C: -0.1361 ns, 50 endpoints; hold/func/fast_1p32V_m40C: -0.12181 ns,
                       127 endpoints (shift the same)
    FAIL  electrical   slew/func/slow_1p08V_125C: 118 pins over; capacitance: 77 pins over (worst 835 fF on a
                       fanout buffer); memory A_REN slew at typ and fast on rings 4 and 7
    FAIL  clocks       slew/func/typ_1p20V_25C: 278.02 ps (at most 150), u_ckpt.restore_data[16]/CLK; 17 pins over
    PASS  ir           VDD worst 1.96 mV, 0.16% (88.0 mW at typical, of which clock tree cells 41.0 mW)
    PASS  lvs          11 of 11 items, 1,531 s

Diagnosis
---------

- Setup: sign-off times the slow corner on 1.12 times the extracted capacitance, and the flow repaired on global-route
  estimates. The worst path is the checkpoint save multiplexer: an ``o21ai_1`` drives 237 fF of the net that now
  detours around ring 4 (2.70 ns), after a select fanned out through ``buf_1`` chains. The flow's own slack on the
  extracted database reads -1.007 ns on the nominal capacitance, so the 1.12 factor costs the weak drivers most.
- Slew and capacitance: fanout buffers sized on estimates drive up to 835 fF at slow.
- Clock slew: the branch buffer of the checkpoint controller's gated tree (``clkbuf_5_2_0_clk_ckpt``) stands at
  x = 1,573 um and drives four registers at x = 206 to 235 um next to the checkpoint memory.
- Detailed routing ran three times (93, then 11 antenna violations), 15 minutes a round.

Fixes
-----

- A timing ECO on the routed database (``flow/eco.tcl``, ``make eco``) timed on the parasitics that signoff extracts
  for its slow and fast corners: repair of slew and capacitance with a 10% margin, hold, and setup with 0.1 ns. On
  this database it reads -1.680 ns and -0.136 ns before, as signoff does, and +0.104 ns setup and +0.050 ns hold
  after repair (514 cells new or resized).
- Antenna diodes with a 30% margin at global route (``flow/global_route_antennas.tcl``). This did not serve: on the
  build of run 011 it found no net to repair on the global routes, and detailed routing still found 73, then 14, 1 and
  1 antenna violations and ran four times (95 minutes from global route to GDS).
- The clock tree from ``sg13g2_buf_8`` (run 011).
