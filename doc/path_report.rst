Setup paths through the table broadcast and the shift network
=============================================================

Written by flow/path_report.tcl in ``make signoff``, from the sign-off run that has just judged the final layout (build/final.def, SHA-256 113d49a7d5cb2a10...). Do not edit it by hand. It reads:

- the final database, build/eco/final.odb
- the sign-off extraction of that database at the slow corner, build/signoff/hog_detector_eco/parasitics/slow_1p08V_125C.spef, from a run whose verdict was PASS
- the functional constraints, constraints/func.sdc

The specification names the table broadcast, which fans 128 bits out to the knot selectors of every lane, and the shift network, which moves each lane sum by up to four lane positions toward the accumulator banks, as the block's two timing risks. Each section below gives the worst setup path of one of them at the slow corner (slow_1p08V_125C), with sign-off's 5% late derate on cells and nets and the 0.3 ns setup uncertainty.

- The broadcast paths run from the table banks' capture registers to the lane registers.
- The shift network paths run from the window accumulator's lane input registers to its shift registers. The load enable of the shift registers is not part of it.

A stage is one driving pin. Its cell delay runs from the cell's input on the path to that pin (clock to output for the launching register), and its wire delay from that pin to the next pin on the path. A net's load shows in its driver's delay, so we time each path again through the same pins and transitions with pin loads alone, without wire resistance or capacitance. The difference in cell delay is what the net's wire capacitance adds to its driver, and the wire's real cost is that added delay plus the wire delay. Net length is the routed length of the whole net, every branch included, and net capacitance is the whole load on the driver.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Data path (ns)
     - Cell delay (ns)
     - Wire delay (ns)
     - Cell delay, pin loads only (ns)
     - Added by wire load (ns)
     - Wire cost (ns)
     - Stages
   * - Broadcast
     - 5.793
     - 3.204
     - 3.156
     - 0.048
     - 1.136
     - 2.020
     - 2.068
     - 6
   * - Shift network
     - 7.370
     - 1.858
     - 1.841
     - 0.017
     - 0.746
     - 1.095
     - 1.112
     - 5

- In the broadcast path the wires' load accounts for 2.020 ns (64%) of the 3.156 ns cell delay, so with the wire delay the wires cost 2.068 ns of the 3.204 ns data path.
- In the shift network path the wires' load accounts for 1.095 ns (59%) of the 1.841 ns cell delay, so with the wire delay the wires cost 1.112 ns of the 1.858 ns data path.

Broadcast
---------

- Startpoint ``g_lane[0].u_lane.tb0_read_data[13]$_DFFE_PP_`` at (1013.3, 1326.8) um
- Endpoint ``g_lane[2].u_lane.knot_at0[5]$_DFF_P_`` at (1427.5, 1047.1) um
- Clock network delay 3.118 ns at the launching register, 2.835 ns at the capturing one
- Setup time 0.457 ns, uncertainty 0.300 ns, clock reconvergence pessimism 0.037 ns
- Slack 5.793 ns

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Fanout
     - Net length (um)
     - Net cap (fF)
     - Wire cap (fF)
     - Cell delay (ns)
     - Wire delay (ns)
     - Cell delay, pin loads only (ns)
     - Added by wire load (ns)
   * - ``g_lane[0].u_lane.tb0_read_data[13]$_DFFE_PP_/Q``
     - sg13g2_sdfrbpq_1
     - 2
     - 487.7
     - 67.8
     - 62.9
     - 0.632
     - 0.003
     - 0.320
     - 0.312
   * - ``fanout22798/X``
     - sg13g2_buf_1
     - 8
     - 714.5
     - 157.1
     - 135.7
     - 0.920
     - 0.034
     - 0.202
     - 0.718
   * - ``place20916/X``
     - sg13g2_buf_1
     - 6
     - 170.8
     - 50.1
     - 33.4
     - 0.554
     - 0.003
     - 0.217
     - 0.337
   * - ``_39797_/X``
     - sg13g2_mux2_1
     - 1
     - 10.3
     - 4.7
     - 1.8
     - 0.273
     - 0.000
     - 0.189
     - 0.084
   * - ``_39798_/Y``
     - sg13g2_a22oi_1
     - 1
     - 106.4
     - 27.8
     - 25.0
     - 0.279
     - 0.004
     - 0.079
     - 0.199
   * - ``_39804_/Y``
     - sg13g2_a21oi_1
     - 1
     - 162.6
     - 31.0
     - 28.4
     - 0.498
     - 0.004
     - 0.129
     - 0.370
   * - Total
     -
     -
     -
     -
     -
     - 3.156
     - 0.048
     - 1.136
     - 2.020

Shift network
-------------

- Startpoint ``u_window_acc.lane_input[5][13]$_DFFE_PP_`` at (1793.8, 514.1) um
- Endpoint ``u_window_acc.shift_sum[5][13]$_DFFE_PP_`` at (1539.4, 381.8) um
- Clock network delay 3.111 ns at the launching register, 2.856 ns at the capturing one
- Setup time 0.383 ns, uncertainty 0.300 ns, clock reconvergence pessimism 0.166 ns
- Slack 7.370 ns

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell
     - Fanout
     - Net length (um)
     - Net cap (fF)
     - Wire cap (fF)
     - Cell delay (ns)
     - Wire delay (ns)
     - Cell delay, pin loads only (ns)
     - Added by wire load (ns)
   * - ``u_window_acc.lane_input[5][13]$_DFFE_PP_/Q``
     - sg13g2_sdfrbpq_1
     - 4
     - 130.2
     - 33.8
     - 23.0
     - 0.469
     - 0.003
     - 0.359
     - 0.110
   * - ``_42498_/Y``
     - sg13g2_nand2_1
     - 2
     - 117.8
     - 26.3
     - 20.3
     - 0.250
     - 0.003
     - 0.085
     - 0.165
   * - ``_42502_/Y``
     - sg13g2_inv_1
     - 3
     - 127.2
     - 31.8
     - 23.3
     - 0.258
     - 0.004
     - 0.080
     - 0.179
   * - ``_42522_/Y``
     - sg13g2_o21ai_1
     - 1
     - 212.4
     - 45.2
     - 42.0
     - 0.667
     - 0.008
     - 0.132
     - 0.536
   * - ``_42523_/Y``
     - sg13g2_o21ai_1
     - 1
     - 8.3
     - 3.7
     - 1.1
     - 0.196
     - 0.000
     - 0.091
     - 0.105
   * - Total
     -
     -
     -
     -
     -
     - 1.841
     - 0.017
     - 0.746
     - 1.095

In the timing with pin loads only the clock tree has no wires either, so the launching register's clock to output there also sees a slightly different clock slew.
