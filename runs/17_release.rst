Run 17: release 1.2, commit 80cb66e
===================================

Commit 80cb66e holds the frozen design of release 1.1, the functional ECO
of runs/15 and runs/16, its views under ``views/`` and its figures in
``runs/signoff.csv``. A clone of it, with an empty build folder, ran ``make
signoff`` on this machine with the flow's 8 threads, and ``signoff run
--release`` ran on the same build once the views were checked.

Clean checkout of the release commit
------------------------------------

``make signoff`` from 20:58 UTC. The frozen flow reached the base's GDS at
21:56 and its timing ECO at 22:03 (clean after 0 rounds). The functional ECO
followed: the changed RTL's synthesis, the netlist edit and route at 22:04,
and the frozen ECO stage on the result at 22:12 (clean after 0 rounds). The
views were written in 93 s and their check passed in 57 s.

The rebuilt base equals release 1.1's: the timing ECO's final DEF is byte
for byte the one of release 1.1's own clean build (runs/14). The functional
ECO's final DEF equals run 16's byte for byte, and all seven committed views
equal the ones just built.

``signoff run --release``
-------------------------

``signoff run signoff/disparity_estimator_eco.toml --release --out
build/signoff_release -j 6``, from 22:15 to 22:28 UTC::

    PASS  frozen       6 of 6 items passed, 292 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  lvs          11 of 11 items passed, 630 s
    PASS  drc          3 of 3 items passed, 714 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator_eco: 32 passed; not applicable: levels, faults

Every other check passed too (lock, rebuilt, design, size, structure, equiv,
crossings, placement, antenna, grid, bench, parasitics, electrical, corners,
coverage, power, macros, constrained, clocks, exceptions, sdc, rtl, mutants,
ir). The release run leaves the kit's extra DRC rules out.

The full run
------------

``make signoff`` ended at 23:55 UTC, after 2 hours 56 minutes (176m28s),
with exit status 0. Its ``signoff run`` (``build/signoff_full``, ``-j 8``,
from 22:15, sharing the machine with the release run for 13 minutes)::

    PASS  frozen       6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed, 640 s
    PASS  drc          3 of 3 items passed, 5699 s
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator_eco: 32 passed; not applicable: levels, faults

DRC ran the kit's 862 rules, the extra ones included, with 0 markers. The
record check compared 22 figures with ``runs/signoff.csv`` (run 16), and all
were equal. The project's checks on the final layout passed: loop,
scan shift, four-state reset, utilization, clock skew, the clock rule (0 of
7,136 segments closer than 0.42 um) and the layout difference (34 changes,
each declared). ``make density`` measured 8 of 9 layers outside the kit's
global rules, as on release 1.1; the layout carries no fill.
