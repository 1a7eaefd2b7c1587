Integration notes
=================

``disparity_estimator`` is a hard macro of one level, 2347.38 x 782.46 um,
placed between the frame-memory reader (south edge) and the view renderer
(north edge), with APB, clocks, resets and test on the west edge. This page is
for the chip team. It tells how to place, connect, time and test the block
from its views, without reading the flow. Its figures are those of run 24,
the layout of release 1.3's flow with antenna diodes at the SRAMs (commit
8a5bcc5), and of its views. The port list and the register map are in the
interface specification.

Release 1.3 is a new layout of the same design: release 1.2's change to the
APB side is in the RTL, the clock tree is built from smaller buffers and
balanced again, tie cells are shared, and 72 spare groups are placed. The
outline and every pin are those of release 1.2 (``make boundary-compare``).
Everything else at the boundary must be taken from the new views:

* the LEF differs only in the antenna areas of 33 pins;
* the ``pix_clk`` insertion is about 0.3 ns longer at the slow corner
  (Clocks, below), and ``apb_pclk``'s about 0.1 ns;
* the pin timing arcs moved by up to 0.89 ns at the slow corner (setup of
  ``apb_paddr[2]``, whose budget is 10 ns) and up to 0.31 ns at the fast
  corner, because every register and buffer near the pins was placed anew;
  each still meets the port budgets of the specification;
* power at the workload is 57.49 mW, against 64.94 mW (Power, below).

Run 24 is routed anew around 1,748 antenna diodes at the SRAMs. Against
release 1.3's views the outline and pins are unchanged, and:

* three inputs changed their diffusion area in the LEF, since antenna repair
  put its diodes on other port nets (``cur_data[10]`` and ``cur_data[42]``
  gain 2.0154 um2, ``cur_data[60]`` loses it);
* the Liberty arcs moved by up to 0.249 ns at the slow corner (setup of
  ``apb_penable``, whose budget is 10 ns) and 0.080 ns at the fast corner;
* the clock insertion moved by 4 ps or less;
* power at the workload is 57.53 mW, against 57.49 mW.

Views
-----

``make views`` builds every view into ``build/views`` from the final database
of the ECO, and ``make signoff`` builds and checks them after the ECO. The
LEF and the Liberty files are also committed under ``views/``, and every full
sign-off run proves the committed files equal to the ones just built. The
others are large and are only built.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - committed
     - contents
   * - layout
     - ``disparity_estimator.gds``
     - no
     - the signed-off layout, both SRAM layouts merged
   * - abstract
     - ``disparity_estimator.lef``
     - ``views/``
     - outline, signal pins, supply straps, obstructions
   * - timing models, functional
     - ``disparity_estimator_{slow,typ,fast}.lib``
     - ``views/``
     - ``func`` mode at each sign-off corner
   * - timing models, scan shift
     - ``disparity_estimator_shift_{slow,typ,fast}.lib``
     - ``views/``
     - ``shift`` mode at each sign-off corner
   * - netlist for simulation and timing
     - ``disparity_estimator.v``
     - no
     - every cell but fill
   * - netlist for LVS
     - ``disparity_estimator.pg.v``
     - no
     - every cell, fill included, with supply connections
   * - parasitics
     - ``disparity_estimator_{slow,typ,fast}.spef``
     - no
     - sign-off's extraction at each corner
   * - constraints
     - ``disparity_estimator_{func,shift}_{slow,typ,fast}.sdc``
     - no
     - each mode at each corner, every port delay a number

The corners are those of sign-off: slow (1.08 V, 125 C, capacitance x 1.12),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C, capacitance x 0.88; the SRAM
views are at -55 C). The SPEF files come from one extraction with the kit's
rules, scaled for the slow and fast corners as sign-off scales them.

The SDCs are the project's constraints with every port delay resolved to a
number. The project writes its port delays against the mean clock arrival at
the block's registers, which differs by corner, so there is one file for each
mode and corner. They source no other file. Their crossing exceptions name
pins inside the block, so a top that times the block as a Liberty cell must
drop those lines.

Abstract
~~~~~~~~

The LEF is the size of the die. Signal pins are on Metal2 along the north and
south edges and on Metal3 along the west edge, at their places in the layout.
The east edge has no pins. ``VDD`` and ``VSS`` are the 31 + 31 vertical
TopMetal1 straps (``USE POWER`` and ``USE GROUND``). Metal1 to Metal5 and
TopMetal1 are obstructed over the whole die, apart from each pin and its
layer's spacing around it. Nothing is on TopMetal2, and no cut layer is
obstructed, so the chip can drop TopVia2 onto the straps.

Every signal pin carries the antenna figures of its net inside the block, in
the kit's LEF 5.8 form and on the pin's own layer. An input states the gate
area of the cell inputs on its net (``ANTENNAMODEL OXIDE1`` and
``ANTENNAGATEAREA``), and an output the diffusion area of its driver
(``ANTENNADIFFAREA``). Where the flow placed an antenna diode on an input's
net, the input also states the diode's diffusion area. ``make views`` sums the
figures of the cells' pins in the final database, so the chip's antenna check
sees the block's gates and diodes behind each pin. ``make views-check`` makes
the same sums itself from the cells on each pin's net in the database and the
cell LEFs' own figures, and fails on any pin whose figure is missing or
different.

The LEF gives no metal area behind a pin, and one input's own wire already
breaks the ratio. On run 24, ``cur_data[4]``'s net inside the block ends on
one ``sg13g2_dlygate4sd3_1`` with no diode, and the kit's antenna deck read
strictly, on the block's GDS alone, gives a cumulative ratio of 203.0 against
200 at that gate (runs/24; 203.8 on run 21, where the deck as shipped read the
same). The chip should join its driver to ``cur_data[4]`` on
Metal2 or Metal3, or put a diode beside the pin, and check that net in its
flat GDS.

.. list-table::
   :header-rows: 1

   * - pins
     - cell pins on the net
     - gate area (um2)
     - diffusion area (um2)
   * - 99 inputs (``apb_pwdata[16]`` and others)
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     -
   * - 17 inputs (``cur_data[10]`` and others)
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_antennanp``
     - 0.1092
     - 2.0154
   * - 40 inputs (``apb_pwdata[15]`` and others)
     - ``sg13g2_buf_2``
     - 0.2132
     -
   * - 35 inputs (``apb_paddr[0]`` and others)
     - ``sg13g2_buf_1``
     - 0.1807
     -
   * - 9 inputs (``apb_pwdata[10]`` and others)
     - ``sg13g2_buf_1``, ``sg13g2_antennanp``
     - 0.1807
     - 2.0154
   * - ``pix_clk``
     - one ``sg13g2_buf_16``
     - 1.4508
     -
   * - ``apb_pclk``
     - two ``sg13g2_buf_16``
     - 2.9016
     -
   * - ``temporal_data[15:9]``
     - none, the bits are not read
     - 0
     -
   * - 67 outputs (``record_valid`` and others)
     - ``sg13g2_buf_1``
     -
     - 0.7086
   * - ``scan_out[7:0]``
     - ``sg13g2_buf_2``
     -
     - 0.7068
   * - ``record_data[15:12]``
     - ``sg13g2_tielo``
     -
     - 0.2992

The LEF gives no partial metal area and no maximum ratio for the pins, so
the chip's check counts none of the block's own wire on these nets. That wire
was checked with the block's layout. The LEF also leaves out the block's
Metal5 and Metal1 supply shapes, which lie under the obstructions, and
``VDDARRAY!`` of the SRAMs, which is tied to ``VDD`` inside the block.

Timing models
~~~~~~~~~~~~~

Each Liberty file was written in a session that loaded only its own corner,
from the routed database with that corner's extraction and the ``func`` SDC
with ``test_mode`` and ``scan_en`` held low. The inputs are driven with the
slew of the boundary's ``sg13g2_buf_4`` rather than by a driving cell, so that
no arc counts a driver twice. A model holds setup and hold of every input
against its clock, clock to output of every output, pin capacitances, the
die area, and the insertion delay from each clock pin to the registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The models carry no derate. A top must apply its own on-chip variation, as
sign-off does (5% early and late, on cells and wires).

In ``func`` the test controls are held low by case analysis and have no
arcs, and ``scan_in``, ``scan_out`` and the resets are bounded by
``set_max_delay`` only. The ``shift`` models are built the same way from the
``shift`` SDC of their corner, with both clocks at 40 ns. They give
``scan_in`` setup and hold and ``scan_out`` clock to output at the clock of
each chain, under the 10 ns budget of the test ports. The ``shift`` SDC holds
``scan_en`` and ``test_mode`` high by case analysis, which would leave them
without arcs, so the model session releases them and gives them the scan
inputs' delays at both clocks. They then have setup and hold against
``pix_clk`` and ``apb_pclk``, and the other ports' slacks move by less than
1 ps. A chip that holds the two controls constant in shift can ignore those
arcs. At the fast corner their hold slack against a 0 ns minimum input delay
is small (34 ps for ``scan_en`` and 38 ps for ``test_mode`` on run 13; on
run 11 it was 9 ps and -1 ps), so the chip must change them with some hold
margin from the shift clocks, or only while the clocks are stopped.

``make views-check`` times the block as one cell from each Liberty file,
under the port budgets of its mode, and compares every port's worst setup and
hold slack with flat timing of the routed block at the same corner. It
allows 35 ps. On run 24 the worst differences are these:

.. list-table::
   :header-rows: 1

   * - mode
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``func``
     - 4.8
     - 4.0
     - 2.5
   * - ``shift``
     - 4.8
     - 4.0
     - 2.5

The clock ports drive little wire inside the block: ``pix_clk`` one
``sg13g2_buf_16`` beside its pin (0.020 pF in the model), ``apb_pclk`` two,
the farther 259 um from its pin (0.067 pF at slow), so the chip's driver
sees about the model's pin capacitance. On run 10, before the buffer at the
``pix_clk`` pin, the port drove 1.1 mm of wire and the model was 95 ps off
flat timing there.

The resets are bounded by ``set_max_delay -ignore_clock_latency``, which a
model can only hold against its clock pin, so their model slack exceeds the
flat one by the clock's arrival at the worst endpoint. The check accepts that
difference between the earliest clock gate and the latest register of the
clock. In ``shift`` the worst endpoint of ``pix_rst_n`` is a clock gate's
enable.

Clocks
------

``pix_clk`` runs at 148.5 MHz (6.734 ns) and ``apb_pclk`` at 50 MHz (20 ns).
They are asynchronous. The two handshakes between them are safe while the
pixel period is below 1.33 APB periods and the APB period below 9.5 pixel
periods. In shift both clocks run at 40 ns.

Each clock has its own tree inside the block. The chip's tree should balance
the block's clock pins by the insertion below, read from the Liberty models
(rising edge, from the clock pin to the registers' clock pins).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, min / max (ns)
     - register arrivals, mean (ns)
   * - ``pix_clk``
     - slow
     - 1.619 / 2.433
     - 2.248
   * - ``pix_clk``
     - typical
     - 1.019 / 1.537
     -
   * - ``pix_clk``
     - fast
     - 0.687 / 1.042
     - 1.007
   * - ``apb_pclk``
     - slow
     - 1.035 / 1.156
     - 1.162
   * - ``apb_pclk``
     - typical
     - 0.647 / 0.723
     -
   * - ``apb_pclk``
     - fast
     - 0.429 / 0.483
     - 0.498

The models' minimum includes the clock pins of the SRAMs, which the tree
reaches before the registers. It leaves out the clock gates, about half of
which see the edge earlier still. The register mean is the arrival that the
port budgets count from, measured by ``make clock-skew`` on the final layout
at the slow and fast corners (4,357 ``pix_clk`` registers, spread 0.298 ns at
slow and 0.147 ns at fast; 420 ``apb_pclk`` registers, spread 0.114 ns and
0.055 ns). Against release 1.2 the ``pix_clk`` insertion is about 0.3 ns
longer at the slow corner and 0.09 ns at the fast one, because the tree is
built from smaller buffers.

The ``pix_clk`` tree starts at a ``sg13g2_buf_16`` beside the pin. Every
clock net above the leaves, 869 nets and 102.8 mm in all, is routed on a
non-default rule of minimum width and twice the minimum spacing (0.42 um on
Metal2 to Metal5), and the leaf nets on the default rule. The block was not
analysed for crosstalk, and the rule is what keeps the clock's coupling down
instead.

The SRAMs are clocked ahead of their registers on purpose, so that their
read data has more of the cycle. Their clock pins see the edge
0.443 to 0.629 ns before the registers that they feed at the slow corner,
and 0.197 to 0.270 ns before at the fast corner.
This is inside the block and needs nothing from the chip, but a top that
times the block flat will see it.

The block carries 72 spare groups (``spare_x*y*_*``: two NAND2, two NOR2,
two inverters, an AND2, a MUX2, an A21OI, an O21AI and a scan flop each,
inputs tied low, outputs open), one in every 150 um square of the
standard-cell area, for metal-only changes of the block's own logic. They
are on no scan chain and no clock net, and the timing models do not see them.

Boundary conditions
-------------------

The block was closed under these conditions. The chip must meet them at the
block's pins.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - frame-memory reader
     - ``ref_*``, ``cur_*``, ``temporal_*``
     - ``pix_clk``
     - 3.7 / 0.0
     - 3.7 / 0.0 (the ready outputs)
   * - view renderer
     - ``record_*``
     - ``pix_clk``
     - 3.7 / 0.0 (``record_ready``)
     - 2.7 / 0.0
   * - APB
     - ``apb_*``, ``irq``
     - ``apb_pclk``
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - scan, in shift
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 10.0 / 0.0
     - 10.0 / 0.0

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock pin, so the chip's budget for a path into the
block ends at the registers' mean insertion above. Every input is driven by
an ``sg13g2_buf_4`` and every port is loaded with 20 fF. Every transition
inside the block is held to 0.64 ns at every corner, and the chip should hold
the block's inputs to that limit as well. The resets (``pix_rst_n``,
``apb_presetn``) are bounded by one period of their own clock from the pin
to every register, and have no hold check.

Placement and routing
---------------------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply
straps. The chip may route over it on TopMetal2 only. Keep other cells and
blockages at least 5 um away from the north, south and west edges, so that
the pins on Metal2 and Metal3 can be reached from outside. The macro may be
mirrored about its vertical axis but not rotated, because its pins' layers
follow the edges.

Power
-----

The block's supply pins are the vertical TopMetal1 straps every 75.6 um. Its
static IR drop was judged with feed points only where chip TopMetal2 straps
cross them at a pitch of 151.2 um, so the chip must provide TopMetal2 straps
at 151.2 um or closer over the whole block, joined by TopVia2 to every
TopMetal1 strap that they cross. Power at the workload is 57.53 mW at the
typical corner (run 24; release 1.2: 64.94 mW), and its split is in the
README.

The block has no fill. Its density per layer, measured from its GDS by
``make density`` on run 24 (window 800 um wide in steps of 400 um, clipped
to the block's height), is below the kit's minimum on most layers:

.. list-table::
   :header-rows: 1

   * - layer
     - block (%)
     - windows, lowest / highest (%)
     - kit rule, global (%)
     - kit rule, 800 um window (%)
   * - Activ
     - 27.68
     - 24.50 / 30.89
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 16.20
     -
     - at least 15
     -
   * - Metal1
     - 23.85
     - 21.01 / 27.49
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 11.48
     - 9.55 / 12.46
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 14.38
     - 12.28 / 16.26
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 10.32
     - 7.49 / 12.76
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 16.39
     - 13.90 / 17.74
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 5.65
     -
     - 25 to 70
     -
   * - TopMetal2
     - 0
     -
     - 25 to 70
     -

The kit's rules are those of the SG13G2 layout rules (sections Activ:filler,
GatPoly:filler, Metal1, Metal(n=2-5), Metal(n):filler, TopMetal1 and
TopMetal2).

The chip's fill must bring every layer within the kit's global and window
rules. Fill may go over the block only on TopMetal2 and in the gaps that the
kit's fill generator finds in Metal1 to Metal5 and TopMetal1; the block's
rule checks were run without it.

Resets
------

Both resets are asynchronous when asserted and are released through a
synchronizer of their own clock. Each must be held low for at least 4 cycles
of its own clock with that clock running, and ``pix_clk`` must also run for at
least 4 cycles while ``apb_presetn`` is low. They may be asserted in any
order.
After a pixel reset the reader must start every stream again at the
beginning of a frame, and records still inside the block are lost. The
interface specification gives the exact edge at which the streams are first
accepted after a reset.

Streams
-------

The reference, current and temporal streams must be sent independently of one
another, each as fast as the block takes it. A reader that serialises them
through one ordered queue will deadlock, because a row start needs nine
reference tiles before its first block while the current buffer holds only
two blocks.

For full rate (18 cycles a block) every stream must offer its next beat
whenever the block is ready. The current stream has the least slack, and a
gap of more than about one cycle a block in ``cur_*`` lowers the rate.

The temporal records of a pass are the records of the previous pass of the
same field, stored by the renderer side and sent back in this pass's row
order. The upward pass of a field needs the downward pass's last two rows
before its first block, so the frame memory must return them with little
delay. After a size change the temporal-valid bits stay set, and the reader
has to make up records of the new size for the next downward passes.

Test
----

There are eight scan chains, stitched by location in the layout.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``apb_pclk``
     - 416
   * - 1 to 7
     - ``scan_in[1..7]``, ``scan_out[1..7]``
     - ``pix_clk``
     - 622 each

In shift both clocks run at 40 ns with ``test_mode`` and ``scan_en`` high.
``test_mode`` bypasses the reset synchronizers and must be low in functional
operation, and the tester must hold both resets high. In functional operation
each ``scan_out`` follows the last flip-flop of its chain, which has an
asynchronous reset, so it holds that flip-flop's reset value while its
domain's reset is held. The SRAMs have no scan and no BIST access, and their
BIST ports are tied off inside the block.

The project simulates a shift through every chain of the final netlist. No
test patterns were generated and capture was not simulated.

Not analysed
------------

These were not analysed for the block, and the chip must cover them if it
needs them:

* crosstalk (there is no noise or delta-delay analysis; the transition limit
  of 0.64 ns is the only guard),
* electromigration of signal and supply wires,
* dynamic IR drop (only static drop at the workload's average power),
* metal and active density, and fill (measured above, not met),
* scan capture and test patterns (only shift is simulated),
* antenna effects of chip nets that end on the block's pins, for which the
  LEF gives the gate and diffusion areas behind each pin.
