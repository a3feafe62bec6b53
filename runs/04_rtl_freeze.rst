Second full pass and RTL freeze
===============================

The run from synthesis to GDS after run 03's fixes (synthesis that keeps the RTL's registers, buffers for far clock sinks, and the routed ECO stage; flow of commit a55c06d), and a whole ``signoff run --record`` on it. Its scan netlist fixed the outline at RTL freeze. The flow took 45 minutes on 4 threads with detailed routing and the ECO on 8.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 03
     - Run 04
   * - cells without buffers and ties
     - 31,062
     - 31,961
   * - flops
     - 8,061
     - 8,476
   * - scan netlist standard cells
     - 806,691 um2
     - 840,818 um2
   * - die
     - 2,630.88 x 1,753.92 um
     - 2,647.68 x 1,765.26 um
   * - placement, setup (slow)
     - +0.653 ns
     - +0.201 ns
   * - clock tree, setup (slow) / hold (fast)
     - +0.012 / +0.041 ns
     - -0.005 / +0.037 ns
   * - global route, setup / hold, overflow
     - +0.056 / +0.050 ns, 0
     - +0.036 / +0.029 ns, 0
   * - detailed route
     - 0 markers, 21 min
     - 0 markers, 22 min
   * - ECO on the routed database
     - none
     - 11 slew and 77 hold buffers, 300 nets rerouted, 0 markers
   * - final, own extraction, setup (slow) / hold (fast)
     - +0.330 / +0.010 ns
     - +0.200 / +0.019 ns

The clock tree stage buffered 39 far sinks, among them all eight ``ring_out_data`` flops, 740 to 790 um from their leaf drivers. Skew at the flops rose to 0.68 ns on ``clk`` at the slow corner (``check_layout``), which has no limit and costs no slack.

Sign-off
--------

``signoff run signoff/hog_detector.toml -j 10 --record``: ``rtl`` now proves all 8,476 registers and every output, and ``clocks`` and ``electrical`` pass. One item failed:

::

   FAIL  slack        38 of 39 items passed
         fail hold/shift/fast_1p32V_m40C: -0.029366 ns (at least 0), scan_en to u_wa1.write_data[63]$_DFFE_PP_/SCE;
              6 of 25662 endpoints miss, by 0.1547 ns in all
   PASS  rtl          6 of 6 items passed, 734 s
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed

The shift constraints take ``scan_en`` from the mean register arrival on ``clk``. The ECO read that reference in one session with both corners loaded, where the fast corner's arrival came out later than sign-off's reading of the fast corner alone, so six enable pins with early clocks kept too little hold. The ECO stage now repairs hold with ``scan_en`` taken 0.15 ns earlier, which run 05 checks.

The own checks passed on this database: reset X, scan shift through all 8 chains, layout (skew and insertion reported), TM2.bR (nearest wide spacing 17.44 um) and the path report.
