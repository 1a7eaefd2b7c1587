Design review
=============

The plan was reviewed before any RTL was written, by reading it against the
statement of work and working concrete cases through it. A second reading of
the plan found six more cases (R1 to R6). After release 1.1, a mutant that
no run caught led to case E1. Every case below changed the specification or
the plan, and each has a testbench run or a flow run that covers it. Run
names are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The spatial loop came out at 12 cycles, not 7: the next decision was
       registered at about E13, but the next dependent reads only start at
       E19, because the slots in between belong to the independent reads and
       the writes.
     - high
     - The period starts at the decision register. The minimum and record
       pipeline loads the next decision at exactly E18. The decision and
       cost registers are named in the plan.
     - loop script in netlist simulation, maximum over every block of the
       workload
   * - 2
     - At each row turn the loop grew to about 72 cycles and the row lost
       about 100, because the next row's tiles map to the window slots that
       the current row still reads.
     - high
     - Alternate rows address the window 128 columns apart, so the next
       row's tiles go into the free write slots of the current row's last
       blocks. S2 of a row's first block comes from a register.
     - loop script over row turns; ``workload`` prints ``row_cycles`` of
       240 x 18
   * - 3
     - The random updates did not follow a per-block model across the
       interleave, since U2 of block n+2 and U1, U3 of block n+1 are built in
       one period from one LFSR. U1 and U3 took the same bits, so U1 = U3.
     - medium
     - The LFSR steps when a block is issued and the block keeps that state
       for U1 and U3. U1, U2 and U3 use separate 3-bit fields.
     - every run that checks records against the model, bit-exact over
       several rows
   * - 4
     - A transfer in the first cycle after ``apb_presetn`` rose was lost: the
       registers were still in reset but a completer with no wait states
       completed it.
     - high
     - ``apb_pready`` stays low while the synchronized APB reset is asserted.
     - ``apb_reset``: a read and a write in the first cycle after release
   * - 5
     - A configuration written in two writes could be taken half done
       (width 16 with height 135), and a pixel reset alone lost the
       configuration with nothing to send it again.
     - high
     - An apply register starts each transfer. After its own reset the pixel
       side asks for the snapshot and starts no frame without it. ``STATUS``
       gives the frame at which a configuration took effect.
     - ``stalls`` (change applied in mid-frame); ``pix_reset`` (pixel reset
       alone, then whole frames)
   * - 6
     - A reset of the sender in mid-transfer could clear the snapshot while
       the receiver copied it: mixed bits and an acknowledge without request.
     - medium
     - Snapshots are not cleared by the sender's reset. The receiver copies on
       its synchronized request rising. After a reset the sender waits for
       the acknowledge to fall.
     - ``configuration_sweep`` and ``status_sweep``: each reset in each
       cycle of a configuration and a status transfer; ``random_resets``;
       every run but ``workload`` ends with first applies after a pixel
       reset that land at each pixel edge from 17 to 34, each checked to its
       edge;
       ``apb_reset``: a status request held through an APB reset lands at
       APB edge 18
   * - 7
     - On the first frame there are no temporal records, so the issue rule
       waits forever. An offset code outside -1..+1 selects a line outside
       the word when ``OFFSETS`` is 1.
     - medium
     - A temporal-valid bit per field; while clear, T1 and T2 are zero
       candidates and the stream is not read. The unused offset code is read
       as 0.
     - every run (frame 0 reads no temporal stream in passes 0 and 2);
       ``turns`` (temporal records with code 10 and random upper bits);
       the code is only visible at ``OFFSETS`` 1 and 2, which the project's
       OFFSETS check runs
   * - 8
     - A reader that sends the streams from one ordered queue can deadlock,
       since a row start needs nine tiles before block 0 while the current
       buffer holds two blocks.
     - medium
     - The interface specification states that the streams are independent
       and gives each one's order and lead. The integration notes warn about
       one queue.
     - ``stalls`` (two seeds), ``edges`` with a seed, ``random_resets``:
       independent readers with random gaps on every stream
   * - 9
     - The outline recomputed at 46% can be smaller than the macro
       arrangement, and scan flip-flops swapped in after the floorplan were
       not counted.
     - medium
     - Utilization counts every flip-flop as its scan flip-flop. The plan
       states the arrangement's minimum outline and its fallback, and the
       floorplan script stops when the macros do not fit.
     - floorplan run at the first synthesis; the floorplan script seen to
       stop on a small outline
   * - 10
     - An IR check fed at every TopMetal2 crossing reads about 0.1% and hides
       a weak Metal5 grid over the SRAMs.
     - medium
     - Feed points only at an assumed chip TopMetal2 pitch of 151.2 um, which
       the integration notes require as the least the chip provides.
     - ``signoff`` ir check with those sources, and the drop map in the run
       record
   * - R1
     - After both resets and no apply, the snapshot registers held random
       values, the pixel side fetched them and started a frame of random
       size, which the reader never completes.
     - high
     - A snapshot-valid bit, cleared by the APB reset and set by apply. A
       pixel request is answered only while it is set.
     - ``registers``: after both resets no stream beat is taken until the
       first apply
   * - R2
     - At a row turn the next row's first tiles, written nearest first,
       replaced window slots that the current row's last blocks still read
       (tile 239 over tile 223, read by block 231 for disparities
       -64..-57). At a pass end, row 134 and the next pass's row 0 are both
       even and met in one window half.
     - high
     - The start set goes farthest first, a tile is written only into a
       released slot, and the window half follows a row counter that runs
       across passes.
     - ``turns``: disparities near -64 and +63 at the ends of rows; every
       run with more than one pass
   * - R3
     - After a stall at a row turn the S2 bypass took the decision of the
       row's last block instead of the last but one.
     - medium
     - A row-turn register keeps the decision of the block at position
       ``width`` - 2 until the next row's first block is issued.
     - ``turns``: the current stream and ``record_ready`` held at a row turn
   * - R4
     - It was unclear whether the first frame's upward pass reads the
       temporal stream. Either reading leaves stale records in the reader or
       a block that waits for ever.
     - medium
     - The temporal-valid bits are pixel-domain state, cleared by the pixel
       reset and set when a pass of the field ends. Only each field's first
       pass after reset omits the stream.
     - every run checks frame 0 against the model with passes 1 and 3
       reading the stream; ``temporal_ready`` stays low in passes 0 and 2
   * - R5
     - An apply written while a configuration transfer was in flight had no
       defined outcome.
     - medium
     - Such an apply is refused with ``apb_pslverr`` and leaves the snapshot
       unchanged. ``STATUS`` has a busy bit.
     - ``registers``: apply while busy
   * - R6
     - A read in the first cycle after the APB reset returned the cleared
       read register, since read data was loaded only at the end of the
       setup phase.
     - medium
     - The read data register loads in every cycle of a transfer while
       ``apb_pready`` is low, and ``apb_pready`` rises only after one such
       load out of reset.
     - ``apb_reset``: a read of a register with a non-zero reset value in
       the first cycle after release
   * - E1
     - Release 1.1's APB side took the configuration acknowledge and the
       fetch request from the first edge after its reset, where the
       specification has it wait to edge 18. An inverted bit of the APB
       settle counter passed every run. The reset table also said that the
       APB side raises no request before it has seen the acknowledge low,
       which the wait contradicts.
     - medium
     - Up to edge 17 the APB side reads its synchronized acknowledge as low.
       The specification gives the edges of the take, of busy and of a late
       status copy. The change is an ECO on release 1.1's layout.
     - ``apb_handshake`` at the specified clocks and with
       ``+equal_clocks``; ``make apb-cases`` works the case through

Case E1 worked through
----------------------

We number the APB side's edges after its reset as the specification does.
An APB reset that cuts a configuration transfer drops the request at once.
The pixel side drops its acknowledge by the third ``pix_clk`` edge after
that, and the APB side's synchronized copy of it follows two ``apb_pclk``
edges later. An ``APPLY`` can complete at edge 4 at the earliest, because
``apb_pready`` first rises at edge 3.

At the specified clocks the pixel side's three edges take about one APB
period, so the copy of the acknowledge is low again before edge 3. At equal
clocks, as in the ``shift`` mode, the copy can still be high at edge 3 when
the synchronizer takes one edge more, and at the slowest pixel clock that
the handshakes allow (1.33 APB periods) it can be high at edge 4. The pixel
side's own acknowledge is low before edge 4 at every allowed clock, so a new
request is always seen as new.

Release 1.1's early take therefore cannot lose an apply, take a stale
acknowledge as the answer to a new request, or start a transfer twice at
any allowed clock. What it does is against the specification:

* an ``APPLY`` completing at edge 4 or 5 is refused with ``apb_pslverr``
  when the stale copy makes busy read set at its setup edge (equal clocks
  with one edge more in the synchronizer, and the slowest pixel clock);
* the acknowledge of an ``APPLY`` at edge 4 is taken at edge 7 or 8 at the
  specified clocks (9 or 10 at equal clocks), not at edge 18;
* a transfer for a fetch request starts from edge 8 at the specified clocks
  (10 at equal clocks), not after edge 18.

With a pixel clock three times slower than the APB clock, outside the
specified limits, release 1.1 takes the stale acknowledge at edge 5 or 6 and
loses some applies. The changed RTL has none of these effects. Its take is
at edge 18 for an ``APPLY`` up to edge 14 at the specified clocks (12 at
equal clocks), busy reads clear at edge 21 or 22 (23 or 24), and no fetch
transfer starts before edge 19.

The specification's wait itself holds. Only the reset table's sentence on
the acknowledge was wrong, and it now applies from edge 18 on. ``make
apb-cases`` runs both units in a testbench of their own at the specified
clocks, at equal clocks and at the slowest allowed pixel clock, each at
several phases and with a synchronizer model that takes half of its input
changes one edge late, and prints these edges for every ``APPLY`` edge from
4 to 20. Its check for a transfer started twice never fired in any setting,
so that check is untested against a real double transfer.
