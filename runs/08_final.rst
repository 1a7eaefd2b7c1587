Run 08: chains end on reset flip-flops, ECO, full sign-off
=========================================================

Flow commit 2f28317 (scan chain ends), ECO round limit from c7516a8. The
synthesis and floorplan stages were those of run 07 (same inputs, same
stamps); ``make backend`` redid placement onward, 12:51 to 13:34 on 8
threads (detailed route 19 min 43 s), then ``make eco`` (37 min, two
rounds), then ``signoff run signoff/disparity_estimator.toml --record`` in
full (``build/signoff_full``) and ``make final-scripts``.

Change
------

``flow/scan_stitch.tcl`` moves the flip-flop with an asynchronous reset that
lies nearest each chain's end to its end::

    scan_stitch: chain 0 ends on u_apb/update_lo_q\[16\]$_DFF_PN0_ (23 places from the end of the snake)
    scan_stitch: chain 1 ends on u_bank2/write_q$_DFF_PN0_ (60 places from the end of the snake)
    scan_stitch: chain 2 ends on u_store/push_pointer_q\[0\]$_DFFE_PN0P_ (282 places from the end of the snake)
    scan_stitch: chain 3 ends on u_apb/fetch_request_q$_DFF_PN1_ (0 places from the end of the snake)
    scan_stitch: chain 4 ends on u_apb/cfg_penalty\[32\]$_DFF_PN0_ (0 places from the end of the snake)
    scan_stitch: chain 5 ends on u_apb/cfg_penalty\[62\]$_DFF_PN0_ (0 places from the end of the snake)
    scan_stitch: chain 6 ends on u_bank0/read_done_q$_DFF_PN0_ (82 places from the end of the snake)
    scan_stitch: chain 7 ends on u_bank0/write_q$_DFF_PN0_ (59 places from the end of the snake)

Flow figures
------------

::

    stage_timing: 3_6 func setup slow WNS +0.003, hold fast +0.100
    stage_timing: 4_cts func setup slow WNS +0.206, hold fast +0.080; shift +4.078 / +0.080
    stage_timing: 5_1_grt func setup slow WNS +0.154, hold fast +0.075; shift +3.812 / +0.075
    global route: overflow 0 (Metal2 46.58%, Metal3 40.91%)
    detailed route: 13, 10, then 0 violations; antennas 0 pin, 0 net; wire 1,660,493 um
    stage_timing: 6_final func setup slow WNS +0.321, hold fast +0.009 (flow's nominal extraction)

ECO (``build/flow/reports/.../eco/6_eco_changes.rpt``), timed with sign-off's
corners of extraction::

    round 0: setup slow -0.075/-0.142, hold slow 0.022/0.000, hold typ 0.011/0.000, hold fast -0.004/-0.004, slew 0 cap 0 fanout 0
    round 1: setup slow 0.155/0.000, hold slow 0.108/0.000, hold typ 0.063/0.000, hold fast 0.025/0.000, slew 0 cap 0 fanout 1, 4 cells added, 2 resized, 12 nets rerouted, 0 DRC markers, 0 antenna nets, 1315 s
      u_current/fanout6066 resized sg13g2_buf_2 sg13g2_buf_4
      u_current/fanout6417 resized sg13g2_buf_1 sg13g2_buf_2
      u_store/u_temporal2/hold8134 new sg13g2_dlygate4sd3_1
      u_bank1/u_sram/hold8133 new sg13g2_dlygate4sd3_1
      u_bank1/u_sram/hold8132 new sg13g2_dlygate4sd3_1
      u_bank0/u_sram/hold8130 new sg13g2_dlygate4sd3_1
    round 2: setup slow 0.155/0.000, ... slew 0 cap 0 fanout 0, 1 cells added, 0 resized, 2 nets rerouted, 0 DRC markers, 0 antenna nets, 428 s
      fanout8135 new sg13g2_buf_1

Round 1's hold cells put one net over the fanout limit of 8; round 2 split it.

Sign-off
--------

Worst slack by mode and corner, from ``timing/MODE/CORNER/sta.tsv`` of the
run (TNS 0 everywhere)::

    func  slow  setup +0.1555  u_current/slot_q -> u_bank2/current_q[2]
    func  slow  hold  +0.1083  u_bank2/write_data_q[6] -> u_bank2/u_sram A_DIN[6]
    func  typ   setup +1.386   record_ready -> u_decision/u_record_gate GATE
    func  typ   hold  +0.0626  u_bank2/write_data_q[6] -> u_bank2/u_sram A_DIN[6]
    func  fast  setup +1.9008  record_ready -> u_decision/read_pointer_q[0]
    func  fast  hold  +0.0245  u_bank2/write_data_q[6] -> u_bank2/u_sram A_DIN[6]
    shift slow  setup +4.0596, hold +0.1082
    shift typ   setup +5.1364, hold +0.0626
    shift fast  setup +5.7516, hold +0.0245

The worst setup path, func at the slow corner (clock tree lines left out)::

     3   62.8521    0.1931    0.5191    2.8282 v u_current/slot_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     5   87.6864    0.1390    0.2897    3.1180 v u_current/fanout6278/X (sg13g2_buf_4)
     4   42.5506    0.2261    0.3224    3.4403 v u_current/fanout6258/X (sg13g2_buf_1)
     6   44.2998    0.2346    0.3452    3.7855 v u_current/fanout6257/X (sg13g2_buf_1)
     8   47.8201    0.2535    0.3660    4.1515 v u_current/fanout6255/X (sg13g2_buf_1)
     1    4.8815    0.0841    0.1225    4.2740 ^ u_current/_2169_/Y (sg13g2_inv_1)
     5  111.9790    0.1922    0.2839    4.5579 ^ u_current/fanout6066/X (sg13g2_buf_4)
     4   37.1858    0.1333    0.2689    4.8268 ^ u_current/fanout6013/X (sg13g2_buf_2)
     4   24.2941    0.1632    0.2505    5.0773 ^ u_current/fanout6003/X (sg13g2_buf_1)
     7   39.3529    0.2558    0.3273    5.4046 ^ u_current/fanout6000/X (sg13g2_buf_1)
     1    3.8025    0.0953    0.1465    5.5511 v u_current/_3604_/Y (sg13g2_nand2_1)
     1   23.4422    0.3482    0.3495    5.9006 ^ u_current/_3607_/Y (sg13g2_a22oi_1)
     2   25.3211    0.1991    0.3074    6.2079 v u_current/_3608_/Y (sg13g2_inv_1)
     1   12.1800    0.1401    0.1658    6.3738 ^ u_current/_3609_/Y (sg13g2_nand2_1)
     2   15.7257    0.2148    0.2130    6.5868 v u_current/_3610_/Y (sg13g2_o21ai_1)
     1   71.3084    1.0891    0.9665    7.5533 ^ u_current/_3626_/Y (sg13g2_o21ai_1)
     1   47.2572    0.1356    0.5407    8.0940 ^ wire5045/X (sg13g2_buf_4)
                    0.1362    0.0085    8.1025 ^ u_bank2/current_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0385    0.0024    8.8125 ^ u_bank2/current_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.3545    8.2580   library setup time
                                        0.1555   slack (MET)

It is still the hub-to-bank class of runs 05 and 07: the slot select's
buffer tree (eight levels, 2.6 ns) and a 1x gate at the hub driving the wire
to the bank (0.97 ns at 1.09 ns slew, under the Liberty limit, so repair
leaves it). The margin is 0.155 ns.

The worst hold, at the fast corner, is the bank's write data into its SRAM
(+0.0245 ns), where the SRAM clock pin is 0.2 ns ahead of its registers at
that corner.

The whole run (``build/signoff_full.log``), 2 h 29 min with ``-j 8``::

    PASS  lock, design, size, structure, equiv, bench, antenna, crossings, coverage, grid,
          parasitics, electrical (19 of 19), slack (39 of 39), corners, placement, macros, power,
          clocks (16 of 16), constrained, exceptions, sdc, routing, gatesim, rtl, mutants, ir, lvs,
          goals
    PASS  ir           2 of 2 items passed      (VDD 0.12%, VSS 0.12%; 155 feed points a rail)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 8958 s
            note: density was not checked
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.0644e+05 wire_length_um=1.6612e+06 power_mw=64.353 period_ns=6.734
             setup_slack_ns=0.15548 hold_slack_ns=0.024522 timed_endpoints=22696 exceptions=32
             excepted_endpoints=3508 frame_cycles=2.3328e+06
    SIGNOFF PASS disparity_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of that run: equivalence is proved with scan_en and test_mode at 0 and
leaves the scan outputs out; 33 of 15,953 compare points rest on 20,000
random cycles, not a proof; crossings did not search the shift mode; the two
mutant survivors are those listed in the README.

Project checks on the final layout
----------------------------------

``make final-scripts`` (netlist written from ``eco/6_final.odb``, fill and
tap cells included), each ``-bad`` twin run on the same netlist or database
and seen to fail::

    loop:        FIGURE loop_cycles 7, FIGURE loop_cycles_row_turns 7 (limit 10)       PASS
    scan-sim:    8 chains, 4,770 flip-flops, each pattern out after its length          PASS
    xcheck:      unknown pixel samples 0, APB samples 0, record mismatches 0           PASS
    utilization: (495772.1 + 314464.9) / 1768038.5 = 45.83%, within 46% +- 1           PASS
                 every placed cell and macro but fill: 52.09%
    clock-skew:  pix_clk slow 1.926 to 2.263 ns (0.338, limit 0.35), fast 0.210;
                 apb_pclk slow 0.080, fast 0.046;
                 SRAM clock pins 0.452 to 0.572 ns ahead of their registers at slow
                 (window 0.30 to 0.70), 0.197 to 0.244 at fast                          PASS
