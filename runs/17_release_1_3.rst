Release 1.3
===========

Run 17 lays out the sources of release 1.3 with the ECO stage of commit 13a5bd6, which buffers every net within 10% of its driver's capacitance limit on the extracted corners (runs/16_ring_reset_layout.rst). It ran in a fresh clone of 13a5bd6 beside the main checkout, where the locked limits are found, with an empty build folder.

Flow and views
--------------

``make fill_timing views trial_top`` with the final GDS, the shift summary and the routed picture took 4,100 s (68 min) and exited 0: synthesis 24 s, placement 122 s, scan stitch 43 s, tree 171 s, global route 637 s, detailed route 815 s, ECO 784 s, final 108 s, fill 139 s, the four Liberty files 175 to 213 s each. The synthesized netlist is byte for byte that of run 16 (SHA-256 febb45c34db6ed63). The ECO stage buffered five bank outputs on the routed extraction::

   capacitance buffer 0 on u_tb0.u_macro/A_DOUT[53], 1 loads, at 1385.4625 1363.5925
   capacitance buffer 1 on u_tb1.u_macro/A_DOUT[14], 1 loads, at 1916.593 1352.3985
   capacitance buffer 2 on u_tb1.u_macro/A_DOUT[11], 1 loads, at 1886.293 1353.791
   capacitance buffer 3 on u_tb0.u_macro/A_DOUT[50], 1 loads, at 1367.1625 1359.8125
   capacitance buffer 4 on u_tb1.u_macro/A_DOUT[9], 1 loads, at 1862.813 1350.011
   cells added 105, nets routed again 190, DRC markers 0

The final stage read setup +0.498 ns and hold +0.033 ns. On our final extraction the largest capacitance is then 59.07 fF (``u_tb1.u_macro/A_DOUT[13]``, limit 64 fF), and the worst slew 0.5906 ns at ``u_tb1.u_macro/A_DIN[20]`` (limit 0.5952 ns), a table write net that the stage's ``repair_design`` judges without wire parasitics. Final DEF SHA-256 521da96d9c426139, GDS c934398ff25411a7, netlist 32d0c9bfd117b150.

The LEF and the four Liberty files were copied to views/ and committed at cc0a6a9 with the routed picture, and the clone was moved to that commit. Its flow inputs are those of 13a5bd6, and ``make`` found every stage up to date.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (``-j 12``), 3,474 s in all, with DRC on the kit's full deck and the density rules in 2,850 s::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  size         2 of 2 items passed        32223 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      3 of 3 items passed
   PASS  lvs          11 of 11 items passed      compared 213190 instances, 49591 nets and 124 ports
   PASS  drc          3 of 3 items passed        ran 862 KLayout rules, density
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_strip=990 synth_cells=32233 cell_area_um2=9.5912e+05 wire_length_um=2.5672e+06
            power_mw=41.53 setup_slack_ns=0.52009 hold_slack_ns=0.033237
   SIGNOFF PASS hog_detector: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path runs from ``det_tready`` into a queue entry's clock gate (+0.520 ns), and the worst hold path into a bank data pin of WA1 (+0.033 ns). IR drop is 0.027% on VDD and 0.028% on VSS. The mutants caught are 27 of 30 and 16 of 20, with coverage at 100% of lines and 98.9% of branches. The crossings check lists ``ring_rst_n`` into ``u_ring_reset_sync.stage1`` alone.

Port groups from the sign-off parasitics (``make port_slack``), ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - pixel inputs
     - 4.0
     - +1.476
     - +0.121
   * - ``pix_tready``
     - 4.0
     - +5.083
     - +0.139
   * - ``det_tready``
     - 5.0
     - +0.520
     - +0.312
   * - detection outputs
     - 5.0
     - +3.680
     - +0.155
   * - ring inputs
     - 20.0
     - +12.557
     - +0.139
   * - ring outputs
     - 20.0
     - +16.813
     - +0.362

Own checks
----------

Eight of the nine own checks passed in ``make signoff``. ``check_path_report`` failed because the committed report was still release 1.2's. The run's report was committed at 448bfbb with runs/signoff.csv, the clone was moved to that commit, and ``make check_path_report`` then passed. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_reset_x``
     - 430 ``clk`` and 106 ``ring_clk`` samples with no unknown output; ID, CONTROL, STATUS and QUEUE read ``02 47 4f 48 00 03 00 03``
   * - ``check_scan``
     - 8 chains (7 of 1,131 or 1,132 flops on ``clk``, 581 on ``ring_clk``), 0 bits wrong
   * - ``check_layout``
     - utilization 50.73%; ``clk`` insertion 2.868 / 3.024 / 3.195 ns and skew 0.327 ns at the slow corner, 0.159 ns at the fast corner; ``ring_clk`` skew 0.285 and 0.125 ns; bank clock pins 0.70 to 0.84 ns ahead of the mean ``clk`` arrival at the slow corner
   * - ``check_straps``
     - no TopMetal2 spacing under 5 um
   * - ``check_paths``
     - broadcast +6.483 ns, shift network +7.161 ns
   * - ``check_fill_timing``
     - with the fill as ground, ``func`` setup +0.372 ns (-0.148) and hold +0.048 ns (+0.015)
   * - ``check_views``
     - 4,700 figures 2.3 to 7.9 ps pessimistic and 13,944 clock-to-output figures between the load points 0.9 to 8.4 ps pessimistic, none optimistic; input transitions 0.029 to 0.630 ns slow and 0.011 to 0.300 ns fast
   * - ``check_trial_top``
     - 0 violations, 122 of 122 pins joined, 0 wires too close to the obstruction
   * - ``check_path_report``
     - equal to doc/path_report.rst at 448bfbb

Sign-off at 448bfbb
-------------------

On the same build at 448bfbb, with the recorded figures committed, a full sign-off run and a release run followed side by side (``-j 12`` and ``-j 6``):

- ``signoff run signoff/hog_detector.toml``: SIGNOFF PASS in 3,144 s, 31 checks passed and ``frozen``, ``levels`` and ``faults`` not applicable, with ``record`` 16 of 16 against runs/signoff.csv and DRC with 862 rules and density in 3,134 s.
- ``signoff run signoff/hog_detector.toml --release``: SIGNOFF PASS in 1,601 s, 31 checks passed, ``record`` 16 of 16, DRC with 590 rules and density in 1,492 s.

Not run or not checked
----------------------

- Commit 448bfbb was not rebuilt from an empty folder as a whole. The clone built the layout at 13a5bd6, which has the same flow inputs, and the sign-off runs and ``check_path_report`` ran on that build at cc0a6a9 and 448bfbb.
- The worst slew lies 4.6 ps inside its limit. The ECO stage checks capacitance on the extracted corners, but not slew.
- The integration notes' views, antenna and trial top level figures of release 1.1 were not measured again here, apart from those in the table above.
