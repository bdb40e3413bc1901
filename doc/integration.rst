Integration
===========

The chip carries two turnaround engines, one for each group of eight tracks. Each is an instance of the same hard
block ``tre``, a rectangle of 2,719.68 x 1,708.56 um with its pins on all four edges, its own clock trees and its
own power grid up to TopMetal2. Both instances use the same views. This note gives what the chip needs to place,
power and time them. Ports, registers and the register protocol are specified in the interface document, and the
floorplan and power grid of the block in the specification.

Views
-----

``make views`` builds the views of one routed revision into ``build/views/REVISION/``, and ``make views-check``
reads them back. The revision is a variable, ``VIEW_VARIANT``, which defaults to ``eco2``, the revision that sign-off
judges. The ECO revision takes the same targets: ``make views views-check VIEW_VARIANT=eco_ab
VIEW_SIGNOFF=signoff/tre_eco.toml``, which ``make signoff`` runs after the base's.
``VIEW_SIGNOFF`` names the sign-off configuration whose extraction gives the parasitics, ``signoff/tre.toml`` unless
the revision has its own. The routed database is only read.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``gds/tre.gds``
     - the flow's final GDS, copied
   * - abstract
     - ``lef/tre.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the TopMetal1 and TopMetal2 obstructions cut back to the
       supply straps (``flow/views/abstract.tcl``)
   * - netlists
     - ``netlist/tre.v``, ``netlist/tre_pg.v``
     - ``write_verilog``, without and with supply pins, fill cells left out
   * - pin order
     - ``pins/tre_pins.csv``
     - ``flow/views/abstract.tcl`` from the database
   * - parasitics
     - ``spef/tre_CORNER.spef``
     - sign-off's own extraction (``signoff run --only parasitics``), slow with max RC, fast with min RC, typical
       nominal
   * - constraints
     - ``sdc/tre_func.sdc``, ``sdc/tre_shift.sdc``
     - the committed constraints of each mode, resolved at the slow corner and written by ``write_sdc``
   * - timing models
     - ``lib/tre_slow_1p08V_125C.lib``, ``lib/tre_typ_1p20V_25C.lib``, ``lib/tre_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one corner a session, functional mode (``flow/views/model.tcl``), with ``VDD`` and
       ``VSS`` rewritten as supply pins (``flow/views/model_supplies.py``)

Each timing model is written from the final database with its own corner's parasitics and cells:

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - Memories
     - Parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - max RC
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - min RC

The memory views are the flow's copies with the output capacitance limit read as 0.064 pF, as the flow's
configuration (``flow/config.mk``) explains. ``write_timing_model`` lists ``VDD`` and ``VSS`` as signal inputs,
which a chip's synthesis could tie to a constant, so each model declares them as supply pins at its corner's
voltage. We write one corner a session because with several corners loaded the fast model takes the
slow corner's clock-to-output. The models are written without the ports' driving cells and loads, because
``write_timing_model`` counts a driver into every input arc and adds the top's load to any load set in the session.

Outline and pins
----------------

The outline is the die area of the block, 2,719.68 x 1,708.56 um, with its origin at the lower left corner. The core
starts at (14.88, 15.12) um. Signal pins are 0.2 um wide and 1.0 um deep, on Metal4 on the north and south edges
and on Metal3 on the east and west edges, each on a routing track. ``pins/tre_pins.csv`` lists every pin by edge in
order of its position along the edge from the lower left corner, with direction and layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Span along the edge (um)
   * - north
     - servo, core clock and reset
     - ``srv_speed_ok``, ``srv_speed[15:0]``, ``clk``, ``rst_n``
     - 19
     - 832.80 to 934.08
   * - north
     - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 77
     - 1,785.60 to 1,886.40
   * - east
     - replay and handoff, tracks 0 to 3 above row M and 4 to 7 below
     - ``rpl_*``, ``hnd_*``
     - 350
     - 286.02 to 1,390.62
   * - south
     - test
     - ``scan_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - 832.80 to 1,886.40
   * - west
     - sample bus
     - ``smp_data[63:0]``, ``smp_valid``
     - 65
     - 286.02 to 1,390.62

Both instances should be placed R0. A mirror about the vertical axis would put the sample bus on the east edge and
the detector outputs on the west. The engines can stand one above the other, so that both sample buses face the
front end and both output groups face the detector.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - core clock
     - ``clk``
     - 8.333 ns (120 MHz)
     - everything but the register port
   * - register port clock
     - ``reg_clk``
     - 50 ns (20 MHz)
     - asynchronous to ``clk``
   * - scan shift
     - ``clk`` and ``reg_clk``
     - 40 ns (25 MHz)
     - shift mode only, ``scan_mode = 1``

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a synchronizer of their own
clock inside the block. Each pulse must last at least 100 ns. In functional mode the block bounds each reset input
to one period of its clock with ``set_max_delay -ignore_clock_latency`` and has no removal requirement on it. In
shift mode ``scan_mode`` bypasses the synchronizers, so each reset input takes the 10 ns budget of the test ports,
with recovery and removal timed against the block's clock tree. The two engines share no state, so they may take
separate resets and separate register ports.

The block's clock trees start at the ``clk`` and ``reg_clk`` pins. The memories are clocked from an early branch
ahead of the registers, so the core tree spans a wide range of insertion delays. The models carry the range as clock tree paths on the clock
pins, and the mean arrival at the registers is what the port budgets count from (below). Figures from the views of
run 023 (variant ``eco2``, the base), with an ideal edge at the pins; those of the ECO revision (run 024, variant
``eco_ab``) lie within 2 ps of them:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` tree, min to max
     - ``reg_clk`` mean arrival
   * - slow
     - 3.047 ns
     - 1.344 to 3.964 ns
     - 0.496 ns
   * - typical
     - 1.921 ns
     - 0.856 to 2.498 ns
     - 0.312 ns
   * - fast
     - 1.295 ns
     - 0.590 to 1.672 ns
     - 0.212 ns

The ``clk`` pin presents 172 fF and ``scan_mode`` 236 fF at the slow corner, against 3 to 5 fF for most inputs.

Port budgets
------------

The views assume the budgets of the interface document. Every input and output is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget (functional mode)
     - Driver or load
   * - sample bus in
     - west
     - ``clk``
     - input delay 3.3 ns
     - ``sg13g2_buf_4``
   * - servo in
     - north
     - ``clk``
     - input delay 4.5 ns
     - ``sg13g2_buf_4``
   * - replay and handoff out
     - east
     - ``clk``
     - output delay 3.75 ns
     - 25 fF
   * - register port in and out
     - north
     - ``reg_clk``
     - 20 ns each way
     - ``sg13g2_buf_4``, 50 fF
   * - test in and out
     - south
     - ``clk`` (chains 0 to 7), ``reg_clk`` (chain 8)
     - 10 ns each way in shift mode
     - ``sg13g2_buf_4``, 50 fF

Every minimum delay is 0 ns, and the setup uncertainty is 250 ps and the hold uncertainty 50 ps.

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. The committed
constraints take that reference with ``at_mean_arrival``, which adds ``-reference_pin`` for the register whose clock
arrival lies nearest the mean, and ``sdc/tre_func.sdc`` names that register. An input delay of 3.3 ns therefore
means that the sample word must be at the west pins 3.3 ns after the clock edge reaches the block's registers. At
the slow corner that is 6.26 ns after the edge at the ``clk`` pin, with the mean arrival of 2.962 ns. The chip's clock tree must deliver the block's ``clk``
pin earlier than the chip's own registers by that insertion, or the budgets move by the difference. With an ideal
edge at the ``clk`` pin and a minimum input delay of 0 ns counted from that pin, hold at the sample bus inputs
fails by about 1.9 ns at slow.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its horizontal TopMetal2 straps, 2.2 um
wide, which run from x = 14.88 um to x = 2,704.80 um and alternate between the supplies every 37.8 um. ``VSS`` has 23 straps
with the first centred at y = 28.72 um, and ``VDD`` 22 straps with the first centred at y = 66.52 um, each at a
75.6 um pitch. Under them are vertical TopMetal1 straps of the same width and pitch, Metal1 rails, and Metal5
straps over each memory (2.4 um at a 16 um pitch) that tie the memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` to
TopMetal1. The block's grid is described in the specification (Power grid).

The chip grid joins the pins over the block, either with TopMetal2 straps on the same tracks or with TopMetal1
straps between the block's own, through TopVia2. When the engines stand one above the other, a vertical
offset that is a multiple of 75.6 um puts the straps of both on one pitch. The static IR-drop limit of 3% per rail
is shared between the block and the chip, because their drops add. The chip's share is 3% less the block's own drop.

Keep-outs
---------

* Metal1 to Metal5 are obstructed over the whole outline, since the block routes its signals on them.
* TopMetal1 is obstructed on the block's 71 strap segments, and TopMetal2 only by the supply pins themselves. The chip
  can route over the block on these two layers between the straps.
* The signal pins lie on the outline, so the chip's wires reach them from outside.
* The abstract carries no antenna data. Nets that the chip routes to the block's pins must be checked for antennas
  in the chip's GDS, with a diode beside each block input and beside each gate that a block output drives.

Spare cells
-----------

From release 1.1 the block carries spare cell groups for changes after the masks are cut (specification, section
Spare cells). They are placed cells of the netlist, named ``spare_*``, with their inputs tied and their outputs open.
Their flip-flops are clocked and sit in the scan chains, so the chains are longer than the design's register count
and a chain's length is taken from the netlist, never from the RTL. The spare cells add no port, pin or timing arc,
and the views of every revision hold them.

A metal-only revision of the block keeps the outline, pins, abstract and base layers, so the chip takes its GDS,
netlist, SPEF and Liberty in place of the earlier ones without a change to its own layout. The revision's run record
lists the layers whose masks change.

Timing models
-------------

Each model holds the functional mode at one corner. Inputs have setup and hold arcs against the rising edge of
``clk`` or ``reg_clk`` at the pin, with the block's clock insertion included. Outputs have clock-to-output tables
indexed by the load at the pin. The clock pins carry their minimum and maximum tree paths. ``scan_mode`` and
``scan_en`` are held at 0, so they have no arcs.

The models are nominal. ``write_timing_model`` leaves the derates out, and models written with and without the
block's 5% derates came out identical. ``make views-check`` times the flat block (``netlist/tre.v`` with its parasitics)
and a top that holds the model as a macro, with the same port constraints counted from the clock pins. It compares
the worst setup and hold slack at every port, once without derates and once with the block's 5% derates on both.
The tolerance is 20 ps. A derate on the model reaches only its clock-to-output arcs, so with derates only the
outputs are compared, and the inputs show how much the model overstates their slack. Results on run 023 (base) and
run 024 (ECO revision):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest difference, no derates (base, ECO)
     - Largest difference, outputs with derates (base, ECO)
     - Input slack overstated with derates (setup, hold)
   * - slow
     - 1,050
     - 6.6 ps, 6.5 ps
     - 6.9 ps, 6.8 ps
     - 256 ps, 252 ps
   * - typical
     - 1,050
     - 6.3 ps, 6.3 ps
     - 6.6 ps, 6.7 ps
     - 161 ps, 159 ps
   * - fast
     - 1,050
     - 6.0 ps, 5.9 ps
     - 6.4 ps, 6.2 ps
     - 109 ps, 108 ps

The largest difference is at one of ``hnd_lag[2]``, ``hnd_lag[4]`` or ``hnd_lag[5]`` in every row. A chip that times the engines with the derates of the
block's sign-off can therefore apply ``set_timing_derate -cell_delay`` to the models for the outputs. For the inputs
it must keep the overstatement above as margin, or leave the block's input paths to flat timing with the netlist
and its parasitics.

The reset inputs are not compared. The block bounds them with ``set_max_delay -ignore_clock_latency``, which a model
cannot hold, and the model gives them setup arcs that count the clock insertion instead. The chip must keep the
block's bound of one clock period from each reset pin.

For flat timing of the chip, the block's netlist is read once and each corner's parasitics once for every instance
(``read_spef -path`` with the instance name), with the block's derates.

What the views leave out
------------------------

* Paths inside the block. The models hold port arcs only. The block's own timing takes the netlist and its
  parasitics. Both revisions of release 1.0 are signed off: the base in run 023 (worst setup slack +0.119 ns at
  slow, as the read-back below finds) and the ECO revision in run 024 (+0.112 ns). The base with spare cells of run
  026 is signed off at +0.104 ns, and its views were built and read back.
* On-chip variation, as above, and crosstalk. The parasitics hold coupling capacitance as sign-off extracts it, and no
  view holds a noise model.
* Shift mode. The models are functional only, so shift timing at the chip uses ``sdc/tre_shift.sdc`` with the
  netlist.
* Power. The models have no power or leakage data, and the abstract no antenna data.
* The constraints were written at the slow corner only. At other corners the reference register that
  ``at_mean_arrival`` chose may differ from the register nearest the mean there.

Checks
------

``make views-check`` builds every view first and then runs these checks. A missing file, an unreadable line, a
tool error or a port that one side times and the other does not fails the check.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result on runs 023 (base) and 024 (ECO revision)
   * - layout
     - reads the GDS with KLayout: one top cell ``tre``, the outline equal to the abstract's, eight ring and one
       checkpoint memory, no empty cell, one label for every abstract pin, each on its pin
     - pass, 533 labels on both
   * - netlists, parasitics and constraints
     - links ``netlist/tre_pg.v`` against the LEF, checks that every supply pin is on ``VDD`` or ``VSS``, reads the
       slow parasitics and each mode's written constraints, and finds the database's own worst slack within 1 ps
     - pass. Base: 47,343 instances, worst setup and hold slack 0.119 ns and 0.221 ns in func, 2.719 ns and
       0.221 ns in shift, as on the database. ECO revision: 47,485 instances, 0.112 ns and 0.219 ns in func,
       1.853 ns and 0.219 ns in shift
   * - parasitics
     - every driver with a load in ``netlist/tre.v`` is annotated at each corner
     - pass
   * - abstract and models
     - reads the abstract and each model in a top, checks that every abstract pin is a model port of the same
       direction, that ``VDD`` and ``VSS`` are on TopMetal2 alone, and that every model has exactly the pins of the
       pin order
     - pass on both, 531 signal pins, 22 ``VDD`` and 23 ``VSS`` straps
   * - model timing
     - compares the model with the flat block at every port and corner, as above
     - pass, at most 6.9 ps apart (base) and 6.8 ps (ECO revision)

``make views-check-broken`` must fail the model check three times: on a model with the clock-to-output of
``rpl_data[63]`` 10% slower and the setup and hold of ``smp_data[0]`` 100 ps longer
(``tests/cases/views_broken.py``), on a table with a cut line, and on a missing table. It did, with the four
spoiled arcs 100 to 424 ps off on run 023.

From an empty folder on this machine, ``make views`` took about 8 minutes for ``eco2`` of run 016, most of it in sign-off's
extraction (4 minutes), the three model sessions (2 minutes) and the two constraint sessions (1.5 minutes), and
``make views-check`` another 4.5 minutes.
