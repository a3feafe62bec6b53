First full pass to GDS
======================

The first run from synthesis to GDS at LANES = 6 (flow of commit 0b17387, RTL of 67ad79b), and the first whole ``signoff run`` on its routed and streamed database. The flow ran on 4 threads and detailed routing on 8, in about 40 minutes; the sign-off run took 48 minutes, most of it in DRC.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,062 cells without buffers and ties, 8,061 flops
   * - scan stitching
     - chains 0 to 6 with 1,068 or 1,069 flops on ``clk``, chain 7 with 579 on ``ring_clk``
   * - clock tree
     - 7,482 registers on ``clk``, arrival 2.84 to 3.25 ns at the slow corner; banks 0.69 to 0.84 ns ahead of the mean
   * - after the tree, repaired
     - setup +0.012 ns (slow), hold +0.041 ns (fast)
   * - global route, repaired
     - no overflow, 3.19 m of wire, setup +0.056 ns, hold +0.050 ns, 10 diodes
   * - detailed route
     - 0 DRC markers after two rounds of antenna repair (35 and 2 diodes), 21 minutes
   * - final, own extraction
     - setup +0.330 ns (slow), hold +0.003 ns (slow) and +0.010 ns (fast)

Sign-off
--------

``signoff run signoff/hog_detector.toml -j 8`` ended in SIGNOFF FAIL with 25 checks passed and 5 failed. Lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, constrained, SDC, exceptions and goals passed.

::

   FAIL  rtl          4 of 6 items passed
         fail outputs: 22 of 75 outputs differ from the RTL: det_tdata[52], det_tdata[53], ...
         fail registers: 1120 of 6020 registers' next states differ from the RTL: u_sequencer.sum_block_cols[0], ...
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.001856 ns (at least 0), u_cell_hist.update[0][77]$_DFF_P_/Q to u_ch1.u_macro/A_DIN[34]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 218.5 ps (at most 150), ring_out_data[4]$_DFF_PN0_/CLK; 1 of 8061 pins over
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tb0.u_macro/A_DIN[56] 0.6756 ns (at most 0.5952)
   ERROR record       runs/signoff.csv has no row for hog_detector
   PASS  drc          3 of 3 items passed, 2895 s
   PASS  lvs          11 of 11 items passed, 911 s
   figures: setup_slack_ns=0.19853 hold_slack_ns=-0.001856 power_mw=39.98 cell_area_um2=9.0497e+05

Causes and fixes
----------------

- ``rtl``: synthesis renamed the words of the RTL's arrays (its memory passes widened them) and merged flops with the same input and no reset, such as the constant and sign-extension fields of the queued records. Such flops equal each other only after their first load, so the proof from free start states fails. Synthesis now maps the arrays to flops word by word first and keeps don't-care initial values in its opt passes. The check then proves every register and output, for 899 more cells (31,961).
- ``slack``: sign-off reads the slow and fast corners at the kit's nominal capacitance scaled by 1.12 and 0.88, and the flow had repaired hold on the nominal extraction. A scripted ECO stage now repairs slew, hold and setup on the routed database against both scaled extractions and reroutes only the nets it touched.
- ``clocks``: the tree builder gave a leaf buffer a ring output flop 850 um away beside its pin. The clock tree stage now gives any sink over 250 um from its leaf driver a buffer of its own.
- ``electrical``: two TB0 data pins on the long table write nets, repaired by the same ECO stage.
- ``record``: the next run is made with ``--record`` and its row committed.

The hold miss of 1.9 ps and the slew misses would have been small enough for the ECO alone, but the ``rtl`` fix changes the netlist, so the next run starts again from synthesis.

Not checked here: DRC density (the check notes that it was not run), the inside of the SRAM macros (black boxes in DRC and LVS), and Gray coding and data stability at the crossings, which the check leaves to the bench.
