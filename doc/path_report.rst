Setup paths through the table broadcast and the shift network
=============================================================

Written by flow/path_report.tcl (``make path_report``) from run 05 (commit 9c972f3). Do not edit it by hand. It reads:

- the final database, build/final.odb
- the sign-off extraction of that database at the slow corner, build/signoff/full3/parasitics/slow_1p08V_125C.spef, from a sign-off run whose verdict was PASS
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
     - 5.593
     - 3.304
     - 3.253
     - 0.051
     - 1.136
     - 2.117
     - 2.168
     - 6
   * - Shift network
     - 7.257
     - 1.933
     - 1.918
     - 0.015
     - 0.896
     - 1.022
     - 1.036
     - 5

- In the broadcast path the wires' load accounts for 2.117 ns (65%) of the 3.253 ns cell delay, so with the wire delay the wires cost 2.168 ns of the 3.304 ns data path.
- In the shift network path the wires' load accounts for 1.022 ns (53%) of the 1.918 ns cell delay, so with the wire delay the wires cost 1.036 ns of the 1.933 ns data path.

Broadcast
---------

- Startpoint ``g_lane[0].u_lane.tb0_read_data[13]$_DFFE_PP_`` at (1013.3, 1326.8) um
- Endpoint ``g_lane[2].u_lane.knot_at0[5]$_DFF_P_`` at (1427.5, 1047.1) um
- Clock network delay 2.948 ns at the launching register, 2.577 ns at the capturing one
- Setup time 0.467 ns, uncertainty 0.300 ns, clock reconvergence pessimism 0.037 ns
- Slack 5.593 ns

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
     - 487.1
     - 71.5
     - 66.5
     - 0.649
     - 0.003
     - 0.320
     - 0.328
   * - ``fanout22798/X``
     - sg13g2_buf_1
     - 8
     - 709.4
     - 165.5
     - 144.2
     - 0.963
     - 0.037
     - 0.202
     - 0.761
   * - ``place20916/X``
     - sg13g2_buf_1
     - 6
     - 169.0
     - 46.0
     - 29.3
     - 0.544
     - 0.003
     - 0.217
     - 0.327
   * - ``_39797_/X``
     - sg13g2_mux2_1
     - 1
     - 10.3
     - 4.6
     - 1.7
     - 0.264
     - 0.000
     - 0.189
     - 0.075
   * - ``_39798_/Y``
     - sg13g2_a22oi_1
     - 1
     - 106.4
     - 31.0
     - 28.3
     - 0.301
     - 0.004
     - 0.079
     - 0.222
   * - ``_39804_/Y``
     - sg13g2_a21oi_1
     - 1
     - 161.6
     - 33.3
     - 30.7
     - 0.533
     - 0.004
     - 0.129
     - 0.404
   * - Total
     -
     -
     -
     -
     -
     - 3.253
     - 0.051
     - 1.136
     - 2.117

Shift network
-------------

- Startpoint ``u_window_acc.lane_input[0][9]$_DFFE_PP_`` at (1831.7, 529.2) um
- Endpoint ``u_window_acc.shift_sum[4][9]$_DFFE_PP_`` at (1542.7, 378.0) um
- Clock network delay 3.010 ns at the launching register, 2.720 ns at the capturing one
- Setup time 0.396 ns, uncertainty 0.300 ns, clock reconvergence pessimism 0.176 ns
- Slack 7.257 ns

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
   * - ``u_window_acc.lane_input[0][9]$_DFFE_PP_/Q``
     - sg13g2_sdfrbpq_1
     - 6
     - 214.6
     - 47.7
     - 31.5
     - 0.521
     - 0.006
     - 0.387
     - 0.134
   * - ``_44894_/Y``
     - sg13g2_a22oi_1
     - 1
     - 13.8
     - 5.9
     - 3.1
     - 0.233
     - 0.000
     - 0.147
     - 0.086
   * - ``_44896_/Y``
     - sg13g2_nand2_1
     - 1
     - 50.5
     - 14.0
     - 11.4
     - 0.207
     - 0.001
     - 0.092
     - 0.115
   * - ``_44897_/Y``
     - sg13g2_a221oi_1
     - 1
     - 206.5
     - 42.3
     - 39.0
     - 0.661
     - 0.006
     - 0.143
     - 0.519
   * - ``_44899_/Y``
     - sg13g2_o21ai_1
     - 1
     - 21.7
     - 7.6
     - 5.1
     - 0.295
     - 0.000
     - 0.128
     - 0.168
   * - Total
     -
     -
     -
     -
     -
     - 1.918
     - 0.015
     - 0.896
     - 1.022

In the timing with pin loads only the clock tree has no wires either, so the launching register's clock to output there also sees a slightly different clock slew.
