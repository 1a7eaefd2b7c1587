Run 09: transition limit, gain-sized fan-out trees, ECO, full sign-off
=====================================================================

Flow commits 7f8d41b (transition limit, fan-out trees) and f473d84 (clock
nets without non-default rules at global route); RTL unchanged since freeze
(23bd8aa). The SDCs changed, so ``make eco`` redid every stage from
synthesis on 8 threads. The routed layout missed setup by 0.706 ns, the ECO
recovered only part of it in a round of 75 minutes, and the run was stopped
in the ECO's second round. It is not signed off, and run 08 stays the last
signed-off layout. The cause was the fan-out pass by gain, which commit
415b775 takes out again. A trial of that flow (run 09a below) was routed
globally in the same session.

Transition limit
----------------

Until run 08 no SDC set a maximum transition, so the only bound was the
Liberty's table edge (2.51 ns at the slow corner), and the flow repaired slew
to half of that. Both modes' SDCs now set 0.64 ns on every pin (the physical
plan derives it, section Transition limit), and the sign-off configuration
sets ``max_slew_ns = 0.64`` so that the SDC must carry it. Judged by
``signoff``'s electrical check with the new SDC on run 08's layout
(``signoff run ... -D flow=build/flow_run8 --only electrical``)::

    fail slew/func/slow_1p08V_125C: 1720 pins over; worst fanout5685/A 1.55 ns (at most 0.64), u_current/_4346_/A 1.54 ns (at most 0.64)
    fail slew/func/typ_1p20V_25C: 100 pins over; worst fanout5685/A 0.9141 ns (at most 0.64), u_current/_4346_/A 0.9002 ns (at most 0.64)
    fail slew/shift/slow_1p08V_125C: 1720 pins over; ...
    fail slew/shift/typ_1p20V_25C: 100 pins over; ...

The 1,720 pins at the slow corner lie on 384 nets (each pin mapped to its
net in OpenSTA on the same layout and extraction). The fast corner had none.

Flow repair now aims at 80% of the limit (``SLEW_MARGIN = 20``), and the
ECO repairs slew against sign-off's extraction with the limit in force.

Hub-to-bank select
------------------

The worst setup class of runs 05, 07 and 08 started at the current buffer's
slot select (``u_current/slot_q``), which drives the select of 384 two-way
multiplexers and, through an inverter, the other 384. On run 08's placed
database (placement estimates, slow corner), the fan-out tree behind it was
ten levels deep, every buffer ``sg13g2_buf_1``, with the inverted half hung
from a leaf of the first half at level 4:

    level 0: 3 x buf_1 ... level 4: inv_1, buf_1 ... level 8: 46 x buf_1, level 9: 5 x buf_1
    leaves at levels 1 to 10: 1, 26, 259, 91, 8, 0, 5, 40, 303, 37

The stock electrical repair splits a net by the Liberty fan-out limit of 8 and
buffers each group with the smallest buffer that meets slew, so a net of
770 loads becomes a deep tree of 1x buffers; timing repair later upsizes a
few. We tried two fixes on run 08's placed netlist, each through placement
repair, and read the select tree and its worst path:

.. list-table::
   :header-rows: 1

   * - placement repair
     - tree levels
     - buffers in tree
     - slot select to ``current_q`` (ns)
     - pins over 0.64 ns
     - instances after resizing
   * - run 08 (no SDC limit, slew margin 50%)
     - 10
     - 74 x buf_1, 1 inv_1
     - +0.023
     - 1,651
     - 30,251
   * - limit 0.64 ns, margin 20%
     - 12
     - buf_1 but for 2
     - +0.150
     - 0
     - 31,394
   * - the same, after ``repair_design -buffer_gain 4``
     - 4
     - 84 x buf_4, 25 x buf_2, 1 inv_2
     - +1.950
     - 0
     - 31,184

The gain pass sizes each level for its load at a stage gain of 4, as a clock
tree would be. It put 2,333 buffers on 2,118 nets; the stock repair after it
added 1,116 on 567 nets (the limit alone took 3,659 on 889 nets, in 200 s
against 19 s). Placement repair now runs the gain pass first
(``flow/place_resize_pre.tcl``). No RTL change was made. As the
routed layout showed, the placement figure was misleading (section Cause).

Global route stopped once
-------------------------

With the new netlist, hold repair at global route stopped after 23 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_current\/g_slot\[1\].g_line\[2\].line_clk
    [ERROR GRT-0183] Net clknet_0_u_current\/g_slot\[0\].g_line\[4\].line_clk: heap underflow during 3D maze routing.

Both nets are roots of line clock gates that kept the tree's non-default
rule. ``flow/grt_pre.tcl`` now takes the rule off every net before global
route (261 nets), and the stage passed. The clock nets are therefore routed
at default width and spacing.

Flow figures
------------

::

    stage_timing: 3_6 func setup slow WNS 0.082, hold fast WNS 0.100; shift 4.258
    stage_timing: 4_cts func setup slow WNS 0.192, hold fast WNS 0.078; shift 4.276
    stage_timing: 5_1_grt func setup slow WNS 0.160, hold fast WNS 0.046; shift 4.093
    global route: overflow 0 (Metal2 47.88%, Metal3 48.10%), wire 3,328,740 um
    detailed route: 0 violations
    stage_timing: 6_final func setup slow WNS -0.242 TNS -0.547, hold fast 0.019 (flow's nominal extraction)

The ECO, timed with sign-off's corners of extraction::

    eco: round 0, setup slow -0.706/-3.214, hold slow 0.186/0.000, hold typ 0.116/0.000, hold fast 0.026/0.000, slew 959 cap 0 fanout 42
    eco: round 1: setup slow -0.449/-1.820, hold slow 0.179/0.000, hold typ 0.111/0.000, hold fast 0.051/0.000, slew 173 cap 0 fanout 4, 115 cells added, 178 resized, 330 nets rerouted, 0 DRC markers, 0 antenna nets, 4499 s

Round 2's repair found 99 slew and 4 fan-out misses. The run was stopped
during its detailed route, so the ECO wrote no database.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/disparity_estimator.toml -D variant=base --only
timing,layout`` on ``base/6_final`` (before the ECO), 870 s with ``-j 3``::

    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 959 pins over; worst u_current/_4141_/B 2.613 ns (at most 0.64), u_current/g_slot[0].g_line[3].data_q[19]$_DFF_P_/SCE 2.598 ns (at most 0.64)
        fail slew/func/typ_1p20V_25C: 395 pins over; ...
        fail slew/func/fast_1p32V_m40C: 198 pins over; ...
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.70559 ns (at least 0), u_current/half_q$_DFF_PN0_/Q to u_bank3/current_q[42]$_DFF_P_/D; 13 of 10003 endpoints miss, by 3.214 ns in all
    FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 170.89 ps (at most 150), u_sequencer/pass_q[1]$_DFFE_PN0P_/CLK; 2 of 4777 pins over
    PASS  sdc          23 of 23 items passed
    figures: ... cell_area_um2=6.4242e+05 wire_length_um=2.8208e+06 power_mw=69.496 setup_slack_ns=-0.70559 hold_slack_ns=0.025723 ...

Placement, grid, antenna, power, routing, macros, parasitics, corners, IR
drop (0.188%), constrained and exceptions passed. The function, logic and
deck checks were not run on this layout.

Cause
-----

The run lost on the wires. Global route needed 3,328,740 um against run
08's 2,233,749 (+49%), and the detailed routes came to 2,820,800 um against
1,661,190. The worst path of the routed layout, from the slot select::

     1   0.063   0.335   0.579   3.133 v u_current/slot_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8   0.148   0.206   0.405   3.538 v gain6380/X (sg13g2_buf_4)
     7   0.098   0.327   0.374   3.911 ^ u_current/_2169_/Y (sg13g2_inv_2)
     8   0.127   0.409   0.538   4.450 ^ u_current/gain5813/X (sg13g2_buf_2)
     5   0.273   0.429   0.531   4.981 ^ u_current/gain5766/X (sg13g2_buf_4)
     5   0.885   0.654   0.720   5.701 ^ u_current/wire9003/X (sg13g2_buf_8)
     1   0.022   0.464   1.048   6.749 v u_current/_2563_/Y (sg13g2_nand2_1)
     ...
     1   0.042   0.699   0.660   8.014 ^ u_current/_4209_/Y (sg13g2_o21ai_1)
     1   0.030   0.127   0.395   8.408 ^ wire7359/X (sg13g2_buf_2)   (four repeaters to the bank)

``wire9003`` stands at x = 747 um and drives five multiplexers between
x = 859 and 1,289 um (0.885 pF), and its net starts at ``gain5766`` at
x = 991 um. The gain pass groups a net's loads by their gain and not by
their place, so its trees cross the hub many times, and the long-wire repair
at global route then cuts those nets where it can. At placement the estimate
did not see this. The register clocks also moved apart: the select launches
at 2.554 ns and bank 3 captures at 2.186 ns (run 08: 2.311 and 2.077).

Run 09a: the limit without the gain pass
----------------------------------------

A clone of commit c65a2e9 without the gain pass (the flow of commit 415b775)
ran to global route in its own build folder::

    stage_timing: 4_cts func setup slow WNS 0.164, hold fast WNS 0.080; shift 4.279
    stage_timing: 5_1_grt func setup slow WNS 0.083, hold fast WNS 0.080; shift 4.100
    global route: overflow 0 (Metal2 46.65%, Metal3 41.00%, Metal4 8.06%, Metal5 11.15%), wire 2,257,588 um

The wire is back to run 08's, and the hub-to-bank paths are no longer the
worst class at global route (+0.23 ns from the slot select to
``u_bank3/current_q[41]``, against run 08's +0.154 on the same class). The
worst paths end in the combine's ``first_q`` and the current buffer's slot
copy (+0.083 ns).

Run 09a was carried on through routing and the ECO as run 10 (its own record).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (signed off)
     - run 09, routed, before ECO
     - run 09, ECO round 1
   * - setup, func, slow (ns)
     - +0.1555
     - -0.706 (13 endpoints, TNS -3.214)
     - -0.449 (TNS -1.820)
   * - hold, fast (ns)
     - +0.0245
     - +0.0257
     - +0.051
   * - worst setup class
     - slot select to bank ``current_q``
     - select (``half_q``, ``slot_q``) to bank 3 ``current_q``
     - the same
   * - pins over 0.64 ns, slow / typical / fast
     - 1,720 / 100 / 0 (384 nets at slow)
     - 959 / 395 / 198
     - 173 at slow
   * - clock pin slew at typical (ns)
     - passes (at most 0.150)
     - 0.171 on 2 pins
     - not measured
   * - instances after placement repair
     - 30,251
     - 31,184
     -
   * - cell area (um2)
     - 606,436
     - 642,420
     -
   * - wire (um), detailed route
     - 1,661,190
     - 2,820,800
     -
   * - power (mW)
     - 64.35
     - 69.50
     -
   * - IR drop
     - 0.12%
     - 0.19%
     -
   * - DRC, LVS
     - clean, pass
     - not run
     - not run

Not run or unchecked
--------------------

The ECO did not finish, so there is no final database of run 09. DRC, LVS,
equivalence, gate-level simulation, the views and the project's own checks
were not run on run 09's layout, and no figure was recorded in
``runs/signoff.csv``, which still holds run 08's.
