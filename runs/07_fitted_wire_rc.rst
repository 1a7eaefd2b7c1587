Run 07: wire RC fitted to extraction, tree clusters, repair margins
===================================================================

Commit 4d9eefe, ``make backend`` from synthesis to ``6_final`` in 47 min 31 s
on 8 threads (``build/flow_run7``, then moved to ``build/flow``; every stage
stamp matches the committed inputs, so ``make backend`` at that commit reads
it as up to date).

Why
---

Run 05's setup and slew misses at sign-off were 1x drivers on long wires that
the flow's estimates had read short, and its hold misses sat at SRAM inputs
whose clock pins came out less than 0.3 ns ahead. Run 07 changes:

- ``flow/layer_rc.tcl``: the estimator's resistance and capacitance per layer
  fitted again to the extracted run, with the capacitance times 1.12 (the
  slow corner's maximum RC at sign-off), by ``make flow-layer-rc``;
- hold margin 0.08 ns in the flow's repair;
- ``flow/cts_post.tcl``: a clock net whose register pins see over 0.13 ns of
  slew at slow gets a buffer beside those registers.

Flow figures
------------

::

    stage_timing: 3_6 func setup slow WNS -0.019 TNS -0.034, hold fast +0.100
    stage_timing: 4_cts func setup slow WNS +0.172, hold fast +0.080; shift +4.06 / +0.067
    stage_timing: 5_1_grt func setup slow WNS +0.201, hold fast +0.080; shift +3.78 / +0.080
    global route: overflow 0 (Metal2 46.6%, Metal3 40.6%), wire 2,222,438 um, 35 antenna diodes
    detailed route: 25 min 47 s, 0 violations, antenna 0
    stage_timing: 6_final func setup slow WNS +0.273, hold fast +0.035, hold slow +0.101

pix_clk register arrivals 1.923 to 2.249 ns at slow (0.326 ns spread); SRAM
clock pins 0.448 to 0.566 ns ahead of their registers at slow. Area
920,752 um2 (52% of the core with every cell), 700 hold buffers.

Sign-off without the decks
--------------------------

``signoff run ... `` without ``drc`` and ``lvs`` (``build/signoff_run7``,
11 min 47 s)::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.08334 ns (at least 0), u_current/slot_q$_DFFE_PN0P_/Q to u_bank2/current_q[12]$_DFF_P_/D; 2 of 10004 endpoints miss, by 0.147 ns in all
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... power_mw=64.27 period_ns=6.734 setup_slack_ns=-0.08334 hold_slack_ns=0.028542

Every other check run passed (routing, antenna, grid, placement, macros,
power, ir, equiv, rtl, gatesim, crossings, sdc, constrained, exceptions,
corners, parasitics). The hold misses and all electrical misses of run 05
are gone without an ECO.

Diagnosis of the remaining miss
-------------------------------

The worst path (``timing/func/slow_1p08V_125C/setup.rpt``)::

    2.8472 v u_current/slot_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    3.1718 v u_current/fanout6278/X (sg13g2_buf_4)
    ...    eight fanout buffers in series, five of them sg13g2_buf_1
    5.9057 ^ u_current/fanout6046/X (sg13g2_buf_1)
    7.7147 ^ u_current/_3328_/Y (sg13g2_o21ai_1)     71.9 fF, slew 1.0995, delay 0.9817
    8.3046 ^ wire5059/X (sg13g2_buf_4)
    8.3202 ^ u_bank2/current_q[12]$_DFF_P_/D         slack -0.0833

It is the class of run 05's worst path: the current buffer's slot select
fans out to every lane's multiplexer through a tree of small buffers (3.1 ns
from clock to the last one), and one small gate at the hub drives the long
wire to the bank. The flow's repair, with the fitted RC, sees it within its
margin; sign-off's maximum RC does not.

Next step
---------

The routed-database ECO (``make eco``) on this layout: its round 0 reads the
same figure as sign-off (setup slow -0.083/-0.147). Rounds 1 and 2 gained
0.028 and 0.049 ns (-0.055, then -0.006), so the ECO's round limit goes from
3 to 5; a round that finds nothing to repair stops the loop.

The four-state simulation of this layout's netlist
(``make xcheck NETLIST=...``, netlist written from ``6_final.odb``) failed::

    XCHECK unknown from 40.4 to 1932.7 ns in irq pslverr pready 000, record_valid temporal cur ref 0000, scan_out 11000111
    XCHECK FAIL

Chains 0, 1, 2, 6 and 7 ended on flip-flops without an asynchronous reset
(``write_data_q``, ``difference_q``, ``reference_q``, ``apb_prdata`` with a
synchronous one), so their ``scan_out`` stayed unknown in functional
operation. ``flow/scan_stitch.tcl`` now ends each chain on the reset
flip-flop nearest its end (run 08). The spatial loop (7 cycles), scan shift
(8 chains, 4,770 flip-flops), utilization and clock-skew scripts passed on
this netlist.

After the ECO
-------------

The ECO on this layout ended clean after three rounds (setup slow -0.083,
then -0.055, -0.006, +0.056 ns). ``signoff run --only
slack,electrical,routing,clocks`` on it (``build/signoff_run7eco``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=1.6528e+06 period_ns=6.734 setup_slack_ns=0.055626 hold_slack_ns=0.044703

and, on a copy of the same files under a configuration that differs only in
its [files] paths (``build/signoff_rehearsal7``, ``--only
gatesim,equiv,structure,crossings,placement,antenna,grid,ir,drc,lvs``), all
ten passed; DRC with the main and extra rules took 7,741 s, and notes that
density was not checked. This was the first DRC and LVS of an ECO database.
Run 08 replaced this layout because of the scan chain ends.
