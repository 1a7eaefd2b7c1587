Run 15: APB settle wait, the failing test first
===============================================

Release 1.1 listed a mismatch between the interface specification and the
RTL. The specification (Resets) has each side ignore the other side's
handshake up to edge 17 after its own reset, but ``apb_registers`` took the
configuration acknowledge and the pixel side's fetch request from the first
edge after the APB reset, and an inverted bit of ``apb_settle_q`` passed
every bench run. The change is an ECO on release 1.1 (physical plan,
Functional ECO after release 1.1). This record holds the runs of the
changed testbench on release 1.1's RTL, before the RTL change, and on the
changed RTL.

Specification first
-------------------

Working the case through (design review, case E1) showed that the wait
itself holds, but the reset table contradicted it: it said that the APB
side raises no request before it has seen the acknowledge low. The
specification now gives the APB side's takes to the edge (Configuration
after an APB reset), corrects the earliest ``APPLY`` after a reset to edge 4,
and gives the edge of a status copy that arrives after the wait.

Testbench
---------

The testbench change is ``eco/disparity_estimator_tb.patch``. The
``apb_reset`` run goes on, after its own content, to three sweeps at the
specified clocks and then again with the APB clock switched to the pixel
period, as in the ``shift`` mode:

* an ``APPLY`` transfer cut by a 4-cycle APB reset at each point of its
  handshake, then a second ``APPLY`` completing at each APB edge from 4 to
  20. Every back-to-back ``STATUS`` read is checked for busy against the
  edge that the specification gives, with the reads' parity alternated so
  that each edge is read, and ``STATUS`` then shows the second tag in effect;
* a pixel reset whose fetch request reaches the APB side at each edge from
  2 to 20 after an APB reset, with the first stream beat checked to its edge;
* frame 0's status landing around the APB release, with ``irq`` at edge 18
  or within its window after it.

The sign-off tool allows 12 bench runs, so the checks went into the
``apb_reset`` run rather than into runs of their own. That run now takes
about 4 s instead of 0.3 s.

Release 1.1's RTL
-----------------

``signoff run signoff/disparity_estimator_eco.toml --only
lock,design,bench,coverage,mutants``, with the testbench patch and without
the RTL patch, commit of this record::

    OPEN  bench        15 of 16 items passed, 36 s
            fail run/test=apb_reset,seed=5: BENCH FAIL, after: error at 32814.8 ns: APPLY at APB edge 4
            after a cut transfer: STATUS read loaded at edge 11 shows busy 0, expected busy to read
            clear from edge 21 on (acknowledge taken at edge 18)
    OPEN  coverage     1 of 2 items passed, 35 s
    OPEN  mutants      0 of 1 items passed, 61 s

Coverage and the mutants stop on the failing run. The three items stand in
``signoff/pending`` until the RTL change. The other eleven runs pass, and
the frozen design's own bench (``make bench-frozen``) passes all twelve.

The RTL change
--------------

The reference model computes the records and has no clock-domain timing, so
it needs no change for this one.

``eco/apb_registers.patch`` gates the synchronized acknowledge with the
settle counter's decode (``config_ack_seen``), for busy and for dropping the
request. The fetch request needs no gate of its own, because a transfer for
it needs snapshot valid, so an ``APPLY`` after the reset, whose request now
holds busy past edge 18. The same command on the changed RTL::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 156 s

Coverage holds at release 1.1's figures: lines 100% (942 of 942), branches
99.729% (368 of 369, the one left being the reset synchronizer's test-mode
branch). The mutants' draw is the same, 29 of 30 caught and 20 of 20 of
the control draw, mutant 105 by the ``registers`` run as before.

The settle counter's faults
---------------------------

Each fault inverts one bit of a settle counter for every reader, its own
hold path included, as mutant 105 does on the pixel side. None is in the
sign-off draw, so each was put into a copy of the changed RTL and run
through all twelve runs with Verilator (the project's bench and run list).

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first error
   * - ``apb_settle_q[0]`` inverted
     - all 12
     - ``STATUS busy stays set``
   * - ``apb_settle_q[1]``, ``[2]`` or ``[3]`` inverted
     - ``apb_reset``
     - busy reads clear at edge 19, expected from edge 21
   * - ``pix_settle_q[2]`` inverted (mutant 105)
     - 11, all but ``workload``
     - no stream ready for pixel edge 5 after the first ``APPLY``

Bits 1 to 3 leave the first wait at 15 edges, since the inverted count
still reaches zero after 15 decrements, and then let the counter run on, so
the side is settled only one edge in 16. Only the new checks see that. With
the status part alone, and with the equal-clock part alone (each in a
temporary build), the ``apb_reset`` run caught all three as well. The same
temporary builds with each expected edge one early and one late (the
acknowledge, the fetch and the status parts) failed every time.

Weaknesses of the new checks:

* the fetch part computes the edge at which a fetch transfer starts, but in
  every round the first beat was set by the pixel side's own edge 18 or by
  the ``APPLY``'s request, so that edge is never seen and this part catches
  none of the faults above;
* a status that lands after the wait is checked against a window, since the
  specification does not give the pixel edge at which a frame's status is
  raised;
* the equal-clock part runs only if the part at the specified clocks
  passes;
* ``APPLY`` refusals are not checked, since the specification does not give
  the edge at which ``apb_pslverr`` samples busy.
