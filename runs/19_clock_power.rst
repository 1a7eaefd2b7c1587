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
