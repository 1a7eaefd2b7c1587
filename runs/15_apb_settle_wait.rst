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
