Disparity estimator plan
========================

``disparity_estimator`` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor. It runs on a 148.5 MHz pixel clock, makes
one block decision every 18 cycles, and holds eight SRAMs and about 30,000
placed cells on IHP SG13G2. This document is the specification's
implementation part: rates, units, the pipeline and its schedule, clocks and
resets, the floorplan and the power grid. What is seen at the ports is in
the interface specification (Disparity estimator interface), which wins
where the two differ.

Frame and rate
--------------

A 1080p frame is 240 by 135 blocks, estimated in four passes, so a frame holds
4 x 240 x 135 = 129,600 block decisions. At 148.5 MHz and 60 frames a second
there are 2,475,000 cycles a frame. At 18 cycles a block the decisions take
2,332,800 of them, which leaves 142,200 cycles (5.7%) for pass starts and
back-pressure.

Inside a pass, rows follow each other with no gap: the first block of a row is
issued 18 cycles after the last block of the previous one, so a full-width row
takes 240 x 18 = 4,320 cycles. A pass start costs more, because two rows of
temporal records (2 x 240 beats) must arrive after the pass has started and
before its first block. That takes at most 500 cycles at each of four pass
starts (table below), or 0.1% of the frame.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - cycles per block, inside rows
     - 18
     - 18
   * - ``row_cycles``, full-width row to the next
     - 4,320
     - 4,583 (2,475,000 / 540)
   * - pass start at width 240, every stream ready, from the last record of a
       pass to the first record of the next
     - 486
     - 500
   * - cycles per frame at full rate, with pass starts
     - about 2,335,000
     - 2,475,000
   * - spatial loop, decision register to cost register
     - 7
     - 10

The workload run of the testbench prints ``FIGURE cycles_per_block`` (the mean
interval between records inside block rows, inputs never stalled,
``record_ready`` high), ``FIGURE row_cycles`` (from the last record of one
full-width row to the last record of the next, inside a pass) and
``FIGURE pass_start_cycles`` (the longest pass start that reads temporal
records, from the last record of a pass to the first record of the next).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``block_sequencer``
     - the 18-cycle slot counter, the frame, pass, row and block counters, the
       meander, the issue rule, the configuration in use, the temporal-valid
       bits and the status sent back
   * - ``window_loader``
     - takes ``ref_*`` tiles into a one-tile buffer, keeps the slot-free bits
       of the window and writes a tile in the two write slots of a period
   * - ``window_bank`` (4)
     - one 64x64 SRAM behind ``window_sram``, the address and write registers,
       the read data register at the pins, the differences and the partial
       sums of its column
   * - ``current_buffer``
     - takes ``cur_*`` beats, keeps lines 1 to 6 of two blocks, and sends each
       bank the current column that matches its reference column
   * - ``sad_combine``
     - the sum over the four banks, the sum of the two read halves and the
       penalty: the cost register
   * - ``decision_unit``
     - minimum over offsets and candidates with the tie order, the decision
       register, the 32-bit record and a 4-entry record FIFO
   * - ``candidate_generator``
     - the eight candidates, the LFSR and update table, the clamps, and the
       bank addresses of each read
   * - ``disparity_store``
     - four 256x16 SRAMs behind ``record_sram``: the above-row store of the
       current pass and a ring of three temporal rows fed from
       ``temporal_*``, plus the row-turn register for S2
   * - ``apb_registers``
     - the register map, the snapshot, the configuration handshake into the
       pixel domain and the status handshake back
   * - ``window_sram``, ``record_sram``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - wrappers of one macro or kit cell each (``sync_cell`` is two
       flip-flops)

Window
------

A window word holds one column of the 8 lines of the current pass row, line l
in bits 8l+7..8l. Bank k (0 to 3) holds the columns c with c mod 4 = k. In pass
row k the column c lies at address ((c + 128 p) mod 256) div 4 of its bank,
where p is the parity of a row counter that counts every row since the pixel
reset, across passes and frames. Consecutive rows therefore use window halves
128 columns apart, so the next row's tiles can be written while the current
row still reads its own. In tiles: tile t of a row goes to window slot
s = (t + 16 p) mod 32, which is addresses 2s and 2s+1 of every bank.

A block at column c reads columns x = 8c + d to x + 7 for each candidate, so it
needs tiles c - 8 to c + 8 (those inside the image). A tile is released when
the last block that needs it has finished its reads: in a row that runs left to
right, block c releases tile c - 8, and in one that runs right to left tile
c + 8; the last block of a row releases every tile of the row that is still
held. The loader writes a tile only into a released slot. The row's start set
goes farthest first so that its first tile replaces the slot that the previous
row releases first.

With every stream ready, a left-to-right row of 240 writes tile p + 11 in the
period of its block p, so periods 229 to 237 are free and carry the next row's
start set of nine tiles. The next row's first block is issued in period 238
(counted in the previous row), when those nine tiles are in.

Pipeline and schedule
---------------------

The period of block n begins with the edge that loads the decision register
with the decision of block n. Call that edge E0 and the following ones E1,
E2 and so on; a register "at En" is loaded by edge En. A slot counter runs
freely from 0 to 17, with slot 0 the cycle after E0, whether a block is in
flight or not.

In each period the four banks do 18 SRAM operations, at SRAM edges E2 to E19:

.. list-table::
   :header-rows: 1

   * - slots
     - SRAM edges
     - operation
   * - 0, 1
     - E2, E3
     - S1 of block n+1, first and second half
   * - 2, 3
     - E4, E5
     - U1 of block n+1
   * - 4, 5
     - E6, E7
     - U3 of block n+1
   * - 6, 7
     - E8, E9
     - S2 of block n+2
   * - 8, 9
     - E10, E11
     - T1 of block n+2
   * - 10, 11
     - E12, E13
     - T2 of block n+2
   * - 12, 13
     - E14, E15
     - U2 of block n+2
   * - 14, 15
     - E16, E17
     - Z of block n+2
   * - 16, 17
     - E18, E19
     - write of one tile, columns 0 to 3 then 4 to 7 of the tile

The first half of a candidate reads columns x to x+3, one in each bank, and
the second half x+4 to x+7. Bank k reads column x + ((k - x) mod 4) in the
first half, and ``current_buffer`` gives it current column j = (k - x) mod 4,
or j + 4 in the second half.

One read, from the address register to the cost:

.. list-table::
   :header-rows: 1

   * - edge
     - first half
     - second half
   * - E1
     - candidate built, clamped, bank addresses registered
     -
   * - E2
     - SRAM takes the address
     - address registered
   * - E3
     - read data and current column registered
     - SRAM takes the address
   * - E4
     - 18 differences registered (6 lines, 3 offsets)
     - read data and current column registered
   * - E5
     - three partial sums of 6 registered in each bank
     - differences registered
   * - E6
     - sum over the four banks registered
     - partial sums registered
   * - E7
     -
     - sum over the four banks, plus the first half, plus the penalty:
       cost registered

So the spatial loop, from the decision register at E0 to the cost register of
S1 at E7, is 7 cycles against the limit of 10. The costs of one block arrive
at E13, E15, E17, E19 and E21 of the previous period (independent candidates)
and at E7, E9 and E11 of its own (dependent ones). They never interleave with
another block's, so one running minimum serves. It is settled by E13, and the
decision register loads it at exactly E18, which is the next period's E0. A
decision registered as soon as it is ready and held would start the next
block's dependent reads no earlier, since those have fixed slots.

The loop script measures it in netlist simulation on the decision register
(``decision_q`` in ``u_decision``) and the cost register (``cost_q`` in
``u_combine``). Synthesis names both after the output ports they drive, so in
the netlist they are the flip-flops ``u_decision.decision[*]`` and
``u_combine.cost[*]``.

Issue rule
~~~~~~~~~~

A block is issued at E1 of a period, and its independent reads take slots 6
to 15 of that period, its dependent reads slots 0 to 5 of the next, and its
decision loads at the start of the period after that. At E1 the sequencer
issues the next block of the frame if all of these hold:

* the previous block was issued in an earlier period (one issue a period);
* the window holds the block's tiles: min(``width``, q + 9) tiles of its row
  have been written, q being the block's position in the row, or the loader
  has moved on to a later row;
* the current buffer holds all 8 lines of the block;
* when the pass reads the temporal stream, temporal rows ``row`` and
  min(``row`` + 1, ``height`` - 1) are complete;
* the record FIFO's occupied entries plus the blocks in flight are fewer
  than 4.

A stall therefore leaves slots empty and shifts the following blocks by whole
periods. S1 always comes from the decision register, which holds the newest
decision, so a gap changes no result.

Candidate timing
~~~~~~~~~~~~~~~~

At E1 the LFSR steps and is kept with the block for its U1 and U3 a period
later. The above-row store is read for S2 at E2, and the temporal ring for T1
at E2 and for T2 at E3; the record of the block decided at E0 is written into
the above-row store at E1. The independent candidates are clamped and their
first addresses registered at E7. The dependent candidates are built from the
decision register in the cycle after E0: S1 is clamped and its addresses
registered at E1, U1 and U3 follow from the same decision.

The first block of a row takes S2 from the row-turn register, which loads the
decision of the row's block at position ``width`` - 2 and holds it until the
next row's first block has been issued. That decision is registered at the
start of the period in which the first block of the next row can issue at
the earliest, too late to pass through the above-row SRAM, and a stall must
not let the row's last decision replace it.

Current buffer
~~~~~~~~~~~~~~

Each stream input enters a register at the port (the beat flag and its
data), and the buffers, counters and the issue rule work from those
registers, so no input port reaches a ready output or the issue decision
through logic. A ready output assumes, while it is high, that a beat is
moving, and counts the one that may sit in the input register.

Each of the two slots of the current buffer keeps lines 1 to 6 of one block
(48 bytes). A slot is freed at E7 of the period of its block's dependent
reads, and ``cur_ready`` rises for the next block on that edge. Line 0 of a
block is never stored and every beat waits an edge in the input register, so
the next block's first stored line lands at E10 at the earliest, after the
current column register has been loaded for the last dependent read (E8).
The block's last beat must move by E17 for it to be issued at the next E1.

Window loader
~~~~~~~~~~~~~

The loader keeps one tile (8 lines of 64 bits). At E16 of each period it
commits a write if the tile is complete and its slot is released; the two
words of each bank are written at E18 and E19 and the buffer accepts the next
tile from then on. Releases by a block take effect after its last dependent
read (E8).

Disparity store
~~~~~~~~~~~~~~~

The temporal ring holds three rows, row r of a pass in store r mod 3. A row is
written only into a store whose row is no longer read: temporal row r of a pass
may be written once the sequencer's next block is in row r - 2 or later. The
loader takes the rows of a pass only after that pass has started. A row is
complete when all ``width`` records are in.

Clocks, resets and test
-----------------------

``pix_clk`` clocks the pixel domain and the eight SRAMs; ``apb_pclk`` clocks
the register map and the APB half of the two handshakes. Each reset has a
``reset_sync`` of two flip-flops that asserts at once and releases on the
second edge; ``test_mode`` bypasses it. Handshake signals cross in a
``sync_cell`` of two flip-flops without reset, so that a reset of the
receiving side leaves the stages sampling and the value is right within two
cycles. The minimum reset length of 4 cycles covers that refill.

The configuration snapshot and the status snapshot are held in registers that
their sender's reset does not clear. The receiver copies a snapshot when its
synchronized request rises, and the sender changes the snapshot only while
its request and the synchronized acknowledge are both low. The APB side
starts a transfer on an apply or, when the pixel side asks for the snapshot
after its own reset, as soon as the snapshot is valid, busy is clear and
``apb_psel`` is low, so that an apply and a pixel request can't start two
transfers.

Every flip-flop is a scan flip-flop except the first stage of a synchronizer.
There are eight chains: chain 0 for the APB domain and chains 1 to 7 for the
pixel domain, so no chain mixes clocks. Each chain ends on a flip-flop with an
asynchronous reset, so that every ``scan_out`` is known from reset on in
functional operation. In ``shift`` the tester drives both
clocks at 40 ns with ``test_mode`` and ``scan_en`` at 1. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, one for each register group with an
enable, with ``scan_en`` on the test enable. The SRAMs are not gated.

The SRAM read takes 5.0 to 5.3 ns at the slow corner, or about 5.6 ns with 5%
OCV, which leaves about 0.8 ns of the 6.734 ns period for the wire and the
setup of the read data register. That register sits at the SRAM's pins with no
logic ahead of it. The SRAMs are clocked about 0.5 ns ahead of the bank
registers, which gives the read path 1.3 ns and the SRAM inputs their hold
time, at the cost of 0.5 ns on the address path, which has about 5 ns to
spare.

Floorplan
---------

The block sits between the frame-memory reader (south) and the view renderer
(north), so its outline is a 3:1 rectangle with the streams on the long edges.
The outline is sized for 46% utilization, counted as standard-cell area with
every flip-flop taken as its scan flip-flop, plus macro area, over the core
area. Buffers that timing repair and the clock tree add later are left out of
that count. The die is derived from the first synthesis and frozen with the
RTL (section Outline below).

.. code-block:: text

    north edge          record_* pins at the north gap
   +-------+------------------------+-------+------------------------+-----------+
   |       | W0  bank 0 (R0)        |  gap  | W1  bank 1 (R0)        | T0 (R0)   |
   | APB   |   pins face south      |       |   pins face south      | T1 (MX)   |
   | CDC   |  bank 0 and 2 slices   |  hub  |  bank 1 and 3 slices   | store     |
   | reset |                        |       |                        | T2 (R0)   |
   | scan  |   pins face north      |       |   pins face north      | A  (MX)   |
   |       | W2  bank 2 (MX)        |  gap  | W3  bank 3 (MX)        |           |
   +-------+------------------------+-------+------------------------+-----------+
    west edge: APB, irq,      ref_*, cur_* pins at      temporal_* pins near
    clocks, resets, test      the south gap             the store column

The four window SRAMs (784.48 x 64.36 um) face one central channel: W0 and W1
along the north edge in R0, W2 and W3 along the south edge mirrored (MX), so
that every SRAM's pins, which sit on its bottom edge, face the channel. Each
bank's slice (address, read data and difference registers, partial sums)
sits along its SRAM's pin edge, where the 64 bits of read data never travel
far. Only 3 partial sums of 11 bits a bank leave the slice. The hub in the
middle holds the loader, the current buffer, the combine, the decision unit
and the candidate generator. The gap between the SRAM pairs carries the
stream pins into the hub from south and north, because a window SRAM blocks
Metal1 to Metal4 and Metal5 runs only horizontally.

The four 256x16 SRAMs (236.8 x 118.78 um) stand in a column at the east end
as two facing pairs, temporal stores T0 and T1, then T2 and the above-row
store A, with the store logic in the channels between each pair. The west
strip holds the APB registers, the handshakes, the reset synchronizers and
the clock and test entry. No macro is rotated by 90 degrees.

The macros carry a 40 um halo. The arrangement needs about
100 + 784.48 + 150 + 784.48 + 2 x 40 + 236.8 + 2 x 40 = 2,216 um of core width,
and 4 x 118.78 plus two channels of 100 um plus halos, about 715 um, of height.
If 46% gives less, the gap shrinks to 100 um and the store column's halos to
20 um first; if the macros still do not fit, the floorplan script stops with a
message.

Pins
~~~~

The pin order is written in the flow's pin file: on the south edge
``ref_*`` then ``cur_*`` spread over the gap between W2 and W3 and
``temporal_*`` below the store column; on the north edge ``record_*`` over
the gap between W0 and W1; on the west edge, from north to south, APB,
``irq``, clocks and resets, then test.

Power
-----

Signals use Metal1 to Metal5; no signal or clock uses TopMetal1 or above. The
grid has Metal1 rails on every row, horizontal Metal5 straps that also run
over the SRAMs and cross their Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) in a macro grid, and vertical TopMetal1 straps every 75.6 um that
are the block's supply pins. There is no ring and nothing on TopMetal2,
which belongs to the chip.

Static IR drop must stay within 3% of the supply on each rail, from the
block's TopMetal1 pins down. It is judged with feed points only where the
chip's TopMetal2 straps are assumed to cross ours, at a pitch of 151.2 um,
twice the kit's stock strap pitch. Feeding every crossing would hide a weak
Metal5 grid over the SRAMs. The integration notes give 151.2 um as the
widest TopMetal2 pitch the chip may use.

Flow
----

The flow is OpenROAD-flow-scripts with Tcl hooks at each stage, timed at the
slow and fast corners from the first run, with one SDC for each mode.
Synthesis keeps the hierarchy, so the bank slices can be found and guided to
their SRAMs. Scan replacement follows the floorplan, before the grid, and the
eight chains are stitched by location after global placement. Each stage
writes its database, so a run restarts from the stage that changed.

Transition limit
~~~~~~~~~~~~~~~~

The Liberty files bound a transition only at the edge of their tables
(2.51 ns at the slow corner), and the flow has no crosstalk analysis, so a
slow edge on a long wire would go unseen. Both modes' SDCs therefore set a
maximum transition of 0.64 ns on every pin. It is the smaller of two
figures. A tenth of the 6.734 ns pixel period is 0.67 ns, a customary bound
for data edges. The cells' delay tables have points at 0.64 ns and 1.26 ns of
input transition, so any slower edge is timed by interpolation over that
wide step. The flop setup tables step from 0.52 to 1.26 ns. Clock pins stay
far below the limit (sign-off holds them to 0.15 ns at the typical corner),
so there is no separate clock-path limit.

Electrical repair in the flow aims at 80% of the limit (0.51 ns), because
the estimates before routing read less than the extracted wires on long
nets. The ECO on the routed database repairs what the extraction still
finds over 0.64 ns.

Antenna diodes
~~~~~~~~~~~~~~

The kit allows a gate a cumulative ratio of 200 between the metal joined to
it and its gate area, where no diffusion is joined. Read strictly, as the kit's
deck is in ``make antenna-strict``, a driver or diode protects a gate only
from the metal layer at which it is joined. The SRAM abstracts give each input
its gate area and the ratio of its own wire inside the macro
(``ANTENNAMAXAREACAR``), and OpenROAD's antenna check stops there. It does
not see at which layer the block's wire meets the driver, so it passed SRAM
inputs that the strict reading puts at up to 227.7.

Every SRAM input, tied ones included, therefore gets an ``sg13g2_antennanp``
of its own in front of its pin, just outside the halo. Every gate that an SRAM
output drives gets one beside it. The diodes go in after the repairs at global
route and ahead of antenna repair (``flow/sram_diodes.tcl``), and the ECO
gives one to any gate that its repairs put on an SRAM output. Only the branch
between the pin and its diode is then unprotected. The tightest SRAM input
is ``A_ADDR[5]``, with 0.2009 um2 of gate and an own ratio of 70.2, so a
branch at the minimum width of 0.20 um may be (200 - 70.2) x 0.2009 / 0.20 =
130 um long. The 40 um halo and a reach of 40 um beyond it leave 50 um of
that for detours. Legalization moved diodes by up to 35 um at the window
SRAMs' pin rows, where the bank logic is dense.

A diode is no load for fanout, as in sign-off. This includes the tie nets,
which carry up to 8 pins and as many diodes.

Timing ECO
~~~~~~~~~~

The ECO stage (``flow/eco.tcl``) works on the routed database. It extracts
the layout as sign-off does, at the slow, typical and fast corners, and
repairs in rounds: each round repairs, legalizes only the new and resized
cells, reroutes the nets that they touch and extracts again. It repairs
setup to at least 0.22 ns at the slow corner, 20 ps above the 0.20 ns that
the block keeps for its release, to cover the final route and extraction.
It repairs hold to 0.05 ns at every corner, and the electrical limits. Rounds
stop once all of that is met, or when a round gains nothing. Three guards
sit beside the repairs.

* Clock. A register still clocked more than 0.30 ns ahead of the latest
  (Clock tree below) gets an ``sg13g2_buf_4`` on its clock pin. A leaf net
  whose registers all took one is left driving clock buffers only. It
  becomes a trunk net, and it takes the trunk rule in the same round.
* Hold. ``repair_timing`` reads a path through placement estimates once it
  has changed a net nearby. So an endpoint that the extracted timing holds
  under the margin can stay there: run 19 ended with an SRAM data input at
  +0.017 ns at the fast corner. Each data pin under 0.05 ns on the extracted
  timing gets an ``sg13g2_dlygate4sd3_1`` (the flow's hold cell) beside its
  driver, on a net of its own. The pin needs at least 1 ns of setup slack at
  the slow corner, since the cell costs about 0.7 ns there.
* Fanout. Antenna diodes count as no load, as in sign-off. In run 19 a
  tree buffer that drove 7 registers and 4 diodes counted as a violation,
  and the ECO ran one round more for it.

Clock tree
~~~~~~~~~~

Each clock gate roots a tree of its own, and the tree builder joins them
under one root for each clock. Liberty's fanout limit of 8 binds the tree
too, so a leaf buffer drives at most 8 registers. The builder places its
buffers at most 150 um apart and makes every one of them its root buffer,
``sg13g2_buf_16``. The steps that follow it in the same stage are listed
here, and the sizes and the balance are derived under Clock power below. A ``sg13g2_buf_16`` beside the ``pix_clk`` pin drives the
wire to the root, which the builder puts in the middle of the die, so that
the chip sees one buffer input at the pin. A register that sink clustering
leaves alone, and that the builder therefore hangs straight on a trunk net,
gets a ``sg13g2_buf_4`` beside it, so that every register sits one leaf
buffer below the trunk like its neighbours. Its gate is larger than the
register's clock pin, which keeps antenna repair off the trunk. A leaf net whose driver and registers span more than 400 um (a few
small ``u_sequencer`` groups, whose last buffer may stand up to 1.2 mm from
them) has its registers grouped by 150 um squares, each group behind a
``sg13g2_buf_4`` of its own beside it, so the long wire becomes a trunk on
the rule below. A tree buffer that the builder gave more than 8 loads (16
on one root in release 1.3's placement) has its loads cut into runs of at
most 8 along the net's longer side, each run behind a buffer of its own. The tree buffers are then sized and the
register groups balanced. The SRAMs
then take a tap of their own about 0.5 ns ahead of their registers, the
buffers that the taps load beyond the transition limit step up, and the
balance runs again. The
stage ends with the register spread of each clock at the slow and fast
corners, and the ECO adds a clock buffer only where the routed layout still
clocks a register more than 0.30 ns ahead of the latest (Timing ECO above).

Every clock net above the leaves, from the port to the leaf buffers and the
clock gates, is routed on a non-default rule of minimum width and twice the
minimum spacing: 0.20 um wide and 0.42 um apart on Metal2 to Metal5, 0.16
and 0.36 um on Metal1. The leaf nets keep the default rule, so that the
register rows keep their pin access. The rule follows from three figures.
The trunk nets of run 11 were 692 nets and 94.9 mm of wire, 101 um long at
the median and 1.26 mm at most. The flow has no crosstalk analysis. And in
run 11's extraction, with every clock net on the default rule, 30 to 65% of a
clock net's capacitance coupled to its neighbours.

Spacing is what the missing crosstalk analysis asks for. A neighbour that
switches against the clock edge can add up to the coupling capacitance again
to the net's load. On the 1.2 mm wire from the ``pix_clk`` buffer to the root
(0.20 pF, half of it coupling, 668 ohm, driven through about 270 ohm at the
slow corner) that is (270 + 334) ohm x 0.10 pF, or about 60 ps of skew that
no check sees at the slow corner, where run 11's hold margin was 193 ps, and
somewhat less at the fast corner, where it was 58 ps.
Coupling between parallel wires falls roughly with their spacing, so twice
the spacing halves it. A median trunk of 101 um moves by 2 ps either way, and
the leaves are as short at the median, which is why they can stay on the
default rule. A few leaves of small gated groups are longer.

Width is set by the transition limit, and the limit does not call for more.
At minimum width the longest trunk has 558 ohm and 0.21 pF, an Elmore delay
of 59 ps of its own, and the worst register clock pin sees 0.14 ns at global
route against the 0.64 ns limit and sign-off's 0.15 ns at the typical
corner. Twice the width would save about 20 ps on that one branch, shared by
all the registers below it, and would take a third routing track on every
trunk.

Clock power
~~~~~~~~~~~

Release 1.2's clock network drew 16.5 mW of its 64.9 mW (a quarter, runs/18),
and 15.7 mW of that was tree buffers, every one an ``sg13g2_buf_16``. The
tree builder drives the last level of each H-tree and its own delay buffers
with its root buffer, whatever buffer list it is given, so the sizes are set
after it. A ``sg13g2_buf_16`` takes 0.082 pJ a rising edge at the typical
corner and has 17 fF of input, against 0.020 pJ and 3.7 fF for a
``sg13g2_buf_4``. A last-level buffer drives at most 8 register clock pins
(2.9 fF each) within about 50 um, some 35 fF, which a ``sg13g2_buf_4`` drives
with about 0.08 ns of transition at the slow corner.

Every tree buffer therefore starts at the smallest size of its level,
``sg13g2_buf_4`` for the last level of a tree and ``sg13g2_buf_8`` above it,
and steps up while its output transition at the slow corner is over 0.13 ns.
That bound keeps the register clock pins within sign-off's 0.15 ns at the
typical corner. The trunk levels stay at ``sg13g2_buf_8`` or more to hold the
tree's latency. With ``sg13g2_buf_4`` on every level the latency at the slow
corner rose from 2.2 to 3.4 ns, and the 5% derate on the part of the tree
that two registers do not share costs about 0.05 ns of setup for every
0.5 ns of it. With the trunk levels at ``sg13g2_buf_8``, the registers see
2.3 to 2.6 ns.

Sizing moves each gated tree's latency by a different amount, since the trees
differ in depth and load, and the register spread at the slow corner went
from 0.28 ns to 0.34 ns in a trial on release 1.2's placement. So the groups
are balanced again. A group is the set of registers below one clock gate, or
below one leaf buffer of an ungated tree. Each group whose earliest register
is more than 0.24 ns ahead of the latest register of the clock gets an
``sg13g2_buf_2`` on its root pin (the gate's clock pin, or the leaf buffer's
input), about 0.09 ns at the slow corner, as long as that leaves its own
latest register no later than the clock's. Rounds go on until no group
moves. A buffer driving a single pin beside it draws 2 to 3 uW at the full
clock rate, so a few hundred of them cost well under a milliwatt, against the
7 mW that the smaller tree saves.

Tie cells
~~~~~~~~~

The floorplan's tie repair gives every tied pin a tie cell of its own, which
came to 4,611 tie cells in release 1.2. From release 1.3 a tie cell
drives up to F = 8 pins, and none of them lies further than D = 100 um from
it, measured as the Manhattan distance from the tie's output pin to the load
pin. The ties are shared after global placement, right after the spare groups
go in, so the spare inputs share ties with the rest. Ties on the SRAMs' BIST
inputs, bit masks and ``A_DLY`` are shared in the same way. The four ties
that drive output ports (``record_data[15:12]``) stay on their own, because
the load outside the block is not known.

F comes from the Liberty. The kit's tie cells carry no limits on their output
pins, so the library defaults apply: a maximum fanout of 8 with a fanout load
of 1 on every input, and a maximum capacitance of 0.3 pF. The slow and the
fast Liberty give the same values, so F = 8 at both corners. The capacitance
alone would allow 25 loads of the largest tied pin. The antenna diodes at the
SRAMs' tied inputs are not among a tie's F pins, because sign-off counts
fanout without them, and sign-off's electrical check holds the capacitance
that they and their wires add.

D is bounded twice. For the capacitance, a tie with F loads that are all
within D has at most F x D of wire, since no tree over those pins is longer
than the star from the tie. With the flow's wire estimate of 0.1693 fF/um
(fitted to the extracted slow corner) this gives D <= (0.3 pF / F - C_pin) /
0.1693 fF/um, where C_pin is the largest tied pin, the SRAM's
``A_BIST_ADDR[6]``:

.. list-table::
   :header-rows: 1

   * - corner
     - largest tied pin
     - D from capacitance
   * - slow (1.08 V, 125 C)
     - 11.97 fF
     - 150.8 um
   * - fast (1.32 V, -40 C, SRAMs at -55 C)
     - 10.19 fF
     - 161.3 um

With Metal5's 0.2009 fF/um throughout, the bounds would be 127 and 136 um.

The antenna rule gives the tighter bound. The tie's output diffusion
(0.3927 um2 on the high tie, 0.2992 um2 on the low one) lies above the
technology's step at 0.16 um2, so a gate that is already joined to the tie may
carry a cumulative ratio of 7,854 or 5,984, where a free gate gets 200. The
risk is therefore a load's own branch, which the router may take up to a
higher layer before it meets the tie's wiring. We bound that branch by D at
the minimum width of 0.20 um on Metal2 to Metal5 and ask that the pin's
remaining ratio covers it, D x 0.20 um <= (200 - own ratio) x gate area. The
own ratio is the cell's ``ANTENNAMAXAREACAR``. The tightest tied pins are:

.. list-table::
   :header-rows: 1

   * - pin
     - gate area (um2)
     - own ratio
     - D from antenna
   * - ``sg13g2_dfrbpq_1`` D (synchronizer first stages)
     - 0.1092
     - 0
     - 109.2 um
   * - SRAM ``A_BIST_ADDR[5]``
     - 0.2009
     - 68.9
     - 131.6 um
   * - spare ``sg13g2_and2_1`` A
     - 0.1924
     - 0
     - 192.4 um

A whole tie net, joined to its tie, would allow 5,984 x 0.1092 / 0.20 =
3,267 um, and the via rule (ratio 20 on 0.0361 um2 cuts) allows 60 vias on the
smallest gate, so neither of these binds. D = 109 um from the antenna rule,
and we round it down to 100 um. The rule does not depend on the corner. The
tie cell has no timing arc, so no slew limit applies to its net.

The ties are placed before legalisation, which moved a newly placed tie by
8 um in the median and by up to 31 um on release 1.2's placement. The clock
tree and the repairs after it move cells again, most of all the hold buffers
at the SRAM inputs, where many of the tied pins are. Groups are therefore
built 40 um inside D, and every pin lies within 60 um of its tie's planned
place.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``TIE_MAX_FANOUT``
     - 8
   * - ``TIE_MAX_DISTANCE``
     - 100 um
   * - ``TIE_DISTANCE_MARGIN``
     - 40 um

On the placed database of release 1.3, right after the sharing (the final
layout's figures are in the run records):

.. list-table::
   :header-rows: 1

   * -
     - release 1.2
     - release 1.3, placed
   * - tie cells
     - 4,611
     - 943 (4 of them on output ports)
   * - tied pins
     - 4,607
     - 6,479 (1,872 of them spare inputs)
   * - largest fanout
     - 1
     - 8
   * - farthest pin
     - 105.2 um (final layout)
     - 61.2 um (93.3 um on the final layout of run 19)

Spare groups
~~~~~~~~~~~~

The core is divided into 150 um squares from its lower left corner, and
every square with at least a quarter of its area free gets one spare group.
Free means on a row, at least 40 um from every SRAM and outside hard placement
blockages. With a quarter, the strips between the window SRAM halos and the
centre rows, where the bank slices sit, get groups of their own, and the
store channels beside the SRAM column get two. That gives 72 groups: 14 in
each of the five lines of squares, and two more in the store channels. A
group is placed in one row at its square's centre, or at the free place
nearest to it, and detailed placement then legalises it. Its cells moved by
4 um in the median and 21 um at most.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - area (um2)
     - typical leakage (pW)
   * - ``sg13g2_nand2_2``
     - 2
     - 10.89
     - 160.6
   * - ``sg13g2_nor2_2``
     - 2
     - 10.89
     - 165.9
   * - ``sg13g2_inv_2``
     - 2
     - 7.26
     - 126.0
   * - ``sg13g2_and2_1``
     - 1
     - 9.07
     - 137.6
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - 246.3
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - 114.5
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - 126.6
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - 720.8
   * - group
     - 11
     - 166.9
     - 2,250.7

The 72 groups take 12,019 um2, 2.4% of the cells at global placement, and
0.16 uW of leakage at the typical corner. Shared ties save more than that:
3,740 fewer tie cells, 27,000 um2 of them.

Every input of a group is tied low, so the flop sits in reset with its clock,
data, scan data and scan enable low, and every output is left open. The
groups are added after the chains are stitched, so no spare flop is on a
chain, and none is on a clock net. The gates are set ``dont_touch``. The flop
is not, since the clock tree builder stops on a ``dont_touch`` flop. Each
cell is named after its square, for example ``spare_x3y2_nand2_1`` in column
3 and line 2 counted from the lower left.

``make tie-spare-check`` holds the final layout to F and D, to the content of
every group and to its wiring.

Outline and RTL freeze
----------------------

The RTL is frozen at commit 23bd8aa, the last change to ``rtl/`` (stream
inputs registered at the ports). At that netlist the cells count 495,549 um2
with every flip-flop as its scan flip-flop and one tie cell for each tied pin,
and the macros 314,465 um2. 46% of the sum gives, as a 3:1 rectangle on the
placement grid:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - die
     - 2347.38
     - 782.46
   * - core
     - 2327.04
     - 759.78 (201 rows)

The arrangement fits with its planned 150 um gap and 40 um halos: the west
strip is 194.9 um, the central channel 631.1 um and each store channel
122.3 um. The specification holds the die to this outline with a goal on the die
area between 1,836,730 and 1,836,732 um2 (2347.38 x 782.46 um gives
1,836,731 um2), which every sign-off run checks.

The size check of the specification has a ceiling of 60,000 cells. That is
twice the estimate of about 30,000 placed cells, because synthesis settings
alone move the count by about half (section Flow). The estimate stays about
30,000 placed cells. From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Functional ECO after release 1.1
--------------------------------

Release 1.1's APB side took the configuration acknowledge from the first
edge after its own reset, where the specification (Resets) has it wait to
edge 18. The fix is one gate, and it goes in as an ECO on release 1.1's
routed database, because the frozen layout is signed off and a one-gate
change does not justify a new placement.

The frozen design stays as it is. ``rtl/``, ``tb/`` and the flow scripts
rebuild release 1.1's database exactly, and that database is the ECO's base.
The change lives in ``eco/``: the RTL and testbench changes as patches that
``make eco-sources`` applies to copies in ``build/eco``, the netlist edit as
a script on the routed database, and a sign-off configuration of its own
with the same limits. We chose this over committing the released netlist
because the base then needs no file that the flow did not generate, and a
clean checkout rebuilds it in the same way as before. The two cannot drift
apart unseen. Every patch must apply exactly, the edit script stops unless
the nets it changes have exactly the pins it expects, and sign-off proves
the ECO'd layout equal to the changed RTL's own synthesis (``make
eco-synth``) and runs the changed testbench on both netlists. A change to the
frozen RTL rebuilds the base and breaks the edit script's expectations, and
a change to the patch without a new edit fails the equivalence check.

Since release 1.2 the change is part of ``rtl/`` and the testbench, so the
next full build takes it in. ``eco/`` is kept as the record of the change and
as the template of the next metal-level one, and the Makefile no longer
includes it. A next ECO copies its targets and scripts, names its own base,
patches and nets, and is included while its layout is the one of record.
Release 1.2 itself is rebuilt from its own commit (80cb66e).

Netlist edit
~~~~~~~~~~~~

The synthesized base already has the settled decode of the APB settle
counter on one net (``u_apb/_0333_``, the AND of the four counter bits). A
``sg13g2_and2_1`` takes the synchronized acknowledge and that net, and
drives the two functional loads that the acknowledge had, the busy NOR and
the request's next-state gate. The scan input that the chain hangs on the
acknowledge stays on it, so the chains are unchanged.

The gate goes into the run of fill cells nearest the centre of its pins, in
the pins' rows or those next to them. It took three ``sg13g2_fill_2`` in
row 81, 16 um from the centre, and the ECO stage's fill lays the rest of
that gap again from the gate's edge (eleven cells in place of ten, one site
further on). No other instance moves or changes its master.

Only the changed nets are routed: the three of the gate, and the busy NOR's
output net, whose pin sits next to the input pin that moves to the new net.
That is 136 um of wire on Metal1 to Metal4 with 33 vias. The router reroutes any net whose
read-back wiring it finds in conflict, and on this database that was 1,685
spacing markers on Metal1 and Metal2 in its first pass, none of them real
(sign-off's DRC of release 1.1 has no marker), so a plain incremental route
changes hundreds of nets. The route stage therefore holds every other
signal net as fixed special wiring with its exact shapes, routes the three
changed nets, and gives every held net its own wire back. Special wiring
carries no rule, so the changed nets take the clock trunk rule themselves
and keep its 0.42 um from the clock (``make clock-rule`` found a first route
0.28 um from an APB trunk). Held as special wiring, a net also gets no pin
access of its own, and the router put the new net's access to the busy NOR
too close to the held output net beside it. Sign-off's routing check found
that Metal2 spacing error, so the output net is routed with the others. The pin access
that the base's route stored is cleared first, because the router crashes
while writing its own back over it. Release 1.1's clock tree, its rule and
all other wires stay as they were.

After the edit the ECO stage of the frozen flow runs unchanged on the
result: extraction at the three corners, its repair rounds if anything
fails, fill, the GDS and the timing of both modes. Sign-off's ``[frozen]``
check holds the ports, placement, clock tree and pins to the base, with fill
excepted, and ``make layout-diff`` holds the final DEF to the declared list
in ``eco/layout_changes.txt``.

Spare cells
~~~~~~~~~~~

The layout has no spare cells, so this ECO changes the base layers where the
gate is placed. A metal-only version would have needed a spare AND2, or a
NAND2 and an inverter, within some tens of micrometres of ``u_apb``'s
handshake logic. Its tied inputs would have been rewired to the acknowledge
and the settled decode and its output to the two loads, on Metal1 to Metal4
and Via1 to Via3 as this ECO's route used them, with every base layer
unchanged.

Release 1.2 had no spare cells. From release 1.3 on the layout carries
spare groups (Spare groups, under Flow), so a change of this size can be made
in the metal layers alone.
