000: trial synthesis
====================

We synthesized the full RTL with the flow's own settings (slang front end, the area script of ABC with the delay
target of 8,333 ps, slow-corner Liberty, every register mapped to ``sg13g2_dfrbp_1``) for both lane counts. LANES
is set on the top module by the flow (``VERILOG_TOP_PARAMS``), not in the RTL. The RTL was still changing, so we
synthesized it twice: when its files first elaborated, and again two hours later.

Commands::

    make synth
    make synth FLOW_VARIANT=lanes4 LANES=4

Yosys' own statistics (``reports/ihp-sg13g2/tre/*/synth_stat.txt``), counted by master:

=========================  ===========  ===========  ===========  ===========
figure                      LANES = 8    LANES = 4    LANES = 8    LANES = 4
                            first        first        second       second
=========================  ===========  ===========  ===========  ===========
standard cells              87,327       43,398       93,618       45,800
buffers from ABC            45,736       9,569        48,906       10,111
tie cells                   2            2            2            2
logic cells (the rest)      41,589       33,827       44,710       35,687
of which registers          5,871        5,265        5,903        5,565
clock gates                 15           11           15           11
logic area, um2             631,785      531,143      647,430      554,145
macro area, um2             1,293,200    1,293,200    1,293,200    1,293,200
=========================  ===========  ===========  ===========  ===========

The ABC buffers are removed at the floorplan (``remove_buffers``) and placement repair puts back what the loads
need, so logic cells are the figure to hold against the plan's 32,000. LANES = 4 comes nearest, at 35,687. At
LANES = 8 each lane adds about 2,250 logic cells and the registers barely change, because loop state and
checkpoints are kept per track in both builds.

The outline of 2,640 x 1,652 um holds LANES = 8 at 48% after placement repair (runs 002 and 004), so it also
serves as the first outline for LANES = 4, which would sit near 44%.
