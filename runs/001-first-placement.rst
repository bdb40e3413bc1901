001: first placement of the full RTL
====================================

The full RTL (LANES = 8) went through synthesis, our floorplan, scan swap, power grid and global placement into
the stock resizer and detailed placement, with no setup repair. The outline was the plan's first estimate,
2,640 x 1,652 um of core.

Commands::

    make place
    make place-report

What the reports said (func, slow corner, ideal clocks, 5% derates, 250 ps uncertainty)::

    setup slow: worst -3.128 ns, total -1006.163 ns
    hold slow: worst -0.453 ns, total -3.475 ns
    u_seq.front_count[12]$_DFFE_PN0P_/D (sg13g2_sdfrbp_1)    7.71   10.84   -3.13 (VIOLATED)
    u_ring.gen_macro[2].u_sram.u_macro/A_DOUT[26] (RM_IHPSG13_1P_512x64_c2_bm_bist) ... -1.129 slack (VIOLATED)
    FAIL fanout9299/VDD is not on a POWER net

Diagnosis
---------

- The resizer only buffers for slew, capacitance and fanout. Its buf_1 trees (the core reset to 5,800 registers
  takes 8.1 ns through eleven buf_1 stages) and the unsized logic made most of the -3.1 ns, so this run could not
  tell logic depth from missing repair.
- The memory read path had 0.8 ns for wire and capture after the 6.84 ns clock-to-output of the memory. The
  placer left the read-capture registers of ``u_ring`` and ``u_ckpt`` up to 940 um from their memory pins.
- Cells added after the power grid (port and repair buffers) had no supply connection, because the stock flow
  runs ``global_connect`` only with the grid.

Fix
---

- ``flow/capture.tcl`` moves every register fed by a memory output, with the gates between them, in front of its
  pin after global placement. ``scripts/check_floorplan.py`` now holds them within 100 um.
- ``flow/detail_place.tcl`` runs one setup repair after detailed placement, so that placed timing shows what the
  logic misses.
- ``global_connect`` follows every stage that adds cells.

==========================  ==============  ==============
figure                       001             002
==========================  ==============  ==============
WNS func slow, ns            -3.128          -0.662
TNS func slow, ns            -1006.2         -20.4
read capture beyond 100 um   313 registers   0
unconnected supply pins      14,684          0
==========================  ==============  ==============
