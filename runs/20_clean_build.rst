Run 20: a clean checkout rebuilds run 19's layout, and the release checks pass on it
=====================================================================================

A clean clone of commit 6966f75, whose flow is that of e152e98, ran ``make
eco`` from an empty build folder on 8 threads (04:25 to 06:14 UTC, 108
minutes). Its base and final DEF and its final netlist are byte-identical to
run 19's, and its ECO log repeats run 19's three rounds figure for figure::

    eco: round 3: setup slow 0.313/0.000, hold slow 0.086/0.000, hold typ 0.049/0.000, hold fast 0.017/0.000, slew 0 cap 0 fanout 1, ...
    eco: not clean after 3 rounds, 2819 s

The GDS files differ in bytes only; they were not compared by layer.

The checkout then moved to 92780fa, which changes no file of ``flow/``,
``rtl/``, ``tb/``, ``design.json`` or the sign-off configuration, so every
flow stage stayed up to date by content. ``make views`` rebuilt the views, and
``signoff run --release`` on that build passed (06:16 to 06:30 UTC)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 618 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS disparity_estimator: 31 passed; not applicable: frozen, levels, faults

A release run over 10,000 cells leaves out the kit's extra DRC rules, which
run 19's full run covered with 0 markers. The record check compared the 22
figures with ``runs/signoff.csv`` from run 19 and found all within its
tolerance.

Not run on this build: the full ``make signoff`` (the extra DRC rules and the
project's checks on the final layout). This is not the release procedure,
which has the clean checkout of the release commit run ``make signoff`` from
an empty build folder. Release 1.3 is therefore not cut. ``make clock-rule``
fails on this layout as on run 19.
