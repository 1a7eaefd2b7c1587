Run 24: antenna diodes at the SRAMs
===================================

Read strictly, the kit's antenna deck protects a gate with a driver or diode
only from the metal layer at which that diffusion is joined. On run 21 it put
three record-store SRAM inputs over the ratio of 200 (227.7, 215.5, 205.8),
and a measurement of the same layout on its GDS, with the macros' own metal
and gates, puts ``u_store/u_above/u_macro/A_ADDR[5]`` (net
``u_store/above_address_q[5]``) at 229 on Metal3. OpenROAD's
``check_antennas`` reads only the gate areas in the SRAM abstracts, so the
flow's antenna repair and sign-off's antenna check passed them all.

Changes (commits 8a5bcc5, c571e1c, addde96)
--------------------------------------------

* ``flow/sram_diodes.tcl``: each SRAM input, tied or not, gets an
  ``sg13g2_antennanp`` of its own in front of its pin, just outside the 40 um
  halo. Each gate that an SRAM output drives gets one beside it. Which pins
  still need a diode is decided by a maximum matching of pins to diodes on
  each net, within 40 um beyond the halo (physical plan, Antenna diodes).
* ``flow/grt_post.tcl``: the diodes go in after the repairs at global route
  and ahead of ``repair_antennas``, then detailed placement, supply
  connection and incremental global route. A pin left without a diode stops
  the flow. ``make flow-diodes-broken`` removes one diode from the
  global-route database and sees the report fail.
* ``flow/eco.tcl``: each round gives a diode to any gate that its repairs put
  on an SRAM output, before legalizing, and the ECO reports every pin's
  diode at the end.
* ``scripts/tie_spare_check.py``: an antenna diode on a tie net is no load,
  as sign-off counts fanout. Its ``-bad`` twin gains a copy of the DEF in
  which every diode is a buffer, and the check fails on it (119 breaches).
* ``views/``: rebuilt from this layout.

The run
-------

``make eco views`` of 8a5bcc5 from an empty build folder on 8 threads.
Synthesis through the clock tree took 9 minutes (04:14 to 04:23 UTC), and
global route through the views 81 minutes (04:42 to 06:03). Two earlier
starts of global route stopped at the diode report while the reach was being
set. At 30 um, and at 40 um with a nearest-first choice of diodes, it left 41
and 10 tied pins at the window SRAMs without a diode of their own. The
maximum matching left none. Global route placed 1,748 diodes::

    sram_diodes: 1748 diodes added, 0 pins kept theirs
    sram_diodes: 1456 SRAM inputs with a diode within 39.2 um of the halo, 292 gates on SRAM outputs within 21.2 um, 0 pins without

Global route read +0.131 ns of setup at the slow corner and +0.069 ns of hold
at the fast corner, as on run 19, with no overflow. The routed layout read
less at the ECO's first extraction than run 21's (+0.003 ns against
+0.111), and the ECO took two rounds::

    eco: round 0, setup slow 0.003/0.000, hold slow 0.128/0.000, hold typ 0.070/0.000, hold fast 0.029/0.000, slew 6 cap 0 fanout 0
    eco: round 1: setup slow 0.173/0.000, hold slow 0.214/0.000, hold typ 0.105/0.000, hold fast 0.054/0.000, slew 0 cap 0 fanout 0, 9 cells added, 17 resized, 20 nets rerouted, 0 DRC markers, 0 antenna nets, 1820 s
    eco: round 2: setup slow 0.296/0.000, hold slow 0.214/0.000, hold typ 0.104/0.000, hold fast 0.055/0.000, slew 0 cap 0 fanout 0, 2 cells added, 6 resized, 4 nets rerouted, 0 DRC markers, 0 antenna nets, 607 s
    eco: clean after 2 rounds, 2437 s

Round 1 put one new buffer on an SRAM output and gave it a diode. The first
extraction measured a register spread of 0.300 ns, not over the ECO's 0.30 ns
guard, so the ECO made no clock edit (run 21 gave six ``u_sequencer``
registers a buffer each).

Antenna ratios, kit's deck read strictly
----------------------------------------

``make antenna-strict`` on the ECO's GDS (644 s, one thread)::

    marked gates: 2 (8 markers), limit 200
              gate at (um)    ratio  rules  instance
    ( 1077.325,  106.855)    203.0      4  hold9059 (sg13g2_dlygate4sd3_1)
    ( 1077.325,  108.820)    203.0      4  hold9059 (sg13g2_dlygate4sd3_1)
    FAIL: 2 gates over the ratio of 200, worst 203.0 in hold9059 (sg13g2_dlygate4sd3_1)

No SRAM gate is marked. The one input left is the hold buffer on the
``cur_data[4]`` input port's net, whose driver is outside the block
(203.8 on run 21). It is still a miss against the kit's 200. The same check
on the flow's own final GDS, before the ECO, marked the same two gates at
203.0 (585 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - inputs over 200, strict reading
     - 4 (227.7, 215.5, 205.8 on SRAMs, 203.8 on ``hold9059``)
     - 1 (203.0 on ``hold9059``)
   * - SRAM antenna diodes
     - 0
     - 1,748
   * - ECO rounds, clock edits
     - 1, 6 buffers
     - 2, none

Sign-off
--------

``make views-commit``, then ``make signoff SIGNOFF_ARGS=--record`` on that
build, commit c571e1c, from 06:25 to 08:21 UTC (116 minutes; DRC with the
kit's extra rules 6,251 s)::

    SIGNOFF PASS disparity_estimator: 30 passed; not applicable: frozen, levels, faults, record

Every project check in the target passed and each ``-bad`` twin failed as
it should. ``runs/signoff.csv`` is renewed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - func setup slow / typ / fast (ns)
     - +0.2266 / +1.3422 / +1.8887
     - +0.2963 / +1.3332 / +1.8843
   * - shift setup slow (ns)
     - +4.4652
     - +4.5142
   * - func hold slow / typ / fast (ns)
     - +0.1826 / +0.1092 / +0.0549
     - +0.2143 / +0.1045 / +0.0554
   * - worst hold, shift fast (ns)
     - +0.0500
     - +0.0511 (``scan_in[2]`` to ``u_bank2/reference_q[5]``)
   * - power at the workload (mW)
     - 57.49
     - 57.53
   * - placed cells, cell area (um2)
     - 31,346, 564,763
     - 33,098, 574,274
   * - utilization as specified
     - 45.91%
     - 46.35%
   * - wire length (mm)
     - 1,648.9
     - 1,661.0
   * - static IR drop
     - 0.15%
     - 0.15% (1.77 mV)
   * - pix_clk register skew slow / fast (ns)
     - 0.285 / 0.142
     - 0.298 / 0.147
   * - SRAM clock ahead of its registers, slow (ns)
     - 0.443 to 0.639
     - 0.443 to 0.629
   * - clock nets on the trunk rule
     - 870
     - 869
   * - DRC markers, LVS
     - 0 (run 22), pass
     - 0, pass

The 1,803 ``sg13g2_antennanp`` of the layout are the 1,748 SRAM diodes and
55 of antenna repair. The cell area grew by 9,511 um2, and power at the
workload reads 57.53 mW against 57.49. The capacitance on
``u_store/u_temporal2/u_macro/A_DOUT[0]`` is 60.55 fF at the slow corner,
the closest of any pin to its limit (64 fF). The tie check sets 1,084 diodes
on tie nets aside, and the ties still drive at most 8 pins.

The views were rebuilt from this layout. The LEF's outline and pins are
release 1.2's (``make boundary-compare``); three input pins changed their
diffusion area, since antenna repair put its diodes on other port nets. The
Liberty arcs moved by up to 0.249 ns at the slow corner (setup of
``apb_penable``, whose budget is 10 ns) and 0.080 ns at the fast corner, and
the clock insertion by 4 ps or less. ``make views-check`` passed (models
within 4.8 ps of flat timing).

The sign-off tool (1.6d) scored the mutants differently from run 21: 30 of
30 caught, with the offset clamp constant (30, which only OFFSETS 1 and 2
show) reported as proved equivalent, and the settle counter's mutant (105)
caught by the registers run.

Not run on this layout: the release bars (``signoff run --release``) and a
clean-checkout ``make signoff``.
