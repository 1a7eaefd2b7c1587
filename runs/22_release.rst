Run 22: release 1.3, commit e1b819a
===================================

Commit e1b819a holds the rebuilt design (runs/19), the timing ECO of
74fe2e4 (runs/21), run 21's views under ``views/`` and its figures in
``runs/signoff.csv``. A clone of it, with an empty build folder, ran ``make
signoff`` on this machine with the flow's 8 threads, and ``signoff run
--release`` ran on the same build once the views were written. Nothing else
ran on the clone.

Clean checkout of the release commit
------------------------------------

``make signoff`` from 07:34 UTC. The flow reached the base's GDS at 08:30,
and the timing ECO's database at 09:00 (one round, clean, 1,518 s). The
ECO's final report, GDS and timing of both modes were done at 09:07, and the
views were written at 09:08 (1 hour 34 minutes from the empty folder). The
ECO's log repeats run 21's round figure for figure::

    eco: round 1: setup slow 0.227/0.000, hold slow 0.183/0.000, hold typ 0.109/0.000, hold fast 0.054/0.000, slew 0 cap 0 fanout 0, 12 cells added, 21 resized, 23 nets rerouted, 0 DRC markers, 0 antenna nets, 1506 s
    eco: clean after 1 rounds, 1518 s

The base's final DEF, the ECO's final DEF and its final netlist are byte for
byte run 21's (working build), and the seven views just built equal the
committed ones byte for byte. ``make views-check`` and ``make
boundary-compare`` passed, and the latter's ``-bad`` twin failed.

``signoff run --release``
-------------------------

``signoff run signoff/disparity_estimator.toml --release --out
build/signoff_release -j 6``, from 09:10 to 09:26 UTC::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lvs          11 of 11 items passed, 697 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

Every other check passed too (lock, design, size, structure, crossings,
equiv, grid, placement, antenna, coverage, parasitics, electrical, slack,
macros, corners, bench, constrained, clocks, exceptions, sdc, gatesim,
power, rtl, mutants, ir). The release run leaves the kit's extra DRC rules
out; the full run below ran them. ``signoff/pending`` did not exist at this
commit.

The full run
------------

``make signoff`` ended at 11:14 UTC, after 3 hours 40 minutes (220m26s),
with exit status 0. Its ``signoff run`` (``build/signoff_full``, ``-j 8``,
from 09:10, sharing the machine with the release run for 16 minutes)::

    PASS  lvs          11 of 11 items passed, 710 s
    PASS  drc          3 of 3 items passed, 7103 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

DRC ran the kit's 862 rules, the extra ones included, with 0 markers; the
longest deck took 6,716 s. The record check compared 22 figures with
``runs/signoff.csv`` (run 21) and found all within its tolerance: setup
+0.2266 ns (func, slow), hold +0.0500 ns (shift, fast), power 57.49 mW, cell
area 564,763 um2, wire 1,648,886 um.

The project's checks on the final layout passed: loop 7 cycles, 8 chains
with shift simulated, four-state reset, utilization 45.91%, clock skew
(0.285 ns at slow) and SRAM lead (0.443 to 0.639 ns), the clock rule (870 of
870 trunk nets, 0 segments closer than 0.42 um), ties and spares (0
breaches) and the ``u_current`` line-net box (78.7%). ``make power-report``
split the power as run 21's. Each ``-bad`` twin in the target failed as it
should (boundary-compare, power-report, tie-spare-check twice, cell-density
twice). ``make density`` measured 8 of 9 layers outside the kit's global
rules; the layout carries no fill.

Not part of ``make signoff``: ``make antenna-strict`` (added after this
commit, runs/21), which fails on this layout, as listed in the README and
``signoff/pending``.
