Run 18: power of release 1.2's layout
=====================================

This run takes the power of release 1.2's layout apart, by group of cells,
by unit, by clock gate, by SRAM and along the clock tree, and lists where it
could be cut. The source is release 1.2's clean build (commit 80cb66e,
runs/17): the power table of its ``signoff run``
(``build/signoff_full/power/instances.tsv``), which gives every leaf instance
at the typical corner (1.20 V, 25 C) with the activity of the workload run,
64.94 mW in all. That is the sign-off figure. The activity is the one the
table was made with (``build/signoff_full/activity/activity.tcl``, every one
of 105,830 pins annotated), and the netlist and routes are those of the
functional ECO's final database (``feco/6_final.odb``), whose instances
equal the table's one for one. RTL and layout are unchanged, and this run
only measures.

``scripts/power_report.py`` reads the three and writes a plain-text report,
which ``make power-report`` puts in ``build/scripts/power_report.txt``. It
finds the clock network in the netlist, not by name: from each clock port it
follows buffers, inverters and the clock gates' CLK to GCLK arc down to
register and SRAM clock pins, and every cell on the way is a clock cell.
Sequential cells and ties come from the Liberty, physical cells from their
LEF class, and the remaining cells split by name into hold buffers
(``hold*``), repair buffers (``wire*``, ``fanout*``, ``rebuffer*``,
``load_slew*``, ``input*``, ``output*``) and logic. The script stops when
the table and the database differ by an instance or a cell, when a cell fits
no group, or when the groups miss the table's total by more than 1 nW. Its
group totals equal the sign-off's own figures (clock 16.536 mW, sequential
16.681, combinational 10.184, macros 21.544), so the netlist's clock network
is the one the sign-off counts. Release 1.2's layout sits in the ``feco``
stage of that build, so the run named it by ``POWER_DB``. The default is the
``eco`` stage, where the flow ends now. Given release 1.1's ``eco`` database
of the same build with release 1.2's table, the script stops: 13 fill cells
of that database have no row, and 11 fill cells and the ECO's gate
``u_apb/eco_config_ack_seen`` in the table are not in it::

    FAIL: 13 instances of the database have no row in the power table ['FILLER_81_71', 'FILLER_81_73', 'FILLER_81_75'], and 12 rows name no instance of it ['FILLER_81_76', 'FILLER_81_78', 'FILLER_81_80']

Every saving below is an estimate from the Liberty. A rerun of the script on
a changed layout, with that layout's own sign-off table, gives the measured
figure.

Power by group
--------------

Power in mW. The rows named ``clock:`` and ``combinational:`` are parts of
the clock network and of the combinational cells.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - macros
     - 8
     - 21.347
     - 0.196
     - 0.000
     - 21.544
     - 33.2%
   * - sequential
     - 4777
     - 14.911
     - 1.767
     - 0.003
     - 16.681
     - 25.7%
   * - clock network
     - 1958
     - 11.532
     - 5.002
     - 0.003
     - 16.536
     - 25.5%
   * - clock: gates
     - 90
     - 0.264
     - 0.059
     - 0.000
     - 0.323
     - 0.5%
   * - clock: CTS delay buffers
     - 61
     - 1.147
     - 0.499
     - 0.000
     - 1.646
     - 2.5%
   * - clock: on the clock ports
     - 2
     - 0.029
     - 0.041
     - 0.000
     - 0.070
     - 0.1%
   * - clock: SRAM taps
     - 8
     - 0.086
     - 0.018
     - 0.000
     - 0.104
     - 0.2%
   * - clock: tree buffers and inverters
     - 1797
     - 10.006
     - 4.384
     - 0.002
     - 14.392
     - 22.2%
   * - clock: other cells
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - combinational
     - 22637
     - 3.505
     - 6.676
     - 0.003
     - 10.184
     - 15.7%
   * - combinational: hold buffers
     - 650
     - 0.155
     - 0.058
     - 0.000
     - 0.213
     - 0.3%
   * - combinational: repair buffers
     - 3996
     - 1.009
     - 2.131
     - 0.001
     - 3.141
     - 4.8%
   * - combinational: logic
     - 17991
     - 2.341
     - 4.487
     - 0.002
     - 6.830
     - 10.5%
   * - ties
     - 4611
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - physical
     - 167456
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 201447
     - 51.295
     - 13.641
     - 0.010
     - 64.945
     - 100.0%

The SRAMs take a third of the power and the registers and the clock network
a quarter each. Nearly all of the clock network's 16.5 mW is the tree's
buffers. The 90 clock gates draw 0.32 mW.

Power by unit
-------------

Power in mW. Cells outside every ``u_*`` instance count as top level: the
clock tree, which the tree builder places at the top, most repair and hold
buffers, and the port and scan buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - macros
     - sequential
     - clock
     - hold
     - repair
     - logic
     - ties
     - physical
     - total
   * - ``top level``
     - 0.000
     - 0.000
     - 15.905
     - 0.147
     - 1.801
     - 0.001
     - 0.000
     - 0.000
     - 17.854
   * - ``u_bank2``
     - 5.380
     - 2.835
     - 0.070
     - 0.014
     - 0.122
     - 1.317
     - 0.000
     - 0.000
     - 9.737
   * - ``u_bank0``
     - 5.373
     - 2.847
     - 0.028
     - 0.014
     - 0.107
     - 1.328
     - 0.000
     - 0.000
     - 9.695
   * - ``u_bank1``
     - 5.380
     - 2.880
     - 0.028
     - 0.021
     - 0.082
     - 1.303
     - 0.000
     - 0.000
     - 9.693
   * - ``u_bank3``
     - 5.374
     - 2.872
     - 0.028
     - 0.017
     - 0.073
     - 1.307
     - 0.000
     - 0.000
     - 9.671
   * - ``u_current``
     - 0.000
     - 1.470
     - 0.094
     - 0.000
     - 0.591
     - 0.789
     - 0.000
     - 0.000
     - 2.945
   * - ``u_combine``
     - 0.000
     - 1.096
     - 0.019
     - 0.000
     - 0.228
     - 0.558
     - 0.000
     - 0.000
     - 1.900
   * - ``u_loader``
     - 0.000
     - 1.274
     - 0.037
     - 0.000
     - 0.064
     - 0.085
     - 0.000
     - 0.000
     - 1.459
   * - ``u_sequencer``
     - 0.000
     - 0.547
     - 0.049
     - 0.000
     - 0.003
     - 0.010
     - 0.000
     - 0.000
     - 0.609
   * - ``u_decision``
     - 0.000
     - 0.283
     - 0.159
     - 0.000
     - 0.044
     - 0.064
     - 0.000
     - 0.000
     - 0.550
   * - ``u_candidates``
     - 0.000
     - 0.236
     - 0.010
     - 0.000
     - 0.021
     - 0.060
     - 0.000
     - 0.000
     - 0.328
   * - ``u_store``
     - 0.038
     - 0.186
     - 0.072
     - 0.000
     - 0.005
     - 0.008
     - 0.000
     - 0.000
     - 0.309
   * - ``u_apb``
     - 0.000
     - 0.135
     - 0.038
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.173
   * - ``u_pix_reset``
     - 0.000
     - 0.016
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.016
   * - ``u_apb_reset``
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.005

Each window bank draws 9.7 mW, of which 5.4 mW is its SRAM, 2.8 mW its
registers and 1.3 mW its logic. The top level's 15.9 mW of clock is nearly
the whole tree, the gated trees below the units' gates included, because the
tree builder puts every buffer at the top.

Registers and clock gates
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - free clock
     - no clock
   * - ``u_current``
     - 863
     - 850
     - 13
     - 0
   * - ``u_loader``
     - 647
     - 634
     - 13
     - 0
   * - ``u_apb``
     - 639
     - 608
     - 31
     - 0
   * - ``u_sequencer``
     - 531
     - 450
     - 81
     - 0
   * - ``u_bank0``
     - 365
     - 353
     - 12
     - 0
   * - ``u_bank1``
     - 365
     - 353
     - 12
     - 0
   * - ``u_bank2``
     - 365
     - 353
     - 12
     - 0
   * - ``u_bank3``
     - 365
     - 353
     - 12
     - 0
   * - ``u_decision``
     - 207
     - 199
     - 8
     - 0
   * - ``u_store``
     - 194
     - 173
     - 21
     - 0
   * - ``u_combine``
     - 159
     - 93
     - 66
     - 0
   * - ``u_candidates``
     - 73
     - 50
     - 23
     - 0
   * - ``u_apb_reset``
     - 2
     - 0
     - 2
     - 0
   * - ``u_pix_reset``
     - 2
     - 0
     - 2
     - 0
   * - ``total``
     - 4777
     - 4469
     - 308
     - 0

4,469 of the 4,777 registers sit behind one of the 90 clock gates
(``sg13g2_slgcp_1`` behind ``clock_gate``). The gates with the most power
behind them, with the duty of GATE and the toggle rate of GCLK over the
clock's in the workload (the first 18 of the report's 90):

.. list-table::
   :header-rows: 1

   * - clock gate
     - registers
     - registers (uW)
     - gate (uW)
     - GATE duty
     - GCLK / clock
   * - ``u_bank3/u_difference_gate/u_cell``
     - 144
     - 1257.7
     - 8.0
     - 0.8637
     - 0.8637
   * - ``u_bank1/u_difference_gate/u_cell``
     - 144
     - 1256.0
     - 8.0
     - 0.8637
     - 0.8637
   * - ``u_bank0/u_difference_gate/u_cell``
     - 144
     - 1255.6
     - 8.0
     - 0.8637
     - 0.8637
   * - ``u_bank2/u_difference_gate/u_cell``
     - 144
     - 1252.7
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank1/u_read_gate/u_cell``
     - 112
     - 1107.3
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank0/u_read_gate/u_cell``
     - 112
     - 1095.1
     - 8.0
     - 0.8637
     - 0.8637
   * - ``u_bank3/u_read_gate/u_cell``
     - 112
     - 1077.5
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank2/u_read_gate/u_cell``
     - 112
     - 1069.9
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank3/u_sum_gate/u_cell``
     - 33
     - 354.9
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank1/u_sum_gate/u_cell``
     - 33
     - 329.5
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_bank2/u_sum_gate/u_cell``
     - 33
     - 322.8
     - 8.2
     - 0.8637
     - 0.8637
   * - ``u_bank0/u_sum_gate/u_cell``
     - 33
     - 302.1
     - 8.1
     - 0.8637
     - 0.8637
   * - ``u_loader/u_input_gate/u_cell``
     - 64
     - 301.7
     - 5.4
     - 0.4381
     - 0.4381
   * - ``u_combine/u_cost_gate/u_cell``
     - 54
     - 287.8
     - 9.3
     - 0.4318
     - 0.4318
   * - ``u_current/u_input_gate/u_cell``
     - 64
     - 273.9
     - 5.6
     - 0.4380
     - 0.4380
   * - ``u_combine/u_first_gate/u_cell``
     - 39
     - 204.8
     - 9.4
     - 0.4318
     - 0.4318
   * - ``u_decision/u_lane_gate/u_cell``
     - 26
     - 110.6
     - 9.2
     - 0.4318
     - 0.4318
   * - ``u_loader/g_line[3].u_gate/u_cell``
     - 64
     - 110.4
     - 3.1
     - 0.0540
     - 0.0540

The banks' read and difference groups are open in 86% of cycles, 16 of the
18 in every block, because every read needs them. The line groups of
``u_loader`` and ``u_current`` are open in 5.4% and 2.7% of cycles, and 21
gates are open in fewer than 1%, 16 of them in ``u_apb`` and
``u_sequencer``. The 308 registers on the free clock are mostly in
``u_sequencer`` (81) and ``u_combine`` (66).

SRAM accesses
-------------

Reads are 18 times the duty of A_REN and writes 18 times that of A_WEN, and
idle cycles 18 times the duty of A_MEN less both. ``window_sram`` and
``record_sram`` drive A_MEN by

::

    assign memory_enable = read_enable | write_enable;

so an idle cycle with A_MEN cannot occur, and the idle column shows rounding
only. The run decides 0.9716 blocks in 18 cycles (18 times the duty of
``record_valid``, with ``record_ready`` high), so 2.8% of its cycles decide
no block. The per-block columns divide by it.

The plan (Pipeline and schedule) gives each window bank 6 + 10 reads and 2
writes a block. The record stores' need follows from the plan (Candidate
timing, Disparity store) and ``disparity_store``: the above-row store takes
one write a block and one S2 read outside the first row of a pass, and in a
pass that reads the temporal stream the ring reads T1 from store r mod 3 and
T2 from store min(r + 1, height - 1) mod 3 and writes row r into store
r mod 3. The workload is one frame of 240 x 3 blocks in which passes 1 and 3
read the temporal stream, and the script works the need out from its frame
file.

.. list-table::
   :header-rows: 1

   * - macro
     - reads / 18 cycles
     - writes / 18 cycles
     - idle / 18 cycles
     - reads / block
     - writes / block
     - need reads
     - need writes
     - power (mW)
   * - ``u_bank0/u_sram/u_macro``
     - 15.55
     - 1.94
     - 0.000
     - 16.000
     - 2.000
     - 16.000
     - 2.000
     - 5.373
   * - ``u_bank1/u_sram/u_macro``
     - 15.55
     - 1.94
     - 0.000
     - 16.000
     - 2.000
     - 16.000
     - 2.000
     - 5.380
   * - ``u_bank2/u_sram/u_macro``
     - 15.55
     - 1.94
     - 0.000
     - 16.000
     - 2.000
     - 16.000
     - 2.000
     - 5.380
   * - ``u_bank3/u_sram/u_macro``
     - 15.55
     - 1.94
     - 0.000
     - 16.000
     - 2.000
     - 16.000
     - 2.000
     - 5.374
   * - ``u_store/u_above/u_macro``
     - 0.65
     - 0.97
     - 0.000
     - 0.667
     - 1.000
     - 0.667
     - 1.000
     - 0.026
   * - ``u_store/u_temporal0/u_macro``
     - 0.16
     - 0.16
     - 0.000
     - 0.167
     - 0.167
     - 0.167
     - 0.167
     - 0.002
   * - ``u_store/u_temporal1/u_macro``
     - 0.32
     - 0.16
     - 0.000
     - 0.333
     - 0.167
     - 0.333
     - 0.167
     - 0.004
   * - ``u_store/u_temporal2/u_macro``
     - 0.49
     - 0.16
     - 0.000
     - 0.500
     - 0.167
     - 0.500
     - 0.167
     - 0.005

Every macro makes exactly its need, and no enable is wasted. The banks are
busy in all 18 cycles of a block, so nothing is left to take from them but
accesses themselves.

The table's SRAM power is too low. The sign-off's power tool weighs each
state of A_CLK's internal power (read, write, idle) by the product of the
duties of A_MEN, A_WEN and A_REN, as if the three were independent, while
A_MEN is the OR of the other two. Weighed by the accesses instead, with the
read and write energies of the SRAM Liberty:

.. list-table::
   :header-rows: 1

   * - macro
     - read (pJ)
     - write (pJ)
     - table internal (mW)
     - independent duties (mW)
     - from accesses (mW)
     - left out (mW)
   * - ``u_bank0/u_sram/u_macro``
     - 39.05
     - 50.50
     - 5.327
     - 5.214
     - 5.818
     - 0.604
   * - ``u_bank1/u_sram/u_macro``
     - 39.05
     - 50.50
     - 5.328
     - 5.214
     - 5.818
     - 0.604
   * - ``u_bank2/u_sram/u_macro``
     - 39.05
     - 50.50
     - 5.328
     - 5.214
     - 5.818
     - 0.604
   * - ``u_bank3/u_sram/u_macro``
     - 39.05
     - 50.50
     - 5.327
     - 5.214
     - 5.818
     - 0.604
   * - ``u_store/u_above/u_macro``
     - 14.19
     - 18.46
     - 0.026
     - 0.025
     - 0.224
     - 0.199
   * - ``u_store/u_temporal0/u_macro``
     - 14.19
     - 18.46
     - 0.002
     - 0.002
     - 0.044
     - 0.042
   * - ``u_store/u_temporal1/u_macro``
     - 14.19
     - 18.46
     - 0.004
     - 0.003
     - 0.063
     - 0.059
   * - ``u_store/u_temporal2/u_macro``
     - 14.19
     - 18.46
     - 0.005
     - 0.005
     - 0.082
     - 0.077

The table leaves out about 2.79 mW (estimate), 4.3% of the sign-off figure.
A session of OpenSTA outside the project's scripts, on the same libraries,
database and activity, showed the tool's arithmetic: with A_MEN's duty set to
1, the internal power of ``u_bank0``'s SRAM rose by 0.151 mW, where
independent duties give 0.150 mW. Static IR drop was signed off at the
table's 64.9 mW with 0.12% of drop, far from the 3% limit.

Clock tree
----------

Clock cells by clock, behind a gate or on the free clock, and cell:

.. list-table::
   :header-rows: 1

   * - clock
     - behind a gate
     - cell
     - count
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - ``apb_pclk``
     - free
     - ``sg13g2_buf_16``
     - 21
     - 0.152
     - 0.043
     - 0.196
   * - ``apb_pclk``
     - free
     - ``sg13g2_slgcp_1``
     - 9
     - 0.007
     - 0.000
     - 0.007
   * - ``apb_pclk``
     - free
     - ``sg13g2_inv_2``
     - 1
     - 0.000
     - 0.000
     - 0.000
   * - ``apb_pclk``
     - gated
     - ``sg13g2_buf_16``
     - 111
     - 0.000
     - 0.000
     - 0.001
   * - ``apb_pclk``
     - gated
     - ``sg13g2_inv_1``
     - 24
     - 0.000
     - 0.000
     - 0.000
   * - ``apb_pclk``
     - gated
     - ``sg13g2_buf_1``
     - 2
     - 0.000
     - 0.000
     - 0.000
   * - ``pix_clk``
     - free
     - ``sg13g2_buf_16``
     - 159
     - 3.437
     - 1.747
     - 5.184
   * - ``pix_clk``
     - free
     - ``sg13g2_slgcp_1``
     - 81
     - 0.257
     - 0.059
     - 0.316
   * - ``pix_clk``
     - free
     - ``sg13g2_buf_8``
     - 16
     - 0.172
     - 0.018
     - 0.190
   * - ``pix_clk``
     - free
     - ``sg13g2_buf_4``
     - 6
     - 0.032
     - 0.006
     - 0.038
   * - ``pix_clk``
     - free
     - ``sg13g2_inv_4``
     - 11
     - 0.016
     - 0.000
     - 0.016
   * - ``pix_clk``
     - free
     - ``sg13g2_inv_8``
     - 3
     - 0.009
     - 0.000
     - 0.009
   * - ``pix_clk``
     - free
     - ``sg13g2_inv_2``
     - 4
     - 0.003
     - 0.000
     - 0.003
   * - ``pix_clk``
     - free
     - ``sg13g2_inv_1``
     - 3
     - 0.001
     - 0.000
     - 0.001
   * - ``pix_clk``
     - gated
     - ``sg13g2_buf_16``
     - 1341
     - 7.397
     - 3.127
     - 10.526
   * - ``pix_clk``
     - gated
     - ``sg13g2_inv_1``
     - 149
     - 0.037
     - 0.000
     - 0.037
   * - ``pix_clk``
     - gated
     - ``sg13g2_buf_1``
     - 17
     - 0.012
     - 0.000
     - 0.012

Every buffer of the tree, from the root to the leaves and the delay
buffers, is an ``sg13g2_buf_16``, the size the plan gives the trunks. The
1,341 behind the gates draw 10.5 mW and the 159 on the free ``pix_clk``
5.2 mW. The smaller cells are the tree builder's dummy loads (``clkload*``,
mostly ``sg13g2_inv_1``), the 8 SRAM taps (``sg13g2_buf_8``) and the 6
``sg13g2_buf_4`` of registers that the builder hung on trunk nets. No clock
net reaches a data pin.

Routed clock wire in the database. Trunk nets drive clock cells only, and
leaf nets drive register or SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - clock nets
     - count
     - length (mm)
     - on clock_trunk
     - its length (mm)
     - share
   * - trunk
     - 692
     - 96.25
     - 692
     - 96.25
     - 100.0%
   * - leaf
     - 1039
     - 118.81
     - 0
     - 0.00
     - 0.0%
   * - all
     - 1731
     - 215.05
     - 692
     - 96.25
     - 44.8%

The longest leaf nets, the first 6 of the report's 10. A driver at the top
level takes the unit of the clock gate above it.

.. list-table::
   :header-rows: 1

   * - leaf net
     - length (um)
     - driver
     - unit
     - clock gate
     - loads
   * - ``clknet_3_3_1_u_sequencer/walk_clk``
     - 1178
     - ``sg13g2_buf_16``
     - u_sequencer
     - ``u_sequencer/u_walk_gate/u_cell``
     - 4
   * - ``clknet_3_1_1_u_sequencer/block_clk``
     - 1148
     - ``sg13g2_buf_16``
     - u_sequencer
     - ``u_sequencer/u_block_gate/u_cell``
     - 6
   * - ``clknet_3_3_1_u_sequencer/block_clk``
     - 723
     - ``sg13g2_buf_16``
     - u_sequencer
     - ``u_sequencer/u_block_gate/u_cell``
     - 6
   * - ``clknet_3_2_1_u_sequencer/block_clk``
     - 639
     - ``sg13g2_buf_16``
     - u_sequencer
     - ``u_sequencer/u_block_gate/u_cell``
     - 6
   * - ``clknet_2_1__leaf_u_sequencer/dependent_clk``
     - 569
     - ``sg13g2_buf_16``
     - u_sequencer
     - ``u_sequencer/u_dependent_gate/u_cell``
     - 6
   * - ``clknet_4_9__leaf_u_bank3/read_clk``
     - 446
     - ``sg13g2_buf_16``
     - u_bank3
     - ``u_bank3/u_read_gate/u_cell``
     - 7

Candidate savings
-----------------

The report gives each with the line it rests on, for example::

    1. Clock buffers of the tree, the ports and the SRAM taps, 1578, at a smaller size. The table gives them 9.808 mW internal. The Liberty estimate is 11.349 mW: 9.691 mW internal (energy at 0.1 ns input transition and the load from the parasitics and pin capacitances) and the rest the switching of the input pins, at each buffer's toggle rate.
       At the smallest sg13g2_buf_* whose max_capacitance covers the load: 1.023 mW, saving about 10.326 mW (1564 buf_16 to buf_1, 6 buf_4 to buf_1, 8 buf_8 to buf_1); the clock slew would not hold.
       At the smallest whose output transition also stays within 0.15 ns: 1.662 mW, saving about 9.687 mW (697 buf_16 to buf_1, 661 buf_16 to buf_2, 175 buf_16 to buf_4, 31 buf_16 to buf_8, 6 buf_4 to buf_1, 8 buf_8 to buf_1).
       Rests on a. tree buffers and inverters: 1797 cells, 10.006 mW internal, 4.384 mW switching, 14.392 mW in all (22.2%)
    
    2. CTS delay buffers: 61 draw 1.646 mW, which a tree balanced without them saves at most. At the smallest size within the transition they would save about 1.129 mW, with more delay each (36 buf_16 to buf_1, 14 buf_16 to buf_2, 9 buf_16 to buf_4, 2 buf_16 to buf_8).
       Rests on a. CTS delay buffers: 61 cells, 1.147 mW internal, 0.499 mW switching, 1.646 mW in all (2.5%)

.. list-table::
   :header-rows: 1

   * - candidate
     - rests on
     - estimated saving (mW)
   * - Clock buffers of the tree, the ports and the SRAM taps (1,578) at the
       smallest ``sg13g2_buf_*`` whose max_capacitance covers the load
     - tree buffers and inverters, 14.392 mW
     - 10.3, but the clock slew would not hold
   * - The same, at the smallest whose output transition at the load stays
       within 0.15 ns (697 to ``buf_1``, 661 to ``buf_2``, 175 to ``buf_4``,
       31 to ``buf_8``)
     - tree buffers and inverters, 14.392 mW
     - 9.7
   * - CTS delay buffers (61): a tree balanced without them, or the same
       buffers at the smallest size within 0.15 ns
     - CTS delay buffers, 1.646 mW
     - 1.6 at most, 1.1 resized
   * - Registers on the free clock whose Q changes in fewer than 5% of cycles
       (131: ``u_sequencer`` 56, ``u_apb`` 31, ``u_store`` 18,
       ``u_combine`` 10, others 16) behind gates
     - 308 registers on the free clock
     - 0.7, less the gates (about 2.2 uW each when closed) and their enables
   * - Fewer repair buffers
     - repair buffers, 3,996 cells, 3.141 mW
     - 3.1 at most
   * - Fewer hold buffers
     - hold buffers, 650 cells, 0.213 mW
     - 0.2 at most

The clock buffers' estimate takes each buffer's internal energy from the
Liberty at 0.1 ns input transition and its present load (wire from the
extracted parasitics, pins from the Liberty), adds the switching of its own
input pin, and scales both by the buffer's toggle rate in the workload. For
the present cells it gives 9.691 mW of internal power against the table's
9.808 mW, and 1.658 mW more for the input pins, which the table books to the
cells that drive them. A buffer's internal energy hardly depends on its
load, so the saving comes from the size alone. The clock buffers resized
within the transition, the delay buffers resized and the quiet registers
gated come to about 11.5 mW of the 64.94 mW (estimate), and the clock tree
is where a new layout would save most.

Not checked
-----------

- The savings are estimates at the typical corner. A smaller clock buffer
  gives slower edges, which changes the tree's balance, the SRAM clock
  advance, hold and the registers' own internal power. None of that was
  timed, and the clock pins' transition was 0.165 ns at the slow corner on
  the present tree (runs/13).
- The 131 quiet registers include the 4 of the reset synchronizers and
  the 10 of the handshakes' ``sync_cell``, which must stay on the free
  clock, and single control bits that would each need a gate of their own.
- The workload is one frame 3 blocks high. In a 1080p frame (135 block
  rows, every pass after the first frame reading the temporal stream) the
  record stores take more accesses per block, and their share stays small.
- The SRAM figures that the table leaves out rest on the SRAM Liberty's
  energies per access, and no other power tool was run.
- Only ``func`` mode's activity exists, so scan shift was not analysed.
