Run 12: release 1.0, commit 6150182
===================================

Commit 6150182 holds run 11's flow and ECO (ad3dac2), its views under
``views/`` and its figures in ``runs/signoff.csv``. Two builds of it were run
to the end on this machine, each from a clean clone of the repository with
an empty build folder and the flow's 8 threads.

Build A: clean checkout of the release commit
---------------------------------------------

A clone of 6150182, build folder empty, ``make signoff`` from 01:13 UTC:
synthesis, floorplan, placement, clock tree, routing, the base's final
report and GDS, the ECO, the views and their check, the full
``signoff run``, the project's checks on the final layout and the density
measurement.

It ended at 04:45 UTC, after 3 hours 32 minutes (211m52s), with every step
passing. The flow took 55 minutes to the base's GDS and 31 for the ECO (one
round, as in run 11), the views 127 s and their check 46 s. ``signoff run``
(``build/signoff_full``, ``-j 8``; DRC 6,503 s)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 6503 s
            note: density was not checked
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

Every one of the 22 recorded figures equals ``runs/signoff.csv``. Then
``make final-scripts`` passed (loop 138 s, scan shift 75 s, four-state
reset 45 s, utilization 5 s, clock skew 59 s: ``pix_clk`` spread 0.269 ns
at slow), and ``make density`` measured the GDS (31 s). ``make views-check``
gave the model within 5.2 ps (slow), 4.4 ps (typical) and 5.0 ps (fast) of
flat timing.

``signoff run signoff/disparity_estimator.toml --release --out
build/signoff_release -j 6`` on the same build, started once the views were
built (02:50 UTC), took 16.5 minutes::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed
    ...
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

``signoff`` leaves the kit's extra DRC rules out of a release run of over
10,000 cells; the full run of ``make signoff`` runs them.

Build B: clean checkout of an earlier commit, moved forward
-----------------------------------------------------------

Build B was started before the ECO's clock edits existed, to check that
the base flow repeats run 10's layout. A clone of bedb86b with an empty
build folder ran ``make final`` (base flow, 55 minutes); its netlist and
DEF equal run 10's byte for byte. The clone was then moved to ad3dac2 and
ran ``make eco`` (32 minutes), in step with the ECO in the working
checkout, which gave the same netlist and DEF; and then to 6150182, where
``make signoff`` (142 minutes) found the base and the ECO up to date by
their inputs' content and ran the views, their check, ``signoff run``, the
final-layout scripts and the density. Between bedb86b and 6150182 no input
of the base flow changed, and between ad3dac2 and 6150182 no input of the
ECO. Build B is therefore not a run that began at the release commit.

``signoff run`` of ``make signoff`` (``build/signoff_full``, 2 hours 13
minutes, of which DRC 7,986 s)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        39 of 39 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 435 s
    PASS  ir           2 of 2 items passed, 647 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  lvs          11 of 11 items passed, 904 s
    PASS  drc          3 of 3 items passed, 7986 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

DRC ran 862 KLayout rules, the kit's extra rules among them, with no
marker; the GDS holds every shape and cell of the database. The record
check compared 22 figures with ``runs/signoff.csv``: every one equals the
recorded value. ``make views-check`` passed (55 s), and the project's
checks on the final layout passed: loop, scan shift, four-state reset,
utilization and clock skew. ``signoff run --release`` on build B also
ended in SIGNOFF PASS (19 minutes, 31 passed).

Figures
-------

Both builds give run 11's layout (build A's ECO netlist and DEF equal those of
the working checkout byte for byte): the same figures to the last digit in
``report.json`` (setup +0.26188 ns func slow, hold +0.055098 ns shift fast,
65.2295 mW, 1,669,170 um of wire, 622,778 um2 of cells, 34,084 placed
cells, IR drop 0.117%), so the README's table of run 11 stands for the
release. DRC is now measured: 0 markers with the main and the extra rules.

``make density`` on build B's GDS gives run 10's densities within rounding:
Activ 28.59%, GatPoly 16.32%, Metal1 24.63%, Metal2 11.89%, Metal3 14.55%,
Metal4 10.17%, Metal5 16.03%, TopMetal1 5.65%, TopMetal2 0. Eight of the
nine layers are below the kit's global density rules; the macro has no
fill, which is left to the chip (integration notes).

Not run or unchecked
--------------------

``signoff``'s DRC does not check density. Crosstalk, electromigration and
dynamic IR drop were not analysed; scan capture was not checked and no test
patterns exist.
