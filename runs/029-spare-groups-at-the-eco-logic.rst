029: spare groups beside the ECO logic, and the metal-only revision on them
===========================================================================

The base built again with the flow of commit aadf2b3 (``make eco``, 8 threads, from placement on), whose lane groups
target the nine timing-error registers of their lane and whose register-file group targets the read data
registers, then the metal-only stage of commit 6592c48 (``make eco-metal``, 4 threads) on it, which binds the
nearest pairs of new cell and free spare first.

Spare groups
------------

::

    Spare group lane0: 51 cells at 1960.8 1270.1, target 1966.1 1274.7
    Spare group lane1: 51 cells at 1981.0 994.1, target 1986.4 998.2
    Spare group lane2: 51 cells at 1935.4 570.8, target 1940.7 578.0
    Spare group lane3: 51 cells at 2084.2 325.1, target 2089.3 331.3
    Spare group seq: 41 cells at 1726.6 1228.5, target 1717.5 1238.0
    Spare group regs: 86 cells at 1791.4 1478.0, target 1785.2 1490.2
    Spare grid: 43 groups of 13 cells at a pitch of 263 um over 3.06 mm2 of rows
    Spare cells: 890 (331 in targeted groups), budget 931 (2% of 1.25 times 37272 logic cells)

After the flow's placement the lane groups stand 46, 133, 133 and 68 um from the centre of their lane's
timing-error registers (run 026: 352, 220, 158 and 362 um), the sequencer's group 104 um from the sequencer's
registers and the register file's 147 um from its read data registers (spare report on ``base``'s final database).
The grid lost one group to the moved lane groups.

``signoff run signoff/tre.toml -j 8 --record``: ``SIGNOFF PASS tre: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with setup +0.273 ns at slow, hold +0.026 ns at fast, port skew 0.151 ns, clock slew
121.6 ps, 71.8 mW at typical, IR drop 0.16%, DRC 0, 48,394 placed cells, 804,500 um2 of standard cells (46.5%) and
4.705 m of wire. ``--record`` renewed the ``tre`` rows of ``runs/signoff.csv``. The own checks, their failing cases
and the views were not run on this base.

Metal-only revision
-------------------

::

    metal: 91 cells left dead and tied, 178 spares in use, 9 fanout buffers, 91 nets emptied
    metal: 1 nets over the antenna ratio after 20 spare diodes
    metal: changed registers, worst setup slack -2.790 ns, worst hold slack 0.200 ns (placement estimates)

On run 026 the same estimate read -10.224 ns against sign-off's -10.924 ns. The binding is closer: the cells bound to
the lane groups stand 77 to 160 um on average from the place that the patch gives them, those of the register-file
group 264 um. ``signoff run signoff/tre_metal.toml`` had passed lock, design, size, structure, frozen (``base_layers``
among them), placement, crossings, parasitics and corners when this record was written, and failed antenna::

    fail nets: 1 nets break an antenna rule: _43995_ on Metal3 at spare_lane3_nor4_1_0/A (ratio 271.92, at most 200.00)

Three rounds of spare diodes left that net over the ratio; the stage tries no layer change. Its slack and the rest of
its checks had not finished, so the setup miss is known only from the estimate.
