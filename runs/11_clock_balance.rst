Run 11: clock balance by ECO
============================

Run 10 passed every sign-off check but DRC, and missed two of the
project's own checks: the ``pix_clk`` registers spread 0.376 ns at slow
(limit 0.35 ns), and the Liberty models read the ``pix_clk`` ports up to
95 ps off flat timing (tolerance 35 ps). Run 11 keeps run 10's routed base
and mends both in the ECO (``flow/eco_balance.tcl``, commits 0808efa,
cd61aac, ad3dac2). RTL unchanged since freeze (23bd8aa).

The base
--------

The base flow (synthesis to ``base/6_final``) is that of commit 415b775,
unchanged since. It was built again from an empty build folder in a clean
checkout of bedb86b on 8 threads, and gave the same netlist and DEF as
run 10 (``6_final.v`` and ``6_final.def`` equal byte for byte; stage timing
3_6 +0.035, 4_cts +0.164, 5_1_grt +0.083, 6_final +0.452 / hold -0.007, as
in run 10). The stage stamps of this checkout's own build, which came from
the clone of run 10, were rewritten to the hashes of the current flow files
so that ``make eco`` reruns only the ECO; the clean build's stamps equal
them.

Causes
------

Clock skew. The three earliest registers, ``u_bank1/write_q`` (2.025 ns at
slow), ``u_combine/type_q[5][1]`` (2.053) and ``u_bank3/write_q`` (2.080), hang
straight on level-3 trunk nets (``clknet_3_3_1``, ``clknet_3_6_1``,
``clknet_3_4_1`` of ``pix_clk_regs``), one leaf buffer ahead of every other
register; the next earliest register sat at 2.137 ns. Without them the
spread was 0.264 ns.

Views. The tree builder hung the root buffer ``clkbuf_0_pix_clk`` and the
SRAM branch's ``delaybuf_43_pix_clk`` straight on the port. The root stands at
x = 1,135 um, the pin on the west edge, so the port net carried 1.1 mm of
wire (pin capacitance 0.2988 pF in the model). The model drives that net
with an ideal ramp and flat timing through the boundary buffer
(``sg13g2_buf_4``); without the non-default rules the net's resistance grew,
and the offset with it (28 ps on run 08, 95 ps on run 10).

Fixes
-----

The ECO's first round now buffers ``pix_clk`` beside its pin
(``sg13g2_buf_16``), and every round gives each register that its last
measurement finds more than 0.30 ns ahead of the latest a buffer of its own
on its clock pin, ahead of the round's repairs. Rounds go on while any
register is early (``ECO_CLOCK_SPREAD`` in ``flow/eco.mk``).

Run 11a, with ``sg13g2_buf_1`` as the balance buffer, ended after two
rounds, not clean: the buffer's input took over the trunk's 400 um of wire to
``u_bank3/write_q`` with a smaller gate than the register's clock pin
(0.181 against 0.242 um2), the antenna repair hung four diodes on the
trunk net, and its buffer drove 11 loads against the fan-out limit of 8
(``eco: not clean after 2 rounds``, setup +0.258, hold +0.058). Repair
does not touch clock nets, so the round gained nothing. The balance buffer
is now ``sg13g2_buf_4`` (0.315 um2 of gate).

The ECO, timed with sign-off's corners of extraction::

    eco: round 0, setup slow 0.184/0.000, hold slow 0.096/0.000, hold typ 0.024/0.000, hold fast -0.008/-0.008, slew 7 cap 0 fanout 0
    eco: pix_clk registers from 2.087 to 2.482 ns (slow), spread 0.396, 3 before 2.182
    eco: sg13g2_buf_16 pix_clk_port_buffer at (10.1, 338.1) now drives delaybuf_43_pix_clk/A, clkbuf_0_pix_clk/A
    eco: sg13g2_buf_4 on the clock pin of u_bank1/write_q$_DFF_PN0_/CLK, which the tree clocked at 2.087 ns (slow)
    eco: sg13g2_buf_4 on the clock pin of u_combine/type_q[5][1]$_DFF_P_/CLK, which the tree clocked at 2.113 ns (slow)
    eco: sg13g2_buf_4 on the clock pin of u_bank3/write_q$_DFF_PN0_/CLK, which the tree clocked at 2.142 ns (slow)
    eco: pix_clk registers from 1.999 to 2.278 ns (slow), spread 0.278, 0 before 1.978
    eco: round 1: setup slow 0.262/0.000, hold slow 0.193/0.000, hold typ 0.114/0.000, hold fast 0.058/0.000, slew 0 cap 0 fanout 0, 10 cells added, 18 resized, 24 nets rerouted, 0 DRC markers, 0 antenna nets, 1374 s
    eco: clean after 1 rounds, 1378 s

The ECO took 31 minutes with its reports. It was run in this checkout and in
the clean checkout at the same time; both gave the same netlist and DEF.

Sign-off
--------

``signoff run signoff/disparity_estimator.toml --only`` every check but
``drc``, with ``--record`` (``build/signoff_run11``, 12 minutes with
``-j 8``)::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    ...
    SIGNOFF PARTIAL disparity_estimator (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

Worst slack by mode and corner (TNS 0 everywhere)::

    func  slow  setup +0.2619  u_current/slot_q -> u_bank0/current_q[13]
    func  slow  hold  +0.1927  u_bank3/write_data_q[21] -> u_bank3/u_sram A_DIN[21]
    func  typ   setup +1.4756  record_ready -> u_decision/u_record_gate GATE
    func  typ   hold  +0.1138  u_bank0/address_q[1] -> u_bank0/u_sram A_ADDR[1]
    func  fast  setup +1.9571  record_ready -> u_decision/u_record_gate GATE
    func  fast  hold  +0.0581  u_bank1/address_q[4] -> u_bank1/u_sram A_ADDR[4]
    shift slow  setup +4.3687, hold +0.1927
    shift typ   setup +5.3049, hold +0.1140
    shift fast  setup +5.8409, hold +0.0551 (scan_in[1] -> u_bank2/write_data_q[1] SCD)

Electrical: 0 pins over at every mode and corner; worst slew 0.6304 ns at
slow (limit 0.64), worst fan-out 8 of 8. ``signoff``'s clocks check: port
register skew 0.107 ns (``pix_clk``, slow, limit 0.5), clock pin slew
104 ps at typical (limit 150).

Project checks on this layout
-----------------------------

``make final-scripts`` on the netlist written from ``eco/6_final.odb``: loop
7 cycles, scan shift of 8 chains, four-state reset and utilization passed,
and the clock skew check passed::

    clock     corner   registers     min    mean     max    skew
    pix_clk   slow          4357   1.956   2.094   2.225   0.269
    pix_clk   fast          4357   0.918   0.989   1.045   0.127
    apb_pclk  slow           420   1.129   1.176   1.208   0.080

The SRAM clock pins stand 0.451 to 0.586 ns ahead of their registers at
slow, inside the window of 0.30 to 0.70 ns.

``make views-check`` passed: the model against flat timing differs by at
most +5.2 ps at slow (``apb_pwdata[17]`` setup), +4.4 ps at typical and
+5.0 ps at fast; the ``pix_clk`` ports now agree within 1 ps
(``record_valid`` hold: flat 0.8419, model 0.8429 at slow). The model's
``pix_clk`` pin capacitance is 0.0255 pF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (signed off, no transition limit)
     - run 10
     - run 11 (run 12: full sign-off)
   * - setup, func, slow / typ / fast (ns)
     - +0.1555 / +1.386 / +1.901
     - +0.2601 / +1.4461 / +1.9424
     - +0.2619 / +1.4756 / +1.9571
   * - hold, func, slow / typ / fast (ns)
     - +0.1083 / +0.0626 / +0.0245
     - +0.1494 / +0.0800 / +0.0498
     - +0.1927 / +0.1138 / +0.0581
   * - setup / hold, shift, slow (ns)
     - +4.060 / +0.1082
     - +4.3586 / +0.1495
     - +4.3687 / +0.1927
   * - hold, shift, fast (ns)
     - -
     - +0.0462
     - +0.0551
   * - worst setup class
     - slot select to bank ``current_q``
     - slot select to bank ``current_q``
     - slot select to bank ``current_q``
   * - pins (nets) over 0.64 ns, slow
     - 1,720 (384)
     - 0
     - 0
   * - pix_clk register spread, slow (ns)
     - 0.338
     - 0.376 (over 0.35)
     - 0.269
   * - model against flat, slow / typ / fast (ps)
     - 28.1 / 25.2 / 21.9
     - 95 / 80 / 60 (over 35)
     - 5.2 / 4.4 / 5.0
   * - mean register arrival, pix_clk, slow / fast (ns)
     - -
     - 2.270 / 1.047
     - 2.094 / 0.989
   * - ECO rounds
     - -
     - 2
     - 1
   * - placed cells (sign-off count)
     - 32,869
     - 34,111
     - 34,084
   * - cell area (um2)
     - 606,436
     - 623,127
     - 622,778
   * - wire (um)
     - 1,661,190
     - 1,670,300
     - 1,669,170
   * - power (mW)
     - 64.35
     - 65.15
     - 65.23
   * - IR drop
     - 0.12%
     - 0.12%
     - 0.12% (1.40 mV)
   * - DRC
     - 0 markers
     - not run
     - 0 markers (run 12)
   * - LVS
     - pass
     - pass
     - pass

Not run or unchecked
--------------------

DRC is not part of this record; the release runs of the same layout
(runs/12) ran it with no marker. The balance of the three registers is measured at the slow
corner only; at fast their spread is 0.127 ns.
