Run 21: the ECO keeps the trunk rule on the net that its clock edit splits, and a hold guard
===========================================================================================

Run 19 signed off with one project check failing (``make clock-rule``), and
with +0.0169 ns of hold at the fast corner. Both came from the timing ECO,
the last stage of the flow, so this run changes that stage only (commit
74fe2e4, physical plan, Timing ECO) and reuses run 19's database up to the
final stage in the working build. Every stage before the ECO is up to date
by content.

Causes in run 19
----------------

* Clock rule. At its first extraction the ECO read a pix_clk register spread
  of 0.302 ns, over its 0.30 ns guard, and gave the six early registers a
  ``sg13g2_buf_4`` each. All six hung on one leaf,
  ``clknet_2_0__leaf_u_sequencer/dependent_clk``, which then drove clock
  buffers only: a trunk net by the plan's rule, without ``clock_trunk``.
* Hold. The worst endpoint was ``u_bank3``'s SRAM data input
  ``A_DIN[62]``, +0.0169 ns at the fast corner, after three rounds that each
  ran ``repair_timing -hold -hold_margin 0.05``. The repair's log shows the
  endpoint at the extracted +0.021 ns on its first iteration and at +0.056 ns
  once it had re-estimated a changed net nearby, so it inserted nothing::

      0 |  0 | 0 | 0 | +0.0% | 0.021 | 0.000 | u_bank3/u_sram/u_macro/A_DIN[62]
  final |  0 | 0 | 0 | +0.0% | 0.056 | 0.000 | u_loader/beat_data_q[9]$_DFF_P_/D

  On run 19's final extraction, this pin was the only data pin under
  0.05 ns at any corner in the func mode (the next was +0.057 ns). It had
  6.067 ns of setup at the slow corner.
* Fanout. The ECO counted the timer's fanout violations, and the timer
  counts antenna diodes as loads. ``clkbuf_3_4_1_pix_clk_regs`` drove 7
  registers and 4 diodes (11 against 8), which sign-off does not count. The
  ECO therefore ran a third round that changed nothing (339 s).

Changes (commit 74fe2e4)
------------------------

* ``flow/eco_balance.tcl``: after the clock edit, each net that drove an
  early register and now drives clock buffers and gates only, antenna
  diodes aside, takes ``clock_trunk``. The net is rerouted in the same
  round, since its pins changed.
* ``flow/eco_balance.tcl``, ``flow/eco.tcl``: each data pin under
  ``ECO_HOLD_TARGET`` (0.05 ns) of hold at any corner on the extracted
  timing, with at least ``ECO_HOLD_SETUP_ROOM`` (1.0 ns) of setup at the slow
  corner, gets an ``sg13g2_dlygate4sd3_1`` beside its driver, driving that
  pin alone. This is done ahead of the round's repairs, and rounds go on
  while any pin is short.
* ``flow/eco_setup.tcl``: each pin that the timer reports over its fanout
  limit is counted again without antenna diodes.
* ``scripts/clock_rule.py``: an antenna diode on a clock net is no sink, so
  a trunk net carrying one still counts as a trunk. Before, run 21's
  ``clknet_3_6_1_pix_clk_regs`` with ``ANTENNA_46`` counted as a leaf on the
  rule. The check passed either way; ``make clock-rule-bad`` still fails.

The procedures were first run in a scratch session on run 19's final
database and extraction. The hold guard found the one pin, the clock edit
ruled the net, and the fanout recount read 7 loads on
``clkbuf_3_4_1_pix_clk_regs``.

The run
-------

``make eco`` in the working build, 8 threads, 06:47 to 07:18 UTC (31
minutes, ECO 1,411 s). One round, then clean::

    eco: round 0, setup slow 0.111/0.000, hold slow 0.098/0.000, hold typ 0.051/0.000, hold fast 0.021/0.000, slew 4 cap 0 fanout 0
    eco: pix_clk registers from 2.177 to 2.479 ns (slow), spread 0.302, 6 before 2.179
    eco: 1 data pins under 0.05 ns of hold with room for a delay cell
    eco: clknet_2_0__leaf_u_sequencer\/dependent_clk now drives 6 clock buffers and no register, so it takes clock_trunk
    eco: sg13g2_dlygate4sd3_1 on u_bank3/u_sram/u_macro/A_DIN[62], hold 0.0212 ns, setup 6.057 ns (slow)
    eco: pix_clk registers from 2.195 to 2.479 ns (slow), spread 0.284, 0 before 2.179
    eco: round 1: setup slow 0.227/0.000, hold slow 0.183/0.000, hold typ 0.109/0.000, hold fast 0.054/0.000, slew 0 cap 0 fanout 0, 12 cells added, 21 resized, 23 nets rerouted, 0 DRC markers, 0 antenna nets, 1399 s
    eco: clean after 1 rounds, 1411 s

Added: 6 clock balance buffers (as in run 19), 1 hold delay cell, 5
``sg13g2_buf_2`` repair buffers; 21 cells resized (6_eco_changes.rpt).
Run 19's ECO ran three rounds in 2,808 s.

Sign-off without DRC
--------------------

``signoff run`` with every check but DRC, ``--record`` (runs/signoff.csv
renewed), on the views rebuilt from this layout::

    SIGNOFF PARTIAL disparity_estimator (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 16/17)
     - run 19
     - run 21
   * - func setup slow / typ / fast (ns)
     - +0.2403 / +1.4200 / +1.9280
     - +0.3130 / +1.3438 / +1.8898
     - +0.2266 / +1.3422 / +1.8887
   * - func hold slow / typ / fast (ns)
     - +0.2108 / +0.1189 / +0.0598
     - +0.0862 / +0.0489 / +0.0169
     - +0.1826 / +0.1092 / +0.0549
   * - shift setup slow; shift hold fast (ns)
     - +4.2748; +0.0552
     - +4.4685; +0.0169
     - +4.4652; +0.0500
   * - power (mW)
     - 64.94
     - 57.49
     - 57.49
   * - placed cells / cell area (um2)
     - 34,038 / 621,864
     - 31,355 / 564,817
     - 31,346 / 564,763
   * - wire (um)
     - 1,675,140
     - 1,648,788
     - 1,648,886
   * - IR drop
     - 0.116%
     - 0.147%
     - 0.147% (1.76 mV)
   * - pix_clk spread slow / fast (make clock-skew, ns)
     - 0.257 / 0.139
     - 0.283 / 0.142
     - 0.285 / 0.142
   * - SRAM clock lead at slow (ns)
     -
     - 0.438 to 0.637
     - 0.443 to 0.639
   * - trunk nets on clock_trunk (make clock-rule)
     - 696 of 696
     - 869 of 870 (fail)
     - 870 of 870, 0 of 7,418 segments closer than 0.42 um

The worst hold is now in shift mode, ``scan_in[2]`` to a ``u_bank2`` scan
input at +0.0500 ns (fast corner). The ECO times the func mode only. In func
mode, the worst is the input ``ref_data[9]`` to ``u_loader``, at +0.0549 ns.

Project checks on the final layout (``make final-scripts``): loop 7 cycles,
8 chains with shift simulated (4,770 flip-flops), four-state reset clean,
utilization 45.91%, clock skew within 0.35 ns and the SRAM lead within 0.3 to
0.7 ns, clock rule, ties and spares (943 ties, 72 groups, 0 breaches), and
the ``u_current`` line-net box at 78.7%, each passed, and each ``-bad`` twin
failed. ``make views-check`` passed (models within 5.1 ps of flat timing,
antenna figures of 288 pins equal to the database's), ``make
boundary-compare`` passed and its ``-bad`` twin failed, and ``make
power-report`` split the 57.49 mW as in run 19: macros 21.54, sequential
16.60, clock network 9.13, combinational 10.22.

Views: the LEF is unchanged from run 19's. The Liberty models moved by at
most 37 ps at the slow corner (setup of ``ref_data[55]``) and 19 ps at the
fast corner (``scan_out[3]``'s output delay), against run 19's.

Not run on this layout: DRC. The release build runs it, in full with the
kit's extra rules, from a clean checkout of the release commit.

A tighter balance target at the tree stage (trial, not adopted)
---------------------------------------------------------------

The ECO's clock edit comes from the tree stage's balance, whose 0.24 ns
target left a spread of 0.283 ns after the tree, 0.300 ns at global route
and 0.302 ns at the ECO's first extraction. A scratch clone of e1b819a reran
the tree stage and global route on run 19's placement, with
``CLOCK_BALANCE_SPREAD`` at 0.20 ns (6 threads, 11 minutes). The
stage-end reports (``clock_balance: cts`` and ``grt``) read:

.. list-table::
   :header-rows: 1

   * - balance target
     - delay buffers
     - spread after the tree, slow / fast (ns)
     - spread at global route, slow / fast (ns)
     - trunk nets on the rule
   * - 0.24 ns (run 19)
     - 191
     - 0.283 / 0.146
     - 0.300 / 0.169
     - 869
   * - 0.20 ns (trial)
     - 173
     - 0.331 / 0.136
     - 0.323 / 0.140
     - 851

A tighter target alone is not the fix. The trial's balance passes ended
with no group left to delay (latest register 2.492 ns at the slow corner),
yet the stage's report read the earliest register at 2.163 ns, 0.33 ns
before the latest. The registers' clock arrivals on both tree-stage
databases (slow corner, placement parasitics, late rising arrival, grouped
by the clock gate that each register's tree traces back to) show why:

.. list-table::
   :header-rows: 1

   * - group (clock gate)
     - registers
     - run 19, earliest to latest (ns)
     - trial, earliest to latest (ns)
   * - ``u_sequencer/u_block_gate``
     - 48
     - 2.386 to 2.683
     - 2.271 to 2.568
   * - ``u_sequencer/u_walk_gate``
     - 36
     - 2.433 to 2.683
     - 2.330 to 2.581
   * - ``u_sequencer/u_dependent_gate``
     - 22
     - 2.399 to 2.619
     - 2.399 to 2.619
   * - every register clock pin outside ``u_apb``, spares and SRAMs aside
     - 4,136
     - 2.386 to 2.683
     - 2.271 to 2.619

The earliest registers of the clock belong to the ``u_sequencer`` groups,
and each of those groups spans 0.22 to 0.30 ns by itself. Their long leaves
were split at the tree stage, so some of their registers sit one
``sg13g2_buf_4`` deeper than the rest. The balance delays a whole group at
its gate, and only while the group's own latest register stays no later
than the clock's. A group whose own spread is near the target can therefore
not be balanced by it, whatever the target. In the trial the block group
was left one step (0.115 ns) earlier than in run 19. The fix for the next
build is to balance inside such a group, at its leaf buffers, and not to
tighten the target.

Antenna ratios under a strict reading of the kit's deck (``make antenna-strict``)
----------------------------------------------------------------------------------

Sign-off's closing notes say that the kit's antenna deck counts a gate as
protected once its net reaches a diffusion, even where only a higher metal
joins them, and give three edits of the deck that drop this. ``make
antenna-strict`` (new, ``scripts/antenna_strict.py``) applies them to a
run-time copy of the kit's deck in the build folder, runs it on the final
GDS, names the placed instance that holds each marked gate, and holds every
gate to the kit's ratio of 200. Its ``-bad`` twin gives it a copy of the
deck in which the first edit's text is changed, and the check refuses it
(each edit must match once). On run 21's GDS (886 s, one thread) it fails::

    marked gates: 8 (36 markers), limit 200
              gate at (um)    ratio  rules  instance
    ( 2223.500,   84.690)    227.7      5  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 2223.500,   86.502)    227.7      5  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 2212.280,  281.080)    215.5      5  u_store/u_temporal2/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 2212.280,  279.267)    215.5      5  u_store/u_temporal2/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 2114.240,  124.550)    205.8      4  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 2114.240,  122.738)    205.8      4  u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)
    ( 1077.325,  106.855)    203.8      4  hold9059 (sg13g2_dlygate4sd3_1)
    ( 1077.325,  108.820)    203.8      4  hold9059 (sg13g2_dlygate4sd3_1)
    FAIL: 8 gates over the ratio of 200, worst 227.7 in u_store/u_above/u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist)

The gates come in pairs (two fingers of one input), so four inputs are over
the ratio: three inputs of two record-store SRAMs, and the hold buffer on the
``cur_data[4]`` input port's net. For the SRAM inputs, the nets were not
identified (the gates lie inside the SRAM layout, 6 to 45 um from its pin
edge). The hold buffer's net is driven from outside the block, so its
diffusion is the chip's; the LEF gives the chip that pin's gate area.
OpenROAD's ``check_antennas``, which is both the flow's antenna check and
sign-off's, passes all four. The kit's antenna deck without the edits, run
on the same GDS outside the project's targets (about 15 minutes), marks only
the hold buffer on ``cur_data[4]``'s net, at the same 203.8: inside the
block that net has no diffusion at all, and the block's wire alone takes the
gate over the ratio. The chip's driver is joined to it only through the
chip's metal, and the LEF's antenna data carries no metal area (listed in
the README), so the chip's tools will not see this ratio either. The closing
notes let a ratio of up to 220 stand; the worst, 227.7, is over that too. This is a listed miss. The fix
for the next build is antenna repair with a ratio margin on the nets into the
SRAMs (``repair_antennas -ratio_margin``) in the route stage and the ECO.
