011: clock tree buffers and idle power
======================================

The idle power check (``scripts/idle_power.py``) on the global-route netlist of run 010 read 19.2% of full-load
replay, over the 15% limit. Its breakdown put the clock at 9.56 of 13.87 mW idle and 35.9 of 72.1 mW at full load:
the tree builder, left to choose, had built the tree of 1,858 ``sg13g2_buf_16``. Idle, the gated lane, ring-read and
checkpoint trees stop, and what is left is the ungated tree: 705 flops (capture 106, ring write side 169, sequencer
354, checkpoint controller 35, register file 37, reset synchronizers 4), the 11 clock gates and the 9 memory clocks,
spread over the whole core, on 407 tree cells.

Three trees were built from the placement of run 010, each with the flow's clock tree stage and its repair
(``make cts`` in variants of their own), and measured with the same check (typical corner, no parasitics):

Commands::

    make cts FLOW_VARIANT=ctsbuf "CTS_BUF_LIST=sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" NUM_CORES=4
    make cts FLOW_VARIANT=ctsbuf4 CTS_BUF_LIST=sg13g2_buf_4 NUM_CORES=4
    python3 scripts/idle_power.py build/flow/results/ihp-sg13g2/tre/VARIANT/4_cts.odb --out ...

===============================  ==============  ==============  ==============
figure                           free (run 010)  buf_2/4/8       buf_4 only
===============================  ==============  ==============  ==============
tree buffers                     1,858 buf_16    1,978 buf_8     all buf_4
clock power idle / load, mW      9.56 / 35.90    5.42 / 20.30    2.95 / 11.40
standard cells idle / load, mW   13.87 / 72.12   9.72 / 56.29    7.26 / 47.57
idle / load                      19.2%           17.3%           15.3%
setup after the tree, ns         -0.006          +0.003          -0.276
hold buffers after the tree      544             362             332
smallest memory clock lead, ns   1.267           1.392           1.235
===============================  ==============  ==============  ==============

The first column was measured on the global-route netlist, the others on the clock-tree netlists.

Diagnosis
---------

The buffer size sets the clock power, and the share that the ungated tree keeps idle falls as the buffers shrink,
because the flops' own clock pins weigh more. With only ``sg13g2_buf_4`` the gate enable of the ring-read clock gate
(``u_icg_ring``) misses setup by 0.276 ns after the tree: the gates stand near the root, where the clock arrives
early, and the slower tree widens the gap to the registers that drive their enables.

Decision
--------

The build takes the list ``sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8`` (``flow/clock_tree.mk``), from which the builder
takes ``sg13g2_buf_8``: setup met after the tree, 182 fewer hold buffers, and a larger memory clock lead. Idle power
stays over its limit at 17.3% without parasitics; it is measured again on the final netlist with parasitics and
listed as open while it misses. Sequential power alone (3.8 of 28.3 mW, 13.4%) and the ungated sequencer, capture
and ring write side, which the plan keeps ungated, bound what the tree can still give.
