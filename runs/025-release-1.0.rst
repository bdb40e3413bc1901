025: release 1.0
================

Release 1.0 of the turnaround reacquisition engine holds two revisions of one block, built from the same routed
database:

* the base, ``signoff/tre.toml`` (variant ``eco2``), signed off in run 023;
* the ECO revision with ECO A and ECO B, ``signoff/tre_eco.toml`` (variant ``eco_ab``), signed off in run 024.

ECO A alone (``signoff/tre_eco_a.toml``, variant ``eco_a``), which awaits the drive customer's approval, is built and
signed off in run 024 as well, but is not part of the release.

Release runs
------------

Each release run repeats every check with the release bars (no open item may stand) and compares the run's main
figures with those that the recording run wrote to ``runs/signoff.csv``. Both ran in the checkout of runs 023 and
024 on their final databases, after the recording runs::

    signoff run signoff/tre.toml --release -j 6 --out build/signoff/tre-release
    SIGNOFF PASS tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tre_eco.toml --release -j 6 --out build/signoff/tre_eco-release
    SIGNOFF PASS tre_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in both (no figure missing from the record, none more than 2% from it); worst setup slack
+0.119 ns and +0.112 ns, hold +0.061 ns and +0.058 ns, as in the recording runs. ``RELEASE=1 bash
scripts/signoff.sh`` runs the same two commands in the script's sequence; it was not run as a whole.

What the release holds
----------------------

For each revision, ``make signoff`` builds under ``build/``: the GDS, the final database and netlist, and the
hand-off views of ``make views`` (GDS, LEF abstract, netlists with and without supply pins, SPEF per corner,
Liberty models for slow, typical and fast, SDC per mode, pin order), read back by ``make views-check``. None of
these are committed; doc/integration.rst gives what chip integration needs from them, with the figures of both
revisions.

Commits
-------

* 166bad1: the flow of run 023 (clock sinks behind memories, electrical repair on extracted parasitics).
* 98fce24: the pending list emptied before run 023's sign-off.
* 9a880e4: ``make signoff`` with the ECO part, run for run 024.
* 1fb79c6 and the commits after it, up to the tag ``release-1.0``: the configuration of ECO A alone, the run
  records, ``runs/signoff.csv`` from runs 023 and 024, README, doc/integration.rst and the specification's flow
  notes, and (4c0dd98) the ECO revision's failing cases in ``make signoff``. None of them changes a file that the
  flow or the RTL reads.

Not checked
-----------

* Metal density: sign-off's DRC notes that density was not checked, and no metal fill is drawn beyond the flow's
  filler cells. Fill and the density check are left to the chip.
* The memories are black boxes to DRC and LVS, which check them only at their edge (the kit's views).
* The activity behind the power figures comes from simulation without cell delays, so glitch power is left out.
