Worst paths of flow-run10
=========================

The worst path of each check, mode and corner from the sign-off command's
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of its run
folder), with 5% OCV and the extracted parasitics of the routed database.

flow-run10 (commit 9c31e3b)
---------------------------

Sign-off run of 2026-12-23 on flow-run10's routed database, before any ECO.
Slack in ns; a negative figure is a miss.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow
     - typical
     - fast
     - worst path (at the worst corner)
   * - hi, setup
     - -2.360 (151 endpoints)
     - +2.626
     - +3.920
     - ``u_track_scorer.u_pair_former.front_operand[1]`` to
       ``g_lane[1].u_lane.residual_slope_y[2]``
   * - hi, hold
     - -0.052
     - -0.036
     - -0.020 (9 endpoints)
     - ``scan_in[0]`` to ``u_pair_former.product_carry[38]/SCD``
   * - hi, recovery and removal
     - +2.646, +0.754
     - +4.262, +0.437
     - +4.413, +0.267
     - removal: ``u_pt_reset.second_stage`` to ``u_passthrough.stage_data[6]``
   * - lo, setup
     - +4.217
     - +4.411
     - +4.515
     - ``u_clock_mux.select_ts_delay[3]`` to ``u_clock_mux.enable_ts``
   * - lo, hold
     - +0.048
     - +0.021
     - -0.010 (8 endpoints)
     - ``g_plane[3].u_hit_ingest.head_data[7]`` to
       ``u_coincidence.g_plane[3].g_slot[0].slot_value[7]``
   * - shift, setup
     - +16.671
     - +17.566
     - +18.075
     - ``scan_lockup_6_0`` to ``u_passthrough.stage_data[127]/SCD``
   * - shift, hold
     - -0.141
     - -0.089
     - -0.052 (10 endpoints)
     - ``scan_in[0]`` to ``u_pair_former.product_carry[38]/SCD``
   * - shift, removal
     - -0.087 (2 endpoints)
     - +0.010
     - +0.048
     - ``presetn`` to ``u_apb_reset.second_stage/RESET_B``

The setup miss in hi lies in the scorer: the path leaves the pair former's
operand register and runs through a ripple of NAND, OAI and AOI cells into
a lane's residual register. Single-drive cells drive 40 to 110 fF each, so
the cells of one adder are spread over a few hundred um; the data part of
the path, from the register's clock pin (3.125 ns) to the D pin, reads::

     Fanout       Cap      Slew     Delay      Time   Description
        1    4.3327    0.0244    0.1041    3.1245 ^ clkbuf_1_1__f_u_track_scorer.u_pair_former.operand_clock/X (sg13g2_buf_16)
                       0.0244    0.0003    3.1248 ^ u_track_scorer.u_pair_former.front_operand[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        5  167.0517    0.5441    0.7370    3.8618 ^ u_track_scorer.u_pair_former.front_operand[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        2   14.1398    0.2641    0.4717    4.3335 ^ _33645_/X (sg13g2_xor2_1)
        1   48.6978    0.2840    0.3702    4.7037 v _33646_/Y (sg13g2_inv_1)
        1   39.2840    0.6233    0.6552    5.3589 ^ _33648_/Y (sg13g2_o21ai_1)
        2   48.9257    0.1195    0.4295    5.7884 ^ rebuffer14054/X (sg13g2_buf_4)
        1    6.8779    0.0953    0.1363    5.9248 v _33651_/Y (sg13g2_nand2_1)
        1   48.3052    0.7563    0.3373    6.2621 ^ _33652_/Y (sg13g2_o21ai_1)
        2   54.8074    0.0893    0.3631    6.6251 ^ rebuffer14058/X (sg13g2_buf_8)
        1    8.5841    0.1378    0.1063    6.7314 v _33655_/Y (sg13g2_nand2_2)
        2   25.1625    0.4537    0.2420    6.9734 ^ _33656_/Y (sg13g2_o21ai_1)
        1   70.8453    0.5562    0.5177    7.4911 v _33659_/Y (sg13g2_nand2_2)
        1   34.7997    0.5835    0.5135    8.0046 ^ _33660_/Y (sg13g2_o21ai_1)
        2   74.8920    0.0963    0.3379    8.3425 ^ rebuffer14057/X (sg13g2_buf_8)
        1   74.1419    0.5646    0.3712    8.7137 v _33664_/Y (sg13g2_nand2_2)
        1   17.4087    0.2077    0.2252    8.9390 ^ _33666_/Y (sg13g2_nand2_2)
        2   71.5258    0.0800    0.2235    9.1625 ^ rebuffer15407/X (sg13g2_buf_8)
        1   37.2659    0.1966    0.2246    9.3871 v _33667_/Y (sg13g2_inv_1)
        2   47.9974    0.4808    0.3788    9.7659 ^ _33671_/Y (sg13g2_a21oi_2)
        1   49.6782    0.3042    0.4453   10.2112 v _33675_/Y (sg13g2_nand2_2)
        3   74.6754    0.3693    0.3671   10.5783 ^ _33677_/Y (sg13g2_nand2_2)
        2   39.8444    0.2744    0.3835   10.9619 v _33699_/Y (sg13g2_a21oi_2)
        1   12.2751    0.2174    0.2868   11.2486 v _33700_/Y (sg13g2_nand2b_1)
        1   13.3759    0.3495    0.1862   11.4349 ^ _33701_/Y (sg13g2_nand3_1)
        2   78.8028    0.5027    0.5954   12.0303 ^ _33702_/X (sg13g2_and2_1)
        5   94.1739    0.4620    0.4848   12.5150 v _33704_/Y (sg13g2_nor2_2)
        7  113.1523    0.3034    0.4959   13.0109 v place10883/X (sg13g2_buf_2)
        1   70.2241    1.0733    1.0160   14.0270 ^ _33730_/Y (sg13g2_o21ai_1)
                       1.0737    0.0170   14.0440 ^ u_track_scorer.g_lane[1].u_lane.residual_slope_y[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          14.0440   data arrival time

At global route the same path had closed at +0.060 ns (global-route
parasitics); the extracted wires are much heavier. The flow's own extraction
(``6_final.spef``) reads -1.585 ns on it at the slow corner, 0.78 ns lighter
than the sign-off command's.

The hold misses on ``scan_in[0]`` come from a port that meets a scan flop's
SCD pin with no buffer between (``electrical``, 15 such ports); the removal
miss in shift is the APB reset synchronizer, which SCAN_CLK reaches early
through the short PCLK tree.
