Disparity estimator interface
=============================

This document gives everything that can be seen at the ports of
``disparity_estimator``: the streams and their order, the record formats, the
register map, the candidate rules that decide each record, and the behaviour
under reset. The reference model (``model/disparity_model.py``) implements it
bit for bit, and the testbench checks the block against that model.

Ports
-----

Every input is taken into a register or into logic that ends in a register,
and every output leaves a register. No path runs from an input port to an
output port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 148.5 MHz (6.734 ns)
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``ref_data``
     - in
     - 64
     - ``pix_clk``
     - reference line segment, pixel i in bits 8i+7..8i
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``pix_clk``
     - reference stream handshake
   * - ``cur_data``
     - in
     - 64
     - ``pix_clk``
     - current block line, pixel i in bits 8i+7..8i
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - 1, 1
     - ``pix_clk``
     - current stream handshake
   * - ``temporal_data``
     - in
     - 16
     - ``pix_clk``
     - temporal record (stored record format)
   * - ``temporal_valid``, ``temporal_ready``
     - in, out
     - 1, 1
     - ``pix_clk``
     - temporal stream handshake
   * - ``record_data``
     - out
     - 32
     - ``pix_clk``
     - output record
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1, 1
     - ``pix_clk``
     - record stream handshake
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``pix_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``apb_pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``apb_pclk``
     - transfer end and error
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - scan shift: selects scan data and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain 0 ``apb_pclk``, chains 1 to 7 ``pix_clk``
     - scan chains; ``scan_out`` is driven low until scan is inserted

A stream beat moves on a rising ``pix_clk`` edge at which both valid and ready
are high. A sender must hold valid and data until the beat moves. The block's
ready outputs may fall without a beat having moved.

Frame, passes and rows
----------------------

An image is ``width`` by ``height`` blocks of 8x8 pixels (at most 240 by 135).
A frame is estimated in four passes:

.. list-table::
   :header-rows: 1

   * - pass
     - field
     - direction
   * - 0
     - 0 (left-referenced)
     - downward
   * - 1
     - 0
     - upward
   * - 2
     - 1 (right-referenced)
     - downward
   * - 3
     - 1
     - upward

The block knows rows only in the order of the pass: pass row 0 is the first
row that the pass processes (image row 0 going down, image row ``height`` - 1
going up). Which image lines and records belong to a pass row is the reader's
business. Pass rows alternate in direction: even pass rows run from column 0
to ``width`` - 1, odd ones from ``width`` - 1 to 0. The direction ``dir`` is +1
or -1 accordingly, and the position of a block in its row is its distance from
the row's first column. Blocks are processed in this order (frame, pass, pass
row, position). The streams follow it row by row: each stream sends the rows
of a pass in pass row order, and within a row the order given below for that
stream. Frames run back to back, and so do the streams.

With ``height`` = 135 the last row of a pass and the first row of the next are
both even, so both run left to right.

Reference stream
~~~~~~~~~~~~~~~~

For each pass row the reader sends the ``width`` tiles of the reference image
that the pass row covers. A tile is the 8x8 pixels of one block column t: 8
beats, line 0 first, with pixel i of each beat at image column 8t + i.

The tiles of a row come in this order. First the start set, the
m = min(9, ``width``) tiles nearest the row's first block, farthest first.
Then the rest of the row in the row's direction. For ``width`` = 240:

* even row: 8, 7, 6, ..., 0, then 9, 10, ..., 239
* odd row: 231, 232, ..., 239, then 230, 229, ..., 0

The start set goes farthest first because its tiles land in window slots that
the previous row still reads near its end; the farthest tile's slot is released
first (see the plan, section Window).

Current stream
~~~~~~~~~~~~~~

For each block, in processing order, 8 beats, line 0 first, pixel i of the
block's column in bits 8i+7..8i. Lines 0 and 7 are taken and not used.

Temporal stream
~~~~~~~~~~~~~~~

A pass reads the temporal stream only if the temporal-valid bit of its field
is set when the pass starts (see below). It then takes ``height`` rows, in
pass row order, each of ``width`` stored records in column order 0 to
``width`` - 1. The temporal records of a pass are normally the records that
the previous pass of the same field produced, re-ordered by the reader into
this pass's rows. After a size change the bits stay set, so passes 0 and 2 of
the next frame read ``width`` x ``height`` records of the new size, which the
reader must make up from the old field (the model repeats the nearest old
record).

Record stream
~~~~~~~~~~~~~

One 32-bit record for each block, in processing order.

Stream leads
~~~~~~~~~~~~

The four streams are independent. The block may ask for a stream's next beat
while it waits for another stream, so a reader that sends them from one
ordered queue can deadlock. At most the block holds, ahead of the next block
that it issues: one reference tile in its input buffer plus the tiles of the
window (up to 32), two current blocks, and two rows of temporal records beyond
the row in use. For full rate the reader must offer each stream's next beat
whenever the block is ready for it.

A stream's beats for a frame are accepted only once that frame has started,
and temporal records for a pass only once that pass has started. A frame
starts when the last block of the previous frame has been issued, or, after a
pixel reset, when the first configuration has arrived. A pass starts when the
last block of the previous pass has been issued. These waits cost a few
hundred cycles at a pass start, where two temporal rows must arrive before
the first block.

Records
-------

The stored record is 16 bits, the low half of the output record. The temporal
stream and the above-row store carry this format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6..0
     - disparity
     - two's complement, -64 to +63
   * - 8..7
     - offset
     - vertical offset code: 00 is 0, 01 is +1, 11 is -1. The block never
       writes 10, and reads it as 0.
   * - 11..9
     - type
     - candidate type that won (see table below)
   * - 15..12
     - zero
     -
   * - 29..16
     - cost
     - SAD of the winning candidate and offset plus its type's penalty
   * - 31..30
     - pass
     - pass number 0 to 3

Of a temporal record the block reads bits 8..0 only.

Candidates
----------

Each block at column c of a pass row has eight candidates. A candidate is a
disparity d and an offset o. In tie order:

.. list-table::
   :header-rows: 1

   * - type
     - name
     - disparity and offset taken from
   * - 0
     - S1
     - the decision of the previous block of the pass; zero for the first block
       of a pass
   * - 1
     - S2
     - the record of the previous pass row at column clamp(c + ``dir``);
       zero in pass row 0
   * - 2
     - T1
     - the temporal record of this pass row at column clamp(c + 2 ``dir``)
   * - 3
     - T2
     - the temporal record of pass row min(row + 1, ``height`` - 1) at column c
   * - 4
     - U1
     - S1 plus update table entry L[2:0]
   * - 5
     - U2
     - S2 plus update table entry L[5:3]
   * - 6
     - U3
     - S1 plus update table entry L[8:6]
   * - 7
     - Z
     - disparity 0, offset 0

clamp(n) limits a column to 0 .. ``width`` - 1. A zero candidate has
disparity 0 and offset 0. When the pass does not read the temporal stream, T1
and T2 are zero candidates. All eight are always matched, zero candidates
included, each with its own type's penalty.

An update entry is 8 bits: bits 5..0 a two's complement disparity step (-32
to +31), bits 7..6 an offset step coded like the record's offset (10 is read
as 0). An update candidate has disparity base + step, where the base is S1 or
S2 as taken, before any clamp, and offset clamped to -1 .. +1 from base
offset + offset step. For example, S1 = +60 with step +5 gives 65, which the
clamp below brings back to +63 or less.

Every candidate's disparity is then clamped to the interval
[max(-64, -8c), min(63, 8 (``width`` - 1 - c))], so that the matched columns
x = 8c + d to x + 7 lie inside the image and d inside -64 .. +63.

L is the state of a 16-bit Fibonacci LFSR. At each frame start it is loaded
with ``SEED``. For each block, in processing order, it steps once, and the
block uses the stepped state. One step is
L <= {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]} (polynomial
x^16 + x^14 + x^13 + x^11 + 1). A seed of zero leaves L at zero, so every
update uses entry 0.

Matching
--------

``OFFSETS`` (a synthesis parameter, 1 to 3, built as 3) is the number of
vertical offsets matched in parallel. A candidate with offset o is matched at
the N = ``OFFSETS`` offsets b, b+1, ..., b+N-1 with b = min(o, 2 - N). With
N = 3 that is -1, 0 and +1 whatever o is. With N = 1 it is o itself.

For offset v the sum of absolute differences is

  SAD(d, v) = sum over l = 1..6 and i = 0..7 of | R[l + v][x + i] - C[l][i] |

where R[line][column] is the reference image of the pass row as the tiles
gave it, C[line][i] the current block, and x = 8c + d. The cost is
SAD(d, v) + penalty of the candidate's type.

The block's decision is the (candidate, offset) with the smallest cost. Ties
go to the lower type number, then to offset 0, then -1, then +1. The record
carries the winning disparity (after clamping), offset, type, cost and pass.

Register map
------------

Addresses are byte addresses, and every register is 32 bits at a word
address. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x3D5E0001
     - block identifier
   * - 0x004
     - ``SIZE``
     - RW
     - 0x000087F0
     - 7..0 width in blocks (2 to 240), 15..8 height in blocks (1 to 135)
   * - 0x008
     - ``PENALTY_S``
     - RW
     - 0x08080000
     - penalties of S1, S2, T1, T2 in bytes 0 to 3
   * - 0x00C
     - ``PENALTY_U``
     - RW
     - 0x10202020
     - penalties of U1, U2, U3, Z in bytes 0 to 3
   * - 0x010
     - ``UPDATE_LO``
     - RW
     - 0x3E023F01
     - update entries 0 to 3 in bytes 0 to 3
   * - 0x014
     - ``UPDATE_HI``
     - RW
     - 0xC0403B05
     - update entries 4 to 7 in bytes 0 to 3
   * - 0x018
     - ``SEED``
     - RW
     - 0x0000ACE1
     - 15..0 LFSR seed
   * - 0x01C
     - ``APPLY``
     - WO
     - 0
     - 7..0 tag; a write starts a configuration transfer
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - 0 busy, 1 snapshot valid, 15..8 tag in use, 31..16 frame at which it
       took effect
   * - 0x024
     - ``FRAMES``
     - RO
     - 0
     - 15..0 frames completed since the pixel reset
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 frame done
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 0 frame done enable

The reset values give width 240, height 135, penalties S1 0, S2 0, T1 8,
T2 8, U1 32, U2 32, U3 32, Z 16, and the update steps +1, -1, +2, -2, +5, -5,
offset +1 and offset -1.

``irq`` is high while ``IRQ_STATUS`` & ``IRQ_ENABLE`` is non-zero.
``APPLY`` reads as 0.

APB transfers
~~~~~~~~~~~~~

The block is an APB3 completer with no wait states. ``apb_prdata`` is loaded
at the end of the setup phase and leaves a register in the access phase;
``apb_pready`` and ``apb_pslverr`` are registers too. A write takes effect at
the clock edge that completes it.

``apb_pslverr`` is decided with ``apb_prdata``, at the end of the setup
phase, so an ``APPLY`` is refused when busy is set there. It is set, and
nothing is written, for:

* an address that is not in the map or not a multiple of 4 (a read returns 0);
* a write to ``ID``, ``STATUS`` or ``FRAMES``;
* a write to ``SIZE`` with a width outside 2..240 or a height outside 1..135;
* a write to ``APPLY`` while a configuration transfer is in flight (busy).

While the APB side is held in reset, ``apb_pready`` stays low. A transfer that
starts while the reset synchronizer has not yet released waits: the read data
register is loaded in every cycle of the transfer while ``apb_pready`` is
low, and ``apb_pready`` rises only after one such load with the logic out of
reset. A read in the first cycle after ``apb_presetn`` rises therefore returns
the reset value, and a write in that cycle takes effect.

Configuration
~~~~~~~~~~~~~

Software writes ``SIZE``, ``PENALTY_*``, ``UPDATE_*`` and ``SEED`` (the
staging registers, which reads return), then writes ``APPLY``. Apply copies
the staging registers and the tag into the snapshot, sets snapshot valid and
starts a transfer into the pixel domain. The busy bit is set from the apply
until the transfer's handshake has finished in both directions, about
7 ``apb_pclk`` cycles and 4 ``pix_clk`` cycles. The edges given under
Configuration after an APB reset and First beat after a pixel reset hold for
every transfer. The pixel side keeps the copy and uses it from the next frame
start on. ``STATUS`` then reports the tag and the frame number at which it
took effect. A second apply between two frame starts replaces the first.
Staging writes during a transfer are allowed and change only the staging
registers.

After a pixel reset the pixel side asks for the snapshot. The APB side answers
by starting a transfer as soon as snapshot valid is set, busy is clear and no
APB transfer is in progress (``apb_psel`` low). Until the first copy arrives
the pixel side starts no frame and accepts no stream beat. After both resets
and no apply, the block therefore waits for the first apply.

Status
~~~~~~

The pixel side sends its status (frames completed, tag in use, frame at which
it took effect) to the APB side by the same kind of handshake whenever one of
them changes and no status transfer is in flight. Changes that come faster are
merged, and the newest values arrive. A frame counts as completed when the
decision of its last block is made. ``IRQ_STATUS`` bit 0 is set when a status
transfer brings a frame count that differs from the one in ``FRAMES``. A read
of ``STATUS``, ``FRAMES`` or ``IRQ_STATUS`` in the cycle that a status
transfer lands returns either the old or the new value.

Temporal-valid
~~~~~~~~~~~~~~

Each field has a temporal-valid bit in the pixel domain. A pixel reset clears
both. A field's bit is set when the last block of a pass of that field is
issued, which is also the moment the next pass starts. A pass reads the
temporal stream if its field's bit is set once its previous pass has ended,
and pass 0 of frame 0 after a reset has no previous pass. So after a pixel reset, pass 0 and pass 2 of the first frame do
not read it, and every other pass does.

Resets
------

``pix_rst_n`` and ``apb_presetn`` act asynchronously when asserted and are
released through a two-stage synchronizer of their own clock. Each must be
held low for at least 4 cycles of its own clock, with that clock running, so
that the synchronizer stages of the handshakes are refilled. ``apb_pclk``
may be stopped during a pixel reset. ``pix_clk`` must give at least 4 rising
edges while ``apb_presetn`` is low, so that the pixel side drops an
acknowledge that the reset cut. In ``test_mode`` the synchronizers are
bypassed.

We number the rising edges of a side's own clock after its reset, with
edge 1 the first edge that samples the reset pin high. The synchronizer
releases the logic at edge 2. The side then ignores the other side's
handshake signals up to edge 17, so edge 18 is the first at which it can take
a copy or an acknowledge, and the pixel side raises no status request before
edge 18. On the APB side these signals are the configuration acknowledge, the
pixel side's fetch request and the status request. A reset can cut a
request or an acknowledge to a short pulse, which the other side may still
answer, and the wait lets that answer settle before the side acts on it. The handshakes are safe while the pixel period is below
1.33 APB periods and the APB period below 9.5 pixel periods; the specified
clocks give 0.34, and the ``shift`` mode's equal clocks give 1.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``pix_rst_n`` alone
     - Every pixel-domain register clears at once: stream ready outputs and
       ``record_valid`` go low, records still in the block are lost, the
       frame, pass and row counters, the temporal-valid bits and the pixel
       copy of the configuration are cleared. The ready outputs stay low
       until a configuration has arrived; the reader then starts again at the
       beginning of a frame, frame 0. The APB registers are kept.
   * - ``apb_presetn`` alone
     - Every APB register returns to its reset value, snapshot valid and
       ``irq`` clear, and ``STATUS`` and ``FRAMES`` read 0 until the next
       status transfer. The snapshot itself is kept. A configuration
       transfer in flight is finished or abandoned: if the pixel side had
       already copied the snapshot it uses it. The pixel side runs on. From
       edge 18 on, the APB side raises no new request until it has seen the
       acknowledge low. An apply before edge 18 raises its request at once
       (Configuration after an APB reset).
   * - both
     - Both of the above. After release the block waits for the first apply.

No port accepts a transfer while the logic behind it is in reset: the stream
ready outputs are low while the pixel reset is asserted or not yet released,
and ``apb_pready`` is low while the APB reset is asserted or not yet
released.

First beat after a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel side takes its copy at the first ``pix_clk`` edge, from edge 18 on,
at which its synchronized request is high. ``ref_ready`` and ``cur_ready``
rise at the next edge, and the first beat of each stream can move at the edge
after that. ``temporal_ready`` stays low, since pass 0 of frame 0 reads no
temporal records.

.. list-table::
   :header-rows: 1

   * - case
     - copy taken at
     - ready rises at
     - first beat can move at
   * - ``pix_rst_n`` alone, with snapshot valid and the APB side idle
       (``apb_psel`` low, ``apb_presetn`` high) until ready rises
     - edge 18
     - edge 19
     - edge 20
   * - first apply after the pixel side lost its copy, counting the
       ``pix_clk`` edges after the ``apb_pclk`` edge that completes the
       ``APPLY`` write
     - edge 3
     - edge 4
     - edge 5, and not before edge 20 after the reset

In the first case the request is back in time at the specified clocks. The
APB side raises it at most four ``apb_pclk`` cycles (80 ns) after
``pix_rst_n`` falls, and it must enter the request synchronizer before
edge 16, which comes at least 19 ``pix_clk`` cycles (128 ns) after the fall.
Later transfers do not hold the streams, because a copy that lands during a
frame waits for the next frame start. In silicon the request synchronizer can
take one edge more than a simulation without delays, so in the second case
the copy, ready and first beat can each come one edge later.

Configuration after an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A synchronized signal is high from the second ``apb_pclk`` edge after the
``pix_clk`` edge at which the pixel side raises it, and low from the second
after the one at which it drops it. Up to edge 17 the APB side reads its
synchronized acknowledge as low. Busy then shows only its own request, so an
``APPLY`` in that time is accepted, and the request it raises stays high at
least until edge 18, however early the pixel side has copied and
acknowledged. The APB side takes the acknowledge, and drops its request, at
the first ``apb_pclk`` edge from edge 18 on at which its synchronized
acknowledge is high. The pixel side drops its acknowledge at the third
``pix_clk`` edge after that, and busy reads clear in a ``STATUS`` read loaded
at the third ``apb_pclk`` edge after the one at which the pixel side dropped
it, and in no read loaded earlier.

For example, at the specified clocks an ``APPLY`` completed at edge 4 is
copied at the third ``pix_clk`` edge after edge 4, its acknowledge is
synchronized by edge 7 and taken at edge 18, and busy reads clear from
edge 21 or 22 on, depending on the phase of the two clocks.

The pixel side's fetch request is not taken before edge 18 either. A transfer
for it needs snapshot valid, so an ``APPLY`` after the reset, and the request
of that ``APPLY`` holds busy until the acknowledge is taken. The transfer
starts at the first ``apb_pclk`` edge at which the synchronized fetch request
is high, snapshot valid is set, busy reads clear and ``apb_psel`` is low.

The wait is safe because ``pix_clk`` runs during the APB reset (Resets).
The reset cuts the request to low at once, and the pixel side drops its
acknowledge by the third ``pix_clk`` edge after that (the fourth in silicon),
so the pixel side's own acknowledge is low before the reset ends. Only the
APB side's synchronized copy of that acknowledge can still be high in the
wait, and it is ignored.

Status after an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side takes a status copy at the first ``apb_pclk`` edge, from edge 18
on, at which its synchronized status request is high. A status request that
the pixel side raised while ``apb_presetn`` was low therefore lands at
edge 18, and one raised later lands at the third ``apb_pclk`` edge after the
``pix_clk`` edge that raises it, or at edge 18 if that comes later.
``FRAMES`` and ``STATUS`` take its values at that edge. If its frame count
differs from the one in ``FRAMES`` (0 after the reset), ``IRQ_STATUS`` bit 0
and, with ``IRQ_ENABLE`` set, ``irq`` rise at the same edge.

Where requests meet
-------------------

* Window SRAMs: reads and writes have fixed cycles of the 18-cycle schedule
  and never meet. A tile is written only after every block that reads the
  slot it replaces has finished its reads.
* Above-row store: a decision is written and an S2 record read in different
  cycles of the schedule. The first block of a row takes S2 from a register
  that holds the decision of the previous row's last block but one until the
  first block is issued, so a stall there changes nothing.
* Temporal ring: a row is written only into a store whose row is no longer
  needed; reads go to the other two stores.
* Record FIFO: a block is issued only if the FIFO has room for its record
  counting every block still in flight, so no record is ever dropped.
* ``APPLY`` against a transfer in flight: refused with ``apb_pslverr``.
  ``APPLY`` against a pending pixel request: one transfer serves both.
* A status transfer landing during an APB read of ``STATUS``, ``FRAMES`` or
  ``IRQ_STATUS``: the read returns either the old or the new value
  (Status).
* A status transfer that sets ``IRQ_STATUS`` bit 0 in the cycle of a write
  that clears it leaves the bit set.
* Reset during a transfer between the clocks: the receiver copies the sender's
  snapshot when its synchronized request rises, and the snapshot is not
  cleared by the sender's reset, so a copy is never mixed. After its own reset
  a receiver sees a request that is still high as a new one and copies again.
