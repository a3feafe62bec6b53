ECO with scan enable margin and the whole sign-off
==================================================

Run 04's database from detailed routing, with the ECO stage run again (commit 9c972f3) so that it repairs hold with ``scan_en`` 0.15 ns earlier than the shift constraints take it. The ECO, fill and streaming took 12 minutes on 6 routing threads. The same stage run again with make's default of 8 threads wrote an identical DEF. ``signoff run signoff/hog_detector.toml -j 12 --record`` then ran every check, and ``make checks`` the own checks.

ECO
---

The ECO reads the routed database with the extraction scaled to sign-off's maximum and minimum RC, repairs slew, hold and setup, legalizes, and reroutes only the nets whose pins changed or moved.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04
     - Run 05
   * - buffers added
     - 88
     - 91
   * - nets routed again
     - 300
     - 305
   * - DRC markers after the route
     - 0
     - 0
   * - sign-off hold, shift, fast corner
     - -0.029 ns (6 endpoints)
     - +0.022 ns

Own extraction of the final database (setup at the slow corner, hold at the fast one): func +0.201 / +0.019 ns, shift +5.722 / +0.019 ns.

Sign-off
--------

Every check passed in both modes at the slow, typical and fast corners. The run took 66 minutes on 12 cores, 49 of them in DRC.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 100 %, branches 98.876 % (440 of 445)
   PASS  mutants      3 of 3 items passed      26 of 30 caught, 15 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.20066 ns, u_window_acc.step[2]$_DFFE_PN0P_/Q to record_data[50]$_DFFE_PP_/D
         hold/func/fast_1p32V_m40C 0.02176 ns, u_det_queue.g_entry[3].entry[63]$_DFF_P_/Q to record_data[30]$_DFFE_PP_/SCD
         hold/shift/fast_1p32V_m40C 0.02176 ns
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed      40.58 mW on the workload run, typical corner
   PASS  ir           2 of 2 items passed      VDD 0.03 %, VSS 0.035 % (at most 3)
   PASS  drc          3 of 3 items passed      862 KLayout rules, 2936 s
   PASS  lvs          11 of 11 items passed
   figures: bench_cycles_per_strip=990 synth_cells=31964 die_area_um2=4.6738e+06 cell_area_um2=9.5227e+05
            wire_length_um=2.5475e+06 power_mw=40.579 setup_slack_ns=0.20066 hold_slack_ns=0.02176
   SIGNOFF PASS hog_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are recorded in runs/signoff.csv, which later runs are held to within 2%.

Own checks
----------

``make checks``: 0 of 5 failed.

::

   check_reset_x  PASS  430 clk and 107 ring_clk samples after reset, no unknown control output
   check_scan     PASS  chains 0 to 6 with 1,128 or 1,129 flops on clk, chain 7 with 579 on ring_clk,
                        2,266 shifts each, 0 wrong bits at scan_out and 0 wrong flops
   check_layout   PASS  utilization 50.57%; clk skew 0.679 ns (slow) and 0.279 ns (fast), insertion
                        2.475 to 3.155 ns (slow); ring_clk skew 0.252 ns (slow); banks 0.58 to 0.81 ns
                        ahead of the mean flop arrival at the slow corner
   check_straps   PASS  38 TopMetal2 shapes, 34 wide, no spacing under 5 um (TM2.bR)
   check_paths    PASS  broadcast: slack 5.593 ns, cells 3.253 ns, wires 0.051 ns, 6 stages, 694 um
                        shift network: slack 7.257 ns, cells 1.918 ns, wires 0.015 ns, 5 stages, 440 um

The skew figures have no limit in the specification and are reported only. The wire delay of the path report is the pin-to-pin interconnect delay; the load of a long wire shows in its driver's cell delay.

Not checked
-----------

- Metal density: sign-off runs the kit's density rules only when asked, and the block carries no metal fill. Fill is left to chip integration.
- The inside of the SRAM macros, which DRC and LVS take as the kit's black boxes.
- Gray coding and data stability at the crossings, which the crossings check leaves to the bench (``status`` and ``ring_reset``).
- TM2.bR in the kit's deck: in a probe it gave no marker for two 10 um TopMetal2 straps 3 um apart, so sign-off's DRC does not show that rule reliably, and ``check_straps`` stands in.
- The start-of-level delay of ``pix_tready``, which the interface note does not state, so one mutant survives (see the verification note).

Rebuild
-------

``make signoff`` in a fresh clone of commit b9267da rebuilt everything from synthesis in 88 minutes (the flow in 43, the sign-off run on 10 cores in 41, the own checks in 4) and wrote a final DEF identical to this run's. The sign-off run gave SIGNOFF PASS with the same figures, its ``record`` check holding all 16 to runs/signoff.csv, and the own checks passed. The lock check was not applicable there, since the clone had no locked copy beside it.

