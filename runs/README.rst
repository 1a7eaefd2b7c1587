Runs
====

One line for each run that decided something. Timing is func mode; setup at
the slow corner, hold at the fast corner unless noted. "flow" figures come
from the flow's own reports, "signoff" from a ``signoff run``. Area is the
standard-cell area placed in the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01 first placement
     - 60706b5
     - global placement
     - -55.06
     - -41,873
     -
     -
     -
     - 392,992 (synthesis)
   * - 02 placement repair
     - 60706b5
     - detailed placement, trial repair
     - -1.65
     - -21
     -
     -
     -
     -
   * - 03 clock tree
     - 23bd8aa
     - ``4_cts``
     - +0.050
     - 0
     - +0.051
     -
     -
     - 923,049 (with macros)
   * - 04 global route
     - 23bd8aa
     - ``5_1_grt``
     - +0.070
     - 0
     - +0.053
     - 0
     -
     - 924,189 (with macros)
   * - 05 first routed layout
     - 906a749
     - ``6_final``, flow report
     - -0.214
     - -0.364
     - -0.024
     - 0
     - 0 (router)
     -
   * - 05 same, signoff
     - 906a749
     - full ``signoff run``
     - -0.671
     - -5.208
     - -0.037 (-0.094 at slow)
     - 0
     - see record
     -

   * - 06 ECO, signoff slack and electrical
     - 5b05483
     - ``eco/6_final``
     - +0.111
     - 0
     - +0.027
     - 0
     - 0 (router)
     -
   * - 07 fitted wire RC
     - 4d9eefe
     - ``6_final``, signoff without DRC and LVS
     - -0.083
     - -0.147
     - +0.0285
     - 0
     - 0 (router)
     - 920,752 (with macros)
   * - 07 same, ECO
     - 4d9eefe (3 rounds)
     - ``eco/6_final``, signoff slack, electrical, routing, clocks; antenna, equiv, gatesim, lvs, ir on a copy
     - +0.0556
     - 0
     - +0.0447
     - 0
     - 0 (signoff drc, main and extra)
     -
   * - 08 chains end on reset flops, ECO
     - c7516a8
     - ``eco/6_final``, full ``signoff run``
     - +0.1555
     - 0
     - +0.0245
     - 0
     - 0 (signoff drc, main and extra)
     - 920,901 (with macros)
   * - 09 transition limit, gain-sized fan-out trees
     - f473d84
     - ``6_final``, signoff timing and layout; ECO stopped in round 2
     - -0.706 (-0.449 after ECO round 1)
     - -3.214
     - +0.0257
     - 0
     - 0 (router)
     - 642,420 (cells)
   * - 09a transition limit without the gain pass
     - 415b775 (clone)
     - ``5_1_grt``, flow
     - +0.083
     - 0
     - +0.080
     - 0
     -
     -
   * - 10 transition limit, stock repair, ECO
     - 415b775 (clone)
     - ``eco/6_final``, ``signoff run`` of every check but DRC
     - +0.2601
     - 0
     - +0.0498
     - 0
     - not run (0 router markers)
     - 623,127 (cells)
   * - 11a clock balance, ``sg13g2_buf_1``
     - cd61aac
     - ``eco/6_final``, ECO's own timing; not clean (a clock net at fan-out 11 of 8)
     - +0.258
     - 0
     - +0.058
     - 0
     -
     -
   * - 11 clock balance by ECO (port buffer, three registers)
     - ad3dac2
     - ``eco/6_final``, ``signoff run`` of every check but DRC
     - +0.2619
     - 0
     - +0.0581 (shift fast +0.0551)
     - 0
     - not run in run 11's record
     - 622,778 (cells)
   * - 12 release 1.0, run 11's flow from empty build folders
     - 6150182
     - full ``make signoff`` of a clean checkout and ``signoff run --release``, SIGNOFF PASS
     - +0.2619
     - 0
     - +0.0581 (shift fast +0.0551)
     - 0
     - 0 markers (main and extra rules)
     - 622,778 (cells)
   * - 13 clock tree balanced and ruled at its stage (no ECO edit)
     - e385a9c
     - ``eco/6_final``, ``signoff run`` of every check but DRC
     - +0.2403
     - 0
     - +0.0598 (shift fast +0.0552)
     - 0
     - not run in run 13's record
     - 621,855 (cells)
   * - 14 release 1.1, run 13's flow from empty build folders
     - 160ea89
     - full ``make signoff`` of a clean checkout and ``signoff run --release``, SIGNOFF PASS
     - +0.2403
     - 0
     - +0.0598 (shift fast +0.0552)
     - 0
     - 0 markers (main and extra rules)
     - 621,855 (cells)
   * - 15 APB settle wait, the bench first on release 1.1's RTL, then on the changed RTL
     - dd402a8, dbea56a
     - ``signoff run`` of the function checks: the ``apb_reset`` run fails, then passes
     -
     -
     -
     -
     -
     -
   * - 16 functional ECO on release 1.1's layout (one gate, three nets)
     - 3e2d5b6
     - ``feco/6_final``, ``signoff run`` of every check but DRC
     - +0.2403
     - 0
     - +0.0598 (shift fast +0.0552)
     - 0 (three nets routed)
     - not run in run 16's record
     - 621,864 (cells)
   * - 17 release 1.2, a clean checkout of the ECO
     - 80cb66e
     - full ``make signoff`` of a clean checkout and ``signoff run --release``, SIGNOFF PASS
     - +0.2403
     - 0
     - +0.0598 (shift fast +0.0552)
     - 0 (four nets routed)
     - 0 markers (main and extra rules)
     - 621,864 (cells)
   * - 18 power of release 1.2's layout, by group, unit, clock gate, SRAM and clock tree
     - 80cb66e (layout), this record's commit (script)
     - ``make power-report`` on run 17's sign-off power table: 64.94 mW
     -
     -
     -
     -
     -
     -
   * - 19 rebuild: clock buffers sized and balanced, ties shared, 72 spare groups
     - e152e98 (flow), 0ecda8f
     - working build, full ``make signoff`` with DRC, SIGNOFF PASS (30 passed), ``--record``
     - +0.3130
     - 0
     - +0.0169
     - 0
     - 0 markers (main and extra rules)
     - 564,817 (cells)
   * - 20 clean clone of 6966f75 (flow of e152e98), then ``signoff run --release`` at 92780fa
     - 6966f75, 92780fa
     - ``make eco`` from an empty build folder, DEF equal to run 19's; ``--release``: SIGNOFF PASS (31 passed, record 22 of 22)
     - +0.3130
     - 0
     - +0.0169
     - 0
     - 0 markers (main rules)
     - 564,817 (cells)
   * - 21 ECO: trunk rule on the net its clock edit splits, hold guard at 0.05 ns, fanout without antenna diodes
     - 74fe2e4 (flow), this record's commit
     - working build: run 19's database to the final stage, ECO of 74fe2e4; ``signoff run`` without DRC (29 passed), ``--record``
     - +0.2266
     - 0
     - +0.0549 (shift: +0.0500)
     - 0
     - not run (release build)
     - 564,763 (cells)
   * - 22 release 1.3: clean checkout of e1b819a, ``make signoff``, then ``signoff run --release``
     - e1b819a
     - ``make signoff`` from an empty build folder (220 min, exit 0), SIGNOFF PASS (31 passed); ``--release``: SIGNOFF PASS (31 passed, record 22 of 22); DEF equal to run 21's
     - +0.2266
     - 0
     - +0.0549 (shift: +0.0500)
     - 0
     - 0 markers (main and extra rules)
     - 564,763 (cells)
   * - 23 rebuild on a new machine: ``make eco views`` of b778538 (release 1.3's flow inputs), ``signoff --only antenna``, ``make antenna-strict``
     - b778538
     - ECO database and views from an empty build folder (63 min); views equal to the committed ones; sign-off's antenna check passes; ``make antenna-strict`` fails as on run 21
     - +0.227 (flow)
     - 0
     - +0.054 (flow)
     - not run
     - not run
     - not run
   * - 24 antenna diodes at the SRAMs: ``make eco views`` of 8a5bcc5 from an empty build folder, ``make signoff`` of c571e1c
     - c571e1c
     - SIGNOFF PASS (30 checks, DRC 0 markers on 862 rules); 1,748 SRAM diodes; ``make antenna-strict`` fails on one input port's gate (203.0), no SRAM gate over
     - +0.2963 (signoff)
     - 0
     - +0.0554 (signoff; +0.0511 in shift)
     - 0
     - 0
     - 574,274 (cells)

Each run has a record beside this table.
