Run 16: functional ECO on release 1.1's layout
==============================================

The change of runs/15 is one gate: ``config_ack_seen``, the AND of the
synchronized configuration acknowledge and the APB settle counter's decode.
It went in as a scripted netlist edit on release 1.1's routed database,
which the frozen flow rebuilds byte for byte (``make eco``), as its own
stage (``make feco-edit``, physical plan, Functional ECO after release
1.1). The ECO stage of the frozen flow then ran unchanged on the result
(``make feco``).

Edit and placement
------------------

The stage found the base's nets as it expected them and logged every edit
(``6_feco_changes.rpt``)::

    net u_apb/config_ack_sync before: u_apb/_1019_/B u_apb/_1454_/A1 {u_apb/u_config_ack_sync/q$_DFF_P_/Q} {u_apb/u_fetch_sync/q$_DFF_P_/SCD}
    net u_apb/_0333_ before: u_apb/_0813_/Y u_apb/_0814_/A
    cell u_apb/eco_config_ack_seen sg13g2_and2_1 added
    fill FILLER_81_71 sg13g2_fill_2 removed at 44160 317520
    fill FILLER_81_73 sg13g2_fill_2 removed at 45120 317520
    fill FILLER_81_75 sg13g2_fill_2 removed at 46080 317520
    cell u_apb/eco_config_ack_seen placed at 44160 317520 MX, 16.07 um from the pins' centre

The scan input that the chain hangs on the acknowledge stays on it.

Route
-----

A first try routed the changed nets with a plain ``detailed_route`` on the
database. Its first pass found 1,685 spacing markers on Metal1 and Metal2 in
wires that it had read back, none of them in sign-off's DRC of release 1.1,
and went on to reroute their nets. It was stopped. The stage now holds every
other routed signal net as special wiring with its exact shapes (34,245
nets, 422,300 shapes), routes only the three changed nets, and gives each
held net its own wire back. Read back from the database, the router crashed
while writing its pin access (``updateDbAccessPoints``) over the 1,152
access points that the base's route had stored. Clearing them first cured
it.

The route then took four passes and 2 s, with 0 markers and 0 antenna
nets. ``make clock-rule`` on that layout failed::

    clknet_0_apb_pclk_regs Metal2 (49.82, 344.72) is 0.280 um from u_apb/config_ack_seen, rule 0.42 um
    FAIL: 1 wire segments of nets on clock_trunk are closer than its spacing to another net

Held as special wiring, the clock nets carry no rule, so the router kept only
the default spacing from them. A second try put the three changed nets on
the ``clock_trunk`` rule themselves. It passed ``make clock-rule``, but
sign-off's routing check found a Metal2 spacing error at the busy NOR
(``u_apb/_1019_``), between the new net on its input pin and the held net on
its output pin beside it::

    fail rules/Metal_Spacing/Metal2: 1 in violations.txt: u_apb/_0527_ and u_apb/config_ack_seen at 48.960 351.725 um

The router had seen nothing there. A held net gets no pin access of its own,
so the router placed the input's access as if the output pin had none. A
third try held the clock wires wider by the rule's extra spacing instead,
with the changed nets on the default rule, and gave the same error at the
same place. Leaving every net of the touched cells free brought back the
read-back markers (25 in the first pass, 2 left after many passes), and it
was stopped.

The stage now routes the busy NOR's output net (``u_apb/_0527_``) again
together with the three changed nets, all four on the ``clock_trunk`` rule.
That route took two passes and 7 s: 136 um of wire on Metal1 to Metal4, 33
vias, 0 markers and 0 antenna nets. On the final layout ``make clock-rule``
finds the 692 clock nets and the four ECO nets on the rule and none of 7,136
segments closer than 0.42 um to another net, and sign-off's routing check
passes.

Extent
------

The ECO stage's extraction found the edited database clean in round 0
(``eco: clean after 0 rounds``), so it made no edit, and laid the fill
again. Sign-off's ``[frozen]`` check against release 1.1's final database
counts 1 cell added, 0 removed, 0 resized, 0 moved and 4 nets rerouted, and
holds the ports, placement, clock tree and pins unchanged. ``make
layout-diff`` holds the final DEF to ``eco/layout_changes.txt``::

    added                 1          0
    net added             1          0
    connected             2          0
    rerouted              6          0
    fill added           11          0
    fill removed         13          0
    supply                0          0
    changes: 34, each covered by the declared list

Each of the three base nets counts twice under rerouted, for its wiring and
for its rule. The fill changes all lie in the gap of row 81 that the gate went into, 44.16
to 56.64 um, where the fill was laid again from the gate's edge. Its ``-bad``
twin moves one cell by a site and fails.

Figures against run 14
----------------------

Run 16 is ``signoff run`` on the working build's ECO layout of commit
3e2d5b6, with
``--record`` and every check but DRC: 30 passed, levels and faults not
applicable. All TNS 0.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (release 1.1)
     - run 16 (ECO)
   * - func setup, slow / typ / fast (ns)
     - +0.2403 / +1.4200 / +1.9280
     - +0.2403 / +1.4200 / +1.9280
   * - func hold, slow / typ / fast (ns)
     - +0.2108 / +0.1189 / +0.0598
     - +0.2108 / +0.1189 / +0.0598
   * - shift setup, slow / typ / fast (ns)
     - +4.2749 / +5.2524 / +5.8107
     - +4.2748 / +5.2523 / +5.8106
   * - shift hold, slow / typ / fast (ns)
     - +0.2109 / +0.1189 / +0.0552
     - +0.2109 / +0.1189 / +0.0552
   * - worst transition, slow (ns)
     - 0.6267
     - 0.6267
   * - placed cells
     - 34,037
     - 34,038
   * - cell area (um2)
     - 621,855
     - 621,864
   * - power (mW)
     - 64.94
     - 64.94
   * - IR drop
     - 0.116% (1.40 mV)
     - 0.116% (1.40 mV)
   * - wire (um)
     - 1,675,084
     - 1,675,140
   * - ``pix_clk`` spread, slow / fast (ns, ``make clock-skew``)
     - 0.257 / 0.139
     - 0.257 / 0.139
   * - nets on the clock rule
     - 692
     - 696 (692 clock nets and the four ECO nets)
   * - cells added / nets rerouted / cells moved
     - 
     - 1 / 4 / 0

The gate lies on paths of the 20 ns APB clock, and no worst path of any mode
or corner moved. The views were rebuilt: the LEF is the same file, and the
Liberty figures moved by at most 1.6 ps (shift, slow corner). The models
stay within 4.6 ps of flat timing (``make views-check``).
