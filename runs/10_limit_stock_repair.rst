Run 10: transition limit with the stock repair
==============================================

This is run 09a of the previous record carried on through routing and the
ECO. It ran in a clone of commit c65a2e9 with the gain pass taken out of
``flow/backend.mk``, in a build folder of its own, on 8 threads. Its flow
settings are those of commit 415b775, which removes the same line and the
then unused hook. The layout was then copied into this checkout's
``build/flow`` for the views and the checks. RTL unchanged since freeze
(23bd8aa).

Flow figures
------------

::

    stage_timing: 3_6 func setup slow WNS 0.035, hold fast WNS 0.100; shift 4.303
    stage_timing: 4_cts func setup slow WNS 0.164, hold fast WNS 0.080; shift 4.279
    stage_timing: 5_1_grt func setup slow WNS 0.083, hold fast WNS 0.080; shift 4.100
    global route: overflow 0 (Metal2 46.65%, Metal3 41.00%), wire 2,257,588 um
    detailed route: 0 violations
    stage_timing: 6_final func setup slow WNS 0.452, hold fast WNS -0.007; shift 4.433

The ECO, timed with sign-off's corners of extraction::

    eco: round 0, setup slow 0.184/0.000, hold slow 0.096/0.000, hold typ 0.024/0.000, hold fast -0.008/-0.008, slew 7 cap 0 fanout 0
    eco: round 1: setup slow 0.262/0.000, hold slow 0.149/0.000, hold typ 0.080/0.000, hold fast 0.040/0.000, slew 0 cap 0 fanout 1, 21 cells added, 18 resized, 46 nets rerouted, 0 DRC markers, 0 antenna nets, 1960 s
    eco: round 2: setup slow 0.260/0.000, hold slow 0.149/0.000, hold typ 0.080/0.000, hold fast 0.050/0.000, slew 0 cap 0 fanout 0, 9 cells added, 11 resized, 18 nets rerouted, 0 DRC markers, 0 antenna nets, 1033 s
    eco: clean after 2 rounds, 2993 s

Round 1's hold cells put one net over the fan-out limit of 8, and round 2
split it, as in run 08.

Placement repair without the gain pass built the slot select's tree from 1x
buffers again (twelve levels at placement, run 09's record). The slot
select to the banks' ``current_q`` is still the worst setup class, but it
now meets the transition limit with +0.260 ns against run 08's +0.155,
because the hub's gates no longer drive the long wires to the banks
themselves (run 08's worst path had a 1x gate at 1.09 ns there). So the
physical fix held run 08's margin under the limit, and the RTL stays as
frozen; no select register was added for each bank.

Sign-off
--------

``signoff run signoff/disparity_estimator.toml --only`` every check but
``drc``, with ``--record`` (``build/signoff_run10``, 13 minutes with
``-j 8``)::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    ...
    SIGNOFF PARTIAL disparity_estimator (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

The record check is not applicable because this run wrote its figures to
``runs/signoff.csv``. DRC was not run on this layout: with the extra rules
it takes about 2.5 hours, which did not fit before this record was written.
The layout is therefore not signed off.

Worst slack by mode and corner, from ``timing/MODE/CORNER/sta.tsv`` (TNS 0
everywhere)::

    func  slow  setup +0.2601  u_current/slot_q -> u_bank3/current_q[34]
    func  slow  hold  +0.1494  u_bank2/address_q[1] -> u_bank2/u_sram A_ADDR[1]
    func  typ   setup +1.4461  record_ready -> u_decision/u_record_gate GATE
    func  typ   hold  +0.0800  u_bank2/address_q[1] -> u_bank2/u_sram A_ADDR[1]
    func  fast  setup +1.9424  record_ready -> u_decision/u_record_gate GATE
    func  fast  hold  +0.0498  u_bank3/difference_valid_q -> u_bank3/g_lane[2].sum_q[5] SCD
    shift slow  setup +4.3586, hold +0.1495
    shift typ   setup +5.2993, hold +0.0801
    shift fast  setup +5.8377, hold +0.0462 (scan_in[1] -> u_bank2/write_data_q[1] SCD)

Project checks on this layout
-----------------------------

``make final-scripts`` on the netlist written from ``eco/6_final.odb``:
loop 7 cycles (row turns 7), scan shift of 8 chains (416 + 7 x 622
flip-flops) passed, four-state reset with no unknown sample passed,
utilization 45.87% as defined (53.03% with every cell but fill). The clock
skew check failed::

    pix_clk   slow          4357   2.025   2.270   2.401   0.376
    failed: pix_clk register skew 0.376 ns at slow (limit 0.35 ns)

The SRAM clock pins stand 0.443 to 0.586 ns ahead of their registers at
slow, inside the window. The tree lost its non-default rules at global
route (run 09), which is the likely cause of the wider spread; sign-off's
own clocks check passes.

``make views-check`` failed on the model against flat timing, by the same
amount on every ``pix_clk`` port, setup one way and hold the other::

    slow: worst difference +0.0947 ns at record_valid hold (model against flat, tolerance 0.035 ns)
    typ: worst difference +0.0796 ns at temporal_valid setup (model against flat, tolerance 0.035 ns)
    fast: worst difference -0.0601 ns at ref_valid hold (model against flat, tolerance 0.035 ns)

On run 08 the offset was 28 ps. The model drives the clock port net with
an ideal ramp and flat timing drives it through the boundary buffer, so the
offset follows that net's load, which changed with the tree. The
``apb_pclk`` ports agree within 5 ps. The LEF, the port lists, the standalone
SDCs (within 0.1 ps of the project's) and the Liberty reads passed. Both
misses stand in ``signoff/pending``. ``make density`` passed (no fill, 8 of 9
layers outside the kit's global rules, as on run 08).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (signed off)
     - run 09 (routed, before ECO)
     - run 10
   * - setup, func, slow / typ / fast (ns)
     - +0.1555 / +1.386 / +1.901
     - -0.706 / - / -
     - +0.2601 / +1.4461 / +1.9424
   * - hold, func, slow / typ / fast (ns)
     - +0.1083 / +0.0626 / +0.0245
     - - / - / +0.0257
     - +0.1494 / +0.0800 / +0.0498
   * - setup / hold, shift, slow (ns)
     - +4.060 / +0.1082
     - +4.193 (flow) / -
     - +4.3586 / +0.1495
   * - worst setup class
     - slot select to bank ``current_q``
     - select to bank 3 ``current_q``
     - slot select to bank ``current_q``
   * - pins over 0.64 ns, slow / typical / fast
     - 1,720 / 100 / 0
     - 959 / 395 / 198
     - 0 / 0 / 0
   * - placed cells (sign-off count)
     - 32,869
     -
     - 34,111
   * - cell area (um2)
     - 606,436
     - 642,420
     - 623,127
   * - wire (um)
     - 1,661,190
     - 2,820,800
     - 1,670,300
   * - power (mW)
     - 64.35
     - 69.50
     - 65.15
   * - IR drop
     - 0.12%
     - 0.19%
     - 0.12% (1.40 mV)
   * - pix_clk register spread, slow (ns)
     - 0.338
     -
     - 0.376 (over 0.35)
   * - DRC
     - 0 markers
     - not run
     - not run
   * - LVS
     - pass
     - not run
     - pass

Not run or unchecked
--------------------

DRC was not run on run 10, so it is not signed off. ``signoff run
--release`` and a clean-checkout ``make signoff`` were not run. A
``make eco`` at this commit rebuilds from placement repair onward, since
the stage stamps hash the flow files and the clone's ``flow/flow.mk`` still
listed the removed hook; with the same settings and 8 threads it should
give this layout, which was not checked.
