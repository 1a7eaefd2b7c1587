Run 23: rebuild on a new machine, sign-off's antenna check tried again
======================================================================

Commit b778538 changes only documents, so its flow inputs are release 1.3's
(e1b819a). On a machine that held no build, ``make eco views`` ran from an
empty build folder with the flow's 8 threads, from 17:34 to 18:37 UTC
(63 minutes; run 22 took 94 on the earlier machine). The ECO's round repeats
run 21's and run 22's figure for figure::

    eco: round 1: setup slow 0.227/0.000, hold slow 0.183/0.000, hold typ 0.109/0.000, hold fast 0.054/0.000, slew 0 cap 0 fanout 0, 12 cells added, 21 resized, 23 nets rerouted, 0 DRC markers, 0 antenna nets, 1092 s
    eco: clean after 1 rounds, 1099 s

The seven views just built (LEF and six Liberty models) equal the ones
committed under ``views/`` byte for byte. No other check of ``make signoff``
ran on this build.

Sign-off's antenna check, tried again
-------------------------------------

``signoff/pending`` lists the antenna-strict item as a tool row. With
``signoff`` 1.6d, ``signoff run signoff/disparity_estimator.toml --only
antenna --out build/signoff_antenna -j 4``::

    PASS  antenna      1 of 1 items passed, 33 s

Its log reads OpenROAD's ``check_antennas`` with 0 net and 0 pin
violations, and its help says that it sees of a macro only what the macro's
LEF states. ``make antenna-strict`` on the same GDS (592 s) marks the same
gates as on run 21::

    227.7  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    215.5  u_store/u_temporal2/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    205.8  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    203.8  hold9059 (sg13g2_dlygate4sd3_1)
    FAIL: 8 gates over the ratio of 200, worst 227.7 in u_store/u_above/u_macro

(each gate is reported at two points). The tool row stands unchanged, and
the fix stays the one that the README gives for the next build.
