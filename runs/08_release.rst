Release 1.0
===========

Release 1.0 is commit 2c788d0. It carries the balanced clock trees of run 06, the fill of run 07, the corrected fast-corner extraction, ECO margins of 0.25 ns for setup and 0.04 ns for hold, the hand-off views and the content-based restart of the flow. The layout was built once from an empty build folder in the working checkout, and then twice more from that commit:

- In a fresh clone with a copy of that build (clone A), ``signoff run signoff/hog_detector.toml --release -j 7`` judged the layout at the release bars.
- In a fresh clone with an empty build folder (clone B), ``make signoff`` rebuilt everything from synthesis, ran sign-off and the own checks.

Release run
-----------

Clone A, ``signoff run --release -j 7``: SIGNOFF PASS in 20 minutes, 31 checks passed and 3 not applicable. At the release bars DRC leaves out the kit's extra rules on a block of over 10,000 cells, so it ran 590 rules with density (1,196 s). The full deck runs in clone B.

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 100 %, branches 98.876 % (440 of 445)
   PASS  mutants      3 of 3 items passed      27 of 30 caught, 15 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      VDD 0.03275 %, VSS 0.03525 % (at most 3)
   PASS  drc          3 of 3 items passed      ran 590 KLayout rules, density
   PASS  lvs          11 of 11 items passed    compared 212831 instances, 49205 nets and 124 ports
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_strip=990 synth_cells=31964 die_area_um2=4.6738e+06 cell_area_um2=9.523e+05
            wire_length_um=2.5479e+06 power_mw=41.426 setup_slack_ns=0.34167 hold_slack_ns=0.030588
   SIGNOFF PASS hog_detector: 31 passed; not applicable: frozen, levels, faults

Density after fill, from the release run's density deck::

   Activ      Density % = 36.38%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.21%  [Min = 15.00%]
   Metal1     Density % = 46.33%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.82%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 43.00%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 52.27%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 43.76%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 29.06%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 40.37%  [Min = 25.00%,  Max = 70.00%]

Clean rebuild
-------------

Clone B, ``make signoff`` from an empty build folder, took 1 h 30 min in all and exited 0. The flow took 40 minutes (place 158 s, tree 200 s, global route 412 s, detailed route 857 s, ECO 369 s, fill 128 s, views about 1 minute), and wrote a DEF, GDS and netlist identical to those that the release run judged. Sign-off ran every check with the kit's extra rules, 862 rules and the density rules (DRC 2,655 s), and gave the same figures::

   PASS  drc          3 of 3 items passed      ran 862 KLayout rules, density
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hog_detector: 31 passed; not applicable: frozen, levels, faults

The own checks then passed, 0 of 6 failed::

   check_reset_x  PASS  430 clk and 107 ring_clk samples after reset, no unknown control output
   check_scan     PASS  chains 0 to 6 with 1,128 or 1,129 flops on clk, chain 7 with 579 on ring_clk,
                        2,266 shifts each, 0 wrong bits at scan_out and 0 wrong flops
   check_layout   PASS  clk skew 0.350 ns (slow) and 0.145 ns (fast), insertion 2.934 to 3.284 ns (slow)
   check_straps   PASS  38 TopMetal2 shapes, 34 wide, no spacing under 5 um (TM2.bR)
   check_paths    PASS  broadcast: slack 5.813 ns, cells 3.140 ns, wires 0.047 ns, 6 stages
                        shift network: slack 7.381 ns, cells 1.831 ns, wires 0.017 ns, 5 stages
   check_views    PASS  20 ports, 122 bits in the LEF, 4 Liberty files and both netlists; 68 timing figures
                        within 1.4 ps of the layout with the sign-off SPEF

Restart from what changed
-------------------------

Each flow stage now has a stamp file that holds the hashes of its inputs: scripts, constraints, settings, the upstream stamp and its database. A stage reruns only when that content changes. In clone A the copied build was taken as it was. ``make -n signoff`` listed only the four Liberty views, whose rules still follow file dates and take a minute, the copies of the view constraints, and the sign-off command::

   echo "view_liberty_func_slow: build/logs/view_liberty_func_slow.log"
   echo "view_liberty_func_fast: build/logs/view_liberty_func_fast.log"
   echo "view_liberty_shift_slow: build/logs/view_liberty_shift_slow.log"
   echo "view_liberty_shift_fast: build/logs/view_liberty_shift_fast.log"
   cp constraints/view_func.sdc build/views/hog_detector_func.sdc
   cp constraints/view_shift.sdc build/views/hog_detector_shift.sdc
   signoff run signoff/hog_detector.toml -j 8; status=$?; \

Before the stamps, the same dry run listed all 17 stages from synthesis. When the stamps were introduced (commit 70fcc7b) a comment edit in flow/cts.tcl, in a fresh clone with a kept build, restarted the flow at the tree: ``make cts`` ran the tree (120 s) and its shift report (14 s) and left synthesis to scan stitching untouched, with an identical ``cts.odb``. From an empty build, ``make place check_floorplan`` took 3 min 5 s and passed, with every database up to the power grid identical to run 05's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Release 1.0
   * - setup, ``func``, slow corner (ns)
     - +0.201
     - +0.342
   * - hold, ``func`` and ``shift``, fast corner (ns)
     - +0.022
     - +0.031
   * - setup, ``shift``, slow corner (ns)
     - +5.722
     - +5.765
   * - ``clk`` skew, slow / fast (ns)
     - 0.679 / 0.279
     - 0.350 / 0.145
   * - ``clk`` insertion min / mean / max, slow (ns)
     - 2.475 / 2.884 / 3.155
     - 2.934 / 3.106 / 3.284
   * - ``ring_clk`` skew, slow (ns)
     - 0.252
     - 0.286
   * - bank clock lead, slow (ns)
     - 0.58 to 0.81
     - 0.74 to 0.92
   * - hold buffers at the tree / global route / ECO
     - 471 / - / 80
     - 129 / 2 / 63
   * - sign-off clock skew / port skew (ns)
     - 0.647 / 0.389
     - 0.333 / 0.169
   * - clock slew, typical (ps)
     - 96.9
     - 58.4
   * - cell area (um2) / utilization
     - 952,268 / 50.58%
     - 952,295 / 50.58%
   * - wire length (um)
     - 2,547,460
     - 2,547,938
   * - workload power, typical (mW)
     - 40.58
     - 41.43 (clock trees 13.74)
   * - static drop, VDD / VSS
     - 0.030% / 0.035%
     - 0.033% / 0.035%
   * - DRC
     - 0 markers, no density rules
     - 0 markers with density (862 rules in clone B, 590 at the release bars)

The tree costs 0.9 mW of clock power for its 211 extra buffers. Timing was signed off without fill in the parasitics, since extraction reads the database and the fill lives only in the GDS.

Worst paths
-----------

``make worst_paths`` read the final database with the sign-off extraction, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - Path
     - Cause
   * - ``func``, slow, setup
     - +0.342, +0.363
     - ``u_window_acc.scan_lane[0]`` to ``record_data[28]`` and ``[30]``
     - 29 cells of window-score decode, threshold compare and the record enable fanned out to 64 bits, 8.77 ns of data. The record registers by the east edge are clocked 0.39 ns before the launching register (2.785 against 3.172 ns), which the data must absorb.
   * - ``func``, slow, hold
     - +0.046, +0.062
     - ``table_data[23]`` and ``[61]`` to ``u_tb1.u_macro/A_DIN``
     - the bank's hold time of 0.97 ns on a two-cell path; the bank clock's lead of 0.36 ns helps, and no hold buffer was needed
   * - ``func``, fast, setup
     - +3.110, +3.114
     - ``det_tready`` to the queue entry clock gates
     - the 5.0 ns input budget; the data takes 1.09 ns
   * - ``func``, fast, hold
     - +0.031, +0.031
     - ``table_data[61]`` and ``[2]`` to ``u_tb1.u_macro/A_DIN``
     - the same bank hold time (0.38 ns at this corner); the ECO repairs hold to 0.04 ns on its own extraction
   * - ``shift``, slow, setup
     - +7.632, +8.524
     - ``held_table_valid`` to the table clock gate and to ``table_acknowledge``
     - the 10 ns bound on the crossing from the ring stop, not the 40 ns shift period
   * - ``shift``, fast, setup
     - +9.202, +9.428
     - the same two paths
     - the same bound
   * - ``shift``, both corners, hold
     - as ``func``
     - the same bank input paths
     - the same bank hold time

In run 05 the worst hold paths were scan hops from Q to SCD between registers 0.18 to 0.50 ns apart on the tree. With the balanced tree none of them is among the worst, and the bank inputs bind instead. The setup path is the same family as in run 05 (``u_window_acc`` step or lane state to ``record_data``), and the 0.25 ns setup margin of the ECO gained 0.141 ns on it.

Port groups, worst setup at the slow corner and hold at the fast corner (``func``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup (ns)
     - Hold (ns)
   * - pixel inputs
     - 4.0
     - +1.719
     - +0.081
   * - ``pix_tready``
     - 4.0
     - +4.825
     - +0.222
   * - ``det_tready``
     - 5.0
     - +0.579
     - +0.313
   * - detection outputs
     - 5.0
     - +3.508
     - +0.141
   * - ring inputs
     - 20.0
     - +12.699
     - +0.106
   * - ring outputs
     - 20.0
     - +16.958
     - +0.279

Not run or not checked
----------------------

- The kit's deck does not check fill width or fill-to-fill spacing. Those rules are met by construction and were measured once on run 07's GDS by a script that is not committed.
- The parasitics do not include the fill. The coupling it adds is not in the margins above.
- The skew of 0.350 ns meets the aim of 0.35 ns with no room. The balancing step of about half a buffer and the estimate's error against extraction limit it.

Correction from run 09: the kit's extra rules check fill width and fill-to-fill spacing on every fill layer (``make kit_probe``), so clone B's DRC with 862 rules did check them, with 0 markers. The release bars leave them out.
