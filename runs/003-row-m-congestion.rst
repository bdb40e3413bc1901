003: global route of the trial placement, row M
===============================================

We built the clock tree on the placement of run 002 (post-tree repair inserted 1,370 hold buffers, mostly on the
memory inputs, see run 004) and routed it globally with five congestion iterations, to see where the router
runs out of tracks. The stock setting of 30 iterations ran for over 40 minutes without clearing the overflow and
was stopped.

Commands (``grt-report`` routes ``4_cts.odb`` with ``-allow_congestion``; this run used five iterations, the
target now ten)::

    make cts
    make grt-report

Tool lines::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          575628        248550           43.18%             1 /  4 / 2117
    Metal3          677023        280070           41.37%             3 /  1 / 22
    Metal4          578132         90740           15.70%             0 /  2 / 827
    Metal5          667935        105828           15.84%             2 /  0 /  3
    Total          2498718        725188           29.02%             6 /  7 / 2969
    [WARNING GRT-0115] Global routing finished with congestion.

Track count for the row-M openings (``flow/report_channels.py``):

========  ========  ======  ======  ======  ========  =====
opening   width um  layer   tracks  usable  crossing  use
========  ========  ======  ======  ======  ========  =====
west      143.4     Metal2  299     209     183       88%
west      143.4     Metal4  299     209     184       88%
east      142.9     Metal2  298     208     195       94%
east      142.9     Metal4  298     208     194       93%
========  ========  ======  ======  ======  ========  =====

728 signals cross row M through its openings, against 1,194 vertical tracks (834 after the 30% adjustment that
the router holds back for vias and pin access). The plan counted 64 link wires, 128 checkpoint bits and the write
data, about 260 signals.

``img/003-row-m-congestion.png`` shows row M with 250 um of each band (demand of Metal2 and Metal4 in blue,
memories grey, overflowing gcells red). 2,892 of the 2,969 overflows lie over the three row-M memories: nets that
found no room in the openings were pushed straight across the macros, where no vertical layer is free.

Diagnosis
---------

We grouped the crossing nets by the register that drives them:

=====  ================================================================================
nets   driver
=====  ================================================================================
312    repair and hold buffers (their nets continue a crossing signal)
168    ``u_ring.gen_macro[k].read_capture``: the link's send side is an AND-OR of four
       slices with no register, so its gates sit on the receiving side and 128 capture
       bits cross instead of 32 link wires
133    unnamed logic gates
37     ``u_ckpt.save_b``: checkpoint saves of lanes 4 to 7
~250   lane registers (``snap_sum``, ``restore_*``, ``row_buffer``, ``product``, ...)
       whose lanes straddle row M: lanes 4 to 7 keep 56 to 64 ``row_buffer`` bits each
       in band A, lane 3 keeps its interpolator products in band B
=====  ================================================================================

Fix
---

- RTL: a send register on each side of ``tre_ring_link`` (one cycle of the four-cycle slot budget) pins the link
  to 32 wires each way.
- Placement: lanes need fences in their band. The placer has no soft regions (any region is a fence for the
  cells outside it), and flat synthesis leaves only registers with lane names, so a fence needs each logic gate
  assigned to a lane first. Not done yet.
- Floorplan: with about 730 crossing signals the two 143 um openings cannot carry the traffic. If the RTL and
  fence changes do not bring the count under about 400, the plan's fallback applies: the checkpoint memory leaves
  row M and its two neighbours move to the core's ends, leaving one opening of about 900 um (1,870 tracks a layer).
