Run 19: clock power, shared ties and spare groups in a full rebuild
===================================================================

Run 18 put a quarter of release 1.2's 64.94 mW in the clock network, and
nearly all of it in tree buffers that were every one ``sg13g2_buf_16``. This
run rebuilds the block from synthesis with release 1.2's change in the RTL,
smaller clock buffers, a balance step of its own, shared tie cells and spare
groups, and keeps the outline, the pins and the limits.

Trials at the tree stage
------------------------

Every trial ran the tree stage of the flow (``clock_tree_synthesis`` and
``flow/cts_post.tcl`` with its repair) on release 1.2's placed database
(``3_place.odb`` of run 17's build). Power is OpenSTA's at the typical corner
with run 17's workload activity and placement parasitics, so the figures are
estimates and only their differences count. Spread is the pix_clk register
spread at the slow corner, as the stage reports it.

.. list-table::
   :header-rows: 1

   * - tree builder settings, then sizing
     - clock network (mW)
     - block (mW)
     - spread (ns)
     - latency, slow (ns)
   * - release 1.2 (no buffer list, so ``sg13g2_buf_16`` everywhere)
     - 16.46
     - 64.94
     - 0.279
     - 1.92 to 2.20
   * - buffer list ``buf_4 buf_8``, root ``buf_16``
     - 14.15
     - 62.58
     - 0.508
     - 2.09 to 2.60
   * - buffer list ``buf_8``, root ``buf_16``, sink ``buf_4``
     - 13.78
     - 62.26
     - 0.471
     - 2.20 to 2.67
   * - buffer list ``buf_4 buf_8``, root ``buf_8``, sink ``buf_4``
     - 10.02
     - 58.37
     - 0.561
     - 2.11 to 2.67
   * - the same with ``-tree_buf buf_4``
     - 9.27
     - 57.72
     - 0.766
     - 2.60 to 3.37
   * - ``buf_8`` everywhere (with or without ``-balance_levels``)
     - 10.33
     - 58.61
     - 0.576
     - 2.02 to 2.60
   * - release 1.2's tree, every buffer sized down from ``buf_2``
     - 6.17
     - 54.48
     - 1.046
     - 2.92 to 3.96
   * - release 1.2's tree, sized down from ``buf_4``, then balanced
     - 7.21, and about 0.9 in balance buffers
     - 56.52
     - 0.239
     - 3.13 to 3.37
   * - release 1.2's tree, last level from ``buf_4`` and the rest from ``buf_8``, then balanced
     - 8.52, and about 0.2 in balance buffers
     - 57.13
     - 0.239
     - 2.23 to 2.47

The tree builder drives the last level of every H-tree and its own delay
buffers with its root buffer, whatever list it gets, and the list alone
never brought the spread near release 1.2's. Its own level balancing
(``-balance_levels``) changed nothing. Sizing every buffer from the smallest
cut the most power, but moved the gated trees apart by up to 1 ns and took
the latency to 3.4 ns, where the 5% derate on the unshared part of the tree
costs setup. The last row is the plan's rule (Clock power): the last level
from ``sg13g2_buf_4``, the levels above from ``sg13g2_buf_8``, each stepped up
while its output transition at the slow corner is over 0.13 ns, and then
``sg13g2_buf_2`` delay buffers at the roots of early register groups until
every group is within 0.24 ns of the latest register.

What the rebuild found on the way
---------------------------------

Each of these stopped or failed a stage of the rebuild, and the fix went into
the flow before the run of record:

- The placement stage stopped in ``tie_share.tcl``: the platform's tie
  settings are erased after the floorplan stage. ``config.mk`` carries them
  on as ``TIE_HIGH_CELL_AND_PORT`` and ``TIE_LOW_CELL_AND_PORT``.
- The first tree stage ended with a spread of 0.449 ns. The SRAM taps hang on
  tree nodes that sizing had made small (one leaf buffer drove 0.16 pF with
  0.26 ns of transition), and balance rounds that measured the latest register
  anew each round pushed it later each time. The buffers that the taps load
  now step up after the taps, the balance runs again, and every round aims at
  the first round's latest register: 0.283 ns.
- The tree builder hung 16 last-level buffers on the root of
  ``u_current/input_clk``, and global route's report showed the fanout limit
  broken there. The stage now cuts such loads into runs of at most 8.
- Global route read func setup at +0.104 ns and hold at +0.070. The ECO's
  extraction of that layout read +0.180 ns at the slow corner, one path
  (``u_current`` to ``u_bank2/current_q[29]``) 0.10 ns below the next. The
  ECO now repairs until setup at the slow corner is at least 0.22 ns
  (``ECO_SETUP_TARGET``), 0.02 ns above the release's bar.
- Sign-off's netlist reading stopped on that layout (Yosys: "Failed to detect
  width for identifier \\tie_low_654"). Each shared tie and its net had the
  same name, and instances and nets share one name space in Verilog. The
  nets are now named ``tie_high_N_net`` and ``tie_low_N_net``. With the names
  changed by hand in a copy of that layout, every sign-off check but DRC ran:
  all passed except electrical (4 pins at 0.697 ns against 0.64, which the ECO
  repairs), and power read 57.49 mW.
- The longest leaf nets of that layout were still 946 and 908 um
  (``u_sequencer/block_clk``): six registers close together, with their last
  buffer far away. The split counted only the registers' span, and now counts
  the driver too.

The run of record
-----------------

The working build ran the flow of commit e152e98 from synthesis (the
placement stage after its tie fix, the rest from the tree stage on) in 1 hour
40 minutes on 8 threads, then ``make views``, ``make views-commit`` and ``make
signoff SIGNOFF_ARGS=--record``.

Placement put in 72 spare groups (792 cells, 12,019 um2) and shared the ties::

    spare_cells: 72 groups, 792 cells, 12018.6 um2
    tie_share: 4683 ties before, 943 after (4 on ports), 6479 pins, worst fanout 8, worst distance 61.2 um

The tree stage split seven long ``u_sequencer`` leaf nets (433 to 1,240 um
of driver and registers) and one root with 16 loads, sized 1,585 tree
buffers (908 ``sg13g2_buf_4``, 668 ``sg13g2_buf_8``, 9 ``sg13g2_buf_16``)
and put 191 delay buffers at group roots, 114 before the SRAM taps and 77
after::

    clock_balance: cts pix_clk 4357 registers, slow 2.272 to 2.555 spread 0.283, fast 0.984 to 1.130 spread 0.146 ns
    clock_balance: grt pix_clk 4357 registers, slow 2.354 to 2.653 spread 0.300, fast 1.037 to 1.206 spread 0.169 ns

Flow timing, func mode, setup at slow and hold at fast (ns):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (run 17)
     - run 19
   * - placement (ideal clocks)
     - +0.035 / +0.100
     - -0.039 / +0.104
   * - clock tree
     - +0.138 / +0.080
     - +0.202 / +0.076
   * - global route (overflow 0 in both)
     - +0.136 / +0.080
     - +0.131 / +0.069

The ECO's extraction read +0.111 ns of setup at the slow corner, on one path
from ``u_current/slot_q`` (its group delayed by two balance buffers) through
an eight-deep fanout tree to ``u_bank2/current_q[29]``, 0.09 ns below the
next. Three rounds followed::

    eco: round 0, setup slow 0.111/0.000, hold slow 0.098/0.000, hold typ 0.051/0.000, hold fast 0.021/0.000, slew 4 cap 0 fanout 0
    eco: round 1: setup slow 0.214/0.000, ..., hold fast 0.021/0.000, slew 2 cap 0 fanout 1, 11 cells added, 21 resized, 21 nets rerouted, 0 DRC markers, 0 antenna nets, 1957 s
    eco: round 2: setup slow 0.313/0.000, ..., hold fast 0.021/0.000, slew 0 cap 0 fanout 1, 2 cells added, 4 resized, 4 nets rerouted, 0 DRC markers, 0 antenna nets, 500 s
    eco: round 3: setup slow 0.313/0.000, ..., hold fast 0.017/0.000, slew 0 cap 0 fanout 1, 0 cells added, 0 resized, 0 nets rerouted, 0 DRC markers, 0 antenna nets, 339 s

The remaining fanout violation is ``clkbuf_3_4_1_pix_clk_regs``, whose 11
loads are 7 balance buffers and 4 antenna diodes; sign-off leaves the diodes
aside and passes it, the ECO counts them. At round 0 the register spread was
0.302 ns, over the ECO's 0.30 ns guard, and the ECO gave six ``u_sequencer``
registers a ``sg13g2_buf_4`` each on their clock pins. That is the one clock
net above the leaves that is off the trunk rule, and ``make clock-rule``
fails on it (``signoff/pending``).

``make signoff SIGNOFF_ARGS=--record`` on that layout: SIGNOFF PASS, 30
checks passed (frozen, levels and faults not applicable; record wrote 20
figures to ``runs/signoff.csv``), DRC on the kit's main and extra rules 0
markers in 6,383 s, the power goal met. Against release 1.2 (runs/17, the
same checks of its clean build):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 17)
     - run 19
   * - power at the workload (mW)
     - 64.94
     - 57.49
   * - macros / sequential / clock network / combinational (mW)
     - 21.54 / 16.68 / 16.54 / 10.18
     - 21.54 / 16.60 / 9.13 / 10.23
   * - internal / switching / leakage (mW)
     - 51.29 / 13.64 / 0.010
     - 44.87 / 12.62 / 0.008
   * - func setup slow / typ / fast (ns)
     - +0.2403 / +1.4200 / +1.9280
     - +0.3130 / +1.3438 / +1.8898
   * - func hold slow / typ / fast (ns)
     - +0.2108 / +0.1189 / +0.0598
     - +0.0862 / +0.0489 / +0.0169
   * - shift setup slow / hold fast (ns)
     - +4.2748 / +0.0552
     - +4.4685 / +0.0169
   * - placed cells
     - 34,038
     - 31,355 (943 ties, 792 spare cells)
   * - cell area (um2)
     - 621,864
     - 564,817 (6,844 ties, 12,019 spares)
   * - tie cells
     - 4,611
     - 943
   * - wire (um) / vias
     - 1,675,140 / 220,162
     - 1,648,788 / 222,785
   * - IR drop
     - 0.116% (1.40 mV)
     - 0.147% (1.76 mV)
   * - pix_clk latency (sign-off's mean, slow)
     - 2.018 ns
     - 2.301 ns
   * - clock skew / port skew (sign-off, ns)
     - 0.265 / 0.095
     - 0.284 / 0.095
   * - worst register clock pin transition (typical)
     - 121.5 ps
     - 80.5 ps
   * - pix_clk register spread slow / fast (make clock-skew)
     - 0.257 / 0.139
     - 0.283 / 0.142
   * - u_current line net box cover (make cell-density)
     - 90.3%
     - 78.7%
   * - longest leaf clock net
     - 1,178 um
     - 421 um
   * - clock nets on the trunk rule
     - 692 (and the ECO's 4)
     - 869 of 870
   * - workload energy (nJ)
     - 23,333
     - 20,657

Each change against the report line that was its reason (runs/18), its
estimate and its measured saving, power in mW:

.. list-table::
   :header-rows: 1

   * - change
     - reason (runs/18)
     - estimate
     - measured
   * - clock tree buffers sized by load and transition, groups balanced
     - tree buffers and inverters, 1,797 cells, 14.39 mW, every one
       ``sg13g2_buf_16``
     - 7.9 less in the clock network (trial at the tree stage, last row of
       the first table)
     - clock network 16.54 to 9.13, 7.41 less; of the 9.13, 0.75 are the 191
       balance buffers
   * - CTS delay buffers at the trunk size
     - CTS delay buffers, 61 cells, 1.65 mW
     - up to 1.1
     - 1.65 to 1.18, 0.47 less (64 buffers, sized with the trunk)
   * - ties shared
     - 4,611 ties, 33,465 um2, no power
     - area only
     - 3,668 fewer cells, 26,621 um2 less; no power change
   * - spare groups
     - none (the plan's spare cells)
     - 0.16 uW of leakage
     - 0.16 uW (typical Liberty); 792 cells, 12,019 um2

The hold margin is what this rebuild gave back: +0.0169 ns at the fast corner
against +0.0552. The worst hold path runs into an SRAM data input
(``u_bank3/u_sram/u_macro/A_DIN[62]`` in the ECO's measurement), which the
early SRAM clock makes the tightest. The ECO's hold repair aimed at 0.05 ns
in each round and read 0.056 on its estimates, but the routed and extracted
path came back at 0.017 each time. Setup gained 0.07 ns.
Nothing else was unmet, except ``make clock-rule`` and the ECO's clock edit
above.
