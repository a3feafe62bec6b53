Ring reset, first layout
========================

Run 16 is the first layout of the sources with the level-end marker folded in and the ring stop mended (the ring reset's assertion synchronized, and a frame taken at the first edge out of that reset). Both changes need new logic in the ring stop and its reset tree, so the block was laid out again from synthesis with the unchanged flow, floorplan and outline, rather than by a second functional ECO on release 1.2, whose start database is itself rebuilt from release 1.1. The run was made in the working build, empty at the start, from the flow inputs of commit 1b5b174.

Flow
----

Synthesis gave 32,240 cells, 32,230 without buffers and ties (release 1.1: 31,964). The flow took its usual course:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement, scan stitch, clock tree
     - 118 s, 39 s, 150 s
     -
   * - global route
     - 566 s
     - 0 overflow; setup +0.040 ns (``scan_en`` into clock gates, free in the flow), fast hold -0.070 ns
   * - detailed route
     - 837 s
     - 0 violations
   * - ECO on the routed database
     - 708 s
     - 7 slew and capacitance buffers, 57 hold buffers
   * - final
     - 85 s
     - setup +0.498 ns, hold +0.033 ns

The views stage then stopped in ``view_liberty.tcl``, whose check holds every driver to its capacitance limit at the largest port load::

   Error: view_liberty.tcl, 131 an output driver exceeds its capacitance limit at 0.250 pF:
   u_tb0.u_macro/A_DOUT[53]                0.06    0.07   -0.00 (VIOLATED)
   u_tb1.u_macro/A_DOUT[14]                0.06    0.07   -0.00 (VIOLATED)

Both are bank outputs that drive one gate over a long wire. The routed extraction already had them over the macro's 64 fF (67.4 fF for ``A_DOUT[53]``, of which 64.5 fF is wire), so the ECO stage's ``repair_design`` should have buffered them. It did not see them because it runs without a wire estimate (``EST-0027 no estimated parasitics. Using wire load models``), so it judges pin capacitance alone. Commit 8703228 makes the stage read the violators on the extracted corners and put a ``sg13g2_buf_4`` halfway between each such driver and its loads before the other repairs. From the ECO stage on, the rerun added 103 cells and routed 185 nets again with 0 DRC markers, and the final stage read setup +0.497 ns and hold +0.033 ns. The views, trial top level (0 violations, 122 pins) and fill timing followed, and the views were committed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (``-j 12``), with DRC on the kit's full deck in 2,543 s::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tb1.u_macro/A_DOUT[11] 64.21 fF (at most 64)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_tb1.u_macro/A_DOUT[11] 64.21 fF (at most 64)
   SIGNOFF FAIL hog_detector (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every other check passed: ``lock``, ``rebuilt`` 5 of 5, ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``equiv`` 6 of 6, ``crossings`` 11 of 11, ``mutants`` (27 of 30, 16 of 20), coverage (100% lines, 98.9% branches), ``routing`` and ``lvs`` clean, setup +0.520 ns and hold +0.033 ns, IR drop 0.027% on VDD and 0.028% on VSS, 41.53 mW.

``A_DOUT[11]`` had been under the limit in the routed extraction and crossed it when the nets around the two new buffers were routed again, since its capacitance is mostly coupling. Commit 13a5bd6 buffers every net whose extracted load is within 10% of its driver's limit, the margin that ``repair_design`` keeps. On run 16's final extraction that selects four bank outputs from 58.2 to 64.2 fF, and the next lies at 57.4 fF. Our final extraction and sign-off's agree on these nets: 64.22 against 64.21 fF for ``A_DOUT[11]``, and 0.5858 ns for both on the worst slew pin, ``u_tb1.u_macro/A_DIN[20]`` (limit 0.5952 ns).

The sign-off run's figures went to runs/signoff.csv and were not kept, since the layout was replaced. The own checks did not run on this layout: ``make signoff`` went on to rebuild the ECO stage for the path report once commit 13a5bd6 had changed its script, and was stopped there. Run 17 is the layout with the fix.
